# Compact derivative: release 1.3's sources, synthesized anew as the change's copy is, and laid out on the
# outline of flow/compact/settings.tcl in a folder of its own. Any layout target runs for it as
# compact-TARGET, such as compact-place or compact-check-floorplan.
COMPACT_DIR := build/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_CONFIG := signoff/gedrite_sec_compact.toml
COMPACT_VARIANT ?= compact
COMPACT_VARS = FLOW_VARIANT=$(COMPACT_VARIANT) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SYNTH_DIR=$(ECO_DIR)/synth \
	RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=$(COMPACT_CONFIG) CHECK_START_UTILIZATION=$(COMPACT_START_UTILIZATION)

# the starting utilization of the derivative's outline, from the specification's area budget
COMPACT_START_UTILIZATION := 0.623

compact-%: eco-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

# constraints and taps of the placed derivative
.PHONY: compact-early
compact-early: eco-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $(COMPACT_LAYOUT_DIR)/5_place.odb
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT_DIR)/5_place.def
