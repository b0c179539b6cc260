# Top-level testbench

TB_PACKAGES := rtl/rp_pkg.sv $(wildcard rtl/rp_*_pkg.sv)
TB_RTL      := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv))
TB_MODELS   := tb/ecp5/ecp5_models.v
TB_TOP      := tb/top/tb_bridge.sv tb/top/tb_top.sv
TB_INCLUDES := $(wildcard tb/top/*.svh)
TB_DEFINE_A :=
TB_DEFINE_B := -DRP_VARIANT_B

VERILATOR_TB_FLAGS := --binary --timing --top-module tb_top --timescale 1ns/1fs \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	--x-assign unique --x-initial unique -O3 -CFLAGS -O2 -j 4

# Build the testbench of one variant when its sources' content changes. Several
# checks run at once and share the build, so it is made under a lock.
define tb_build
$(BUILD)/tb/$(1)/stamp: FORCE
	@mkdir -p $(BUILD)/tb/$(1)
	@exec 9> $(BUILD)/tb/$(1)/lock; flock 9; \
	cat $$(TB_RTL) $$(TB_MODELS) $$(TB_TOP) $$(TB_INCLUDES) mk/tb.mk | sha1sum > $(BUILD)/tb/$(1)/hash.new; \
	if ! cmp -s $(BUILD)/tb/$(1)/hash.new $(BUILD)/tb/$(1)/hash || [ ! -x $(BUILD)/tb/$(1)/Vtb_top ]; then \
	  echo "building testbench $(1)"; \
	  verilator $$(VERILATOR_TB_FLAGS) $$(TB_DEFINE_$(1)) -Mdir $(BUILD)/tb/$(1)/obj \
	    $$(TB_RTL) $$(TB_MODELS) $$(TB_TOP) -o ../Vtb_top > $(BUILD)/tb/$(1)/build.log 2>&1 \
	    || { tail -30 $(BUILD)/tb/$(1)/build.log; exit 1; }; \
	  mv $(BUILD)/tb/$(1)/hash.new $(BUILD)/tb/$(1)/hash; \
	fi; \
	touch $$@
endef
$(eval $(call tb_build,A))
$(eval $(call tb_build,B))

.PHONY: FORCE tb-A tb-B sim-top
FORCE:
tb-A: $(BUILD)/tb/A/stamp
tb-B: $(BUILD)/tb/B/stamp

# run one case: make sim-top CASE=short_a [PLUSARGS=...]
CASE_VARIANT = $(shell python3 -c "import json,sys; print(json.load(open('tests/cases/$(CASE).json'))['variant'].upper())")
sim-top:
	@test -n "$(CASE)" || { echo "CASE is not set"; exit 1; }
	$(MAKE) --no-print-directory vectors CASE=$(CASE)
	$(MAKE) --no-print-directory tb-$(CASE_VARIANT)
	$(BUILD)/tb/$(CASE_VARIANT)/Vtb_top +case=$(BUILD)/cases/$(CASE) $(PLUSARGS) \
	  | tee $(BUILD)/cases/$(CASE)/sim.log
	@grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(BUILD)/cases/$(CASE)/sim.log

# run a list of cases on one built testbench, in parallel, with a summary
# $(call run_cases,variant,case[:plusargs] ...,summary file)
define run_cases
	@rm -f $(3)
	@for item in $(2); do \
	  ( case_name=$${item%%:*}; plus=""; [ "$$item" != "$$case_name" ] && plus="+$${item#*:}"; \
	    log=$(BUILD)/cases/$$case_name/sim$${plus:+-$${plus#+}}.log; \
	    mkdir -p $(BUILD)/cases/$$case_name; \
	    $(BUILD)/tb/$(1)/Vtb_top +case=$(BUILD)/cases/$$case_name +timeout_us=60000 $$plus > $$log 2>&1; \
	    echo "$$case_name $$plus: $$(grep '^tb:' $$log || echo 'no result line') $$(grep 'rate: total' $$log)" >> $(3) ) & \
	done; wait
	@sort $(3)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed" $(3)
endef

CI_CASES_A := short_a resets_a swap_loss_a swap_loss_a:bad_loss_frame lock_a model_ce_a \
              uuid_keys_a uuid_review_a uuid_swap_a rate_int_short_a:check_rate
CI_CASES_B := short_b resets_b uuid_keys_b uuid_swap_b rate_edge_short_b:check_rate
RATE_CASES := long_a long_b uuid_long_a uuid_long_b notnull_int_a notnull_int_b \
              rate_strings_a rate_worst_a rate_int_short_a rate_edge_b rate_edge_short_b \
              rate_worst40_b rate_slots_a

# A case whose rate the lanes set, outside the envelope, gives its predicted
# rate in the case file ("predicted_rate": rows_per_s and a relative tolerance)
# and runs with +predict_rate instead of +check_rate
predicted_rate = $(shell python3 -c "import json; p = json.load(open('tests/cases/$(1).json')).get('predicted_rate'); print('' if p is None else 'predict_rate=%s,%s' % (p.get('rows_per_s'), p.get('tolerance')))")
with_rate   = $(foreach case,$(1),$(if $(filter $(case),$(RATE_CASES)),$(case):check_rate,$(case)$(addprefix :,$(call predicted_rate,$(case)))))
TOP_CASES  := $(basename $(notdir $(wildcard tests/cases/*.json)))
# one python3 call for every case file: a call per case made each make call
# (one per case in sim-cases) spend about 20 s reading the makefiles
ALL_CASES_A := $(shell python3 -c "import json, sys; print(' '.join(c for c in sys.argv[1:] if json.load(open('tests/cases/%s.json' % c))['variant'].upper() == 'A'))" $(TOP_CASES))
ALL_CASES_B := $(filter-out $(ALL_CASES_A),$(TOP_CASES))

.PHONY: sim-ci-A sim-ci-B sim-cases
sim-ci-A sim-ci-B: sim-ci-%: tb-%
	@for case in $(sort $(foreach item,$(CI_CASES_$*),$(firstword $(subst :, ,$(item))))); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,$*,$(CI_CASES_$*),$(BUILD)/cases/ci-$*.txt)

# every case, the rate cases with their check
# give each review case the option that its test needs
with_plusargs = $(foreach case,$(2),$(or $(filter $(case):%,$(REVIEW_CASES_$(1))),$(case)))

# wrap_b needs more than the 60 ms limit of run_cases and the +wrap steps;
# make sim-wrap runs it
OWN_TARGET_CASES := wrap_b
SIM_CASES_A := $(filter-out $(OWN_TARGET_CASES),$(ALL_CASES_A))
SIM_CASES_B := $(filter-out $(OWN_TARGET_CASES),$(ALL_CASES_B))

sim-cases: tb-A tb-B
	@for case in $(SIM_CASES_A) $(SIM_CASES_B); do $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call run_cases,A,$(call with_plusargs,A,$(call with_rate,$(SIM_CASES_A))),$(BUILD)/cases/all-A.txt)
	$(call run_cases,B,$(call with_plusargs,B,$(call with_rate,$(SIM_CASES_B))),$(BUILD)/cases/all-B.txt)

# the rate cases alone, and the predicted ones, one variant at a time
RATE_RUN_A = $(call with_rate,$(filter $(ALL_CASES_A),$(RATE_CASES) $(PREDICTED_CASES)))
RATE_RUN_B = $(call with_rate,$(filter $(ALL_CASES_B),$(RATE_CASES) $(PREDICTED_CASES)))
PREDICTED_CASES = $(foreach case,$(TOP_CASES),$(if $(call predicted_rate,$(case)),$(case)))

.PHONY: sim-rates
sim-rates: tb-A tb-B
	@for item in $(RATE_RUN_A) $(RATE_RUN_B); do \
	  $(MAKE) --no-print-directory vectors CASE=$${item%%:*} > /dev/null || exit 1; done
	$(call run_cases,A,$(RATE_RUN_A),$(BUILD)/cases/rates-A.txt)
	$(call run_cases,B,$(RATE_RUN_B),$(BUILD)/cases/rates-B.txt)

# The rate checks must fail on bad inputs: a link slowed by pauses, rows that
# the lanes take below the link rate, and the edge rows held to the prediction
# of the slower rows
RATE_BAD_PREDICTION := +predict_rate=5.5385e7,0.03
rate_bad_run = $(BUILD)/tb/B/Vtb_top +case=$(BUILD)/cases/$(1) +timeout_us=60000 $(2) \
	> $(BUILD)/cases/$(1)/$(3).log 2>&1
rate_bad_expect = if grep -q "FAIL $(3)" $(BUILD)/cases/$(1)/$(2).log; then \
	  echo "caught in $(1): $$(grep -m1 "FAIL $(3)" $(BUILD)/cases/$(1)/$(2).log)"; \
	else echo "MISSED in $(1): no FAIL line matching '$(3)'"; exit 1; fi

.PHONY: sim-rate-bad
sim-rate-bad: tb-B
	@for case in rate_slow_b rate_review_b rate_edge_short_b; do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	@echo "rate checks on bad inputs: rate_slow_b, rate_review_b, rate_edge_short_b"
	@$(call rate_bad_run,rate_slow_b,+check_rate,bad-check) & \
	 $(call rate_bad_run,rate_review_b,+check_rate,bad-check) & \
	 $(call rate_bad_run,rate_edge_short_b,$(RATE_BAD_PREDICTION),bad-predict) & \
	 wait
	@$(call rate_bad_expect,rate_slow_b,bad-check,link 2 results .* below 466.7 MB/s)
	@$(call rate_bad_expect,rate_slow_b,bad-check,results .* GB/s of rows. below 1.4 GB/s)
	@$(call rate_bad_expect,rate_review_b,bad-check,results .* GB/s of rows. below 1.4 GB/s)
	@$(call rate_bad_expect,rate_review_b,bad-check,results .* behind the offered)
	@$(call rate_bad_expect,rate_edge_short_b,bad-predict,results .* predicted 55.385 M rows/s)

# four-state run of the top level after reset (Icarus)
FOUR_STATE_BUILD := $(BUILD)/four_state

.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(FOUR_STATE_BUILD)
	iverilog -g2012 -o $(FOUR_STATE_BUILD)/sim -s tb_four_state $(TB_RTL) $(TB_MODELS) \
	  tb/top/tb_four_state.sv 2> $(FOUR_STATE_BUILD)/build.log || { cat $(FOUR_STATE_BUILD)/build.log; exit 1; }
	vvp -n $(FOUR_STATE_BUILD)/sim | tee $(FOUR_STATE_BUILD)/sim.log
	@grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(FOUR_STATE_BUILD)/sim.log
