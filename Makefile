# gedrite_sec build
include tools/tools.mk

PYTHON ?= python3
BENCH_DESIGN ?= design.json
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all lint model-test cases bench ci signoff-function early

all: bench place

# lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module gedrite_sec $(DESIGN_FILES) \
		tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv tb/sg13g2_or2_1.sv $(SRAM_MODELS) -Wno-fatal 2>&1 | grep -E '%(Error|Warning)' | grep -v sg13g2_sram || true

# model and cases
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/gen_cases.py

# testbench in the simulator that sign-off uses
BENCH_DIR ?= build/bench

# The wrap run loads the timebase through a module bound into the bench, which reaches inside the design.
# Sign-off allows no such bench and builds its own from design.json, so the run is listed only here.
LOAD_RUNS := +test=wrap
# Sign-off's bench takes twelve runs, so the run with lost samples and a third random start state of the
# shortest resets are also listed only here.
MORE_RUNS := +test=lost_sample,+test=reset_min +verilator+rand+reset+2 +verilator+seed+3
BENCH_PERIOD_NS ?= 8.333

bench: $(BENCH_DIR)/Vgedrite_sec_tb
	{ $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))"; \
		echo "$(LOAD_RUNS)"; echo "$(MORE_RUNS)" | tr ',' '\n'; } | \
	while read -r run; do $(BENCH_DIR)/Vgedrite_sec_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/last.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/last.log | tail -1); echo "$$run: $${result:-no result}"; \
		grep '^FIGURE' $(BENCH_DIR)/last.log; [ "$$result" = "BENCH PASS" ] || { tail -20 $(BENCH_DIR)/last.log; exit 1; }; done

$(BENCH_DIR)/Vgedrite_sec_tb: $(DESIGN_FILES) $(BENCH_FILES) tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv tb/sg13g2_or2_1.sv \
		tb/gedrite_sec_timebase_load.sv $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gedrite_sec_tb \
		--Mdir $(BENCH_DIR) $(DESIGN_FILES) tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv tb/sg13g2_or2_1.sv $(SRAM_MODELS) \
		$(BENCH_FILES) \
		tb/gedrite_sec_timebase_load.sv > $(BENCH_DIR).log 2>&1 \
		|| { tail -20 $(BENCH_DIR).log; exit 1; }

# Metal revision 2 (STATUS bit 4, BUILD version 2): its RTL, model, testbench and cases are patches to a
# copy of the frozen sources, so that rtl/, tb/, model/ and tests/ keep building release 1.2.
ECO := late_status
ECO_DIR := build/eco/$(ECO)
ECO_PATCHES := eco/$(ECO)/rtl.patch $(wildcard eco/$(ECO)/bench.patch)
ECO_SOURCES := $(shell find rtl tb model tests -type f -not -name '*.pyc')

# The case generator of release 1.3 with the clock period as an argument, for the copies that write
# cases of their own (the four-lane derivative and the speed grade).
CASE_PATCHES := eco/cases/generator.patch

ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/$(ECO)/design.json'))['files']))")

.PHONY: eco-copy eco-synth
eco-copy: $(ECO_DIR)/patched

# the patched RTL synthesized as release 1.2's was, for the proofs of the change's netlist
eco-synth: eco-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# the change's sources, synthesis and layout on the routed database of release 1.2
.PHONY: eco-build eco-function
eco-build: eco-synth
	$(MAKE) --no-print-directory eco-layout

# the change's lock, design and bench groups, on its patched copy
eco-function: eco-copy
	signoff run signoff/gedrite_sec_late_status.toml --only lock,design,bench

# Files whose patched content is unchanged keep their dates, so that the synthesis of the copy is redone
# only when its RTL changes.
$(ECO_DIR)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/fresh $@
	mkdir -p $(ECO_DIR)/fresh
	cp -r rtl tb model tests $(ECO_DIR)/fresh/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR)/fresh -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	for folder in rtl tb model tests; do rsync -rc --delete $(ECO_DIR)/fresh/$$folder/ $(ECO_DIR)/$$folder/ || exit 1; done
	rm -rf $(ECO_DIR)/fresh
	touch $@

# Metal revision 3 of release 1.2's base (the shot queue's reset copy), a patch on release 1.3's copy
QUEUE_RESET_DIR := build/eco/queue_reset
QUEUE_RESET_DESIGN := eco/queue_reset/design.json
QUEUE_RESET_PATCHES := $(ECO_PATCHES) eco/queue_reset/rtl.patch
QUEUE_RESET_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(QUEUE_RESET_DESIGN)'))['files']))")

