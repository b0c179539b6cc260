# Bank claims and held batch-starts across losses and core and transmit resets, at the top level

BANK_RESET_TESTS      := second-loss early-load held-start late-start
BANK_RESET_DOMAINS    := core tx
BANK_REPLAY_TESTS     := pair-load pair-second-loss run-load long-run-load
BANK_REPLAY_DOMAINS   := link core tx
BANK_RESET_TIMEOUT_US := 20000

# every run as test/domain
BANK_RESET_RUNS := $(foreach test,$(BANK_RESET_TESTS),$(addprefix $(test)/,$(BANK_RESET_DOMAINS))) \
                   $(foreach test,$(BANK_REPLAY_TESTS),$(addprefix $(test)/,$(BANK_REPLAY_DOMAINS)))

.PHONY: sim-bank-resets sim-bank-resets-A sim-bank-resets-B bank-resets-vectors-A bank-resets-vectors-B

bank-resets-vectors-A bank-resets-vectors-B: bank-resets-vectors-%:
	@for case in bank_claim bank_hold bank_pair bank_run; do \
	  $(MAKE) --no-print-directory vectors CASE=$${case}_$$(echo $* | tr AB ab) > /dev/null || exit 1; done

# Run every test with each reset in one variant at once, each with its own
# log, and print the tests' own lines tagged with the run as they come. Each
# run adds its result line, its closing line and its wall time to the summary.
# $(call bank_reset_runs,variant,summary file)
define bank_reset_runs
	@rm -f $(2)
	@for item in $(BANK_RESET_RUNS); do test=$${item%/*}; domain=$${item#*/}; \
	  ( case $$test in second-loss|early-load) case_name=bank_claim;; held-start|late-start) case_name=bank_hold;; \
	      pair-*) case_name=bank_pair;; *) case_name=bank_run;; esac; \
	    dir=$(BUILD)/cases/$${case_name}_$$(echo $(1) | tr AB ab); run=$(1)/$$test/$$domain; \
	    log=$$dir/$$test-$$domain.log; start=$$(date +%s); \
	    $(BUILD)/tb/$(1)/Vtb_top +case=$$dir +bank_resets=$$test +bank_reset=$$domain \
	      +timeout_us=$(BANK_RESET_TIMEOUT_US) 2>&1 \
	      | tee $$log | grep --line-buffered "bank resets: .*\(placed\|names\|refused\|accepted\|held\|ended\|answered\|done\)\|FAIL" \
	      | sed -u "s|^|$$run: |"; \
	    echo "$$run: $$(grep '^tb:' $$log || echo 'tb: no result line'), $$(grep -c 'bank resets: .* done,' $$log) closing line, $$(( $$(date +%s) - start )) s" >> $(2) ) & \
	done; wait
endef

# every run must end with a pass count, no failure and its closing line
define bank_reset_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed, 1 closing line," $(1)
endef

sim-bank-resets: sim-bank-resets-A sim-bank-resets-B

sim-bank-resets-A sim-bank-resets-B: sim-bank-resets-%: tb-% bank-resets-vectors-%
	$(call bank_reset_runs,$*,$(BUILD)/cases/bank-resets-$*.txt)
	$(call bank_reset_judge,$(BUILD)/cases/bank-resets-$*.txt)
