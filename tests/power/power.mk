# power by corner and mode, and capture timing, on the routed layout of release 1.3
POWER_INCLUDER_GOAL := $(.DEFAULT_GOAL)

POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff/$(TOP)_late_status
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_PARASITICS ?= $(POWER_SIGNOFF)/parasitics
POWER_WORKLOAD ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_SIGNOFF_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_CORNERS := slow typical fast
POWER_TIMING_TOOL := sta
POWER_SCRIPTS := scripts/power_corners.tcl scripts/power_activity.tcl
POWER_FUNC_SDC ?= constraints/func.sdc
POWER_SHIFT_SDC ?= constraints/shift.sdc
TIMING_FUNC_SDC ?= constraints/func.sdc
TIMING_SHIFT_SDC ?= constraints/shift.sdc

# one timer run for each mode and corner
define power_run
	@mkdir -p $(POWER_DIR)
	POWER_MODE=$(1) POWER_CORNER=$(2) POWER_ACTIVITY=$(3) POWER_SDC=$(4) POWER_RESULT=$@ POWER_INSTANCES=$(@:.tsv=.instances) \
		POWER_NETLIST=$(POWER_NETLIST) POWER_PARASITICS=$(POWER_PARASITICS) $(POWER_TIMING_TOOL) -no_splash -exit -threads 1 \
		scripts/power_corners.tcl >$(POWER_DIR)/power_$(1)_$(2).log 2>&1 || { rm -f $@ $(@:.tsv=.instances); grep -E '^(power_corners|Error)' $(POWER_DIR)/power_$(1)_$(2).log \
		|| tail -5 $(POWER_DIR)/power_$(1)_$(2).log; exit 1; }
endef

$(POWER_DIR)/power_func_%.tsv: $(POWER_WORKLOAD) $(POWER_SCRIPTS) $(POWER_FUNC_SDC)
	$(call power_run,func,$*,$(POWER_WORKLOAD),$(POWER_FUNC_SDC))

$(POWER_DIR)/power_shift_%.tsv: $(POWER_DIR)/shift.activity $(POWER_SCRIPTS) $(POWER_SHIFT_SDC)
	$(call power_run,shift,$*,$<,$(POWER_SHIFT_SDC))

# capture on each clock apart, as the pattern sequence pulses them
$(POWER_DIR)/power_capture_clk_%.tsv: $(POWER_DIR)/capture_clk.activity $(POWER_SCRIPTS) tests/timing/capture.sdc
	$(call power_run,capture_clk,$*,$<,tests/timing/capture.sdc)

$(POWER_DIR)/power_capture_sns_clk_%.tsv: $(POWER_DIR)/capture_sns_clk.activity $(POWER_SCRIPTS) tests/timing/capture.sdc
	$(call power_run,capture_sns_clk,$*,$<,tests/timing/capture.sdc)

# toggles of every net over the dumped windows
$(POWER_DIR)/%.activity: $(POWER_DIR)/%.vcd scripts/vcd_activity.py
	$(PYTHON) scripts/vcd_activity.py $< $@ --scope gedrite_sec_power_tb.dut

# cell models for the simulation, as the scan shift takes them
$(POWER_DIR)/cells.v: $(firstword $(SLOW_LIBERTY))
	mkdir -p $(POWER_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

.PHONY: power-corners power-shift capture-timing

power-corners: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_func_$(corner).tsv)
	$(PYTHON) scripts/power_table.py --name power_corners --signoff $(POWER_SIGNOFF_REPORT) $(filter %.tsv,$^) \
		>$(POWER_DIR)/power_corners.txt; status=$$?; cat $(POWER_DIR)/power_corners.txt; exit $$status

power-shift: $(foreach mode,shift capture_clk capture_sns_clk,$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(mode)_$(corner).tsv))
	$(PYTHON) scripts/power_table.py --name power_shift $(filter %.tsv,$^) \
		>$(POWER_DIR)/power_shift.txt; status=$$?; cat $(POWER_DIR)/power_shift.txt; exit $$status

# Capture timing with the capture constraints at both corners. The functional and shift modes are timed
# alike, to show which of them times each kind of path that a capture uses.
CAPTURE_TIMING_MODES := capture func shift
CAPTURE_TIMING_RESULTS := $(foreach mode,$(CAPTURE_TIMING_MODES),$(foreach corner,slow fast,$(POWER_DIR)/timing_$(mode)_$(corner).tsv))

$(POWER_DIR)/timing_%.tsv: scripts/capture_timing.tcl tests/timing/capture.sdc $(wildcard constraints/*.sdc) \
		$(TIMING_FUNC_SDC) $(TIMING_SHIFT_SDC)
	@mkdir -p $(POWER_DIR)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_RESULT=$@ \
		TIMING_FUNC_SDC=$(TIMING_FUNC_SDC) TIMING_SHIFT_SDC=$(TIMING_SHIFT_SDC) \
		TIMING_NETLIST=$(POWER_NETLIST) TIMING_PARASITICS=$(POWER_PARASITICS) \
		$(POWER_TIMING_TOOL) -no_splash -exit -threads 1 scripts/capture_timing.tcl >$(POWER_DIR)/timing_$*.log 2>&1 \
		|| { rm -f $@; grep -E '^(capture_timing|Error)' $(POWER_DIR)/timing_$*.log || tail -5 $(POWER_DIR)/timing_$*.log; exit 1; }

capture-timing: $(CAPTURE_TIMING_RESULTS)
	@awk -F '\t' 'FNR > 1 && $$4 != "-" { printf "%-8s %-5s %-34s %6s  setup %8s  hold %8s\n", $$1, $$2, $$3, $$4, $$5, $$6 }' $^
	@awk -F '\t' 'FNR > 1 && $$1 == "capture" && $$4 == "-" { line = line sep $$2 " " $$3 " " $$5 " ns"; sep = ", "; \
		if ($$5 == "-" || $$5 < 0) bad = 1; count++ } \
		END { if (count != 8 || bad) { print "capture_timing: FAIL, " line; exit 1 } print "capture_timing: PASS, " line }' $^ \
		>$(POWER_DIR)/capture_timing.txt; status=$$?; cat $(POWER_DIR)/capture_timing.txt; exit $$status

.DEFAULT_GOAL := $(POWER_INCLUDER_GOAL)
