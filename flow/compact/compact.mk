# Compact derivative: metal revision 3's sources, synthesized anew as the revision's copy is, and laid out on the
# outline of flow/compact/settings.tcl in a folder of its own. Any layout target or check runs for it as
# compact-TARGET, such as compact-place, compact-check-floorplan or compact-scan-shift.
COMPACT_DIR := build/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_CONFIG := signoff/gedrite_sec_compact.toml
COMPACT_SIGNOFF_DIR := build/signoff/$(TOP)_compact
COMPACT_POWER := signoff/gedrite_sec_compact.power.toml
COMPACT_VARIANT ?= compact
COMPACT_VARS = FLOW_VARIANT=$(COMPACT_VARIANT) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SYNTH_DIR=$(QUEUE_RESET_DIR)/synth \
	RTL_FILES="$(QUEUE_RESET_RTL)" SIGNOFF_CONFIG=$(COMPACT_CONFIG) CHECK_START_UTILIZATION=$(COMPACT_START_UTILIZATION) \
	$(COMPACT_RESULT_VARS)

# the starting utilization of the derivative's outline, from the specification's area budget
COMPACT_START_UTILIZATION := 0.623

# Results go beside the layout, so that none of release 1.3's is overwritten. The chains, slice places and
# registers are the derivative's own, from its placement. No spare is taken, so the capture and the proof
# get no list of taken spares or of the registers that they hold.
COMPACT_RESULT_VARS = SCAN_DIR=$(COMPACT_DIR)/scan RESET_X_DIR=$(COMPACT_DIR)/reset_x \
	EQUIVALENCE_NETLIST=$(COMPACT_LAYOUT_DIR)/9_eco.v EQUIVALENCE_DIR=$(COMPACT_DIR)/equivalence \
	CAPTURE_DIR=$(COMPACT_DIR)/capture MEMTEST_DIR=$(COMPACT_DIR)/memtest MEMTEST_NETLIST=$(COMPACT_LAYOUT_DIR)/9_eco.v \
	POWER_DIR=$(COMPACT_DIR)/power POWER_SIGNOFF=$(COMPACT_SIGNOFF_DIR) POWER_LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) \
	POWER_STITCH_LOG=$(COMPACT_LAYOUT_DIR)/5_place.log IR_SOURCES=$(COMPACT_POWER) \
	VIEWS_DIR=$(COMPACT_DIR)/views VIEW_LAYOUT=$(COMPACT_LAYOUT_DIR)/$(TOP).odb \
	SIGNOFF_REPORT=$(COMPACT_SIGNOFF_DIR)/report.json VIEW_SIGNOFF_TIMING=$(COMPACT_SIGNOFF_DIR)/timing \
	TRIAL_DIR=$(COMPACT_DIR)/trial

compact-%: queue-reset-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

# IR feed points where the chip's straps cross the derivative's TopMetal1 straps
COMPACT_POWER_DEF ?= $(COMPACT_LAYOUT_DIR)/$(TOP).def

$(COMPACT_POWER): $(COMPACT_POWER_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

# Constraints and taps of the placed derivative. Its configuration includes the feed points, which are
# written from the placed DEF until a routed one has written them. Routing leaves the grid as it is, so
# both give the same points.
.PHONY: compact-early
compact-early: queue-reset-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory COMPACT_POWER_DEF=$(COMPACT_LAYOUT_DIR)/5_place.def $(COMPACT_POWER)
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT_DIR)/5_place.def

# hand-off views and routing trials of the derivative, in build/compact
.PHONY: compact-views compact-abstract-trial compact-abstract-trial-bad
compact-views: compact-layout-views
compact-abstract-trial: compact-layout-trial
compact-abstract-trial-bad: compact-layout-trial-bad
