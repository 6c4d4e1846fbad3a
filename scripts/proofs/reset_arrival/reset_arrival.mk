# CORE RESET ARRIVAL AT THE REGISTER BLOCK
# The property of reset_arrival.sv on rtl/, with a line that says whether it held. A counterexample
# comes within a minute. Without the arrival choice, as a zero-delay simulation sees the block, PDR
# proves the property in about 12 minutes, and a proof with it can take far longer. The bounded check
# covers 60 ticks (30 clk_core cycles, 10 pclk cycles at the fastest), which holds the present RTL's
# counterexample of 53 ticks.
RESET_ARRIVAL_PROOF := scripts/proofs/reset_arrival/prove_reset_arrival.sh
RESET_ARRIVAL_OUT := $(BUILD)/proofs/reset_arrival
RESET_ARRIVAL_SECONDS ?= 2400

.PHONY: prove-reset-arrival prove-reset-arrival-bounded
prove-reset-arrival:
	@mkdir -p $(RESET_ARRIVAL_OUT)
	$(RESET_ARRIVAL_PROOF) - $(RESET_ARRIVAL_OUT)/rtl $(RESET_ARRIVAL_SECONDS)

prove-reset-arrival-bounded:
	@mkdir -p $(RESET_ARRIVAL_OUT)
	RESET_ARRIVAL_DEPTH=60 $(RESET_ARRIVAL_PROOF) - $(RESET_ARRIVAL_OUT)/rtl-bounded $(RESET_ARRIVAL_SECONDS)
