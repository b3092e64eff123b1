# 133 MHz speed grade: metal revision 3's function with its core clock at 7.5 ns, synthesized anew and laid out
# on release 1.2's outline in a folder of its own. Any layout target or check runs for it as
# 133mhz-TARGET, such as 133mhz-place, 133mhz-check-floorplan or 133mhz-scan-shift.
GRADE_DIR := build/133mhz
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_CONFIG := signoff/gedrite_sec_133mhz.toml
GRADE_DESIGN := eco/133mhz/design.json
GRADE_SIGNOFF_DIR := build/signoff/$(TOP)_133mhz
GRADE_POWER := signoff/gedrite_sec_133mhz.power.toml
GRADE_VARIANT ?= 133mhz
GRADE_PATCHES := $(ECO_PATCHES) eco/queue_reset/rtl.patch $(CASE_PATCHES) eco/133mhz/bench.patch
GRADE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")

# the grade's clock period, in the constraints of both modes
GRADE_FUNC_SDC := constraints/133mhz/func.sdc
GRADE_SHIFT_SDC := constraints/133mhz/shift.sdc
GRADE_PERIOD_NS := 7.5
GRADE_PERIOD_PS := 7500

# the starting utilization on release 1.2's outline, from the specification's area budget
GRADE_START_UTILIZATION := 0.526

GRADE_VARS = FLOW_VARIANT=$(GRADE_VARIANT) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) SYNTH_DIR=$(GRADE_DIR)/synth \
	RTL_FILES="$(GRADE_RTL)" SYNTH_SDC=$(GRADE_FUNC_SDC) LAYOUT_SDC=$(GRADE_FUNC_SDC) \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) CHECK_START_UTILIZATION=$(GRADE_START_UTILIZATION) \
	CHECK_PIN_REFERENCE=$(GRADE_PIN_REFERENCE) MACRO_REACH_LIMIT=$(MACRO_CAPTURE_REACH) $(GRADE_RESULT_VARS)

# Pins and straps are compared with release 1.2's: its routed DEF for the routed layout, and its placed DEF,
# whose pins and straps the routing keeps, for the placed one.
GRADE_PIN_REFERENCE ?= $(LAYOUT_DIR)/5_place.def

# Results go beside the layout, so that none of the releases' is overwritten. No spare is taken.
GRADE_RESULT_VARS = SCAN_DIR=$(GRADE_DIR)/scan RESET_X_DIR=$(GRADE_DIR)/reset_x \
	EQUIVALENCE_NETLIST=$(GRADE_LAYOUT_DIR)/9_eco.v EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence \
	CAPTURE_DIR=$(GRADE_DIR)/capture MEMTEST_DIR=$(GRADE_DIR)/memtest MEMTEST_NETLIST=$(GRADE_LAYOUT_DIR)/9_eco.v \
	MEMTEST_SOURCE=$(GRADE_DIR) MEMTEST_DESIGN=$(GRADE_DESIGN) MEMTEST_CASES=$(GRADE_DIR)/memtest/tests/cases/133mhz \
	MEMTEST_PERIOD_NS=$(GRADE_PERIOD_NS) MEMTEST_PERIOD_PS=$(GRADE_PERIOD_PS) \
	POWER_DIR=$(GRADE_DIR)/power POWER_SIGNOFF=$(GRADE_SIGNOFF_DIR) POWER_LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
	POWER_STITCH_LOG=$(GRADE_LAYOUT_DIR)/5_place.log IR_SOURCES=$(GRADE_POWER) \
	POWER_FUNC_SDC=$(GRADE_FUNC_SDC) POWER_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	TIMING_FUNC_SDC=$(GRADE_FUNC_SDC) TIMING_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	VIEWS_DIR=$(GRADE_DIR)/views VIEW_LAYOUT=$(GRADE_LAYOUT_DIR)/$(TOP).odb \
	SIGNOFF_REPORT=$(GRADE_SIGNOFF_DIR)/report.json VIEW_SIGNOFF_TIMING=$(GRADE_SIGNOFF_DIR)/timing \
	TRIAL_DIR=$(GRADE_DIR)/trial

# sources
# Files whose patched content is unchanged keep their dates, so that the synthesis is redone only when the
# RTL changes.
.PHONY: 133mhz-copy 133mhz-synth
133mhz-copy: $(GRADE_DIR)/patched

