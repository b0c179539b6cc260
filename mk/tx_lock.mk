# Transmit PLL lock loss with results in flight, at the top level

TX_LOCK_POSITIONS  := header payload crc crc-cut
TX_LOCK_RUNS       := $(foreach variant,A B,$(addprefix $(variant)/,$(TX_LOCK_POSITIONS)))
TX_LOCK_TIMEOUT_US := 8000

.PHONY: sim-tx-lock sim-tx-lock-plants tx-lock-vectors $(addprefix sim-tx-lock-,$(TX_LOCK_POSITIONS))

# Run variant/position pairs at once, each with its own log, and print the
# test's own lines tagged with the run as they come. Each run adds its
# result line and wall time to the summary file.
# $(call tx_lock_runs,A/header B/header ...,summary file)
define tx_lock_runs
	@for run in $(1); do \
	  ( variant=$${run%/*}; position=$${run#*/}; dir=$(BUILD)/cases/tx_lock_$$(echo $$variant | tr AB ab); \
	    start=$$(date +%s); \
	    $(BUILD)/tb/$$variant/Vtb_top +case=$$dir +tx_lock=$$position +timeout_us=$(TX_LOCK_TIMEOUT_US) 2>&1 \
	      | tee $$dir/$$position.log | grep --line-buffered "tx lock: \(placed\|PLL\|the stop\|zero\|transmit reset\|link [0-2] report\)\|FAIL" \
	      | sed -u "s|^|$$run: |"; \
	    echo "$$run: $$(grep '^tb:' $$dir/$$position.log || echo 'tb: no result line'), $$(( $$(date +%s) - start )) s" >> $(2) ) & \
	done; wait
endef

# every run must end with a pass count and no failure
define tx_lock_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed," $(1)
endef

tx-lock-vectors:
	@$(MAKE) --no-print-directory vectors CASE=tx_lock_a > /dev/null
	@$(MAKE) --no-print-directory vectors CASE=tx_lock_b > /dev/null

# the four positions of one variant at a time
sim-tx-lock: tb-A tb-B tx-lock-vectors
	@rm -f $(BUILD)/cases/tx-lock.txt
	$(call tx_lock_runs,$(filter A/%,$(TX_LOCK_RUNS)),$(BUILD)/cases/tx-lock.txt)
	$(call tx_lock_runs,$(filter B/%,$(TX_LOCK_RUNS)),$(BUILD)/cases/tx-lock.txt)
	$(call tx_lock_judge,$(BUILD)/cases/tx-lock.txt)

$(addprefix sim-tx-lock-,$(TX_LOCK_POSITIONS)): sim-tx-lock-%: tb-A tb-B tx-lock-vectors
	@rm -f $(BUILD)/cases/tx-lock-$*.txt
	$(call tx_lock_runs,A/$* B/$*,$(BUILD)/cases/tx-lock-$*.txt)
	$(call tx_lock_judge,$(BUILD)/cases/tx-lock-$*.txt)

# The placement check must fail when the drop comes one reference cycle late,
# which moves the cut five words on
sim-tx-lock-plants: tb-A tx-lock-vectors
	@echo "sim-tx-lock-plants: A, payload, drop one reference cycle late"
	@dir=$(BUILD)/cases/tx_lock_a; \
	$(BUILD)/tb/A/Vtb_top +case=$$dir +tx_lock=payload +tx_lock_shift=1 +timeout_us=$(TX_LOCK_TIMEOUT_US) \
	  > $$dir/plant-shift.log 2>&1; \
	line=$$(grep "FAIL the frame was cut after word" $$dir/plant-shift.log); \
	echo "sim-tx-lock-plants: drop one reference cycle late: $${line:-placement check passed}"; \
	[ -n "$$line" ]
