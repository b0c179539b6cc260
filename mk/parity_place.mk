# Parity errors placed in the queues at the top level, and planted parity faults

PARITY_PLACE_KINDS_A := ingest-last ingest-wait ingest-length fifo-wrap result-positions \
                        loss-restart during-core during-tx during-retrain stuck-fifo stuck-result
PARITY_PLACE_KINDS_B := $(PARITY_PLACE_KINDS_A) fifo-run
PARITY_PLACE_CI    := A/ingest-last B/ingest-last B/fifo-run A/result-positions B/loss-restart
PARITY_PLACE_JOBS  ?= 4
PARITY_PLACE_TIMEOUT_US := 20000

.PHONY: sim-parity-place sim-parity-place-A sim-parity-place-B sim-parity-place-ci sim-parity-place-bad \
	sim-parity-plants parity-place-vectors

parity-place-vectors:
	@$(MAKE) --no-print-directory vectors CASE=parity_place_a > /dev/null
	@$(MAKE) --no-print-directory vectors CASE=parity_place_b > /dev/null

# Run variant/kind pairs, PARITY_PLACE_JOBS at a time, each with its own log,
# and print the placement lines tagged with the run as they come. Each run
# adds its result line, its closing line and its wall time to the summary.
# $(call parity_place_runs,A/kind ...,summary,testbench folder or empty,plusargs,log suffix)
define parity_place_runs
	@rm -f $(2)
	@for run in $(1); do echo $$run; done | xargs -d '\n' -P $(PARITY_PLACE_JOBS) -I{} sh -c '\
	  run={}; variant=$${run%/*}; kind=$${run#*/}; dir=$(BUILD)/cases/parity_place_$$(echo $$variant | tr AB ab); \
	  log=$$dir/$$kind$(5).log; start=$$(date +%s); \
	  $(or $(3),$(BUILD)/tb/$$variant)/Vtb_top +case=$$dir +parity_place=$$kind +timeout_us=$(PARITY_PLACE_TIMEOUT_US) $(4) 2>&1 \
	    | tee $$log | grep --line-buffered "parity place: \(placed\|missed\|finding 6: link\|.* done,\)\|FAIL" \
	    | sed -u "s|^|$$run: |"; \
	  echo "$$run: $$(grep "^tb:" $$log || echo "tb: no result line"), $$(grep -c "parity place: .* closed" $$log) closing line, $$(( $$(date +%s) - start )) s" >> $(2)'
endef

# every run must end with a pass count, no failure and its closing line
define parity_place_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed, 1 closing line," $(1)
endef

# the short placed cases of CI
sim-parity-place-ci: tb-A tb-B parity-place-vectors
	$(call parity_place_runs,$(PARITY_PLACE_CI),$(BUILD)/cases/parity-place-ci.txt)
	$(call parity_place_judge,$(BUILD)/cases/parity-place-ci.txt)

# every kind in one variant, outside CI; fifo-run needs B's eight lanes
sim-parity-place: sim-parity-place-A sim-parity-place-B

sim-parity-place-A sim-parity-place-B: sim-parity-place-%: tb-% parity-place-vectors
	$(call parity_place_runs,$(addprefix $*/,$(PARITY_PLACE_KINDS_$*)),$(BUILD)/cases/parity-place-$*.txt)
	$(call parity_place_judge,$(BUILD)/cases/parity-place-$*.txt)

# Bad inputs for the testbench's own checks. Each run must fail with the
# line given, and every failure of the run must be that check (or match the
# second pattern after an @): a report expected one row off, aims moved off
# their target, the report bound lowered below the measured time, and
# +parity_place_off, which moves one check's expectation or observation by
# one.
PARITY_BAD_RUNS := \
	A/ingest-last:+parity_place_skew=1:finding.1,.row.*expected.row \
	A/ingest-last:+parity_place_shift=1:parity.place:.ingest-last \
	A/ingest-wait:+parity_place_skew=1:finding.2,.row.*expected.row \
	A/result-positions:+parity_place_shift=1:parity.place:.result-positions \
	B/loss-restart:+report_bound_ns=1500:finding.6:.report.of.link.1.at.the.bridge@link.1:.loss.reported.*after.the.fault \
	B/result-positions:+parity_place_off=training:training.frames.followed,.5.expected \
	B/result-positions:+parity_place_off=block:later.frames.of.its.block.passed.their.CRC \
	B/during-tx:+parity_place_off=runs:RESET.1.:.*training.runs,.2.expected \
	B/stuck-fifo:+parity_place_off=status:finding.4:.PARITY_STATUS.*expected.the.failed.bit.4.alone \
	B/stuck-result:+parity_place_off=last:finding.4:.PARITY_LAST.*names.code.3.address.6 \
	B/ingest-last:+parity_place_off=counts:PARITY_COUNT.words.rose.by.*expected

