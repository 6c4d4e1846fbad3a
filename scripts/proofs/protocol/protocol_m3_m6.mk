# PROTOCOL PROOFS OF ROWS M3 AND M6
# Each row's property must hold on rtl/ and fail on the row's weaker-rule patch, with one line for each
# run. What each property assumes is in runs/protocol_cases.rst.
M3_M6_PROOF := scripts/proofs/protocol/m3_m6_prove.sh
PROTOCOL_PROOF_OUT := $(BUILD)/proofs/protocol
M3_M6_PROOF_SECONDS ?= 900

# $(1) configuration, $(2) patch or - for rtl/, $(3) run name, $(4) exit code expected (0 holds, 1 fails)
define expect_protocol
line=$$($(M3_M6_PROOF) $(1) $(2) $(PROTOCOL_PROOF_OUT)/$(3) $(M3_M6_PROOF_SECONDS)); code=$$?; \
if [ $$code = $(4) ]; then echo "$(3), exit $$code as expected: $$line"; \
else echo "$(3), exit $$code where $(4) was expected: $$line"; failed=1; fi
endef

.PHONY: prove-case-m3 prove-case-m6 prove-cases-m3-m6
prove-cases-m3-m6: prove-case-m3 prove-case-m6

prove-case-m3:
	@mkdir -p $(PROTOCOL_PROOF_OUT); failed=0; \
	$(call expect_protocol,m3_landing.conf,-,m3-rtl,0); \
	$(call expect_protocol,m3_landing.conf,tests/cases/landing_bad/swap_landing.patch,m3-landing_bad,1); \
	$(call expect_protocol,m3_landing_credit.conf,tests/cases/landing_bad/swap_landing.patch,m3-landing_bad-credit,1); \
	test $$failed = 0

prove-case-m6:
	@mkdir -p $(PROTOCOL_PROOF_OUT); failed=0; \
	$(call expect_protocol,m6_redirect.conf,-,m6-rtl,0); \
	$(call expect_protocol,m6_redirect.conf,tests/cases/flag_bypass_bad/remap_stage.patch,m6-flag_bypass_bad,1); \
	$(call expect_protocol,m6_redirect_frame.conf,tests/cases/flag_bypass_bad/remap_stage.patch,m6-flag_bypass_bad-frame,1); \
	test $$failed = 0
