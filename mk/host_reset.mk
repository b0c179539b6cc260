# RESET_N in mid-traffic and bit errors in the result link's training

HOST_RESET_PLACES     := frame,parity,inbound-training,result-training
HOST_TRAINING_PLACES  := training-first,training-middle,training-last,header
HOST_RESET_JOBS       ?= 3
HOST_RESET_TIMEOUT_US := 20000

.PHONY: sim-host-reset sim-host-reset-ci sim-host-reset-bad host-reset-vectors-A host-reset-vectors-B

host-reset-vectors-A host-reset-vectors-B: host-reset-vectors-%:
	@base=host_reset_$$(echo $* | tr AB ab); for case in $$base $${base}_next; do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done

# Run every placement in each variant given, one run a variant, and print
# the test's own lines tagged with the variant as they come. Each run adds its
# result line, its closing line and its wall time to the summary.
# $(call host_reset_runs,A B,summary)
define host_reset_runs
	@rm -f $(2)
	@for variant in $(1); do echo $$variant; done | xargs -d '\n' -P $(HOST_RESET_JOBS) -I{} sh -c '\
	  variant={}; dir=$(BUILD)/cases/host_reset_$$(echo $$variant | tr AB ab); log=$$dir/placements.log; \
	  start=$$(date +%s); \
	  $(BUILD)/tb/$$variant/Vtb_top +case=$$dir +host_reset=$(HOST_RESET_PLACES),$(HOST_TRAINING_PLACES) \
	    +timeout_us=$(HOST_RESET_TIMEOUT_US) 2>&1 \
	    | tee $$log | grep --line-buffered "host reset: \(RESET\|batch .* from\|placements closed\)\|FAIL" \
	    | sed -u "s|^|$$variant: |"; \
	  echo "$$variant: $$(grep "^tb:" $$log || echo "tb: no result line"), $$(grep -c "host reset: placements closed" $$log) closing line, $$(( $$(date +%s) - start )) s" >> $(2)'
endef

# every run must end with a pass count, no failure and its closing line
define host_reset_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed, 1 closing line," $(1)
endef

# every placement in both variants, outside CI
sim-host-reset: tb-A tb-B host-reset-vectors-A host-reset-vectors-B
	$(call host_reset_runs,A B,$(BUILD)/cases/host-reset.txt)
	$(call host_reset_judge,$(BUILD)/cases/host-reset.txt)

# the run of B alone, short enough for CI
sim-host-reset-ci: tb-B host-reset-vectors-B
	$(call host_reset_runs,B,$(BUILD)/cases/host-reset-ci.txt)
	$(call host_reset_judge,$(BUILD)/cases/host-reset-ci.txt)

# Bad inputs for the checks of these runs. Each run must fail with every line
# given: each placement aimed late, a bridge model that keeps its rows or
# delivers a cut block after the training, the registers read with the next
# batch running, a histogram cleared after the reset, RESET[1] in place of
# RESET_N, a bridge that hunts for framing on a bad frame, one that takes no
# count from the first good header, and a second bad frame in the group.
host_bad_run = $(BUILD)/tb/$(1)/Vtb_top +case=$(BUILD)/cases/host_reset_$(shell echo $(1) | tr AB ab) \
	+host_reset=$(2) +timeout_us=$(HOST_RESET_TIMEOUT_US) $(3) > $(BUILD)/cases/host_reset_$(shell echo $(1) | tr AB ab)/bad-$(4).log 2>&1
host_bad_expect = if grep -q "FAIL .*$(3)" $(BUILD)/cases/host_reset_$(shell echo $(1) | tr AB ab)/bad-$(2).log; then \
	  echo "caught $(1) $(2): $$(grep -m1 "FAIL .*$(3)" $(BUILD)/cases/host_reset_$(shell echo $(1) | tr AB ab)/bad-$(2).log)"; \
	else echo "MISSED $(1) $(2): no FAIL line matching '$(3)'"; exit 1; fi

sim-host-reset-bad: tb-A tb-B host-reset-vectors-A host-reset-vectors-B
	@echo "sim-host-reset-bad: ten bad inputs in B, the kept rows in A as well"
	@start=$$(date +%s); \
	 ( $(call host_bad_run,B,$(HOST_RESET_PLACES),+host_reset_late,late-reset) & \
	   $(call host_bad_run,B,$(HOST_TRAINING_PLACES),+host_reset_late,late-training) & \
	   $(call host_bad_run,B,frame,+bridge_plant=keep_rows +host_reset_stop,keep-rows) & wait ); \
	 ( $(call host_bad_run,A,frame,+bridge_plant=keep_rows +host_reset_stop,keep-rows) & \
	   $(call host_bad_run,B,frame,+bridge_plant=late_cut_block +host_reset_stop,late-cut-block) & \
	   $(call host_bad_run,B,frame,+host_reset_bad=late-check +host_reset_stop,late-check) & wait ); \
	 ( $(call host_bad_run,B,frame,+host_reset_bad=histogram-clear +host_reset_stop,histogram-clear) & \
	   $(call host_bad_run,B,frame,+host_reset_bad=tx-reset +host_reset_stop,tx-reset) & \
	   $(call host_bad_run,B,header,+bridge_plant=hunt_on_bad_frame +host_reset_stop,hunt) & wait ); \
	 ( $(call host_bad_run,B,training-last,+bridge_plant=no_header_resync +host_reset_stop,no-resync) & \
	   $(call host_bad_run,B,header,+host_reset_bad=second-error,second-error) & wait ); \
	 echo "sim-host-reset-bad: runs took $$(( $$(date +%s) - start )) s"
	@$(call host_bad_expect,B,late-reset,RESET_N 1 missed frame)
	@$(call host_bad_expect,B,late-reset,RESET_N 2 missed parity)
	@$(call host_bad_expect,B,late-reset,RESET_N 3 missed inbound-training)
	@$(call host_bad_expect,B,late-reset,RESET_N 4 missed result-training)
	@$(call host_bad_expect,B,late-training,RESET\[1\] 1 missed training-first)
	@$(call host_bad_expect,B,late-training,RESET\[1\] 2 missed training-middle)
	@$(call host_bad_expect,B,late-training,aimed at training-last never reached the pins)
	@$(call host_bad_expect,B,late-training,RESET\[1\] 4 missed header)
	@$(call host_bad_expect,A,keep-rows,still holds rows of the earlier batch)
	@$(call host_bad_expect,B,keep-rows,still holds rows of the earlier batch)
	@$(call host_bad_expect,B,late-cut-block,of the earlier batch .* delivered after the training)
	@$(call host_bad_expect,B,late-check,ROWS_0 reads)
	@$(call host_bad_expect,B,histogram-clear,histogram count of bank)
	@$(call host_bad_expect,B,tx-reset,no training without loss bits)
	@$(call host_bad_expect,B,hunt,no loss report of link 0 reached the bridge)
	@$(call host_bad_expect,B,no-resync,the bridge counts position)
	@$(call host_bad_expect,B,second-error,RESET\[1\] 1: 1 groups)
	@$(call host_bad_expect,B,second-error,groups and .* rows lost by the bridge in the run)
