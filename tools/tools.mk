# the including Makefile keeps its own default goal
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP := gedrite_sec
THREADS ?= 8
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# slow corner, standard cells first
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
SYNTHESIS := gatesyn
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) >$(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.rpt

# equivalence of a netlist with the RTL
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR ?= build/eqcheck
EQUIVALENCE_BUDGET_S ?= 300

# spares taken by a metal-only change, and the registers that their flops hold
EQUIVALENCE_SPARES_TAKEN ?=
EQUIVALENCE_REGISTERS ?=

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	EQUIVALENCE_SPARES_TAKEN=$(EQUIVALENCE_SPARES_TAKEN) EQUIVALENCE_REGISTERS=$(EQUIVALENCE_REGISTERS) tclsh tools/eqcheck.tcl $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR) $(THREADS) \
		$(EQUIVALENCE_BUDGET_S) $(SLOW_LIBERTY) -- $(RTL_FILES)

# simulator and layout tool
SIMULATOR := poppy
LAYOUT_TOOL := laypnr
-include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)

# four-state reset simulation: no control output may be unknown after both resets
RESET_X_DIR ?= build/reset_x
STDCELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog
SRAM_VERILOG := $(KIT)/sg13g2_sram/verilog

.PHONY: reset-x
reset-x:
	mkdir -p $(RESET_X_DIR)
	$(SIMULATOR) sim $(RTL_FILES) $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		tests/reset_x/gedrite_sec_reset_x_tb.sv --top gedrite_sec_reset_x_tb > $(RESET_X_DIR)/reset_x.log 2>&1 \
		|| { tail -20 $(RESET_X_DIR)/reset_x.log; exit 1; }
	grep -q '^RESET X PASS' $(RESET_X_DIR)/reset_x.log || { tail -20 $(RESET_X_DIR)/reset_x.log; exit 1; }
	grep '^RESET X' $(RESET_X_DIR)/reset_x.log

# Scan shift through every chain of the final netlist. The SRAM models check setup and hold, which a
# netlist without delays breaks at every edge, so timing checks are off.
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/9_eco.v
SCAN_STITCH_LOG ?= $(LAYOUT_DIR)/5_place.log
SCAN_THREADS ?= 4
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/sg13g2_slgcp_1.sv $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift
scan-shift: $(LAYOUT_DIR)/9_eco.odb $(SCAN_DIR)/cells.v scripts/scan_shift.tcl tests/scan/gedrite_sec_scan_tb.sv
	tclsh scripts/scan_shift.tcl $(SCAN_STITCH_LOG) >$(SCAN_DIR)/chains.f
	$(SIMULATOR) sim --threads $(SCAN_THREADS) --timescale 1ns/1ps -notimingchecks -f $(SCAN_DIR)/chains.f \
		$(SCAN_NETLIST) $(addprefix -v ,$(SCAN_MODELS)) tests/scan/gedrite_sec_scan_tb.sv --top gedrite_sec_scan_tb \
		>$(SCAN_DIR)/scan_shift.log 2>&1 || { grep -E '^(scan chain|SCAN SHIFT|ERROR)' $(SCAN_DIR)/scan_shift.log | head -40; \
		grep -q '^SCAN SHIFT' $(SCAN_DIR)/scan_shift.log || tail -5 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep -E '^(scan chain .* measured|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log
-include $(dir $(lastword $(MAKEFILE_LIST)))capture.mk
-include $(dir $(lastword $(MAKEFILE_LIST)))memtest.mk
-include $(dir $(lastword $(MAKEFILE_LIST)))power.mk
-include $(dir $(lastword $(MAKEFILE_LIST)))trial.mk
-include $(dir $(lastword $(MAKEFILE_LIST)))mutant.mk
