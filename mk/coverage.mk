# Line coverage of the RTL by the top-level testbench

COVERAGE_BUILD      := $(BUILD)/coverage
COVERAGE_THRESHOLD  ?= 90
COVERAGE_EXCLUSIONS := tests/coverage_exclusions.txt
COVERAGE_CASES_A    ?= $(CI_CASES_A) long_a:check_rate
COVERAGE_CASES_B    ?= $(CI_CASES_B) long_b:check_rate

# Instrument lines only, in a build folder of its own so that the normal
# testbench under $(BUILD)/tb is never rebuilt for coverage
define coverage_build
$(COVERAGE_BUILD)/$(1)/stamp: FORCE
	@mkdir -p $(COVERAGE_BUILD)/$(1)
	@cat $$(TB_RTL) $$(TB_MODELS) $$(TB_TOP) $$(TB_INCLUDES) mk/tb.mk mk/coverage.mk | sha1sum > $(COVERAGE_BUILD)/$(1)/hash.new
	@if ! cmp -s $(COVERAGE_BUILD)/$(1)/hash.new $(COVERAGE_BUILD)/$(1)/hash || [ ! -x $(COVERAGE_BUILD)/$(1)/Vtb_top ]; then \
	  echo "coverage: building testbench $(1)"; \
	  cat $$(TB_RTL) | sha1sum > $(COVERAGE_BUILD)/$(1)/rtl.sha1.new; \
	  verilator $$(VERILATOR_TB_FLAGS) --coverage-line $$(TB_DEFINE_$(1)) -Mdir $(COVERAGE_BUILD)/$(1)/obj \
	    $$(TB_RTL) $$(TB_MODELS) $$(TB_TOP) -o ../Vtb_top > $(COVERAGE_BUILD)/$(1)/build.log 2>&1 \
	    || { tail -30 $(COVERAGE_BUILD)/$(1)/build.log; exit 1; }; \
	  mv $(COVERAGE_BUILD)/$(1)/hash.new $(COVERAGE_BUILD)/$(1)/hash; \
	  mv $(COVERAGE_BUILD)/$(1)/rtl.sha1.new $(COVERAGE_BUILD)/$(1)/rtl.sha1; \
	fi
	@touch $$@
endef
$(eval $(call coverage_build,A))
$(eval $(call coverage_build,B))

# Run a list of cases on one coverage testbench, COVERAGE_JOBS at a time,
# each writing its own data file; a case without a passing result line
# fails the run
# $(call coverage_cases,variant,case[:plusarg] ...)
COVERAGE_JOBS ?= 4

define coverage_cases
	@mkdir -p $(COVERAGE_BUILD)/data
	@rm -f $(COVERAGE_BUILD)/data/$(1)-*.dat $(COVERAGE_BUILD)/cases-$(1).txt
	@echo "coverage: running $(words $(2)) cases on variant $(1)"
	@printf '%s\n' $(2) | xargs -P $(COVERAGE_JOBS) -I ITEM sh -c ' \
	  item=ITEM; case_name=$${item%%:*}; plus=""; [ "$$item" != "$$case_name" ] && plus="+$${item#*:}"; \
	  label=$$case_name$${plus:+-$${plus#+}}; \
	  log=$(COVERAGE_BUILD)/data/$(1)-$$label.log; \
	  start=$$(date +%s); \
	  $(COVERAGE_BUILD)/$(1)/Vtb_top +case=$(BUILD)/cases/$$case_name +timeout_us=60000 $$plus \
	    +verilator+coverage+file+$(COVERAGE_BUILD)/data/$(1)-$$label.dat > $$log 2>&1; \
	  line="$$label: $$(grep "^tb:" $$log || echo "no result line") ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line" >> $(COVERAGE_BUILD)/cases-$(1).txt; \
	  echo "coverage: $$line"'
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed" $(COVERAGE_BUILD)/cases-$(1).txt
endef

.PHONY: coverage coverage-tb-A coverage-tb-B coverage-run-A coverage-run-B coverage-check
coverage-tb-A: $(COVERAGE_BUILD)/A/stamp
coverage-tb-B: $(COVERAGE_BUILD)/B/stamp

coverage-run-A coverage-run-B: coverage-run-%: coverage-tb-%
	@for case in $(sort $(foreach item,$(COVERAGE_CASES_$*),$(firstword $(subst :, ,$(item))))); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call coverage_cases,$*,$(COVERAGE_CASES_$*))

# Merge the data of every listed case and judge it. Data from an older RTL
# fails, because its line numbers no longer match the files.
coverage_labels = $(foreach item,$(COVERAGE_CASES_$(1)),$(1)-$(subst :,-,$(item)))

coverage-check:
	@for variant in A B; do \
	  test -f $(COVERAGE_BUILD)/$$variant/rtl.sha1 || { echo "coverage: variant $$variant was never built"; exit 1; }; \
	  cat $(TB_RTL) | sha1sum | cmp -s - $(COVERAGE_BUILD)/$$variant/rtl.sha1 \
	    || { echo "coverage: the RTL changed since the coverage build of variant $$variant"; exit 1; }; \
	done
	@for label in $(call coverage_labels,A) $(call coverage_labels,B); do \
	  test -s $(COVERAGE_BUILD)/data/$$label.dat || { echo "coverage: no data file for $$label"; exit 1; }; \
	  test $(COVERAGE_BUILD)/data/$$label.dat -nt $(COVERAGE_BUILD)/$${label%%-*}/Vtb_top \
	    || { echo "coverage: data file for $$label is older than its testbench"; exit 1; }; \
	done
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat \
	  $(foreach label,$(call coverage_labels,A) $(call coverage_labels,B),$(COVERAGE_BUILD)/data/$(label).dat)
	@rm -rf $(COVERAGE_BUILD)/annotated
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat > /dev/null
	python3 tests/coverage_check.py $(COVERAGE_BUILD)/merged.dat --exclusions $(COVERAGE_EXCLUSIONS) \
	  --threshold $(COVERAGE_THRESHOLD) --uncovered $(COVERAGE_BUILD)/uncovered.txt

coverage:
	$(MAKE) --no-print-directory coverage-run-A coverage-run-B
	$(MAKE) --no-print-directory coverage-check
