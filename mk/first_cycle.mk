# First cycle after each reset, at the top level

FIRST_CYCLE_CASES_A := first_cycle_a:first_cycle
FIRST_CYCLE_CASES_B := first_cycle_b:first_cycle

.PHONY: sim-first-cycle sim-first-cycle-A sim-first-cycle-B
sim-first-cycle: sim-first-cycle-A sim-first-cycle-B

sim-first-cycle-A sim-first-cycle-B: sim-first-cycle-%: tb-%
	@for item in $(FIRST_CYCLE_CASES_$*); do \
	  $(MAKE) --no-print-directory vectors CASE=$${item%%:*} > /dev/null || exit 1; done
	$(call run_cases,$*,$(FIRST_CYCLE_CASES_$*),$(BUILD)/cases/first-cycle-$*.txt)

# The placement and report checks must fail when every probe header goes one
# edge late (+first_cycle_shift=1) and when the expected first lost numbers are
# one too high (+first_cycle_skew=1)
.PHONY: sim-first-cycle-plants
sim-first-cycle-plants: tb-A
	@$(MAKE) --no-print-directory vectors CASE=first_cycle_a > /dev/null
	@dir=$(BUILD)/cases/first_cycle_a; \
	$(BUILD)/tb/A/Vtb_top +case=$$dir +first_cycle +first_cycle_shift=1 +timeout_us=60000 > $$dir/plant-shift.log 2>&1 & \
	$(BUILD)/tb/A/Vtb_top +case=$$dir +first_cycle +first_cycle_skew=1 +timeout_us=60000 > $$dir/plant-skew.log 2>&1 & \
	wait; \
	late=$$(grep -c "FAIL link [0-2]: probe for the" $$dir/plant-shift.log); \
	wrong=$$(grep -c "FAIL link [0-2]: first lost row" $$dir/plant-skew.log); \
	echo "sim-first-cycle-plants: late header caught on $$late of 6 probes, wrong first lost number caught $$wrong times"; \
	[ "$$late" = 6 ] && [ "$$wrong" -ge 6 ]
