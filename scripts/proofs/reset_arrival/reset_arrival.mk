# CORE RESET ARRIVAL AT THE REGISTER BLOCK
# The property of reset_arrival.sv on rtl/, with a line that says whether it held. A proof that passes
# takes PDR about 12 minutes; a counterexample comes within a minute.
RESET_ARRIVAL_PROOF := scripts/proofs/reset_arrival/prove_reset_arrival.sh
RESET_ARRIVAL_OUT := $(BUILD)/proofs/reset_arrival
RESET_ARRIVAL_SECONDS ?= 2400

.PHONY: prove-reset-arrival
prove-reset-arrival:
	@mkdir -p $(RESET_ARRIVAL_OUT)
	$(RESET_ARRIVAL_PROOF) - $(RESET_ARRIVAL_OUT)/rtl $(RESET_ARRIVAL_SECONDS)
