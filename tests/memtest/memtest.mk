# memory test of release 1.3 through the functional ports, on the RTL of the patched copy
MEMTEST_DIR ?= build/memtest
MEMTEST_SOURCE ?= build/eco/late_status
MEMTEST_DESIGN ?= eco/late_status/design.json
MEMTEST_PYTHON := $(or $(PYTHON),python3)
MEMTEST_RUNS := memtest_grid memtest_queue
MEMTEST_FAULTS := grid_stuck0 grid_stuck1 grid_alias queue_stuck0 queue_stuck1 queue_alias
MEMTEST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMTEST_MACROS := $(MEMTEST_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(MEMTEST_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
MEMTEST_CORES := $(MEMTEST_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(MEMTEST_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MEMTEST_JSON = $(shell $(MEMTEST_PYTHON) -c \
	"import json; print(' '.join(json.load(open('$(MEMTEST_DESIGN)'))$(1)))")
MEMTEST_RTL = $(call MEMTEST_JSON,['files'])
MEMTEST_BENCH = $(call MEMTEST_JSON,['bench']['files']) $(MEMTEST_SOURCE)/tb/sg13g2_slgcp_1.sv \
	$(MEMTEST_SOURCE)/tb/sg13g2_mux2_1.sv $(MEMTEST_SOURCE)/tb/sg13g2_or2_1.sv

# The patched testbench reads its runs from build/eco/late_status/tests/cases below its working folder, so
# the runs are written below MEMTEST_DIR at that path and every simulation starts in MEMTEST_DIR. The
# four-lane testbench reads them from tests/cases/four_lanes.
MEMTEST_CASES ?= $(MEMTEST_DIR)/$(MEMTEST_SOURCE)/tests/cases
MEMTEST_PERIOD_NS ?= 8.333
MEMTEST_PERIOD_PS ?= 8333
MEMTEST_PLUSARGS := +period_ns=$(MEMTEST_PERIOD_NS)

.PHONY: memtest memtest-cases memtest-faults

memtest-cases: $(MEMTEST_DIR)/cases.log

$(MEMTEST_DIR)/cases.log: tests/memtest/gen_memtest.py $(MEMTEST_SOURCE)/patched
	mkdir -p $(MEMTEST_DIR)
	rm -rf $(MEMTEST_CASES)
	$(MEMTEST_PYTHON) tests/memtest/gen_memtest.py --source $(MEMTEST_SOURCE) --period-ps $(MEMTEST_PERIOD_PS) --out $(MEMTEST_CASES) >$@.part 2>&1 \
		|| { cat $@.part; exit 1; }
	mv $@.part $@

# testbench binaries, one with the kit's macro models and one for each faulty copy
$(MEMTEST_DIR)/rtl/Vgedrite_sec_tb: $(MEMTEST_SOURCE)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gedrite_sec_tb \
		--Mdir $(@D) $(MEMTEST_RTL) $(MEMTEST_MACROS) $(MEMTEST_CORES) $(MEMTEST_BENCH) >$(@D).log 2>&1 \
		|| { tail -20 $(@D).log; exit 1; }

.SECONDARY: $(foreach fault,$(MEMTEST_FAULTS),$(MEMTEST_DIR)/models/$(fault)/models.f)

$(MEMTEST_DIR)/models/%/models.f: tests/memtest/fault_models.py
	$(MEMTEST_PYTHON) tests/memtest/fault_models.py $(MEMTEST_KIT) $(MEMTEST_DIR)/models $*

$(MEMTEST_DIR)/fault_%/Vgedrite_sec_tb: $(MEMTEST_DIR)/models/%/models.f $(MEMTEST_SOURCE)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gedrite_sec_tb \
		--Mdir $(@D) $(MEMTEST_RTL) $(MEMTEST_MACROS) -f $< $(MEMTEST_BENCH) >$(@D).log 2>&1 \
		|| { tail -20 $(@D).log; exit 1; }

# every run must end in BENCH PASS
memtest: $(MEMTEST_DIR)/rtl/Vgedrite_sec_tb $(MEMTEST_DIR)/cases.log
	@grep -v '^total' $(MEMTEST_DIR)/cases.log
	@failed=0; \
	for run in $(MEMTEST_RUNS); do \
		start=$$(date +%s%N); \
		( cd $(MEMTEST_DIR) && ./rtl/Vgedrite_sec_tb +test=$$run $(MEMTEST_PLUSARGS) >rtl_$$run.log 2>&1 ); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(MEMTEST_DIR)/rtl_$$run.log | tail -1); \
		printf '%s: %s (%d ms)\n' $$run "$${result:-no result}" $$((($$(date +%s%N) - start) / 1000000)); \
		[ "$$result" = "BENCH PASS" ] || { grep -E '^ERROR' $(MEMTEST_DIR)/rtl_$$run.log | head -5; failed=1; }; \
	done; \
	total=$$(sed -n 's/^total: //p' $(MEMTEST_DIR)/cases.log); \
	if [ $$failed = 0 ] && [ -n "$$total" ]; then echo "MEMTEST PASS rtl: $$total"; \
	else echo "MEMTEST FAIL rtl: $${total:-no runs}"; exit 1; fi

# Each faulty copy must be reported in the log of every run and must fail at least one of them. A run that
# ends without a BENCH line counts as a run that could not be judged, so the target fails.
memtest-faults: $(MEMTEST_DIR)/cases.log $(MEMTEST_DIR)/coverage.txt \
		$(foreach fault,$(MEMTEST_FAULTS),$(MEMTEST_DIR)/fault_$(fault)/Vgedrite_sec_tb)
	@cat $(MEMTEST_DIR)/coverage.txt
	@caught=0; \
	for fault in $(MEMTEST_FAULTS); do \
		found=""; \
		for run in $(MEMTEST_RUNS); do \
			log=fault_$${fault}_$$run.log; \
			( cd $(MEMTEST_DIR) && ./fault_$$fault/Vgedrite_sec_tb +test=$$run $(MEMTEST_PLUSARGS) >$$log 2>&1 ); \
			result=$$(grep -E '^BENCH (PASS|FAIL)' $(MEMTEST_DIR)/$$log | tail -1 | cut -c1-100); \
			grep -q "^MEMTEST FAULT $$fault in" $(MEMTEST_DIR)/$$log || result="fault not in the model"; \
			echo "$$fault $$run: $${result:-no result}"; \
			case "$$result" in "BENCH FAIL"*) found="$$found $$run" ;; "BENCH PASS") ;; *) found=broken; break ;; esac; \
		done; \
		case "$$found" in broken|"") ;; *) caught=$$((caught + 1)) ;; esac; \
	done; \
	summary="$$caught of $(words $(MEMTEST_FAULTS)) caught"; \
	if [ $$caught = $(words $(MEMTEST_FAULTS)) ]; then echo "MEMTEST PASS faults: $$summary"; \
	else echo "MEMTEST FAIL faults: $$summary"; exit 1; fi

# faults that the runs reach, from the model with each record bit flipped
$(MEMTEST_DIR)/coverage.txt: tests/memtest/gen_memtest.py $(MEMTEST_SOURCE)/patched
	$(MEMTEST_PYTHON) tests/memtest/gen_memtest.py --source $(MEMTEST_SOURCE) --period-ps $(MEMTEST_PERIOD_PS) --out $(MEMTEST_DIR)/coverage \
		--coverage $@.part >/dev/null
	mv $@.part $@
