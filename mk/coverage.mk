# Line and point coverage of the RTL

COVERAGE_BUILD      := $(BUILD)/coverage
COVERAGE_THRESHOLD  ?= 90
COVERAGE_EXCLUSIONS := tests/coverage_exclusions.txt

# The long cases come first so that the run ends soon after them. Every
# parity test is added, so that each line of the release 1.4 checks and
# their responses is reached.
coverage_parity = $(PARITY_REG_CASES_$(2)) $(addprefix parity_place_$(1):parity_place=,$(PARITY_PLACE_KINDS_$(2)))
COVERAGE_CASES_A ?= long_a:check_rate $(CI_CASES_A) $(call coverage_parity,a,A)
COVERAGE_CASES_B ?= long_b:check_rate $(CI_CASES_B) $(call coverage_parity,b,B)
COVERAGE_FLAGS      := --coverage-line

# Instrument lines and branches, in a build folder of its own so that the
# normal testbench under $(BUILD)/tb is never rebuilt for coverage. The hash
# takes the command line, so an edit elsewhere in this file keeps the build.
define coverage_build
$(COVERAGE_BUILD)/$(1)/stamp: FORCE
	@mkdir -p $(COVERAGE_BUILD)/$(1)
	@{ cat $$(TB_RTL) $$(TB_MODELS) $$(TB_TOP) $$(TB_INCLUDES); \
	  echo "$$(VERILATOR_TB_FLAGS) $$(COVERAGE_FLAGS) $$(TB_DEFINE_$(1))"; } | sha1sum > $(COVERAGE_BUILD)/$(1)/hash.new
	@if ! cmp -s $(COVERAGE_BUILD)/$(1)/hash.new $(COVERAGE_BUILD)/$(1)/hash || [ ! -x $(COVERAGE_BUILD)/$(1)/Vtb_top ]; then \
	  echo "coverage: building testbench $(1)"; \
	  cat $$(TB_RTL) | sha1sum > $(COVERAGE_BUILD)/$(1)/rtl.sha1.new; \
	  verilator $$(VERILATOR_TB_FLAGS) $$(COVERAGE_FLAGS) $$(TB_DEFINE_$(1)) -Mdir $(COVERAGE_BUILD)/$(1)/obj \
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
COVERAGE_DATA ?= $(COVERAGE_BUILD)/data

define coverage_cases
	@mkdir -p $(COVERAGE_DATA)
	@rm -f $(COVERAGE_DATA)/$(1)-*.dat $(COVERAGE_DATA)/cases-$(1).txt
	@echo "coverage: running $(words $(2)) cases on variant $(1)"
	@printf '%s\n' $(2) | xargs -P $(COVERAGE_JOBS) -I ITEM sh -c ' \
	  item=ITEM; case_name=$${item%%:*}; plus=""; [ "$$item" != "$$case_name" ] && plus="+$${item#*:}"; \
	  label=$$case_name$${plus:+-$${plus#+}}; \
	  log=$(COVERAGE_DATA)/$(1)-$$label.log; \
	  start=$$(date +%s); \
	  $(COVERAGE_BUILD)/$(1)/Vtb_top +case=$(BUILD)/cases/$$case_name +timeout_us=60000 $$plus \
	    +verilator+coverage+file+$(COVERAGE_DATA)/$(1)-$$label.dat > $$log 2>&1; \
	  line="$$label: $$(grep "^tb:" $$log || echo "no result line") ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$line" >> $(COVERAGE_DATA)/cases-$(1).txt; \
	  echo "coverage: $$line"'
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed" $(COVERAGE_DATA)/cases-$(1).txt
endef

.PHONY: coverage coverage-tb-A coverage-tb-B coverage-run-A coverage-run-B coverage-units coverage-check \
	coverage-check-bad
coverage-tb-A: $(COVERAGE_BUILD)/A/stamp
coverage-tb-B: $(COVERAGE_BUILD)/B/stamp

coverage-run-A coverage-run-B: coverage-run-%: coverage-tb-%
	@for case in $(sort $(foreach item,$(COVERAGE_CASES_$*),$(firstword $(subst :, ,$(item))))); do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call coverage_cases,$*,$(COVERAGE_CASES_$*))

# Unit testbenches of the judged units, instrumented the same way. Their
# hits count for the points of the image, never for its line figure.
COVERAGE_UNIT       := $(COVERAGE_BUILD)/unit
COVERAGE_UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style $(COVERAGE_FLAGS)
COVERAGE_LINK_RTL   := rtl/rp_pkg.sv rtl/rp_cdc.sv rtl/rp_crc32.sv rtl/rp_link_ram.sv
COVERAGE_CORE_RTL   := rtl/rp_pkg.sv rtl/rp_dispatch.sv rtl/rp_merge.sv rtl/rp_result_send.sv \
                       rtl/rp_bank_ctl.sv rtl/rp_histogram.sv
