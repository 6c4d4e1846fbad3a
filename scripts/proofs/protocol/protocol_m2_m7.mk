# PROOFS OF THE REVIEW ROWS M2 AND M7
# Each row's proofs must pass on rtl/ and fail with a counterexample, or one to induction, on the copy
# that its patch under tests/cases gives the weaker rule. The runs of a row go side by side, at most
# four. What each proof assumes is in runs/protocol_cases.rst.
PROTOCOL_PROOF := scripts/proofs/protocol/m2_m7_prove.sh
PROTOCOL_PROOF_OUT := $(BUILD)/proofs/protocol
PROTOCOL_PROOF_SECONDS ?= 300
M2_PATCHES := tests/cases/staging_reuse_bad/swap_copy.patch tests/cases/staging_reuse_bad/swap_write.patch
M7_PATCHES := tests/cases/offer_mark_bad/swap_copy.patch

# $(1) runs as RUN:PROOF:CODE, where CODE is the exit code that the runner must give (0 a pass, 1 a
# counterexample), and a run whose name ends in -bad takes the patches $(2)
define prove_cases
mkdir -p $(PROTOCOL_PROOF_OUT); \
for run in $(1); do \
	name=$${run%%:*}; rest=$${run#*:}; proof=$${rest%%:*}; \
	case $$name in *-bad) patches="$(2)";; *) patches="";; esac; \
	{ $(PROTOCOL_PROOF) $$proof $(PROTOCOL_PROOF_OUT)/$$name $(PROTOCOL_PROOF_SECONDS) $$patches \
	  > $(PROTOCOL_PROOF_OUT)/$$name.line 2>&1; echo $$? > $(PROTOCOL_PROOF_OUT)/$$name.code; } & \
done; \
wait; \
failed=""; \
for run in $(1); do \
	name=$${run%%:*}; code=$${run##*:}; \
	if [ "$$(cat $(PROTOCOL_PROOF_OUT)/$$name.code)" = "$$code" ]; then \
		echo "$$name: $$(tail -n 1 $(PROTOCOL_PROOF_OUT)/$$name.line)"; \
	else \
		echo "$$name: NOT AS EXPECTED (exit $$code wanted): $$(tail -n 1 $(PROTOCOL_PROOF_OUT)/$$name.line)"; \
		failed="$$failed $$name"; \
	fi; \
done; \
test -z "$$failed"
endef

.PHONY: prove-case-m2 prove-case-m7
prove-case-m2:
	@$(call prove_cases,m2:m2_row_free.conf:0 m2-bad:m2_row_free.conf:1 m2-lead:m2_row_lead.conf:0 \
		m2-lead-bad:m2_row_lead.conf:1,$(M2_PATCHES))

prove-case-m7:
	@$(call prove_cases,m7:m7_offer_clean.conf:0 m7-bad:m7_offer_clean.conf:1 \
		m7-deep-bad:m7_offer_deep.conf:1,$(M7_PATCHES))
