# Sequence wrap of one link at the top level

WRAP_TIMEOUT_US       := 80000
WRAP_SHORT_TIMEOUT_US := 20000
WRAP_SHORT_ARGS       := +wrap +timeout_us=$(WRAP_SHORT_TIMEOUT_US)

.PHONY: sim-wrap sim-wrap-plant sim-wrap-short sim-wrap-bad wrap-vectors wrap-short-vectors

wrap-vectors:
	@$(MAKE) --no-print-directory vectors CASE=wrap_b

wrap-short-vectors:
	@$(MAKE) --no-print-directory vectors CASE=wrap_short_b > /dev/null

# Run one wrap case, keep its log, and write its result line and wall time
# beside it. Progress lines (the steps, failures and every 100,000th result)
# are printed as they come.
# $(call wrap_run,case,plusargs,log name)
define wrap_run
	start=$$(date +%s); \
	stdbuf -oL $(BUILD)/tb/B/Vtb_top +case=$(BUILD)/cases/$(1) $(2) 2>&1 \
	  | tee $(BUILD)/cases/$(1)/$(3).log \
	  | grep --line-buffered "wrap:\|FAIL\|00000 of\|host: links started" | sed -u "s|^|$(3): |"; \
	echo "$(3): $$(grep '^tb:' $(BUILD)/cases/$(1)/$(3).log || echo 'tb: no result line'), $$(( $$(date +%s) - start )) s wall" \
	  | tee $(BUILD)/cases/$(1)/$(3).result
endef

# More than 2^20 rows on link 0, every row once and in order across two
# core resets and a transmit reset placed around the wrap (outside CI)
sim-wrap: tb-B wrap-vectors
	@$(call wrap_run,wrap_b,+wrap +timeout_us=$(WRAP_TIMEOUT_US),full)
	@grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(BUILD)/cases/wrap_b/full.log

# The same run with a bridge whose duplicate drop compares the 20-bit
# fields plainly, which must fail once the replay crosses the wrap
sim-wrap-plant: tb-B wrap-vectors
	@$(call wrap_run,wrap_b,+wrap +timeout_us=$(WRAP_TIMEOUT_US) +bridge_plant=plain_duplicate,plain-duplicate)
	@line=$$(grep -m1 "FAIL link 0: result for row .*, the bridge expects row" $(BUILD)/cases/wrap_b/plain-duplicate.log); \
	echo "sim-wrap-plant: plain compare $${line:+caught: $$line}$${line:-MISSED}"; [ -n "$$line" ]

# The steps around row 4,000 in a short case. Its link never wraps, so the
# wrap check must fail and every other check must pass.
sim-wrap-short: tb-B wrap-short-vectors
	@$(call wrap_run,wrap_short_b,$(WRAP_SHORT_ARGS) +wrap_at=4000,short)
	@log=$(BUILD)/cases/wrap_short_b/short.log; \
	if grep -q "FAIL wrap: link 0 ends at 7000 results, so its 20-bit sequence field never wrapped" $$log && \
	   grep -q "^tb: [1-9][0-9]* passed, 1 failed" $$log; then \
	  echo "sim-wrap-short: every step placed and passed, and the wrap check fails as it must without the wrap"; \
	else echo "sim-wrap-short: a step failed, or the wrap check passed without the wrap"; exit 1; fi

# Each check of the steps must fail on a bad input: core resets moved 1,500
# rows away, the transmit reset a block late, the steps before links 1 and
# 2 start, and a wrap point past the last row, so that no step runs. Two
# runs go at a time.
WRAP_BAD_RUNS := shift:4000:+wrap_shift=1500 late:4000:+wrap_aim_late early:1000: beyond:9000:

wrap_expect = if grep -q "FAIL wrap: $(2)" $(BUILD)/cases/wrap_short_b/$(1).log; then \
	  echo "caught in $(1): $$(grep -m1 "FAIL wrap: $(2)" $(BUILD)/cases/wrap_short_b/$(1).log | sed 's/^.*FAIL //')"; \
	else echo "MISSED in $(1): no FAIL line matching '$(2)'"; exit 1; fi

sim-wrap-bad: tb-B wrap-short-vectors
	@for run in $(WRAP_BAD_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; point=$${rest%%:*}; extra=$${rest#*:}; \
	  ( $(call wrap_run,wrap_short_b,$(WRAP_SHORT_ARGS) +wrap_at=$$point $$extra,$$name) ) & \
	  [ "$$name" = late ] && wait; \
	done; wait
	@$(call wrap_expect,shift,the core reset before the wrap names row)
	@$(call wrap_expect,shift,the core reset after the wrap names row)
	@$(call wrap_expect,late,the transmit reset names row)
	@$(call wrap_expect,late,link 0 dropped .* so the drop never acted across the wrap point)
	@$(call wrap_expect,early,link 1 had 0 of its 8000 results at the core reset before the wrap)
	@$(call wrap_expect,beyond,the core reset before the wrap did not run to its report)
