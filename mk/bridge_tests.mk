# Result link bridge model: bit errors at the pins, aimed transmit resets and
# planted bridges

BRIDGE_CASES_A := bridge_a:bridge_case=positions bridge_a:bridge_case=pairs bridge_a:bridge_case=groups \
                  bridge_a:bridge_case=aim swap_loss_a:bad_loss_frame
BRIDGE_CASES_B := bridge_b:bridge_case=positions bridge_b:bridge_case=pairs bridge_b:bridge_case=groups \
                  bridge_b:bridge_case=aim
BRIDGE_LONG_A  := long_a:bridge_case=random
BRIDGE_LONG_B  := long_b:bridge_case=random

.PHONY: sim-bridge sim-bridge-A sim-bridge-B sim-bridge-long sim-bridge-plants
sim-bridge: sim-bridge-A sim-bridge-B

sim-bridge-A sim-bridge-B: sim-bridge-%: tb-%
	@for case in $(sort $(foreach item,$(BRIDGE_CASES_$*),$(firstword $(subst :, ,$(item))))); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,$*,$(BRIDGE_CASES_$*),$(BUILD)/cases/bridge-$*.txt)

# random bit errors in the long cases, outside CI
sim-bridge-long: tb-A tb-B
	@for case in long_a long_b; do $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,A,$(BRIDGE_LONG_A),$(BUILD)/cases/bridge-long-A.txt)
	$(call run_cases,B,$(BRIDGE_LONG_B),$(BUILD)/cases/bridge-long-B.txt)

# A bridge that frees the rows of a block cut by training must fail the
# check of the report against the freed rows, and a bridge without the
# duplicate drop must fail on the replay of a block cut in its parity frame
bridge_plant_run = $(BUILD)/tb/$(1)/Vtb_top +case=$(BUILD)/cases/$(2) +timeout_us=$(or $(5),60000) $(3) \
	> $(BUILD)/cases/$(2)/$(4).log 2>&1
bridge_plant_expect = if grep -q "FAIL .*$(3)" $(BUILD)/cases/$(1)/$(2).log; then \
	  echo "caught in $(1) $(2): $$(grep -m1 "FAIL .*$(3)" $(BUILD)/cases/$(1)/$(2).log)"; \
	else echo "MISSED in $(1) $(2): no FAIL line matching '$(3)'"; exit 1; fi

sim-bridge-plants: tb-A tb-B
	@for case in bridge_a bridge_b; do $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	@echo "bridge checks on planted bridges: free_at_training and no_duplicate_drop, both variants"
	@$(call bridge_plant_run,A,bridge_a,+bridge_case=aim +bridge_aim_reset=2 +bridge_aim_position=3 +bridge_plant=free_at_training,plant-free) & \
	 $(call bridge_plant_run,A,bridge_a,+bridge_case=aim +bridge_aim_reset=2 +bridge_plant=no_duplicate_drop,plant-duplicate) & \
	 $(call bridge_plant_run,B,bridge_b,+bridge_case=aim +bridge_aim_reset=2 +bridge_aim_position=3 +bridge_plant=free_at_training,plant-free) & \
	 $(call bridge_plant_run,B,bridge_b,+bridge_case=aim +bridge_aim_reset=2 +bridge_plant=no_duplicate_drop,plant-duplicate) & \
	 wait
	@$(call bridge_plant_expect,bridge_a,plant-free,but the bridge freed the rows below)
	@$(call bridge_plant_expect,bridge_a,plant-duplicate,result for row .* expected row)
	@$(call bridge_plant_expect,bridge_b,plant-free,but the bridge freed the rows below)
	@$(call bridge_plant_expect,bridge_b,plant-duplicate,result for row .* expected row)

# three more planted bridges in A, one for each remaining check. Each one's
# check fails by 3,300 us of the run; a planted bridge may never finish the
# case (a skewed count keeps every result held, and the run's memory grows
# to tens of GB by 60 ms), so these runs end at 4,000 us.
BRIDGE_PLANT_CHECKS_US := 4000
.PHONY: sim-bridge-plants-checks
sim-bridge-plants-checks: tb-A
	@$(MAKE) --no-print-directory vectors CASE=bridge_a > /dev/null
	@echo "bridge checks on planted bridges: bad_rebuild, skip_after_lost, count_skew"
	@$(call bridge_plant_run,A,bridge_a,+bridge_case=positions +bridge_plant=bad_rebuild,plant-rebuild,$(BRIDGE_PLANT_CHECKS_US)) & \
	 $(call bridge_plant_run,A,bridge_a,+bridge_case=groups +bridge_plant=skip_after_lost,plant-lost,$(BRIDGE_PLANT_CHECKS_US)) & \
	 $(call bridge_plant_run,A,bridge_a,+bridge_case=positions +bridge_plant=count_skew,plant-count,$(BRIDGE_PLANT_CHECKS_US)) & \
	 wait
	@$(call bridge_plant_expect,bridge_a,plant-rebuild,differs from the frame sent)
	@$(call bridge_plant_expect,bridge_a,plant-rebuild,parity word)
	@$(call bridge_plant_expect,bridge_a,plant-lost,lost by the bridge. but not in a frame)
	@$(call bridge_plant_expect,bridge_a,plant-count,gives position)