.PHONY: queue-reset-copy queue-reset-synth queue-reset-bench queue-reset-function
queue-reset-copy: $(QUEUE_RESET_DIR)/patched

$(QUEUE_RESET_DIR)/patched: $(QUEUE_RESET_PATCHES) $(ECO_SOURCES)
	rm -rf $(QUEUE_RESET_DIR)/fresh $@
	mkdir -p $(QUEUE_RESET_DIR)/fresh
	cp -r rtl tb model tests $(QUEUE_RESET_DIR)/fresh/
	for patch in $(QUEUE_RESET_PATCHES); do patch -s -d $(QUEUE_RESET_DIR)/fresh -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	for folder in rtl tb model tests; do rsync -rc --delete $(QUEUE_RESET_DIR)/fresh/$$folder/ $(QUEUE_RESET_DIR)/$$folder/ || exit 1; done
	rm -rf $(QUEUE_RESET_DIR)/fresh
	touch $@

queue-reset-synth: queue-reset-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(QUEUE_RESET_DIR)/synth RTL_FILES="$(QUEUE_RESET_RTL)"

# every testbench run on the mended copy
queue-reset-bench: queue-reset-copy eco-copy
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(QUEUE_RESET_DESIGN) BENCH_DIR=$(QUEUE_RESET_DIR)/bench

# the revision's lock, design and bench groups, on its mended copy
queue-reset-function: queue-reset-copy
	signoff run signoff/gedrite_sec_queue_reset.toml --only lock,design,bench

# its layout on the routed database of release 1.3
include eco/queue_reset/queue_reset.mk

# The engine's bound on the Kalman update, set one cycle under what a measurement that waits for a
# prediction-only step's chain takes, must fail the run with lost samples.
KALMAN_FAULT_DIR := $(QUEUE_RESET_DIR)/kalman_fault

.PHONY: kalman-bound-fault
kalman-bound-fault: queue-reset-copy
	rm -rf $(KALMAN_FAULT_DIR)
	mkdir -p $(KALMAN_FAULT_DIR)
	cp -r $(QUEUE_RESET_DIR)/rtl $(QUEUE_RESET_DIR)/tb $(KALMAN_FAULT_DIR)/
	patch -s -d $(KALMAN_FAULT_DIR) -p1 <eco/queue_reset/faults/kalman_bound.patch
	sed 's#$(QUEUE_RESET_DIR)/#$(KALMAN_FAULT_DIR)/#g' $(QUEUE_RESET_DESIGN) >$(KALMAN_FAULT_DIR)/design.json
	$(MAKE) --no-print-directory BENCH_DESIGN=$(KALMAN_FAULT_DIR)/design.json BENCH_DIR=$(KALMAN_FAULT_DIR)/bench \
		$(KALMAN_FAULT_DIR)/bench/Vgedrite_sec_tb
	$(KALMAN_FAULT_DIR)/bench/Vgedrite_sec_tb +test=lost_sample +period_ns=$(BENCH_PERIOD_NS) >$(KALMAN_FAULT_DIR)/run.log 2>&1; \
	if grep -q 'gs_kalman_axis.sv:[0-9]*: Assertion failed' $(KALMAN_FAULT_DIR)/run.log; then \
		echo "kalman bound fault: PASS, the run with lost samples fails on the engine's bound"; \
	else echo "kalman bound fault: FAIL, the run with lost samples did not fail on the bound"; \
		tail -3 $(KALMAN_FAULT_DIR)/run.log; exit 1; fi

# The queue's reset copy at the macros, on the sign-off's netlist and parasitics: the run gate must reach
# the enables within the cycle, and the clear must keep hold at the edge that launches it.
ARRIVAL_REGISTERS ?=

.PHONY: reset-arrival
reset-arrival:
	@mkdir -p $(POWER_DIR)
	@status=0; for corner in slow fast; do \
		ARRIVAL_CORNER=$$corner ARRIVAL_PARASITICS=$(POWER_PARASITICS) ARRIVAL_SDC=$(TIMING_FUNC_SDC) \
			ARRIVAL_NETLIST=$(POWER_NETLIST) ARRIVAL_REGISTERS=$(ARRIVAL_REGISTERS) \
			sta -no_splash -exit -threads 1 scripts/reset_arrival.tcl >$(POWER_DIR)/reset_arrival_$$corner.log 2>&1 \
			|| status=1; \
		grep '^reset_arrival' $(POWER_DIR)/reset_arrival_$$corner.log || { tail -3 $(POWER_DIR)/reset_arrival_$$corner.log; \
			echo "reset_arrival: FAIL $$corner, no result"; status=1; }; \
	done; exit $$status

