# Design review tests at the top level

REVIEW_CASES_A := sweep_a:word_sweep xoff_loss_a:stop_under_xoff claim_loss_a:claim_probe \
                  xoff_hold_a:stop_under_hold tx_claim_a:tx_claim_probe \
                  three_buffers_reset_a:expect_full_buffers
REVIEW_CASES_B := sweep_b:word_sweep xoff_loss_b:stop_under_xoff claim_loss_b:claim_probe \
                  xoff_hold_b:stop_under_hold tx_claim_b:tx_claim_probe

.PHONY: sim-review sim-review-A sim-review-B
sim-review: sim-review-A sim-review-B

# build the vectors, then run the cases of one variant in parallel
sim-review-A sim-review-B: sim-review-%: tb-%
	@for case in $(sort $(foreach item,$(REVIEW_CASES_$*),$(firstword $(subst :, ,$(item))))); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,$*,$(REVIEW_CASES_$*),$(BUILD)/cases/review-$*.txt)
