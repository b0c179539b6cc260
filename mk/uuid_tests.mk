# UUID column cases at the top level

UUID_CASES_A := uuid_keys_a uuid_review_a uuid_swap_a
UUID_CASES_B := uuid_keys_b uuid_swap_b
UUID_RATE_A  := uuid_long_a:check_rate
UUID_RATE_B  := uuid_long_b:check_rate

.PHONY: sim-uuid sim-uuid-A sim-uuid-B sim-uuid-rate sim-uuid-rate-A sim-uuid-rate-B
sim-uuid: sim-uuid-A sim-uuid-B

# build the vectors, then run the short cases of one variant in parallel
sim-uuid-A sim-uuid-B: sim-uuid-%: tb-%
	@for case in $(UUID_CASES_$*); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,$*,$(UUID_CASES_$*),$(BUILD)/cases/uuid-$*.txt)

# design rows with a UUID key column at the link rate
sim-uuid-rate: sim-uuid-rate-A sim-uuid-rate-B

sim-uuid-rate-A sim-uuid-rate-B: sim-uuid-rate-%: tb-%
	@for item in $(UUID_RATE_$*); do \
	  $(MAKE) --no-print-directory vectors CASE=$${item%%:*} > /dev/null || exit 1; done
	$(call run_cases,$*,$(UUID_RATE_$*),$(BUILD)/cases/uuid-rate-$*.txt)
