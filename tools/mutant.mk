# Proof that a mutant of the four-lane derivative changes no output. Its patch sets the parameter MUTANT
# of one corrector lane, so the proof compares that lane with the unpatched one.
MUTANT_PROOF_DIR ?= build/four_lanes/mutant_proof
MUTANT_PROOF_BUDGET_S ?= 120
MUTANT_PROOF_THREADS ?= 4
MUTANT_UNIT := gs_corrector_lane
MUTANT_PROOF = tclsh tools/mutant_proof.tcl $(1) eco/four_lanes/faults/$(2).patch $(MUTANT_PROOF_DIR)/$(2) \
	build/four_lanes $(MUTANT_UNIT) MUTANT=1 $(MUTANT_PROOF_THREADS) $(MUTANT_PROOF_BUDGET_S) \
	$(firstword $(SLOW_LIBERTY)) -- $(FOUR_RTL)

.PHONY: four-lanes-mutant-proof four-lanes-mutant-proof-bad four-lanes-mutant-check
four-lanes-mutant-proof: four-lanes-copy
	$(call MUTANT_PROOF,103,mutant_103)

four-lanes-mutant-proof-bad: four-lanes-copy
	$(call MUTANT_PROOF,103,mutant_103_bad)

# the proof passes on the mutant and finds a difference in the bad one
four-lanes-mutant-check: four-lanes-mutant-proof
	if $(MAKE) --no-print-directory four-lanes-mutant-proof-bad; then \
		echo "mutant proof: FAIL, the bad mutant passed"; exit 1; fi
	grep -q '^mutant 103: FAIL, the designs differ' $(MUTANT_PROOF_DIR)/mutant_103_bad/verdict.txt \
		|| { echo "mutant proof: FAIL, the bad mutant ended without a difference"; exit 1; }
	echo "mutant proof: PASS, the bad mutant differs"
