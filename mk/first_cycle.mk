# First cycle after each reset, at the top level

FIRST_CYCLE_CASES_A := first_cycle_a:first_cycle
FIRST_CYCLE_CASES_B := first_cycle_b:first_cycle
FIRST_CYCLE_PROBES_A := first_cycle_a:first_cycle_probes
FIRST_CYCLE_PROBES_B := first_cycle_b:first_cycle_probes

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

# The same cases with +first_cycle_probes: link 1's core resets place a data
# frame header at the end of its receiver's reset, which waits for the
# restored numbers, and link 2's transmit resets drop the lock of PLL 1 so
# that the transmit edge clock stops right after the framer's first edge out
# of reset
.PHONY: sim-first-cycle-probes sim-first-cycle-probes-A sim-first-cycle-probes-B sim-first-cycle-probe-plants
sim-first-cycle-probes: sim-first-cycle-probes-A sim-first-cycle-probes-B

sim-first-cycle-probes-A sim-first-cycle-probes-B: sim-first-cycle-probes-%: tb-%
	@for item in $(FIRST_CYCLE_PROBES_$*); do \
	  $(MAKE) --no-print-directory vectors CASE=$${item%%:*} > /dev/null || exit 1; done
	$(call run_cases,$*,$(FIRST_CYCLE_PROBES_$*),$(BUILD)/cases/first-cycle-probes-$*.txt)

# The probe checks must fail with every header one edge late, with the lock
# dropped a register cycle later, and with one more training frame expected
FIRST_CYCLE_PROBE_PLANTS := shift:+first_cycle_shift=1 lock:+first_cycle_lock_count=5 skew:+first_cycle_skew=1

first_cycle_caught = n=$$(grep -c "$(2)" $(BUILD)/cases/first_cycle_a/probe-$(1).log); \
	echo "sim-first-cycle-probe-plants: $(1): '$(2)' $$n times, at least $(3) needed"; [ "$$n" -ge $(3) ]

sim-first-cycle-probe-plants: tb-A
	@$(MAKE) --no-print-directory vectors CASE=first_cycle_a > /dev/null
	@for run in $(FIRST_CYCLE_PROBE_PLANTS); do \
	  $(BUILD)/tb/A/Vtb_top +case=$(BUILD)/cases/first_cycle_a +first_cycle_probes $${run#*:} +timeout_us=60000 \
	    > $(BUILD)/cases/first_cycle_a/probe-$${run%%:*}.log 2>&1 & \
	done; wait
	@$(call first_cycle_caught,shift,FAIL link 1: core reset probe for the,4)
	@$(call first_cycle_caught,lock,FAIL the lock loss stopped the transmit edge clock after,1)
	@$(call first_cycle_caught,skew,FAIL after the lock loss: .* training frames (expected 65),1)