# the compact derivative
include flow/compact/compact.mk

# the four-lane derivative
include flow/four_lanes/four_lanes.mk

# the 133 MHz speed grade
include flow/133mhz/133mhz.mk

# memory test of release 1.3 through the functional ports
include tests/memtest/memtest.mk

# macro pins and grid contents across core resets
include tests/reset_grid/reset_grid.mk

# power by corner and mode, and capture timing, on the layout of release 1.3
include tests/power/power.mk

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/gedrite_sec.toml --only lock,design,bench,coverage,mutants

# constraints and taps of the placed design
early: $(LAYOUT_DIR)/5_place.def
	signoff run signoff/gedrite_sec.toml --early $(LAYOUT_DIR)/5_place.def

# what CI runs on every landing
ci:
	.ci/run

# landing checks: sources, then the flow through placement and its checks, for release 1.2 and for the
# derivatives
check: signoff-function eco-function queue-reset-function bench memtest queue-reset-bench kalman-bound-fault reset-grid-check reset-grid-mutants model-test reset-x place check-placed check-reset-bypass-placed equivalence-placed early \
	layout-checks capture-placed eco-synth compact-place compact-check-floorplan compact-early \
	four-lanes-check-cases four-lanes-model-test four-lanes-bench four-lanes-function four-lanes-mutant-induction-check \
	four-lanes-synth four-lanes-place four-lanes-check-floorplan four-lanes-early \
	133mhz-check-cases 133mhz-model-test 133mhz-bench 133mhz-function 133mhz-synth 133mhz-place \
	133mhz-check-floorplan 133mhz-early

check-placed: $(LAYOUT_DIR)/5_place.odb
	grep -q '^slices:' $(LAYOUT_DIR)/4_slices.log

# every asynchronous reset pin behind a bypass multiplexer cell, a reset port or a tie, through buffers only
.PHONY: check-reset-bypass check-reset-bypass-placed
check-reset-bypass-placed: $(LAYOUT_DIR)/5_place.odb
	$(PYTHON) scripts/check_reset_bypass.py $(LAYOUT_DIR)/5_place.v

check-reset-bypass: $(LAYOUT_DIR)/9_eco.odb
	$(PYTHON) scripts/check_reset_bypass.py $(LAYOUT_DIR)/9_eco.v

equivalence-placed: $(LAYOUT_DIR)/5_place.odb
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(LAYOUT_DIR)/5_place.v

# how far each macro's read data travels to its capture flops
.PHONY: macro-reach
MACRO_REACH_LAYOUT ?= $(LAYOUT_DIR)/$(TOP).def
MACRO_REACH_LIMIT ?=

# Read data captured beside the pins, in the two rows under the macro's halo, travels at most this far
# (pin to flop, x plus y). Releases 1.2 to 2.0 leave the queue's capture flops to the placer.
MACRO_CAPTURE_REACH := 50
macro-reach:
	CHECK_LAYOUT=$(MACRO_REACH_LAYOUT) MACRO_REACH_LIMIT=$(MACRO_REACH_LIMIT) $(CHECK_RUN) scripts/macro_reach.tcl

# power of the last sign-off run by class and by unit
SIGNOFF_OUT ?= build/signoff/$(TOP)
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_BREAKDOWN_ARGS) $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/layout/final.v

# any layout target or check of metal revision 3, such as queue-reset-capture
queue-reset-%:
	$(MAKE) --no-print-directory $(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS) $*

# hand-off views and routing trials of metal revision 3, then of the derivatives and the speed grade
.PHONY: views abstract-trial abstract-trial-bad queue-reset-views queue-reset-abstract-trial queue-reset-abstract-trial-bad
queue-reset-views:
	$(MAKE) --no-print-directory $(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS) layout-views
queue-reset-abstract-trial:
	$(MAKE) --no-print-directory $(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS) layout-trial
queue-reset-abstract-trial-bad:
	$(MAKE) --no-print-directory $(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS) layout-trial-bad

views: queue-reset-views compact-views four-lanes-views 133mhz-views
abstract-trial: queue-reset-abstract-trial compact-abstract-trial four-lanes-abstract-trial 133mhz-abstract-trial
abstract-trial-bad: queue-reset-abstract-trial-bad compact-abstract-trial-bad four-lanes-abstract-trial-bad \
	133mhz-abstract-trial-bad

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
signoff/gedrite_sec.power.toml: $(LAYOUT_DIR)/gedrite_sec.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