COVERAGE_UNITS      := link_rx link_rx_B link_tx core_A core_B

COVERAGE_UNIT_RUNS_link_rx   := +run
COVERAGE_UNIT_RUNS_link_rx_B := +run
COVERAGE_UNIT_RUNS_link_tx   := +run
COVERAGE_UNIT_RUNS_core_A    := +seed=1 +seed=2 +seed=3
COVERAGE_UNIT_RUNS_core_B    := +seed=1 +seed=2 +seed=3
COVERAGE_UNIT_DATA = $(foreach name,$(COVERAGE_UNITS),\
	$(foreach plus,$(COVERAGE_UNIT_RUNS_$(name)),$(COVERAGE_UNIT)/$(name)/$(plus:+%=%).dat))

# Build one unit testbench and run it once for each plusarg. A run without
# its passing summary line fails and keeps no data.
# $(call coverage_unit,name,top module,sources and defines)
define coverage_unit
.PHONY: coverage-unit-$(1)
coverage-unit-$(1):
	@rm -rf $(COVERAGE_UNIT)/$(1) && mkdir -p $(COVERAGE_UNIT)/$(1)
	@echo "coverage: building unit testbench $(1)"
	@verilator $$(COVERAGE_UNIT_FLAGS) --top-module $(2) -Mdir $(COVERAGE_UNIT)/$(1)/obj -o ../$(2) \
	  $(3) > $(COVERAGE_UNIT)/$(1)/build.log 2>&1 || { tail -30 $(COVERAGE_UNIT)/$(1)/build.log; exit 1; }
	@for plus in $$(COVERAGE_UNIT_RUNS_$(1)); do \
	  label=$$$${plus#+}; log=$(COVERAGE_UNIT)/$(1)/$$$$label.log; start=$$$$(date +%s); \
	  $(COVERAGE_UNIT)/$(1)/$(2) $$$$plus +verilator+coverage+file+$(COVERAGE_UNIT)/$(1)/$$$$label.dat > $$$$log 2>&1; \
	  result=$$$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $$$$log | tail -1); \
	  echo "coverage: unit $(1) $$$$label: $$$${result:-no result line} ($$$$(( $$$$(date +%s) - start )) s)"; \
	  echo "$$$$result" | grep -q " 0 failed$$$$" || { rm -f $(COVERAGE_UNIT)/$(1)/$$$$label.dat; exit 1; }; \
	done
endef
$(eval $(call coverage_unit,link_rx,tb_link_rx,$(COVERAGE_LINK_RTL) rtl/rp_link_rx.sv tb/unit/link/tb_link_rx.sv))
$(eval $(call coverage_unit,link_rx_B,tb_link_rx,-DRP_VARIANT_B $(COVERAGE_LINK_RTL) rtl/rp_link_rx.sv tb/unit/link/tb_link_rx.sv))
$(eval $(call coverage_unit,link_tx,tb_link_tx,$(COVERAGE_LINK_RTL) rtl/rp_link_tx.sv tb/unit/link/tb_link_tx.sv))
$(eval $(call coverage_unit,core_A,tb_core,$(COVERAGE_CORE_RTL) tb/unit/core/lint.vlt tb/unit/core/tb_core.sv))
$(eval $(call coverage_unit,core_B,tb_core,-DRP_VARIANT_B $(COVERAGE_CORE_RTL) tb/unit/core/lint.vlt tb/unit/core/tb_core.sv))

# two builds at a time, each on two cores
coverage-units:
	@mkdir -p $(COVERAGE_UNIT)
	@cat $(TB_RTL) | sha1sum > $(COVERAGE_UNIT)/rtl.sha1.new
	$(MAKE) --no-print-directory -j 2 $(addprefix coverage-unit-,$(COVERAGE_UNITS))
	@mv $(COVERAGE_UNIT)/rtl.sha1.new $(COVERAGE_UNIT)/rtl.sha1

# Merge the data of every listed case and judge it. Data from an older RTL
# fails, because its line numbers no longer match the files.
coverage_labels = $(foreach item,$(COVERAGE_CASES_$(1)),$(1)-$(subst :,-,$(item)))
COVERAGE_JUDGED := rp_link_rx rp_link_tx rp_dispatch rp_merge rp_reset_ctl
COVERAGE_POINT_EXCLUSIONS := tests/coverage_point_exclusions.txt

