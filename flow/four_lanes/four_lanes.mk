# Four-lane derivative: metal revision 3's sources with LANES set to 4, synthesized anew and laid out on
# release 1.2's outline in a folder of its own. Any layout target or check runs for it as four-lanes-TARGET, such
# as four-lanes-place, four-lanes-check-floorplan or four-lanes-scan-shift.
FOUR_DIR := build/four_lanes
FOUR_LAYOUT_DIR := $(FOUR_DIR)/layout
FOUR_CONFIG := signoff/gedrite_sec_four_lanes.toml
FOUR_DESIGN := eco/four_lanes/design.json
FOUR_SIGNOFF_DIR := build/signoff/$(TOP)_four_lanes
FOUR_POWER := signoff/gedrite_sec_four_lanes.power.toml
FOUR_VARIANT ?= four_lanes
FOUR_PATCHES := $(ECO_PATCHES) eco/queue_reset/rtl.patch $(CASE_PATCHES) eco/four_lanes/lanes.patch
FOUR_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FOUR_DESIGN)'))['files']))")

# the starting utilization on release 1.2's outline, from the specification's area budget
FOUR_START_UTILIZATION := 0.541

FOUR_VARS = FLOW_VARIANT=$(FOUR_VARIANT) LAYOUT_DIR=$(FOUR_LAYOUT_DIR) SYNTH_DIR=$(FOUR_DIR)/synth \
	RTL_FILES="$(FOUR_RTL)" SIGNOFF_CONFIG=$(FOUR_CONFIG) CHECK_START_UTILIZATION=$(FOUR_START_UTILIZATION) \
	CHECK_PIN_REFERENCE=$(FOUR_PIN_REFERENCE) MACRO_REACH_LIMIT=$(MACRO_CAPTURE_REACH) $(FOUR_RESULT_VARS)

# Pins and straps are compared with release 1.2's: its routed DEF for the routed layout, and its placed DEF,
# whose pins and straps the routing keeps, for the placed one.
FOUR_PIN_REFERENCE ?= $(LAYOUT_DIR)/5_place.def

# Results go beside the layout, so that none of the releases' is overwritten. No spare is taken.
FOUR_RESULT_VARS = SCAN_DIR=$(FOUR_DIR)/scan RESET_X_DIR=$(FOUR_DIR)/reset_x \
	EQUIVALENCE_NETLIST=$(FOUR_LAYOUT_DIR)/9_eco.v EQUIVALENCE_DIR=$(FOUR_DIR)/equivalence \
	CAPTURE_DIR=$(FOUR_DIR)/capture MEMTEST_DIR=$(FOUR_DIR)/memtest MEMTEST_NETLIST=$(FOUR_LAYOUT_DIR)/9_eco.v \
	MEMTEST_SOURCE=$(FOUR_DIR) MEMTEST_DESIGN=$(FOUR_DESIGN) MEMTEST_CASES=$(FOUR_DIR)/memtest/tests/cases/four_lanes \
	POWER_DIR=$(FOUR_DIR)/power POWER_SIGNOFF=$(FOUR_SIGNOFF_DIR) POWER_LAYOUT_DIR=$(FOUR_LAYOUT_DIR) \
	POWER_STITCH_LOG=$(FOUR_LAYOUT_DIR)/5_place.log IR_SOURCES=$(FOUR_POWER) \
	VIEWS_DIR=$(FOUR_DIR)/views VIEW_LAYOUT=$(FOUR_LAYOUT_DIR)/$(TOP).odb \
	SIGNOFF_REPORT=$(FOUR_SIGNOFF_DIR)/report.json VIEW_SIGNOFF_TIMING=$(FOUR_SIGNOFF_DIR)/timing \
	TRIAL_DIR=$(FOUR_DIR)/trial

# sources
# Files whose patched content is unchanged keep their dates, so that the synthesis is redone only when the
# RTL changes.
.PHONY: four-lanes-copy four-lanes-synth
four-lanes-copy: $(FOUR_DIR)/patched

$(FOUR_DIR)/patched: $(FOUR_PATCHES) $(ECO_SOURCES)
	rm -rf $(FOUR_DIR)/fresh $@
	mkdir -p $(FOUR_DIR)/fresh
	cp -r rtl tb model tests $(FOUR_DIR)/fresh/
	for patch in $(FOUR_PATCHES); do patch -s -d $(FOUR_DIR)/fresh -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	for folder in rtl tb model tests; do rsync -rc --delete $(FOUR_DIR)/fresh/$$folder/ $(FOUR_DIR)/$$folder/ || exit 1; done
	rm -rf $(FOUR_DIR)/fresh
	touch $@

four-lanes-synth: four-lanes-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FOUR_DIR)/synth RTL_FILES="$(FOUR_RTL)"

# cases
# The model writes every run of release 1.3's set at four lanes into tests/cases/four_lanes. The check
# writes them again and fails on any difference.
.PHONY: four-lanes-cases four-lanes-check-cases four-lanes-model-test
four-lanes-cases: four-lanes-copy
	rm -rf tests/cases/four_lanes
	$(PYTHON) $(FOUR_DIR)/tests/gen_cases.py --out tests/cases/four_lanes