# Cell models for the scan shift come from Liberty, because the kit's own flops change their output in the
# same step as their clock, so a zero-delay clock tree lets bits slip through. The clock gate has no
# function in Liberty and keeps the testbench's model.
$(SCAN_DIR)/cells.v: $(firstword $(SLOW_LIBERTY))
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Sign-off from a clean build: synthesis to GDS, the IR feed points, the command and the project's own
# scripts. Every step runs and gets a summary line, and the target fails if any of them failed.
SIGNOFF_CONFIG ?= signoff/gedrite_sec.toml
SIGNOFF_ONLY ?=
SIGNOFF_ARGS ?=
SIGNOFF_REBUILD ?= 1
SIGNOFF_LOG_DIR ?= build/signoff-steps
SIGNOFF_STEPS := power:signoff/gedrite_sec.power.toml command:signoff-run scan-shift:scan-shift reset-x:reset-x \
	routed-slices:check-routed-slices clock-tree:check-clock-tree top-metal:check-top-metal \
	utilization:check-utilization spares:check-spares reset-bypass:check-reset-bypass capture:capture
# Releases 1.2 and 1.3 are rebuilt as the revision's base, and judged only with SIGNOFF_EARLIER=1, since
# metal revision 3 replaces them and their GDS must come out unchanged.
SIGNOFF_EARLIER ?= 0
SIGNOFF_PARTS = power:signoff/gedrite_sec.power.toml $(if $(filter 1,$(SIGNOFF_EARLIER)),$(filter-out power:%,$(SIGNOFF_STEPS)) \
	$(ECO_SIGNOFF_STEPS)) $(QUEUE_RESET_SIGNOFF_STEPS) $(COMPACT_SIGNOFF_STEPS) $(FOUR_SIGNOFF_STEPS) $(GRADE_SIGNOFF_STEPS)
SIGNOFF_RESULT := ^(SIGNOFF [A-Z]+|reset_arrival: [A-Z]+ [a-z]+|RESET GRID CHECK [A-Z]+|kalman bound fault: [A-Z]+|four-lane cases: [A-Z]+|\+test=wrap: BENCH [A-Z]+|macro reach: (PASS|FAIL|cannot run).*|133 MHz cases: [A-Z]+|SCAN SHIFT [A-Z]+|RESET X [A-Z]+|check_[a-z_]+: (PASS|FAIL|cannot run)|equivalence: .*exit [0-9]+|CAPTURE [A-Z]+|MEMTEST [A-Z]+|(gate_on_test_mode|chain_swap|trial|abstract-trial-bad|views|power_corners|power_shift|ir_shift|ir_func|capture_timing): )

# The same steps on the change's layout, with its configuration, its patched RTL and its own proof of
# equivalence. The chains and slice places are those of release 1.2, which the change keeps.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_SIGNOFF_STEPS := eco-command:signoff-run eco-scan-shift:scan-shift eco-reset-x:reset-x \
	eco-routed-slices:check-routed-slices eco-clock-tree:check-clock-tree eco-top-metal:check-top-metal \
	eco-utilization:check-utilization eco-spares:check-spares eco-reset-bypass:check-reset-bypass \
	eco-equivalence:equivalence eco-capture:capture eco-capture-faults:capture-faults \
	eco-memtest:memtest-netlist eco-memtest-faults:memtest-faults \
	power-corners:power-corners power-shift:power-shift ir-shift:ir-shift ir-func:ir-func capture-timing:capture-timing \
	views:layout-views abstract-trial:layout-trial abstract-trial-bad:layout-trial-bad
ECO_STEP_VARS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) SIGNOFF_CONFIG=signoff/gedrite_sec_late_status.toml \
	SCAN_DIR=$(ECO_DIR)/scan SCAN_STITCH_LOG=$(LAYOUT_DIR)/5_place.log RESET_X_DIR=$(ECO_DIR)/reset_x \
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_DIR)/synth SLICE_RECORD=$(LAYOUT_DIR)/slices.tsv \
	SPARES_TAKEN=$(ECO_LAYOUT_DIR)/spares_taken.txt EQUIVALENCE_NETLIST=$(ECO_LAYOUT_DIR)/9_eco.v \
	EQUIVALENCE_DIR=$(ECO_DIR)/equivalence EQUIVALENCE_SPARES_TAKEN=$(ECO_LAYOUT_DIR)/spares_taken.txt \
	EQUIVALENCE_REGISTERS=$(ECO_LAYOUT_DIR)/registers.txt CAPTURE_CHAINS_FROM=$(LAYOUT_DIR)/5_place.v \
	CAPTURE_DIR=$(ECO_DIR)/capture CAPTURE_REGISTERS=$(ECO_LAYOUT_DIR)/registers.txt \
	CAPTURE_SPARES_TAKEN=$(ECO_LAYOUT_DIR)/spares_taken.txt
