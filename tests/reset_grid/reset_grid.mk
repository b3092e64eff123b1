# macro pins and grid contents across core resets, on the mended copy and on release 1.3
RESET_GRID_DIR ?= build/reset_grid
RESET_GRID_PYTHON := $(or $(PYTHON),python3)
RESET_GRID_MENDED_SOURCE ?= build/eco/queue_reset
RESET_GRID_MENDED_DESIGN ?= eco/queue_reset/design.json
RESET_GRID_RELEASE_SOURCE ?= build/eco/late_status
RESET_GRID_RELEASE_DESIGN ?= eco/late_status/design.json
RESET_GRID_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_GRID_MODELS := $(addprefix $(RESET_GRID_KIT)/RM_IHPSG13_,1P_256x64_c2_bm_bist.v 2P_512x32_c2_bm_bist.v \
	1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)
RESET_GRID_BENCH := tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_1.sv tb/sg13g2_or2_1.sv \
	$(addprefix tests/reset_grid/gedrite_sec_reset_grid_,pkg.sv pin.sv write.sv access.sv tb.sv)
RESET_GRID_RTL = $(shell $(RESET_GRID_PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
RESET_GRID_BINARY := Vgedrite_sec_reset_grid_tb
RESET_GRID_PLUSARGS ?= +resets=256 +seed=1
RESET_GRID_SECONDS ?= 60

# The bench reports at most 20 faults with $error, and the simulator's own limit would stop it at the first.
RESET_GRID_RUN = timeout $(RESET_GRID_SECONDS) $(RESET_GRID_DIR)/$(1)/$(RESET_GRID_BINARY) +verilator+error+limit+100 \
	$(RESET_GRID_PLUSARGS) $(2) >$(RESET_GRID_DIR)/run_$(3).log 2>&1

define RESET_GRID_BUILD
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module gedrite_sec_reset_grid_tb --Mdir $(@D) $(call RESET_GRID_RTL,$(1)) $(RESET_GRID_MODELS) \
		$(RESET_GRID_BENCH) >$(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
endef

# pass and fail of one run, from its exit status and its last lines
define RESET_GRID_VERDICT
	log=$(RESET_GRID_DIR)/run_$(1).log; \
	grep '^RESET GRID' $$log; \
	if [ $$status != 0 ]; then echo "$(1): exit status $$status (124 is the time limit)"; tail -3 $$log; echo; fi; \
	[ $$status = 0 ] && grep -q '^RESET GRID PASS' $$log || { grep -m 5 '%Error' $$log; exit 1; }
endef

.PHONY: reset-grid reset-grid-release reset-grid-check reset-grid-inject reset-grid-mutants

$(RESET_GRID_DIR)/mended/$(RESET_GRID_BINARY): $(RESET_GRID_MENDED_SOURCE)/patched $(RESET_GRID_MENDED_DESIGN) \
		$(RESET_GRID_BENCH)
	$(call RESET_GRID_BUILD,$(RESET_GRID_MENDED_DESIGN))

$(RESET_GRID_DIR)/release/$(RESET_GRID_BINARY): $(RESET_GRID_RELEASE_SOURCE)/patched $(RESET_GRID_RELEASE_DESIGN) \
		$(RESET_GRID_BENCH)
	$(call RESET_GRID_BUILD,$(RESET_GRID_RELEASE_DESIGN))

reset-grid: $(RESET_GRID_DIR)/mended/$(RESET_GRID_BINARY)
	@$(call RESET_GRID_RUN,mended,,mended); status=$$?; \
	$(call RESET_GRID_VERDICT,mended)

# release 1.3 moves the macro pins at the reset instant, so this run fails
reset-grid-release: $(RESET_GRID_DIR)/release/$(RESET_GRID_BINARY)
	@$(call RESET_GRID_RUN,release,,release); status=$$?; \
	$(call RESET_GRID_VERDICT,release)

# The mended copy must pass. Release 1.3 must run to its end and fail on pins that change between clock
# edges, so that a build fault, a crash or the time limit never counts as the expected failure.
reset-grid-check: $(RESET_GRID_DIR)/mended/$(RESET_GRID_BINARY) $(RESET_GRID_DIR)/release/$(RESET_GRID_BINARY)
	@$(call RESET_GRID_RUN,mended,,mended); status=$$?; \
	mended=fail; \
	if [ $$status = 0 ] && grep -q '^RESET GRID PASS' $(RESET_GRID_DIR)/run_mended.log; then mended=pass; \
	else echo "mended copy: exit status $$status"; grep -m 5 '%Error' $(RESET_GRID_DIR)/run_mended.log; fi; \
	grep '^RESET GRID' $(RESET_GRID_DIR)/run_mended.log | sed 's/^/mended copy: /'; \
	$(call RESET_GRID_RUN,release,,release); status=$$?; \
	pins=$$(sed -n 's/^RESET GRID FAIL [0-9]* faults (pin \([0-9]*\),.*/\1/p' $(RESET_GRID_DIR)/run_release.log); \
	release=fail; \
	if [ $$status = 0 ] && [ "$${pins:-0}" -gt 0 ] && grep -q 'between rising edges' $(RESET_GRID_DIR)/run_release.log; \
	then release=pass; \
	else echo "release 1.3: exit status $$status"; tail -3 $(RESET_GRID_DIR)/run_release.log; echo; fi; \
	grep '^RESET GRID' $(RESET_GRID_DIR)/run_release.log | sed 's/^/release 1.3: /'; \
	if [ $$mended = pass ] && [ $$release = pass ]; then \
		echo "RESET GRID CHECK PASS: the mended copy passes, release 1.3 fails with $$pins pin changes between edges"; \
	else echo "RESET GRID CHECK FAIL: mended copy $$mended, expected failure of release 1.3 $$release"; exit 1; fi

# Faults forced on the mended copy must fail the content checks: old data of the same word and data that
# no packet sent fail the write check, a dropped or skipped write the applied check.
reset-grid-inject: $(RESET_GRID_DIR)/mended/$(RESET_GRID_BINARY)
	@failed=0; \
	for case in stale:write foreign:write drop:applied skip:applied; do \
		kind=$${case%%:*}; check=$${case#*:}; \
		$(call RESET_GRID_RUN,mended,+inject=$$kind,inject_$$kind); status=$$?; \
		line=$$(grep '^RESET GRID FAIL' $(RESET_GRID_DIR)/run_inject_$$kind.log); \
		counts=$$(echo "$$line" | sed -n 's/^RESET GRID FAIL [0-9]* faults (\([^)]*\)).*/\1/p'); \
		count=$$(echo "$$counts" | tr ',' '\n' | sed -n "s/^ *$$check //p"); \
		if [ $$status = 0 ] && [ "$${count:-0}" -gt 0 ]; then echo "$$kind: caught by the $$check check ($$count faults)"; \
		else echo "$$kind: not caught, exit status $$status: $${line:-no result}"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "RESET GRID INJECT PASS"; else echo "RESET GRID INJECT FAIL"; exit 1; fi

# mutants of the mended copy, each with the check that must catch it
RESET_GRID_MUTANTS := 16:pin 94:access 95:access
RESET_GRID_MUTANT_NUMBERS := $(foreach case,$(RESET_GRID_MUTANTS),$(firstword $(subst :, ,$(case))))
RESET_GRID_MUTANT_DESIGNS := $(patsubst %,$(RESET_GRID_DIR)/mutant_%_source/design.json,$(RESET_GRID_MUTANT_NUMBERS))
RESET_GRID_MUTANT_BINARIES := $(patsubst %,$(RESET_GRID_DIR)/mutant_%/$(RESET_GRID_BINARY),$(RESET_GRID_MUTANT_NUMBERS))

$(RESET_GRID_MUTANT_DESIGNS): $(RESET_GRID_DIR)/mutant_%_source/design.json: tests/reset_grid/mutants/mutant_%.patch \
		$(RESET_GRID_MENDED_SOURCE)/patched $(RESET_GRID_MENDED_DESIGN)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RESET_GRID_MENDED_SOURCE)/rtl $(@D)/
	patch -s -d $(@D) -p1 --no-backup-if-mismatch <$<
	sed 's#$(RESET_GRID_MENDED_SOURCE)/#$(@D)/#g' $(RESET_GRID_MENDED_DESIGN) >$@

$(RESET_GRID_MUTANT_BINARIES): $(RESET_GRID_DIR)/mutant_%/$(RESET_GRID_BINARY): \
		$(RESET_GRID_DIR)/mutant_%_source/design.json $(RESET_GRID_BENCH)
	$(call RESET_GRID_BUILD,$<)

# Each mutant must run to its end and fail with at least one fault of its own check. A build error stops
# the target, and a crash or the time limit leaves no result line, so neither counts as caught.
reset-grid-mutants: $(RESET_GRID_MUTANT_BINARIES)
	@failed=0; \
	for case in $(RESET_GRID_MUTANTS); do \
		mutant=$${case%%:*}; check=$${case#*:}; \
		$(call RESET_GRID_RUN,mutant_$$mutant,,mutant_$$mutant); status=$$?; \
		line=$$(grep '^RESET GRID \(PASS\|FAIL\)' $(RESET_GRID_DIR)/run_mutant_$$mutant.log); \
		counts=$$(echo "$$line" | sed -n 's/^RESET GRID FAIL [0-9]* faults (\([^)]*\)).*/\1/p'); \
		count=$$(echo "$$counts" | tr ',' '\n' | sed -n "s/^ *$$check //p"); \
		if [ $$status = 0 ] && [ "$${count:-0}" -gt 0 ]; then \
			echo "mutant $$mutant: caught by the $$check check ($$counts)"; \
		else echo "mutant $$mutant: not caught by the $$check check, exit status $$status: $${line:-no result}"; \
			failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "RESET GRID MUTANTS PASS"; else echo "RESET GRID MUTANTS FAIL"; exit 1; fi
