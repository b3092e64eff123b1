# layout stages, each restarting from the database that the one before wrote
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 4
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR)
LAYOUT_RUN = $(LAYOUT_ENV) /usr/bin/time -f '%e s, %M kB' $(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit
PICTURE_TOOL := openroad
FLOW_COMMON := flow/settings.tcl $(LAYOUT_SDC) $(wildcard constraints/*.sdc)

define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) $(1) >$(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@echo "$(2): $$(tail -1 $(LAYOUT_DIR)/$(2).log)"
endef

.PHONY: floorplan place layout-checks check-floorplan check-slices picture congestion

floorplan: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/5_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)
	grep '^floorplan:' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,flow/scan_swap.tcl,2_scan)
	grep '^scan swap:' $(LAYOUT_DIR)/2_scan.log

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl
	$(call layout_stage,flow/pdn.tcl,3_pdn)
	grep 'PSM-00' $(LAYOUT_DIR)/3_pdn.log

$(LAYOUT_DIR)/4_slices.odb: $(LAYOUT_DIR)/3_pdn.odb flow/slice_place.tcl flow/slices.tcl
	$(call layout_stage,flow/slice_place.tcl,4_slices)
	grep '^slices:' $(LAYOUT_DIR)/4_slices.log

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/4_slices.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl \
		flow/fanout_tree.tcl
	$(call layout_stage,flow/place.tcl,5_place)
	grep -E '^(scan|fanout tree):|^(worst slack|tns|wns) ' $(LAYOUT_DIR)/5_place.log

congestion: $(LAYOUT_DIR)/5_place.odb
	$(call layout_stage,flow/congestion.tcl,5_congestion)
	grep -E 'GRT-0(096|097|098|099)|overflow|Total' $(LAYOUT_DIR)/5_congestion.log | tail -12

# checks of the placed design
layout-checks: check-floorplan check-slices

check-floorplan: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -no_splash -exit scripts/check_floorplan.tcl

check-slices: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -no_splash -exit scripts/check_slices.tcl

# The layout tool draws no pictures, so the open tool renders the DEF.
picture: $(LAYOUT_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl
