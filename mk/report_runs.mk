# Loss reports over lost result frames and in every frame at rate, at the top level

REPORT_LOST_FRAMES := 0 1 2 8 16 29
REPORT_RUNS        := $(foreach variant,A B,$(addprefix $(variant)/lost-,$(REPORT_LOST_FRAMES)) $(variant)/busy)
REPORT_RUNS_JOBS   ?= 3
REPORT_RUNS_TIMEOUT_US := 20000

.PHONY: sim-report-runs sim-report-runs-A sim-report-runs-B sim-report-runs-ci sim-report-runs-bad report-runs-vectors

report-runs-vectors:
	@for case in report_runs_lost_a report_runs_lost_b report_runs_busy_a report_runs_busy_b; do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done

# Run variant/kind pairs, REPORT_RUNS_JOBS at a time, each with its own log,
# and print the test's own lines tagged with the run as they come. Each run
# adds its result line and wall time to the summary.
# $(call report_runs,A/lost-1 B/busy ...,summary,extra plusargs,log suffix)
define report_runs
	@rm -f $(2)
	@for run in $(1); do echo $$run; done | xargs -d '\n' -P $(REPORT_RUNS_JOBS) -I{} sh -c '\
	  run={}; variant=$${run%/*}; kind=$${run#*/}; \
	  dir=$(BUILD)/cases/report_runs_$${kind%%-*}_$$(echo $$variant | tr AB ab); \
	  log=$$dir/$$kind$(4).log; start=$$(date +%s); \
	  case $$kind in busy) args="+report_busy +check_rate +rate_links=110";; *) args="+report_lost=$${kind#lost-}";; esac; \
	  $(BUILD)/tb/$$variant/Vtb_top +case=$$dir $(3) $$args +timeout_us=$(REPORT_RUNS_TIMEOUT_US) 2>&1 \
	    | tee $$log | grep --line-buffered "report runs: \(placement [0-9]*: phase\|.*frames lost: worst\|first frame\|link 0.s loss bit\|report pending\|ok, [0-9]* of\|ok, report in\|ok, result\)\|rate: \(link\|total\)\|FAIL" \
	    | sed -u "s|^|$$run: |"; \
	  echo "$$run: $$(grep "^tb:" $$log || echo "tb: no result line"), $$(( $$(date +%s) - start )) s" >> $(2)'
endef

# every run must end with a pass count and no failure
define report_runs_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed," $(1)
endef

# every run of both variants, outside CI
sim-report-runs: tb-A tb-B report-runs-vectors
	$(call report_runs,$(REPORT_RUNS),$(BUILD)/cases/report-runs.txt)
	$(call report_runs_judge,$(BUILD)/cases/report-runs.txt)

sim-report-runs-A sim-report-runs-B: sim-report-runs-%: tb-% report-runs-vectors
	$(call report_runs,$(filter $*/%,$(REPORT_RUNS)),$(BUILD)/cases/report-runs-$*.txt)
	$(call report_runs_judge,$(BUILD)/cases/report-runs-$*.txt)

# the largest claimed run in B, over four placements
sim-report-runs-ci: tb-B
	@$(MAKE) --no-print-directory vectors CASE=report_runs_lost_b > /dev/null
	$(call report_runs,B/lost-29,$(BUILD)/cases/report-runs-ci.txt,+report_phases=4,-ci)
	$(call report_runs_judge,$(BUILD)/cases/report-runs-ci.txt)

# Bad inputs for the checks of these runs. Each run must fail with the line
# given: the corruption started one frame after the first frame with the
# report, the report bound and the derived time lowered below the measured
# times, the report expected one row off, the fill figure lowered, the span
# raised past the stop, and the rate check on the stopped link as well.
REPORT_BAD_RUNS := \
	B/lost-2:+report_phases=2,+report_lost_shift=1:placement.0:.report.in.frame.0.after \
	B/lost-29:+report_phases=2,+report_bound_ns=8000:placement.0:.report.at.the.bridge \
	A/lost-8:+report_phases=2,+report_derived_ns=3000:placement.0:.report.at.the.pins \
	B/busy:+report_busy_skew=1:without.link.0.s.report \
	B/busy:+report_fill_bound=10:result.buffer.held.at.most \
	A/busy:+report_busy_ns=300000:report.in.every.result.frame.for \
	A/busy:+rate_links=111:link.0.results.*below.466.7.MB/s

sim-report-runs-bad: tb-A tb-B report-runs-vectors
	@rm -f $(BUILD)/cases/report-runs-bad.txt
	@for item in $(REPORT_BAD_RUNS); do echo "$$item"; done | xargs -d '\n' -P $(REPORT_RUNS_JOBS) -I{} sh -c '\
	  item="{}"; run=$${item%%:*}; rest=$${item#*:}; args=$$(echo $${rest%%:*} | tr , " "); pattern=$${rest#*:}; \
	  variant=$${run%/*}; kind=$${run#*/}; dir=$(BUILD)/cases/report_runs_$${kind%%-*}_$$(echo $$variant | tr AB ab); \
	  case $$kind in busy) base="+report_busy +check_rate +rate_links=110";; *) base="+report_lost=$${kind#lost-}";; esac; \
	  log=$$dir/$$kind-bad-$$(echo $$args | tr -c "a-z0-9\n" "_").log; \
	  $(BUILD)/tb/$$variant/Vtb_top +case=$$dir $$args $$base +timeout_us=$(REPORT_RUNS_TIMEOUT_US) > $$log 2>&1; \
	  line=$$(grep -m1 "FAIL .*$$pattern" $$log); \
	  if [ -n "$$line" ]; then echo "caught $$run $$args: $$line"; \
	  else echo "MISSED $$run $$args: no FAIL line matching $$pattern"; echo "$$run $$args" >> $(BUILD)/cases/report-runs-bad.txt; fi'
	@! test -s $(BUILD)/cases/report-runs-bad.txt