four-lanes-check-cases: four-lanes-copy
	rm -rf $(FOUR_DIR)/cases
	$(PYTHON) $(FOUR_DIR)/tests/gen_cases.py --out $(FOUR_DIR)/cases >$(FOUR_DIR)/cases.log
	diff -r $(FOUR_DIR)/cases tests/cases/four_lanes >$(FOUR_DIR)/cases.diff \
		|| { head -20 $(FOUR_DIR)/cases.diff; echo "four-lane cases: FAIL, the model no longer writes the committed cases"; exit 1; }
	echo "four-lane cases: PASS, $$(find tests/cases/four_lanes -type f | wc -l) files as committed"

four-lanes-model-test: four-lanes-copy
	$(PYTHON) -m unittest discover -s $(FOUR_DIR)/model

# every run of the bench on the RTL, the wrap run among them
.PHONY: four-lanes-bench four-lanes-function
four-lanes-bench: four-lanes-copy
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(FOUR_DESIGN) BENCH_DIR=$(FOUR_DIR)/bench

four-lanes-function: four-lanes-copy
	signoff run $(FOUR_CONFIG) --only lock,design,bench

four-lanes-%: four-lanes-copy
	$(MAKE) --no-print-directory $(FOUR_VARS) $*

# IR feed points where the chip's straps cross the derivative's TopMetal1 straps
FOUR_POWER_DEF ?= $(FOUR_LAYOUT_DIR)/$(TOP).def

$(FOUR_POWER): $(FOUR_POWER_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

# Constraints and taps of the placed derivative, with feed points from the placed DEF until a routed one
# has written them. Routing leaves the grid as it is, so both give the same points.
.PHONY: four-lanes-early
four-lanes-early: four-lanes-copy
	$(MAKE) --no-print-directory $(FOUR_VARS) $(FOUR_LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory FOUR_POWER_DEF=$(FOUR_LAYOUT_DIR)/5_place.def $(FOUR_POWER)
	signoff run $(FOUR_CONFIG) --early $(FOUR_LAYOUT_DIR)/5_place.def

# the floorplan check on the placed and on the routed layout, whose pins and straps must equal release 1.2's
.PHONY: four-lanes-check-floorplan four-lanes-check-routed-floorplan
four-lanes-check-floorplan: four-lanes-copy $(LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory $(FOUR_VARS) check-floorplan

four-lanes-check-routed-floorplan: four-lanes-copy $(LAYOUT_DIR)/$(TOP).def
	$(MAKE) --no-print-directory $(FOUR_VARS) CHECK_PIN_REFERENCE=$(LAYOUT_DIR)/$(TOP).def \
		CHECK_LAYOUT=$(FOUR_LAYOUT_DIR)/$(TOP).odb check-floorplan

# hand-off views and routing trials of the derivative, in build/four_lanes
.PHONY: four-lanes-views four-lanes-abstract-trial four-lanes-abstract-trial-bad
four-lanes-views: four-lanes-layout-views
four-lanes-abstract-trial: four-lanes-layout-trial
four-lanes-abstract-trial-bad: four-lanes-layout-trial-bad

# Induction proof that mutant 103, where a_q in the multiplier of lane 3 loads in every cycle of the work
# clock, changes no output of the lane while scan_en is low. The patch goes on a further copy of the
# derivative's sources. The bad mutant must fail the same proof.
MUTANT_INDUCTION_DIR := $(FOUR_DIR)/mutant_induction
MUTANT_INDUCTION_TIMEOUT_S := 300

MUTANT_INDUCTION = rm -rf $(MUTANT_INDUCTION_DIR)/$(1) && mkdir -p $(MUTANT_INDUCTION_DIR)/$(1) \
	&& cp -r $(FOUR_DIR)/rtl $(MUTANT_INDUCTION_DIR)/$(1)/ \
	&& patch -s -d $(MUTANT_INDUCTION_DIR)/$(1) -p1 --no-backup-if-mismatch <eco/four_lanes/faults/$(1).patch \
	&& $(PYTHON) tests/formal/mutant_103/prove.py --rtl $(MUTANT_INDUCTION_DIR)/$(1)/rtl \
		--work $(MUTANT_INDUCTION_DIR)/$(1) --label "$(2)" --timeout $(MUTANT_INDUCTION_TIMEOUT_S)

.PHONY: four-lanes-mutant-induction four-lanes-mutant-induction-bad four-lanes-mutant-induction-check
four-lanes-mutant-induction: four-lanes-copy
	$(call MUTANT_INDUCTION,mutant_103,mutant 103 induction)

four-lanes-mutant-induction-bad: four-lanes-copy
	$(call MUTANT_INDUCTION,mutant_103_bad,bad mutant 103 induction)

# the bad mutant must fail in the base case, not on a time-out or an error
four-lanes-mutant-induction-check: four-lanes-mutant-induction
	if $(MAKE) --no-print-directory four-lanes-mutant-induction-bad; then \
		echo "mutant 103 induction check: FAIL, the bad mutant passed"; exit 1; fi
	grep -q '^bad mutant 103 induction: FAIL, a state reached from zeros' \
		$(MUTANT_INDUCTION_DIR)/mutant_103_bad/verdict.txt \
		|| { echo "mutant 103 induction check: FAIL, the bad mutant ended without a difference"; exit 1; }
	echo "mutant 103 induction check: PASS, the bad mutant breaks the proof"