ECO_KEEP := -o $(ECO_LAYOUT_DIR)/9_eco.odb -o $(ECO_LAYOUT_DIR)/$(TOP).def -o $(ECO_LAYOUT_DIR)/$(TOP).gds \
	-o $(ECO_DIR)/synth/$(TOP).v -o $(ECO_DIR)/patched

# The same on metal revision 3, with its configuration, its mended RTL and its own proof of equivalence,
# and the hand-off steps, since the revision is the base layers' current part. The chains and slice places
# are those of release 1.2, which both revisions keep. Before them, the mended copy's bench with the runs
# that sign-off leaves out, and the core reset runs on the macro pins.
QUEUE_RESET_SIGNOFF_STEPS := queue-reset-bench:queue-reset-bench queue-reset-grid:reset-grid-check \
	queue-reset-kalman-fault:kalman-bound-fault queue-reset-command:signoff-run \
	queue-reset-scan-shift:scan-shift queue-reset-reset-x:reset-x queue-reset-routed-slices:check-routed-slices \
	queue-reset-clock-tree:check-clock-tree queue-reset-top-metal:check-top-metal \
	queue-reset-utilization:check-utilization queue-reset-spares:check-spares \
	queue-reset-reset-bypass:check-reset-bypass queue-reset-equivalence:equivalence queue-reset-capture:capture \
	queue-reset-capture-faults:capture-faults queue-reset-memtest:memtest-netlist \
	queue-reset-memtest-faults:memtest-faults queue-reset-power-corners:power-corners \
	queue-reset-power-shift:power-shift queue-reset-ir-shift:ir-shift queue-reset-ir-func:ir-func \
	queue-reset-capture-timing:capture-timing queue-reset-reset-arrival:reset-arrival queue-reset-views:layout-views \
	queue-reset-abstract-trial:layout-trial queue-reset-abstract-trial-bad:layout-trial-bad
QUEUE_RESET_SIGNOFF_DIR := build/signoff/$(TOP)_queue_reset
QUEUE_RESET_STEP_VARS = LAYOUT_DIR=$(QUEUE_RESET_LAYOUT_DIR) SIGNOFF_CONFIG=signoff/gedrite_sec_queue_reset.toml \
	SCAN_DIR=$(QUEUE_RESET_DIR)/scan SCAN_STITCH_LOG=$(LAYOUT_DIR)/5_place.log RESET_X_DIR=$(QUEUE_RESET_DIR)/reset_x \
	RTL_FILES="$(QUEUE_RESET_RTL)" SYNTH_DIR=$(QUEUE_RESET_DIR)/synth SLICE_RECORD=$(LAYOUT_DIR)/slices.tsv \
	SPARES_TAKEN=$(QUEUE_RESET_LAYOUT_DIR)/spares_taken.txt EQUIVALENCE_NETLIST=$(QUEUE_RESET_LAYOUT_DIR)/9_eco.v \
	EQUIVALENCE_DIR=$(QUEUE_RESET_DIR)/equivalence EQUIVALENCE_SPARES_TAKEN=$(QUEUE_RESET_LAYOUT_DIR)/spares_taken.txt \
	EQUIVALENCE_REGISTERS=$(QUEUE_RESET_LAYOUT_DIR)/registers.txt CAPTURE_CHAINS_FROM=$(LAYOUT_DIR)/5_place.v \
	CAPTURE_DIR=$(QUEUE_RESET_DIR)/capture CAPTURE_REGISTERS=$(QUEUE_RESET_LAYOUT_DIR)/registers.txt \
	CAPTURE_SPARES_TAKEN=$(QUEUE_RESET_LAYOUT_DIR)/spares_taken.txt MEMTEST_DIR=$(QUEUE_RESET_DIR)/memtest \
	MEMTEST_NETLIST=$(QUEUE_RESET_LAYOUT_DIR)/9_eco.v MEMTEST_SOURCE=$(QUEUE_RESET_DIR) \
	MEMTEST_DESIGN=$(QUEUE_RESET_DESIGN) POWER_DIR=$(QUEUE_RESET_DIR)/power POWER_SIGNOFF=$(QUEUE_RESET_SIGNOFF_DIR) \
	POWER_LAYOUT_DIR=$(QUEUE_RESET_LAYOUT_DIR) VIEWS_DIR=$(QUEUE_RESET_DIR)/views \
	VIEW_LAYOUT=$(QUEUE_RESET_LAYOUT_DIR)/$(TOP).odb SIGNOFF_REPORT=$(QUEUE_RESET_SIGNOFF_DIR)/report.json \
	VIEW_SIGNOFF_TIMING=$(QUEUE_RESET_SIGNOFF_DIR)/timing TRIAL_DIR=$(QUEUE_RESET_DIR)/trial \
	ARRIVAL_REGISTERS=$(QUEUE_RESET_LAYOUT_DIR)/registers.txt \
	MEMTEST_CASES=$(QUEUE_RESET_DIR)/memtest/$(ECO_DIR)/tests/cases