# $(call coverage_judge,data,unit data,line list,point list)
coverage_judge = python3 tests/coverage_check.py $(1) --unit-data $(2) --exclusions $(3) \
	--threshold $(COVERAGE_THRESHOLD) --point-exclusions $(4) --units $(COVERAGE_JUDGED)

coverage-check:
	@for variant in A B unit; do \
	  sha=$(COVERAGE_BUILD)/$$variant/rtl.sha1; \
	  test -f $$sha || { echo "coverage: $$variant was never built and run"; exit 1; }; \
	  cat $(TB_RTL) | sha1sum | cmp -s - $$sha \
	    || { echo "coverage: the RTL changed since the coverage build of $$variant"; exit 1; }; \
	done
	@for label in $(call coverage_labels,A) $(call coverage_labels,B); do \
	  test -s $(COVERAGE_DATA)/$$label.dat || { echo "coverage: no data file for $$label"; exit 1; }; \
	  test $(COVERAGE_DATA)/$$label.dat -nt $(COVERAGE_BUILD)/$${label%%-*}/Vtb_top \
	    || { echo "coverage: data file for $$label is older than its testbench"; exit 1; }; \
	done
	@for file in $(COVERAGE_UNIT_DATA); do \
	  test -s $$file || { echo "coverage: no data file $$file"; exit 1; }; \
	done
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat \
	  $(foreach label,$(call coverage_labels,A) $(call coverage_labels,B),$(COVERAGE_DATA)/$(label).dat)
	@rm -rf $(COVERAGE_BUILD)/annotated
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat > /dev/null
	$(call coverage_judge,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_EXCLUSIONS),$(COVERAGE_POINT_EXCLUSIONS)) \
	  --uncovered $(COVERAGE_BUILD)/uncovered.txt --uncovered-points $(COVERAGE_BUILD)/uncovered_points.txt

# The check must fail on each bad input below, taken from the data of the
# last coverage-check: an unreached point that no entry lists (a point of
# the merge zeroed, without the unit data), an entry for a reached point,
# an entry that names no point, an entry of an unknown kind, an entry in a
# file that is not judged, a garbled record, a point of an unknown kind, a
# judged unit missing from the data, a judged unit that does not exist, and
# a unit data file that does not exist.
COVERAGE_BAD := $(COVERAGE_BUILD)/bad
COVERAGE_REACHED_ENTRY := rtl/rp_merge.sv | if (fire)        ahead_head <= ahead_head + 1'b1; | if | planted
COVERAGE_MISSING_ENTRY := rtl/rp_merge.sv | if (fire)        ahead_head <= ahead_head + 2'd2; | if | planted
COVERAGE_KIND_ENTRY    := rtl/rp_merge.sv | if (fire)        ahead_head <= ahead_head + 1'b1; | branch | planted
COVERAGE_OTHER_ENTRY   := rtl/rp_search.sv | if (token[4].valid && !token[4].bypass && step_fatal) | if | planted

# $(call coverage_bad,name,data,unit data,point list,pattern of the FAIL line[,more units])
define coverage_bad
	@echo "coverage: bad input $(1)"
	@$(call coverage_judge,$(2),$(3),$(COVERAGE_EXCLUSIONS),$(4)) $(6) > $(COVERAGE_BAD)/$(1).log 2>&1; \
	  status=$$?; line=$$(grep -m1 "FAIL" $(COVERAGE_BAD)/$(1).log); \
	  if [ $$status -ne 0 ] && echo "$$line" | grep -q "FAIL $(5)"; then echo "caught $(1): $$line"; \
	  else echo "MISSED $(1): exit $$status, $${line:-no FAIL line}"; exit 1; fi
endef

