# Training headers, interrupts and counts across resets, at the top level

RESET_COUNTS_KINDS      := train irq-core irq-tx rounds
RESET_COUNTS_CASES      := $(foreach case,train irq rounds,reset_counts_$(case)_a reset_counts_$(case)_b)
RESET_COUNTS_TIMEOUT_US := 5000

.PHONY: sim-reset-counts sim-reset-counts-A sim-reset-counts-B reset-counts-vectors \
	$(addprefix sim-reset-counts-,$(RESET_COUNTS_KINDS))

# Run variant/kind pairs at once, each with its own log, and print the
# test's own lines tagged with the run as they come. Each run adds its
# result line, its closing line and its wall time to the summary file.
# irq-core and irq-tx share the irq case.
# $(call reset_counts_runs,A/train B/train ...,summary file)
define reset_counts_runs
	@for run in $(1); do \
	  ( variant=$${run%/*}; kind=$${run#*/}; \
	    dir=$(BUILD)/cases/reset_counts_$${kind%%-*}_$$(echo $$variant | tr AB ab); \
	    log=$$dir/$$kind.log; start=$$(date +%s); \
	    $(BUILD)/tb/$$variant/Vtb_top +case=$$dir +reset_counts=$$kind +timeout_us=$(RESET_COUNTS_TIMEOUT_US) 2>&1 \
	      | tee $$log | grep --line-buffered "reset counts: \|FAIL" | grep --line-buffered -v "reset counts: ok, " \
	      | sed -u "s|^|$$run: |"; \
	    echo "$$run: $$(grep '^tb:' $$log || echo 'tb: no result line'), $$(grep -c 'reset counts: .* done,' $$log) closing line, $$(( $$(date +%s) - start )) s" >> $(2) ) & \
	done; wait
endef

# every run must end with a pass count, no failure and its closing line
define reset_counts_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed, 1 closing line," $(1)
endef

reset-counts-vectors:
	@for case in $(RESET_COUNTS_CASES); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done

sim-reset-counts: sim-reset-counts-A sim-reset-counts-B

# the four kinds of one variant at a time
sim-reset-counts-A sim-reset-counts-B: sim-reset-counts-%: tb-% reset-counts-vectors
	@rm -f $(BUILD)/cases/reset-counts-$*.txt
	$(call reset_counts_runs,$(addprefix $*/,$(RESET_COUNTS_KINDS)),$(BUILD)/cases/reset-counts-$*.txt)
	$(call reset_counts_judge,$(BUILD)/cases/reset-counts-$*.txt)

# one kind in both variants
$(addprefix sim-reset-counts-,$(RESET_COUNTS_KINDS)): sim-reset-counts-%: tb-A tb-B reset-counts-vectors
	@rm -f $(BUILD)/cases/reset-counts-$*.txt
	$(call reset_counts_runs,A/$* B/$*,$(BUILD)/cases/reset-counts-$*.txt)
	$(call reset_counts_judge,$(BUILD)/cases/reset-counts-$*.txt)
