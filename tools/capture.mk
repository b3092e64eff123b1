# Capture in test mode. The chains are traced from the stitched placed netlist, never from the netlist under
# test, and every unloaded bit is compared with the pre-scan netlist set to the same load by name.
CAPTURE_NETLIST ?= $(LAYOUT_DIR)/9_eco.v
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_CHAINS_FROM ?= $(LAYOUT_DIR)/5_place.v
CAPTURE_STITCH_LOG ?= $(dir $(CAPTURE_CHAINS_FROM))5_place.log
CAPTURE_DIR ?= build/capture
CAPTURE_REGISTERS ?=
CAPTURE_SPARES_TAKEN ?=
CAPTURE_SEED ?= 1
CAPTURE_THREADS ?= 4
CAPTURE_PLUSARGS ?=
CAPTURE_MASK := tests/capture/masked_flops.txt
CAPTURE_CONSTANT := tests/capture/constant_flops.txt
CAPTURE_MODELS := $(CAPTURE_DIR)/cells.v tb/sg13g2_slgcp_1.sv tests/capture/sram_stubs.sv
CAPTURE_RESULT = grep -E '^CAPTURE (PASS|FAIL)' $(CAPTURE_DIR)/capture.log || echo "CAPTURE FAIL no result line"

.PHONY: capture capture-placed capture-faults

$(CAPTURE_DIR)/cells.v: $(firstword $(SLOW_LIBERTY))
	mkdir -p $(CAPTURE_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

capture: $(CAPTURE_DIR)/cells.v
	rm -f $(CAPTURE_DIR)/capture.log $(CAPTURE_DIR)/chains.tsv $(CAPTURE_DIR)/capture_design.svh
	$(PYTHON) scripts/capture_chains.py $(CAPTURE_CHAINS_FROM) $(CAPTURE_STITCH_LOG) $(CAPTURE_DIR)/chains.tsv \
		--models $(CAPTURE_MODELS) >$(CAPTURE_DIR)/chains.log 2>&1 || { cat $(CAPTURE_DIR)/chains.log; \
		echo "CAPTURE FAIL the chain definition could not be traced"; exit 1; }
	$(PYTHON) scripts/capture_setup.py --chains $(CAPTURE_DIR)/chains.tsv --reference $(CAPTURE_REFERENCE) \
		--models $(CAPTURE_MODELS) --mask $(CAPTURE_MASK) --constant $(CAPTURE_CONSTANT) --registers "$(CAPTURE_REGISTERS)" \
		--spares-taken "$(CAPTURE_SPARES_TAKEN)" --output $(CAPTURE_DIR) || { \
		echo "CAPTURE FAIL the reference could not be prepared"; exit 1; }
	$(SIMULATOR) sim --threads $(CAPTURE_THREADS) --timescale 1ns/1ps -notimingchecks +incdir+$(CAPTURE_DIR) \
		$(CAPTURE_NETLIST) $(CAPTURE_DIR)/reference.v $(addprefix -v ,$(CAPTURE_MODELS)) \
		tests/capture/gedrite_sec_capture_tb.sv --top gedrite_sec_capture_tb +seed=$(CAPTURE_SEED) $(CAPTURE_PLUSARGS) \
		>$(CAPTURE_DIR)/capture.log 2>&1 || { tail -20 $(CAPTURE_DIR)/capture.log; $(CAPTURE_RESULT); \
		echo "CAPTURE FAIL the simulator exited with an error"; exit 1; }
	grep -E '^(capture:|pattern [0-9]+ \()' $(CAPTURE_DIR)/capture.log | head -40
	$(CAPTURE_RESULT)
	grep -q '^CAPTURE PASS' $(CAPTURE_DIR)/capture.log

# CI runs it on the placed netlist with the reference of the same build
capture-placed: $(LAYOUT_DIR)/5_place.odb
	$(MAKE) --no-print-directory capture CAPTURE_NETLIST=$(LAYOUT_DIR)/5_place.v

# Two faulty copies of the netlist under test, each of which must fail: one gate's test pin on test_mode
# instead of scan_en, and two neighbours of a chain exchanged.
CAPTURE_FAULT_DIR ?= $(CAPTURE_DIR)/faults

capture-faults: $(CAPTURE_DIR)/cells.v
	mkdir -p $(CAPTURE_FAULT_DIR)
	$(PYTHON) scripts/capture_chains.py $(CAPTURE_CHAINS_FROM) $(CAPTURE_STITCH_LOG) $(CAPTURE_FAULT_DIR)/chains.tsv \
		--models $(CAPTURE_MODELS) >/dev/null
	$(PYTHON) scripts/capture_faults.py $(CAPTURE_NETLIST) $(CAPTURE_FAULT_DIR)/chains.tsv $(CAPTURE_FAULT_DIR) \
		--models $(CAPTURE_MODELS)
	@for fault in gate_on_test_mode chain_swap; do \
		mkdir -p $(CAPTURE_FAULT_DIR)/$$fault; cp $(CAPTURE_DIR)/cells.v $(CAPTURE_FAULT_DIR)/$$fault/; \
		$(MAKE) --no-print-directory capture CAPTURE_NETLIST=$(CAPTURE_FAULT_DIR)/$$fault.v \
			CAPTURE_DIR=$(CAPTURE_FAULT_DIR)/$$fault >$(CAPTURE_FAULT_DIR)/$$fault.log 2>&1; \
		echo "$$fault: $$(grep -E '^CAPTURE (PASS|FAIL)' $(CAPTURE_FAULT_DIR)/$$fault/capture.log || echo 'no result line')"; \
	done
	! grep -q '^CAPTURE PASS' $(CAPTURE_FAULT_DIR)/gate_on_test_mode/capture.log $(CAPTURE_FAULT_DIR)/chain_swap/capture.log
	grep -q '^CAPTURE FAIL [1-9]' $(CAPTURE_FAULT_DIR)/gate_on_test_mode/capture.log
	grep -q '^CAPTURE FAIL [1-9]' $(CAPTURE_FAULT_DIR)/chain_swap/capture.log