QUEUE_RESET_KEEP = -o $(QUEUE_RESET_LAYOUT_DIR)/9_eco.odb -o $(QUEUE_RESET_LAYOUT_DIR)/$(TOP).def \
	-o $(QUEUE_RESET_LAYOUT_DIR)/$(TOP).gds -o $(QUEUE_RESET_DIR)/synth/$(TOP).v -o $(QUEUE_RESET_DIR)/patched

# The same again on the derivative, with its configuration and the change's patched RTL. Its equivalence
# proof takes the change's synthesized netlist, and its power, views and trials its own sign-off run.
COMPACT_SIGNOFF_STEPS := compact-power:$(COMPACT_POWER) compact-command:signoff-run compact-scan-shift:scan-shift \
	compact-reset-x:reset-x compact-routed-slices:check-routed-slices compact-clock-tree:check-clock-tree \
	compact-top-metal:check-top-metal compact-utilization:check-utilization compact-spares:check-spares \
	compact-reset-bypass:check-reset-bypass compact-equivalence:equivalence compact-capture:capture \
	compact-capture-faults:capture-faults compact-memtest:memtest-netlist compact-memtest-faults:memtest-faults \
	compact-power-corners:power-corners compact-power-shift:power-shift compact-ir-shift:ir-shift \
	compact-ir-func:ir-func compact-capture-timing:capture-timing compact-reset-arrival:reset-arrival \
	compact-views:layout-views \
	compact-abstract-trial:layout-trial compact-abstract-trial-bad:layout-trial-bad
COMPACT_KEEP := -o $(COMPACT_LAYOUT_DIR)/9_eco.odb -o $(COMPACT_LAYOUT_DIR)/$(TOP).def \
	-o $(COMPACT_LAYOUT_DIR)/$(TOP).gds -o $(QUEUE_RESET_DIR)/synth/$(TOP).v -o $(QUEUE_RESET_DIR)/patched

# The same again on the four-lane derivative, with its configuration, its own copy of the sources and its
# synthesis. Before them, its cases as the model writes them, its bench with the wrap run, and its pins and
# straps against release 1.2's routed DEF.
FOUR_SIGNOFF_STEPS := four-lanes-cases:four-lanes-check-cases four-lanes-bench:four-lanes-bench \
	four-lanes-power:$(FOUR_POWER) four-lanes-command:signoff-run four-lanes-floorplan:four-lanes-check-routed-floorplan \
	four-lanes-macro-reach:macro-reach four-lanes-scan-shift:scan-shift four-lanes-reset-x:reset-x \
	four-lanes-routed-slices:check-routed-slices four-lanes-clock-tree:check-clock-tree \
	four-lanes-top-metal:check-top-metal four-lanes-utilization:check-utilization four-lanes-spares:check-spares \
	four-lanes-reset-bypass:check-reset-bypass four-lanes-equivalence:equivalence four-lanes-capture:capture \
	four-lanes-capture-faults:capture-faults four-lanes-memtest:memtest-netlist \
	four-lanes-memtest-faults:memtest-faults four-lanes-power-corners:power-corners \
	four-lanes-power-shift:power-shift four-lanes-ir-shift:ir-shift four-lanes-ir-func:ir-func \
	four-lanes-capture-timing:capture-timing four-lanes-reset-arrival:reset-arrival four-lanes-views:layout-views \
	four-lanes-abstract-trial:layout-trial four-lanes-abstract-trial-bad:layout-trial-bad
FOUR_KEEP := -o $(FOUR_LAYOUT_DIR)/9_eco.odb -o $(FOUR_LAYOUT_DIR)/$(TOP).def -o $(FOUR_LAYOUT_DIR)/$(TOP).gds \
	-o $(FOUR_DIR)/synth/$(TOP).v -o $(FOUR_DIR)/patched

