# memory test of release 1.3 on its routed netlist, with the kit's macro models and cell models from Liberty
MEMTEST_DIR ?= build/memtest
MEMTEST_NETLIST ?= build/eco/late_status/layout/9_eco.v
MEMTEST_NETLIST_MODELS = $(SCAN_DIR)/cells.v tb/sg13g2_slgcp_1.sv \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Zero delays, so the macros' setup and hold checks are off as in the scan shift. The simulator starts in
# MEMTEST_DIR, where the patched testbench finds its runs, so every file is named by its absolute path.
.PHONY: memtest-netlist
memtest-netlist: $(MEMTEST_DIR)/cases.log $(SCAN_DIR)/cells.v
	@test -f $(MEMTEST_NETLIST) || { echo "MEMTEST FAIL netlist: $(MEMTEST_NETLIST) is missing"; exit 1; }
	@failed=0; \
	for run in $(MEMTEST_RUNS); do \
		start=$$(date +%s); \
		( cd $(MEMTEST_DIR) && $(SIMULATOR) sim --threads 1 --build-threads 4 --timescale 1ns/1ps -notimingchecks \
			$(abspath $(MEMTEST_NETLIST)) $(addprefix -v ,$(abspath $(MEMTEST_NETLIST_MODELS))) \
			$(abspath $(MEMTEST_SOURCE)/rtl/gedrite_sec_pkg.sv $(MEMTEST_BENCH)) --top gedrite_sec_tb \
			+test=$$run $(MEMTEST_PLUSARGS) >netlist_$$run.log 2>&1 ) || echo "$$run: the simulator exited with an error"; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(MEMTEST_DIR)/netlist_$$run.log | tail -1); \
		printf '%s: %s (%d s)\n' $$run "$${result:-no result}" $$(($$(date +%s) - start)); \
		[ "$$result" = "BENCH PASS" ] || { grep -E '^ERROR' $(MEMTEST_DIR)/netlist_$$run.log | head -5; failed=1; }; \
	done; \
	total=$$(sed -n 's/^total: //p' $(MEMTEST_DIR)/cases.log); \
	if [ $$failed = 0 ] && [ -n "$$total" ]; then echo "MEMTEST PASS netlist $(MEMTEST_NETLIST): $$total"; \
	else echo "MEMTEST FAIL netlist $(MEMTEST_NETLIST): $${total:-no runs}"; exit 1; fi