coverage-check-bad:
	@test -s $(COVERAGE_BUILD)/merged.dat || { echo "coverage: no merged data, run coverage-check first"; exit 1; }
	@rm -rf $(COVERAGE_BAD) && mkdir -p $(COVERAGE_BAD)
	@sed '0,/rp_merge\.sv.*o.if.*h/{/rp_merge\.sv.*o.if.*h/s/ [0-9]*$$/ 0/}' $(COVERAGE_BUILD)/merged.dat \
	  > $(COVERAGE_BAD)/zeroed.dat
	@! cmp -s $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BAD)/zeroed.dat || { echo "coverage: nothing zeroed"; exit 1; }
	@{ cat $(COVERAGE_POINT_EXCLUSIONS); echo "$(COVERAGE_REACHED_ENTRY)"; } > $(COVERAGE_BAD)/reached.txt
	@{ cat $(COVERAGE_POINT_EXCLUSIONS); echo "$(COVERAGE_MISSING_ENTRY)"; } > $(COVERAGE_BAD)/missing.txt
	@{ cat $(COVERAGE_POINT_EXCLUSIONS); echo "$(COVERAGE_KIND_ENTRY)"; } > $(COVERAGE_BAD)/kind.txt
	@{ cat $(COVERAGE_POINT_EXCLUSIONS); echo "$(COVERAGE_OTHER_ENTRY)"; } > $(COVERAGE_BAD)/other.txt
	@sed '3s/^C /C garbled /' $(COVERAGE_BUILD)/merged.dat > $(COVERAGE_BAD)/garbled.dat
	@sed '0,/\x02if\x01/s//\x02maybe\x01/' $(COVERAGE_BUILD)/merged.dat > $(COVERAGE_BAD)/kind.dat
	@! cmp -s $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BAD)/kind.dat || { echo "coverage: no kind changed"; exit 1; }
	@grep -v "rp_merge\.sv" $(COVERAGE_BUILD)/merged.dat > $(COVERAGE_BAD)/no_merge.dat
	$(call coverage_bad,unlisted-point,$(COVERAGE_BAD)/zeroed.dat,,$(COVERAGE_POINT_EXCLUSIONS),[0-9]* unreached points of .* are not listed)
	$(call coverage_bad,reached-entry,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_BAD)/reached.txt,.*rp_merge.sv:[0-9]* if is listed but now reached)
	$(call coverage_bad,missing-entry,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_BAD)/missing.txt,.*no if point on a line)
	$(call coverage_bad,kind-entry,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_BAD)/kind.txt,.*unknown kind .branch.)
	$(call coverage_bad,unjudged-entry,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_BAD)/other.txt,.*rtl/rp_search.sv is not one of the judged units)
	$(call coverage_bad,garbled-record,$(COVERAGE_BAD)/garbled.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_POINT_EXCLUSIONS),.*:3: unparsed line)
	$(call coverage_bad,unknown-point-kind,$(COVERAGE_BAD)/kind.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_POINT_EXCLUSIONS),.*point of unknown kind or place)
	$(call coverage_bad,missing-unit,$(COVERAGE_BAD)/no_merge.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_POINT_EXCLUSIONS),no coverage points for rtl/rp_merge.sv)
	$(call coverage_bad,unknown-unit,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT_DATA),$(COVERAGE_POINT_EXCLUSIONS),unit rtl/rp_link_rxx.sv has no points,rp_link_rxx)
	$(call coverage_bad,missing-unit-data,$(COVERAGE_BUILD)/merged.dat,$(COVERAGE_UNIT)/none.dat,$(COVERAGE_POINT_EXCLUSIONS),cannot read)

coverage:
	$(MAKE) --no-print-directory coverage-run-A coverage-run-B
	$(MAKE) --no-print-directory coverage-units
	$(MAKE) --no-print-directory coverage-check
	$(MAKE) --no-print-directory coverage-check-bad

# A receiver whose hold ignores a soft reset must fail the unit test that
# reaches that branch
COVERAGE_RX_PLANT := $(COVERAGE_BUILD)/plant_rx_hold

.PHONY: coverage-plant-rx-hold
coverage-plant-rx-hold:
	@rm -rf $(COVERAGE_RX_PLANT) && mkdir -p $(COVERAGE_RX_PLANT)
	@sed '/CORE_HELD: begin/,/CORE_RUN: begin/s/^\( *\)if (soft_rst)$$/\1if (soft_rst \&\& 0)/' \
	  rtl/rp_link_rx.sv > $(COVERAGE_RX_PLANT)/rp_link_rx.sv
	@! cmp -s rtl/rp_link_rx.sv $(COVERAGE_RX_PLANT)/rp_link_rx.sv || { echo "coverage: the plant changed nothing"; exit 1; }
	@echo "coverage: building the receiver testbench on a hold that ignores a soft reset"
	@verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_rx \
	  -Mdir $(COVERAGE_RX_PLANT)/obj -o ../tb_link_rx $(COVERAGE_LINK_RTL) $(COVERAGE_RX_PLANT)/rp_link_rx.sv \
	  tb/unit/link/tb_link_rx.sv > $(COVERAGE_RX_PLANT)/build.log 2>&1 || { tail -30 $(COVERAGE_RX_PLANT)/build.log; exit 1; }
	@$(COVERAGE_RX_PLANT)/tb_link_rx > $(COVERAGE_RX_PLANT)/sim.log 2>&1 || true
	@if grep -q "FAIL hold restarted by the second soft reset" $(COVERAGE_RX_PLANT)/sim.log; then \
	  echo "caught: $$(grep -m1 "FAIL hold restarted" $(COVERAGE_RX_PLANT)/sim.log)"; \
	else echo "MISSED: no FAIL line for the restarted hold"; exit 1; fi
