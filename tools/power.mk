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

# Static IR drop on the layout tool's database, with the power of each instance from the timer. Shift is
# analysed at the corner where it draws most power, the workload at the typical corner of the sign-off.
IR_LAYOUT ?= $(POWER_LAYOUT_DIR)/9_eco.odb
IR_SOURCES ?= signoff/gedrite_sec.power.toml
IR_THREADS ?= 4
IR_RUN = IR_LAYOUT=$(IR_LAYOUT) IR_SOURCES=$(IR_SOURCES) $(LAYOUT_TOOL) -no_splash -exit -threads $(IR_THREADS) \
	scripts/ir_shift.tcl

# The database and the feed points are read as they stand and never remade here.
.PHONY: ir-shift ir-func
ir-shift: $(foreach corner,slow typical fast,$(POWER_DIR)/power_shift_$(corner).tsv) scripts/ir_shift.tcl
	corner=$$(tail -q -n 1 $(filter %.tsv,$^) | sort -t '	' -k 4 -g | tail -1 | cut -f 2); \
	IR_NAME=ir_shift IR_CORNER=$$corner IR_INSTANCE_POWER=$(POWER_DIR)/power_shift_$$corner.instances \
		IR_DIR=$(POWER_DIR)/ir_shift $(IR_RUN) >$(POWER_DIR)/ir_shift.log 2>&1 \
		|| { grep -E '^(ir_shift|Error)' $(POWER_DIR)/ir_shift.log || tail -5 $(POWER_DIR)/ir_shift.log; exit 1; }
	grep -E '^ir_shift' $(POWER_DIR)/ir_shift.log

ir-func: $(POWER_DIR)/power_func_typical.tsv scripts/ir_shift.tcl
	IR_NAME=ir_func IR_CORNER=typical IR_INSTANCE_POWER=$(POWER_DIR)/power_func_typical.instances \
		IR_DIR=$(POWER_DIR)/ir_func $(IR_RUN) >$(POWER_DIR)/ir_func.log 2>&1 \
		|| { grep -E '^(ir_func|Error)' $(POWER_DIR)/ir_func.log || tail -5 $(POWER_DIR)/ir_func.log; exit 1; }
	grep -E '^ir_func' $(POWER_DIR)/ir_func.log

.DEFAULT_GOAL := $(POWER_DEFAULT_GOAL)