$(GRADE_DIR)/patched: $(GRADE_PATCHES) $(ECO_SOURCES)
	rm -rf $(GRADE_DIR)/fresh $@
	mkdir -p $(GRADE_DIR)/fresh
	cp -r rtl tb model tests $(GRADE_DIR)/fresh/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_DIR)/fresh -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	for folder in rtl tb model tests; do rsync -rc --delete $(GRADE_DIR)/fresh/$$folder/ $(GRADE_DIR)/$$folder/ || exit 1; done
	rm -rf $(GRADE_DIR)/fresh
	touch $@

133mhz-synth: 133mhz-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(GRADE_RTL)" SYNTH_SDC=$(GRADE_FUNC_SDC)

133mhz-%: 133mhz-copy
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# cases
# The model writes every run of release 1.3's set for a clock period of 7,500 ps into tests/cases/133mhz.
# The checks write them again and fail on any difference, and at 8,333 ps the same generator must write
# release 1.3's cases exactly.
.PHONY: 133mhz-cases 133mhz-check-cases 133mhz-model-test
133mhz-cases: 133mhz-copy
	rm -rf tests/cases/133mhz
	$(PYTHON) $(GRADE_DIR)/tests/gen_cases.py --period-ps $(GRADE_PERIOD_PS) --out tests/cases/133mhz

133mhz-check-cases: 133mhz-copy eco-copy
	rm -rf $(GRADE_DIR)/cases $(GRADE_DIR)/cases_release
	$(PYTHON) $(GRADE_DIR)/tests/gen_cases.py --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_DIR)/cases >$(GRADE_DIR)/cases.log
	diff -r $(GRADE_DIR)/cases tests/cases/133mhz >$(GRADE_DIR)/cases.diff \
		|| { head -20 $(GRADE_DIR)/cases.diff; echo "133 MHz cases: FAIL, the model no longer writes the committed cases"; exit 1; }
	$(PYTHON) $(GRADE_DIR)/tests/gen_cases.py --period-ps 8333 --out $(GRADE_DIR)/cases_release >>$(GRADE_DIR)/cases.log
	diff -r -x four_lanes -x 133mhz $(GRADE_DIR)/cases_release $(ECO_DIR)/tests/cases >$(GRADE_DIR)/cases_release.diff \
		|| { head -20 $(GRADE_DIR)/cases_release.diff; echo "133 MHz cases: FAIL, at 8,333 ps the generator no longer writes release 1.3's cases"; exit 1; }
	echo "133 MHz cases: PASS, $$(find tests/cases/133mhz -type f | wc -l) files as committed, release 1.3's $$(find $(GRADE_DIR)/cases_release -type f | wc -l) at 8,333 ps"

133mhz-model-test: 133mhz-copy
	$(PYTHON) -m unittest discover -s $(GRADE_DIR)/model

# every run of the bench on the RTL at 7.5 ns, the wrap run among them
.PHONY: 133mhz-bench 133mhz-function
133mhz-bench: 133mhz-copy
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(GRADE_DESIGN) BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

133mhz-function: 133mhz-copy
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_DIR)/function

# IR feed points where the chip's straps cross the grade's TopMetal1 straps
GRADE_POWER_DEF ?= $(GRADE_LAYOUT_DIR)/$(TOP).def

$(GRADE_POWER): $(GRADE_POWER_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

# Constraints and taps of the placed grade, with feed points from the placed DEF until a routed one has
# written them. Routing leaves the grid as it is, so both give the same points.
.PHONY: 133mhz-early
133mhz-early: 133mhz-copy
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory GRADE_POWER_DEF=$(GRADE_LAYOUT_DIR)/5_place.def $(GRADE_POWER)
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT_DIR)/5_place.def --out $(GRADE_DIR)/early

# the floorplan check on the placed and on the routed layout, whose pins and straps must equal release 1.2's
.PHONY: 133mhz-check-floorplan 133mhz-check-routed-floorplan
133mhz-check-floorplan: 133mhz-copy $(LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory $(GRADE_VARS) check-floorplan

133mhz-check-routed-floorplan: 133mhz-copy $(LAYOUT_DIR)/$(TOP).def
	$(MAKE) --no-print-directory $(GRADE_VARS) CHECK_PIN_REFERENCE=$(LAYOUT_DIR)/$(TOP).def \
		CHECK_LAYOUT=$(GRADE_LAYOUT_DIR)/$(TOP).odb check-floorplan

# hand-off views and routing trials of the grade, in build/133mhz
.PHONY: 133mhz-views 133mhz-abstract-trial 133mhz-abstract-trial-bad
133mhz-views: 133mhz-layout-views
133mhz-abstract-trial: 133mhz-layout-trial
133mhz-abstract-trial-bad: 133mhz-layout-trial-bad