# The same again on the 133 MHz speed grade, with its configuration, its own copy of the sources, its
# synthesis at 7.5 ns and its constraints in both modes.
GRADE_SIGNOFF_STEPS := 133mhz-cases:133mhz-check-cases 133mhz-bench:133mhz-bench \
	133mhz-power:$(GRADE_POWER) 133mhz-command:signoff-run 133mhz-floorplan:133mhz-check-routed-floorplan \
	133mhz-macro-reach:macro-reach 133mhz-scan-shift:scan-shift 133mhz-reset-x:reset-x \
	133mhz-routed-slices:check-routed-slices 133mhz-clock-tree:check-clock-tree \
	133mhz-top-metal:check-top-metal 133mhz-utilization:check-utilization 133mhz-spares:check-spares \
	133mhz-reset-bypass:check-reset-bypass 133mhz-equivalence:equivalence 133mhz-capture:capture \
	133mhz-capture-faults:capture-faults 133mhz-memtest:memtest-netlist \
	133mhz-memtest-faults:memtest-faults 133mhz-power-corners:power-corners \
	133mhz-power-shift:power-shift 133mhz-ir-shift:ir-shift 133mhz-ir-func:ir-func \
	133mhz-capture-timing:capture-timing 133mhz-reset-arrival:reset-arrival 133mhz-views:layout-views \
	133mhz-abstract-trial:layout-trial 133mhz-abstract-trial-bad:layout-trial-bad
GRADE_KEEP := -o $(GRADE_LAYOUT_DIR)/9_eco.odb -o $(GRADE_LAYOUT_DIR)/$(TOP).def -o $(GRADE_LAYOUT_DIR)/$(TOP).gds \
	-o $(GRADE_DIR)/synth/$(TOP).v -o $(GRADE_DIR)/patched

# With SIGNOFF_REBUILD=0 the layout is judged as it stands and never remade.
SIGNOFF_KEEP := $(if $(filter 0,$(SIGNOFF_REBUILD)),-o $(LAYOUT_DIR)/9_eco.odb -o $(LAYOUT_DIR)/$(TOP).def \
	-o $(LAYOUT_DIR)/$(TOP).gds)

