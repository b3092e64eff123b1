# the including Makefile keeps its own default goal
POWER_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Activity of scan shift and capture on the routed netlist of release 1.3, from the simulator. The SRAM
# models check setup and hold, which a netlist without delays breaks at every edge, so timing checks are off.
POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff/$(TOP)_late_status
POWER_PARASITICS ?= $(POWER_SIGNOFF)/parasitics
POWER_LAYOUT_DIR ?= build/eco/late_status/layout
POWER_SIM_NETLIST ?= $(POWER_LAYOUT_DIR)/9_eco.v
POWER_STITCH_LOG ?= build/layout/5_place.log
POWER_SIM_THREADS ?= 4
POWER_SEED ?= 1
POWER_WINDOW ?= 100
POWER_PATTERNS ?= 8
POWER_MODELS := $(POWER_DIR)/cells.v tb/sg13g2_slgcp_1.sv $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PRECIOUS: $(POWER_DIR)/%.vcd
$(POWER_DIR)/%.vcd: $(POWER_SIM_NETLIST) $(POWER_DIR)/cells.v $(POWER_STITCH_LOG) tests/power/gedrite_sec_power_tb.sv
	tclsh scripts/scan_shift.tcl $(POWER_STITCH_LOG) >$(POWER_DIR)/chains.f
	$(SIMULATOR) sim --threads $(POWER_SIM_THREADS) --timescale 1ns/1ps -notimingchecks -f $(POWER_DIR)/chains.f \
		$(POWER_SIM_NETLIST) $(addprefix -v ,$(POWER_MODELS)) tests/power/gedrite_sec_power_tb.sv \
		--top gedrite_sec_power_tb +phase=$* +dump=$@ +seed=$(POWER_SEED) +window=$(POWER_WINDOW) \
		+patterns=$(POWER_PATTERNS) >$(POWER_DIR)/$*_simulation.log 2>&1 \
		|| { rm -f $@; tail -5 $(POWER_DIR)/$*_simulation.log; exit 1; }
	grep '^POWER ACTIVITY' $(POWER_DIR)/$*_simulation.log

# Static IR drop in shift on the layout tool's database, at the corner where shift draws most power.
IR_LAYOUT ?= $(POWER_LAYOUT_DIR)/9_eco.odb
IR_SOURCES ?= signoff/gedrite_sec.power.toml
IR_THREADS ?= 4

# The database and the feed points are read as they stand and never remade here.
.PHONY: ir-shift
ir-shift: $(foreach corner,slow typical fast,$(POWER_DIR)/power_shift_$(corner).tsv) $(POWER_DIR)/shift.activity \
		scripts/ir_shift.tcl scripts/power_activity.tcl
	highest=$$(tail -q -n 1 $(filter %.tsv,$^) | sort -t '	' -k 4 -g | tail -1); \
	IR_CORNER=$$(echo "$$highest" | cut -f 2) IR_POWER_MW=$$(echo "$$highest" | cut -f 4) IR_LAYOUT=$(IR_LAYOUT) \
		IR_SOURCES=$(IR_SOURCES) IR_ACTIVITY=$(POWER_DIR)/shift.activity IR_PARASITICS=$(POWER_PARASITICS) \
		IR_DIR=$(POWER_DIR)/ir $(LAYOUT_TOOL) -no_splash -exit -threads $(IR_THREADS) scripts/ir_shift.tcl \
		>$(POWER_DIR)/ir_shift.log 2>&1 || { grep -E '^(ir_shift|Error)' $(POWER_DIR)/ir_shift.log \
		|| tail -5 $(POWER_DIR)/ir_shift.log; exit 1; }
	grep -E '^ir_shift' $(POWER_DIR)/ir_shift.log

.DEFAULT_GOAL := $(POWER_DEFAULT_GOAL)