sim-parity-place-bad: tb-A tb-B parity-place-vectors
	@rm -f $(BUILD)/cases/parity-place-bad.txt
	@for item in $(PARITY_BAD_RUNS); do echo "$$item"; done | xargs -d '\n' -P $(PARITY_PLACE_JOBS) -I{} sh -c '\
	  item="{}"; run=$${item%%:*}; rest=$${item#*:}; args=$${rest%%:*}; pattern=$${rest#*:}; \
	  also=$${pattern#*@}; pattern=$${pattern%%@*}; \
	  variant=$${run%/*}; kind=$${run#*/}; dir=$(BUILD)/cases/parity_place_$$(echo $$variant | tr AB ab); \
	  log=$$dir/$$kind-bad-$$(echo $$args | tr -c "a-z0-9\n" "_").log; \
	  echo "running $$run $$args"; \
	  $(BUILD)/tb/$$variant/Vtb_top +case=$$dir +parity_place=$$kind +timeout_us=$(PARITY_PLACE_TIMEOUT_US) $$args > $$log 2>&1; \
	  line=$$(grep -m1 "FAIL .*$$pattern" $$log); \
	  failures=$$(sed -n "s/^tb: [0-9]* passed, \([0-9]*\) failed.*/\1/p" $$log); \
	  matched=$$(grep "FAIL " $$log | grep -c -e "$$pattern" -e "$$also"); \
	  if [ -n "$$line" ] && [ "$$matched" = "$$failures" ]; then \
	    echo "caught $$run $$args: $$line ($$matched of $$failures failures)"; \
	  else \
	    if [ -n "$$line" ]; then echo "MISSED $$run $$args: $$matched of $${failures:-no} failures match $$pattern"; \
	    else echo "MISSED $$run $$args: no FAIL line matching $$pattern"; fi; \
	    echo "$$run $$args" >> $(BUILD)/cases/parity-place-bad.txt; \
	  fi'
	@! test -s $(BUILD)/cases/parity-place-bad.txt

# Planted parity faults in one copy of the RTL, each switched on by its own
# plusarg (tests/mutation/parity_plants.txt), so that one testbench build
# serves them all. The copy without a switch must pass the same runs.
PLACE_PLANT_DIR := $(BUILD)/place_plants
PLACE_PLANTS    ?= $(shell python3 tests/mutation/parity_plants.py list --ci)

sim-parity-plants: parity-place-vectors
	@python3 tests/mutation/parity_plants.py plant --out $(PLACE_PLANT_DIR)/rtl
	@mkdir -p $(PLACE_PLANT_DIR)/B
	@cat $(PLACE_PLANT_DIR)/rtl/*.sv $(TB_MODELS) $(TB_TOP) $(TB_INCLUDES) mk/tb.mk | sha1sum > $(PLACE_PLANT_DIR)/B/hash.new
	@if ! cmp -s $(PLACE_PLANT_DIR)/B/hash.new $(PLACE_PLANT_DIR)/B/hash || [ ! -x $(PLACE_PLANT_DIR)/B/Vtb_top ]; then \
	  echo "sim-parity-plants: building the planted testbench of B"; \
	  verilator $(VERILATOR_TB_FLAGS) $(TB_DEFINE_B) -Mdir $(PLACE_PLANT_DIR)/B/obj \
	    $(addprefix $(PLACE_PLANT_DIR)/,$(TB_RTL)) $(TB_MODELS) $(TB_TOP) -o ../Vtb_top \
	    > $(PLACE_PLANT_DIR)/B/build.log 2>&1 || { tail -30 $(PLACE_PLANT_DIR)/B/build.log; exit 1; }; \
	  mv $(PLACE_PLANT_DIR)/B/hash.new $(PLACE_PLANT_DIR)/B/hash; \
	fi
	@python3 tests/mutation/parity_plants.py run --testbench $(PLACE_PLANT_DIR)/B/Vtb_top \
	  --cases $(BUILD)/cases --logs $(PLACE_PLANT_DIR) --jobs $(PARITY_PLACE_JOBS) $(PLACE_PLANTS)
