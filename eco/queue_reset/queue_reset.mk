# the revision's own folders and script for the ECO stage of layout.mk
QUEUE_RESET_LAYOUT_DIR := $(QUEUE_RESET_DIR)/layout
QUEUE_RESET_LAYOUT_VARS = ECO_BASE_DIR=$(ECO_DIR)/layout ECO_LAYOUT_DIR=$(QUEUE_RESET_LAYOUT_DIR) \
	ECO_SCRIPT=eco/queue_reset/eco.tcl LAYOUT_NETLIST=$(QUEUE_RESET_DIR)/synth/$(TOP).v

.PHONY: queue-reset-layout queue-reset-build
queue-reset-layout:
	$(MAKE) --no-print-directory $(QUEUE_RESET_LAYOUT_VARS) eco-layout

# the mended copy and its synthesis, release 1.3's layout as the base, and the revision's layout to GDS
queue-reset-build: queue-reset-synth
	$(MAKE) --no-print-directory eco-build
	$(MAKE) --no-print-directory $(QUEUE_RESET_LAYOUT_VARS) eco-layout
