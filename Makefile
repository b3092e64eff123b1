# gedrite_sec build
include tools/tools.mk

PYTHON ?= python3
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all lint model-test cases bench ci signoff-function early

all: bench place

# lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module gedrite_sec $(DESIGN_FILES) \
		tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) -Wno-fatal 2>&1 | grep -E '%(Error|Warning)' | grep -v sg13g2_sram || true

# model and cases
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/gen_cases.py

# testbench in the simulator that sign-off uses
BENCH_DIR ?= build/bench

bench: $(BENCH_DIR)/Vgedrite_sec_tb
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	while read -r run; do $(BENCH_DIR)/Vgedrite_sec_tb $$run +period_ns=8.333 > $(BENCH_DIR)/last.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/last.log | tail -1); echo "$$run: $${result:-no result}"; \
		grep '^FIGURE' $(BENCH_DIR)/last.log; [ "$$result" = "BENCH PASS" ] || { tail -20 $(BENCH_DIR)/last.log; exit 1; }; done

$(BENCH_DIR)/Vgedrite_sec_tb: $(DESIGN_FILES) $(BENCH_FILES) tb/sg13g2_slgcp_1.sv design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gedrite_sec_tb \
		--Mdir $(BENCH_DIR) $(DESIGN_FILES) tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(BENCH_FILES) > $(BENCH_DIR).log 2>&1 \
		|| { tail -20 $(BENCH_DIR).log; exit 1; }

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/gedrite_sec.toml --only lock,design,bench,coverage,mutants

# constraints and taps of the placed design
early: $(LAYOUT_DIR)/5_place.def
	signoff run signoff/gedrite_sec.toml --early $(LAYOUT_DIR)/5_place.def

# what CI runs on every landing
ci:
	.ci/run

# landing checks: sources, then the flow through placement and its checks
check: signoff-function model-test reset-x place check-placed eqcheck-placed early layout-checks

check-placed: $(LAYOUT_DIR)/5_place.odb
	grep -q '^slices:' $(LAYOUT_DIR)/4_slices.log

eqcheck-placed: $(LAYOUT_DIR)/5_place.odb
	$(MAKE) eqcheck EQUIVALENCE_NETLIST=$(LAYOUT_DIR)/5_place.v
