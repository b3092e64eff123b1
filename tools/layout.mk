# layout stages, each restarting from the database that the one before wrote
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 4
ROUTE_THREADS ?= 8
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOW_VARIANT ?=
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) FLOW_VARIANT=$(FLOW_VARIANT)
LAYOUT_RUN = $(LAYOUT_ENV) /usr/bin/time -f '%e s, %M kB' $(LAYOUT_TOOL) -no_splash -exit
PICTURE_TOOL := openroad
FLOW_COMMON := flow/settings.tcl $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)/settings.tcl) $(LAYOUT_SDC) \
	$(wildcard constraints/*.sdc)

define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) -threads $(or $(3),$(LAYOUT_THREADS)) $(1) >$(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@echo "$(2): $$(tail -1 $(LAYOUT_DIR)/$(2).log)"
endef

.PHONY: floorplan place cts global-route route eco gds layout-checks check-floorplan check-slices picture congestion \
	layout-signoff-checks check-clock-tree check-top-metal check-routed-slices check-utilization check-spares routed-picture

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
		flow/fanout_tree.tcl flow/sites.tcl flow/spares.tcl
	$(call layout_stage,flow/place.tcl,5_place)
	grep -E '^(scan|fanout tree|grid capture|grid head|port registers|spares):|^(worst slack|tns|wns) ' $(LAYOUT_DIR)/5_place.log

cts: $(LAYOUT_DIR)/6_cts.odb

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_place.odb flow/cts.tcl flow/clock_tree.tcl
	$(call layout_stage,flow/cts.tcl,6_cts)
	grep '^cts:' $(LAYOUT_DIR)/6_cts.log

global-route: $(LAYOUT_DIR)/7_global.odb

$(LAYOUT_DIR)/7_global.odb: $(LAYOUT_DIR)/6_cts.odb flow/global_route.tcl flow/clock_tree.tcl
	$(call layout_stage,flow/global_route.tcl,7_global)
	grep -E '^global route|GRT-0(096|097|098|099)|[Oo]verflow' $(LAYOUT_DIR)/7_global.log

route: $(LAYOUT_DIR)/$(TOP).def

$(LAYOUT_DIR)/$(TOP).def: $(LAYOUT_DIR)/7_global.odb flow/route.tcl flow/clock_tree.tcl
	$(call layout_stage,flow/route.tcl,7_route,$(ROUTE_THREADS))
	grep -E '^route:|DRT-0(198|199)|Total wire length' $(LAYOUT_DIR)/7_route.log

# The ECO stage leaves the routed design as it is where nothing misses; the GDS follows it.
eco: $(LAYOUT_DIR)/9_eco.odb

# The stage writes the final DEF after its own database, so the database is dated after it to keep make
# from running the stage again.
$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/$(TOP).def flow/eco.tcl flow/clock_tree.tcl
	$(call layout_stage,flow/eco.tcl,9_eco,$(ROUTE_THREADS))
	grep -E '^eco' $(LAYOUT_DIR)/9_eco.log
	touch $@

gds: $(LAYOUT_DIR)/$(TOP).gds

$(LAYOUT_DIR)/$(TOP).gds: $(LAYOUT_DIR)/9_eco.odb flow/gds.tcl flow/gds.py
	LAYOUT_DIR=$(LAYOUT_DIR) tclsh flow/gds.tcl >$(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/gds.log

# A metal-only change on the routed database of the last release, in a folder of its own. Its stage
# writes 9_eco and the final database, so the checks of a routed layout run on it unchanged.
# The checks run on the change's layout with LAYOUT_DIR set to its folder, where these rules stand aside.
ECO_BASE_DIR ?= build/layout
ECO_LAYOUT_DIR ?= build/eco/late_status/layout
ECO_SCRIPT ?= eco/late_status/eco.tcl

ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT_DIR)))
.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/$(TOP).gds

$(ECO_LAYOUT_DIR)/9_eco.odb: $(ECO_BASE_DIR)/9_eco.odb $(ECO_SCRIPT) $(FLOW_COMMON) flow/clock_tree.tcl
	mkdir -p $(ECO_LAYOUT_DIR)
	ECO_BASE=$(ECO_BASE_DIR) NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		/usr/bin/time -f '%e s, %M kB' $(LAYOUT_TOOL) -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_SCRIPT) \
		>$(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep -E '^eco( plan)?: [0-9]+ spare|^eco: no net|^eco: (slow|fast)' $(ECO_LAYOUT_DIR)/eco.log

$(ECO_LAYOUT_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/9_eco.odb flow/gds.tcl flow/gds.py
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) tclsh flow/gds.tcl >$(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT_DIR)/gds.log
endif

congestion: $(LAYOUT_DIR)/5_place.odb
	$(call layout_stage,flow/congestion.tcl,5_congestion)
	grep -E 'GRT-0(096|097|098|099)|overflow|Total' $(LAYOUT_DIR)/5_congestion.log | tail -12

# checks of the placed design
layout-checks: check-floorplan check-slices

check-floorplan: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -no_splash -exit scripts/check_floorplan.tcl

check-slices: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -no_splash -exit scripts/check_slices.tcl

# checks of the routed design, each corner of the tree in a session of its own
ROUTED := $(LAYOUT_DIR)/$(TOP).odb
CHECK_RUN = $(LAYOUT_ENV) $(LAYOUT_TOOL) -no_splash -exit

layout-signoff-checks: check-clock-tree check-top-metal check-routed-slices check-utilization check-spares

check-clock-tree: $(LAYOUT_DIR)/9_eco.odb
	CHECK_LAYOUT=$(ROUTED) CHECK_CORNER=slow $(CHECK_RUN) scripts/check_clock_tree.tcl
	CHECK_LAYOUT=$(ROUTED) CHECK_CORNER=fast $(CHECK_RUN) scripts/check_clock_tree.tcl

check-top-metal: $(LAYOUT_DIR)/$(TOP).gds
	CHECK_LAYOUT=$(LAYOUT_DIR)/$(TOP).def CHECK_GDS=$(LAYOUT_DIR)/$(TOP).gds $(CHECK_RUN) scripts/check_top_metal.tcl

SLICE_RECORD ?= $(LAYOUT_DIR)/slices.tsv
check-routed-slices: $(LAYOUT_DIR)/9_eco.odb
	CHECK_LAYOUT=$(ROUTED) SLICE_RECORD=$(SLICE_RECORD) $(CHECK_RUN) scripts/check_slices.tcl

check-utilization: $(LAYOUT_DIR)/9_eco.odb
	CHECK_LAYOUT=$(ROUTED) $(CHECK_RUN) scripts/check_utilization.tcl

SPARES_TAKEN ?=
check-spares: $(LAYOUT_DIR)/9_eco.odb
	CHECK_LAYOUT=$(ROUTED) CHECK_SPARES_TAKEN=$(SPARES_TAKEN) $(CHECK_RUN) scripts/check_spares.tcl

# The layout tool draws no pictures, so the open tool renders the DEF.
picture: $(LAYOUT_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl

routed-picture: $(LAYOUT_DIR)/9_eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(TOP) PICTURE=$(LAYOUT_DIR)/$(TOP)_routed.png $(LAYOUT_ENV) \
		$(PICTURE_TOOL) -no_splash -exit flow/picture.tcl

# Hand-off views of one routed layout, by default the release's (metal revision 2 on the base layers of
# release 1.2), each corner and mode in a session of its own.
VIEWS_DIR ?= build/views
VIEW_LAYOUT ?= $(ECO_LAYOUT_DIR)/$(TOP).odb
VIEW_DEF = $(basename $(VIEW_LAYOUT)).def
VIEW_GDS = $(basename $(VIEW_LAYOUT)).gds
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
SIGNOFF_REPORT ?= build/signoff/$(TOP)_late_status/report.json
VIEW_SIGNOFF_TIMING ?=
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_DEF=$(VIEW_DEF) VIEW_SIGNOFF_TIMING=$(VIEW_SIGNOFF_TIMING) \
	$(LAYOUT_ENV)
VIEW_RUN = $(VIEW_ENV) $(LAYOUT_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS)

# The layout tool's own extraction gave 64 ps less setup slack than the sign-off's, so the SPEF is
# extracted by OpenROAD from the DEF as the sign-off does. OpenSTA stands for the integrator's timing session.
EXTRACT_TOOL := openroad
TIMING_TOOL := sta
EXTRACT_RUN = $(VIEW_ENV) $(EXTRACT_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS)
TIMING_RUN = $(VIEW_ENV) SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(TIMING_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS)

define view_step
	$(2) $(3) scripts/write_views.tcl >$(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -5 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@echo "$(1): $$(tail -1 $(VIEWS_DIR)/logs/$(1).log)"
endef

.PHONY: layout-views check-views
layout-views: $(VIEW_GDS) scripts/write_views.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	$(call view_step,layout,VIEW_STEP=layout,$(VIEW_RUN))
	$(call view_step,parasitics,VIEW_STEP=parasitics,$(EXTRACT_RUN))
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		VIEW_STEP=constraints VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_RUN) scripts/write_views.tcl \
			>$(VIEWS_DIR)/logs/constraints_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_DIR)/logs/constraints_$${mode}_$$corner.log; exit 1; }; \
		echo "constraints $$mode $$corner: $$(tail -1 $(VIEWS_DIR)/logs/constraints_$${mode}_$$corner.log)"; \
	done; done
	$(call view_step,slow,VIEW_STEP=slow,$(VIEW_RUN))
	$(call view_step,fast,VIEW_STEP=fast,$(VIEW_RUN))
	$(MAKE) --no-print-directory check-views

# Every check runs, and the target fails if any failed.
check-views:
	@mkdir -p $(VIEWS_DIR)/logs; \
	failed=0; \
	check() { \
		name=$$1; shift; \
		if "$$@" >$(VIEWS_DIR)/logs/$$name.log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
		grep -h -E '^(views|lef|check_lef):' $(VIEWS_DIR)/logs/$$name.log; \
		echo "$$name: $$result"; \
	}; \
	check gds cmp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds; \
	check check env VIEW_STEP=check $(VIEW_RUN) scripts/write_views.tcl; \
	check lef env CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef CHECK_DEF=$(VIEW_DEF) CHECK_LAYOUT=$(VIEW_LAYOUT) \
		$(LAYOUT_TOOL) -no_splash -exit scripts/check_lef.tcl; \
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			check timing_flat_$${mode}_$$corner env VIEW_PART=flat VIEW_MODE=$$mode VIEW_CORNER=$$corner \
				$(TIMING_RUN) scripts/check_view_timing.tcl; \
		done; \
		check timing_model_$$corner env VIEW_PART=model VIEW_MODE=func VIEW_CORNER=$$corner \
			$(TIMING_RUN) scripts/check_view_timing.tcl; \
	done; \
	if [ $$failed -gt 0 ]; then echo "views: FAIL, $$failed checks failed, logs in $(VIEWS_DIR)/logs"; exit 1; fi; \
	echo "views: PASS"
