# MUTANT EQUIVALENCE PROOFS
# A survivor is proved when every one of its proofs passes, and each bad case must fail with a
# counterexample or a counterexample to induction. What each proof assumes is in runs/mutants.rst.
MUTANT_PROOF := scripts/proofs/mutants/prove_mutant.sh
MUTANT_PROOF_OUT := $(BUILD)/proofs/mutants
MUTANT_PROOF_SECONDS ?= 1200
MUTANT_106 := tests/cases/mutant_106/tracker_sequencer.patch
MUTANT_106_PROOFS := tracker_sequencer tracker_rows_equal tracker_enable_low
MUTANT_28 := tests/cases/mutant_28/register_apb.patch
MUTANT_28_PROOFS := register_apb register_window register_core
MUTANT_BAD := tests/cases/mutant_111/hotness_tracker.patch
MUTANT_BAD_SEQUENCER := tests/cases/mutant_sweep_row/tracker_sequencer.patch
MUTANT_BAD_REGISTERS := tests/cases/mutant_write_all/register_apb.patch

# $(1) patch, $(2) name of the run, $(3) proofs; the exit codes of prove_mutant.sh go to the status file
define prove_mutant
mkdir -p $(MUTANT_PROOF_OUT) && : > $(MUTANT_PROOF_OUT)/$(2).status && \
for proof in $(3); do \
	$(MUTANT_PROOF) $$proof.conf $(1) $(MUTANT_PROOF_OUT)/$(2)-$$proof $(MUTANT_PROOF_SECONDS); \
	echo "$$proof $$?" >> $(MUTANT_PROOF_OUT)/$(2).status; \
done
endef

.PHONY: prove-mutants prove-mutants-bad
prove-mutants:
	$(call prove_mutant,$(MUTANT_106),106,$(MUTANT_106_PROOFS))
	$(call prove_mutant,$(MUTANT_28),28,$(MUTANT_28_PROOFS))
	@if cat $(MUTANT_PROOF_OUT)/106.status $(MUTANT_PROOF_OUT)/28.status | grep -qv " 0$$"; then \
		echo "MUTANT PROOFS FAILED"; exit 1; fi
	@echo "MUTANT PROOFS PASSED: survivors 106 and 28"

prove-mutants-bad:
	$(call prove_mutant,$(MUTANT_BAD),bad,$(MUTANT_106_PROOFS))
	$(call prove_mutant,$(MUTANT_BAD_SEQUENCER),bad-sequencer,tracker_sequencer)
	$(call prove_mutant,$(MUTANT_BAD_REGISTERS),bad-registers,$(MUTANT_28_PROOFS))
	$(call prove_mutant,$(MUTANT_28),bad-window,register_window_fast)
	@for run in bad bad-sequencer bad-registers bad-window; do \
		if ! grep -q " 1$$" $(MUTANT_PROOF_OUT)/$$run.status; then echo "BAD CASE $$run NOT REFUSED"; exit 1; fi; \
	done
	@echo "BAD CASES REFUSED"