.PHONY: signoff signoff-run
# Lines that call make also run under make -n, so the removals stand on lines of their own.
signoff:
	rm -rf $(SIGNOFF_LOG_DIR)
	if [ "$(SIGNOFF_REBUILD)" != 0 ]; then rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(SCAN_DIR) $(RESET_X_DIR) $(ECO_DIR) $(QUEUE_RESET_DIR) $(COMPACT_DIR) $(FOUR_DIR) $(GRADE_DIR); fi
	rm -rf $(CAPTURE_DIR) $(MEMTEST_DIR) $(POWER_DIR) $(TRIAL_DIR) $(VIEWS_DIR)
	rm -rf $(addprefix $(QUEUE_RESET_DIR)/,capture memtest power trial views reset_x scan equivalence)
	rm -rf $(addprefix $(COMPACT_DIR)/,capture memtest power trial views)
	rm -rf $(addprefix $(FOUR_DIR)/,capture memtest power trial views bench cases)
	rm -rf $(addprefix $(GRADE_DIR)/,capture memtest power trial views bench cases cases_release)
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	if [ "$(SIGNOFF_REBUILD)" != 0 ]; then \
		echo "signoff: building $(TOP) to GDS"; \
		$(MAKE) --no-print-directory gds >$(SIGNOFF_LOG_DIR)/gds.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/gds.log; echo "signoff: FAIL, the build stopped before GDS"; exit 1; }; \
		echo "signoff: building metal revision $(ECO) on it"; \
		$(MAKE) --no-print-directory eco-build >$(SIGNOFF_LOG_DIR)/eco.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/eco.log; echo "signoff: FAIL, the change's build stopped"; exit 1; }; \
		echo "signoff: building metal revision 3 on it"; \
		$(MAKE) --no-print-directory queue-reset-build >$(SIGNOFF_LOG_DIR)/queue-reset.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/queue-reset.log; echo "signoff: FAIL, the revision's build stopped"; exit 1; }; \
		echo "signoff: building the compact derivative to GDS"; \
		$(MAKE) --no-print-directory compact-gds >$(SIGNOFF_LOG_DIR)/compact.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/compact.log; echo "signoff: FAIL, the derivative's build stopped before GDS"; exit 1; }; \
		echo "signoff: building the four-lane derivative to GDS"; \
		$(MAKE) --no-print-directory four-lanes-gds >$(SIGNOFF_LOG_DIR)/four-lanes.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/four-lanes.log; echo "signoff: FAIL, the four-lane build stopped before GDS"; exit 1; }; \
		echo "signoff: building the 133 MHz speed grade to GDS"; \
		$(MAKE) --no-print-directory 133mhz-gds >$(SIGNOFF_LOG_DIR)/133mhz.log 2>&1 \
			|| { tail -20 $(SIGNOFF_LOG_DIR)/133mhz.log; echo "signoff: FAIL, the speed grade's build stopped before GDS"; exit 1; }; \
	fi
	rm -f signoff/gedrite_sec.power.toml $(COMPACT_POWER) $(FOUR_POWER) $(GRADE_POWER)
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	rm -f $(SIGNOFF_LOG_DIR)/summary.txt; \
	failed=0; \
	for step in $(SIGNOFF_PARTS); do \
		name=$${step%%:*}; \
		start=$$(date +%s); \
		echo "signoff: $$name"; \
		case $$name in \
			compact-power-*|compact-ir-*|compact-capture-timing|compact-reset-arrival) arguments='$(COMPACT_KEEP) $(COMPACT_VARS) -j 3' ;; \
			compact-*) arguments='$(COMPACT_KEEP) $(COMPACT_VARS)' ;; \
			four-lanes-cases|four-lanes-bench|four-lanes-floorplan) arguments='$(FOUR_KEEP)' ;; \
			four-lanes-power-*|four-lanes-ir-*|four-lanes-capture-timing|four-lanes-reset-arrival) arguments='$(FOUR_KEEP) $(FOUR_VARS) -j 3' ;; \
			four-lanes-*) arguments='$(FOUR_KEEP) $(FOUR_VARS)' ;; \
			133mhz-cases|133mhz-bench|133mhz-floorplan) arguments='$(GRADE_KEEP)' ;; \
			133mhz-power-*|133mhz-ir-*|133mhz-capture-timing|133mhz-reset-arrival) arguments='$(GRADE_KEEP) $(GRADE_VARS) -j 3' ;; \
			133mhz-*) arguments='$(GRADE_KEEP) $(GRADE_VARS)' ;; \
			eco-*) arguments='$(ECO_KEEP) $(ECO_STEP_VARS)' ;; \
			queue-reset-bench|queue-reset-grid|queue-reset-kalman-fault) arguments='$(QUEUE_RESET_KEEP)' ;; \
			queue-reset-power-*|queue-reset-ir-*|queue-reset-capture-timing|queue-reset-reset-arrival) \
				arguments='$(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS) -j 3' ;; \
			queue-reset-*) arguments='$(QUEUE_RESET_KEEP) $(QUEUE_RESET_STEP_VARS)' ;; \
			power-*|ir-*|capture-timing) arguments='$(ECO_KEEP) -j 3' ;; \
			views|abstract-*) arguments='$(ECO_KEEP)' ;; \
			*) arguments='$(SIGNOFF_KEEP)' ;; \
		esac; \
		if eval $(MAKE) --no-print-directory $$arguments $${step#*:} >$(SIGNOFF_LOG_DIR)/$$name.log 2>&1; then \
			result=PASS; \
		else \
			result=FAIL; \
			failed=$$((failed + 1)); \
		fi; \
		detail=$$(grep -E '$(SIGNOFF_RESULT)' $(SIGNOFF_LOG_DIR)/$$name.log | paste -sd ';' - | sed 's/;/; /g' | cut -c1-110); \
		printf '%-14s %s %5d s  %s\n' $$name $$result $$(($$(date +%s) - start)) "$$detail" \
			>>$(SIGNOFF_LOG_DIR)/summary.txt; \
	done; \
	cat $(SIGNOFF_LOG_DIR)/summary.txt; \
	if [ $$failed -gt 0 ]; then echo "signoff: FAIL, $$failed steps failed, logs in $(SIGNOFF_LOG_DIR)"; exit 1; fi; \
	echo "signoff: PASS"

# Only SIGNOFF PASS passes, or SIGNOFF PARTIAL when SIGNOFF_ONLY picks some checks.
signoff-run:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS) \
		>$(SIGNOFF_LOG_DIR)/signoff-run.out 2>&1; \
	status=$$?; \
	cat $(SIGNOFF_LOG_DIR)/signoff-run.out; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-run.out); \
	[ $$status -eq 0 ] || exit 1; \
	case "$$verdict" in \
		"SIGNOFF PASS"*) ;; \
		"SIGNOFF PARTIAL"*) [ -n "$(SIGNOFF_ONLY)" ] ;; \
		*) exit 1 ;; \
	esac

# the included rules define targets of their own first
.DEFAULT_GOAL := all
