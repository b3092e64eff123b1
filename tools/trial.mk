# The abstract routed from outside, in a die of its own with the chip's straps over it. The layout tool
# routes and checks, and the open tool draws the picture from the DEF.
TRIAL_DIR ?= build/trial
TRIAL_LEF ?= $(VIEWS_DIR)/$(TOP).lef
TRIAL_CLOSED_PIN ?= pkt_data[40]
TRIAL_CLOSED_DIR ?= $(TRIAL_DIR)/closed
TRIAL_RUN = $(LAYOUT_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS) scripts/abstract_trial.tcl

.PHONY: layout-trial layout-trial-bad
layout-trial: $(TRIAL_LEF) scripts/abstract_trial.tcl
	rm -rf $(TRIAL_DIR)/$(TOP)_trial.*
	mkdir -p $(TRIAL_DIR)
	TRIAL_LEF=$(TRIAL_LEF) TRIAL_DIR=$(TRIAL_DIR) $(TRIAL_RUN) >$(TRIAL_DIR)/trial.log 2>&1; \
		result=$$?; \
		grep '^trial:' $(TRIAL_DIR)/trial.log || tail -5 $(TRIAL_DIR)/trial.log; \
		if [ -f $(TRIAL_DIR)/$(TOP)_trial.def ]; then \
			QT_QPA_PLATFORM=offscreen TRIAL_STEP=picture TRIAL_LEF=$(TRIAL_LEF) TRIAL_DIR=$(TRIAL_DIR) \
				$(PICTURE_TOOL) -no_splash -exit scripts/abstract_trial.tcl >$(TRIAL_DIR)/picture.log 2>&1 || result=2; \
			tail -1 $(TRIAL_DIR)/picture.log; \
		fi; \
		[ $$result -eq 0 ] && grep -q '^trial: PASS' $(TRIAL_DIR)/trial.log

# The same trial on a copy whose obstruction closes one pin. It must fail, and on that pin.
layout-trial-bad: $(TRIAL_LEF) scripts/abstract_trial.tcl
	rm -rf $(TRIAL_CLOSED_DIR)
	mkdir -p $(TRIAL_CLOSED_DIR)
	TRIAL_STEP=close TRIAL_LEF=$(TRIAL_LEF) TRIAL_DIR=$(TRIAL_CLOSED_DIR) TRIAL_CLOSED_PIN='$(TRIAL_CLOSED_PIN)' \
		tclsh scripts/abstract_trial.tcl
	TRIAL_LEF=$(TRIAL_CLOSED_DIR)/$(TOP)_closed.lef TRIAL_DIR=$(TRIAL_CLOSED_DIR) $(TRIAL_RUN) \
		>$(TRIAL_CLOSED_DIR)/trial.log 2>&1; \
		result=$$?; \
		grep '^trial:' $(TRIAL_CLOSED_DIR)/trial.log || tail -5 $(TRIAL_CLOSED_DIR)/trial.log; \
		if [ $$result -eq 1 ] && grep -q '^trial: FAIL' $(TRIAL_CLOSED_DIR)/trial.log \
				&& grep -E '^trial: (violations on|unreached) ' $(TRIAL_CLOSED_DIR)/trial.log | grep -qwF '$(TRIAL_CLOSED_PIN)'; then \
			echo "abstract-trial-bad: PASS, the trial failed on $(TRIAL_CLOSED_PIN)"; \
		else \
			echo "abstract-trial-bad: FAIL, the trial did not fail on $(TRIAL_CLOSED_PIN)"; exit 1; \
		fi
