# Parity errors injected through PARITY_INJECT at the top level

PARITY_REG_CASES_A := parity_reg_collation_a parity_reg_lane_a parity_reg_unused_a \
                      parity_reg_histogram_a parity_reg_queues_a parity_reg_broken_a
PARITY_REG_CASES_B := parity_reg_collation_b parity_reg_lane_b parity_reg_unused_b \
                      parity_reg_histogram_b parity_reg_queues_b parity_reg_broken_b
PARITY_REG_CI      := parity_reg_lane_b parity_reg_queues_b
PARITY_REG_JOBS    ?= 4

# $(call parity_reg_run,variant,cases,summary): run the cases on one built
# testbench, PARITY_REG_JOBS at a time, and fail unless every one passes
define parity_reg_run
	@for case in $(2); do $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	@rm -f $(3)
	@printf '%s\n' $(2) | xargs -P $(PARITY_REG_JOBS) -I{} sh -c \
	  'start=$$(date +%s); log=$(BUILD)/cases/{}/sim.log; \
	   $(BUILD)/tb/$(1)/Vtb_top +case=$(BUILD)/cases/{} +timeout_us=60000 > $$log 2>&1; \
	   result=$$(grep "^tb:" $$log || echo "no result line"); \
	   printf "%s: %s s\n%s\n" {} $$(( $$(date +%s) - start )) "$$result"; echo "{}: $$result" >> $(3)'
	@sort $(3)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed" $(3)
endef

.PHONY: sim-parity-reg sim-parity-reg-A sim-parity-reg-B sim-parity-reg-ci
sim-parity-reg: sim-parity-reg-A sim-parity-reg-B

sim-parity-reg-A sim-parity-reg-B: sim-parity-reg-%: tb-%
	$(call parity_reg_run,$*,$(PARITY_REG_CASES_$*),$(BUILD)/cases/parity-reg-$*.txt)

# the short cases proposed for CI, both on B
sim-parity-reg-ci: tb-B
	$(call parity_reg_run,B,$(PARITY_REG_CI),$(BUILD)/cases/parity-reg-ci.txt)

# Bad inputs. Each copies a case's vectors, changes what the model told the
# testbench, and must fail the named check.
PARITY_BAD := $(BUILD)/cases/parity-bad
comma      := ,

# $(call parity_bad,name,case,file,sed script,pattern of the FAIL line)
define parity_bad
	@rm -rf $(PARITY_BAD)/$(1) && mkdir -p $(PARITY_BAD) && cp -r $(BUILD)/cases/$(2) $(PARITY_BAD)/$(1)
	@sed -i -e '$(4)' $(PARITY_BAD)/$(1)/$(3)
	@! cmp -s $(BUILD)/cases/$(2)/$(3) $(PARITY_BAD)/$(1)/$(3) || { echo "$(1): the edit changed nothing"; exit 1; }
	@echo "$(1): $(2) with $(3) changed, running"
	@$(BUILD)/tb/B/Vtb_top +case=$(PARITY_BAD)/$(1) +timeout_us=20000 > $(PARITY_BAD)/$(1).log 2>&1 || true
	@if grep -q "FAIL $(5)" $(PARITY_BAD)/$(1).log; then \
	  echo "caught in $(1): $$(grep -m1 "FAIL $(5)" $(PARITY_BAD)/$(1).log)"; \
	else echo "MISSED in $(1): no FAIL line matching '$(5)'"; exit 1; fi
endef

.PHONY: sim-parity-reg-bad
sim-parity-reg-bad: tb-B
	@for case in parity_reg_collation_b parity_reg_lane_b parity_reg_unused_b parity_reg_queues_b \
	  parity_reg_broken_b; do \
	  $(MAKE) --no-print-directory vectors CASE=$$case > /dev/null || exit 1; done
	$(call parity_bad,wrong-entry,parity_reg_collation_b,host.txt,s/^B 020163 1$$/B 020164 1/,link .* row .*: range .* error 0$(comma) expected range 0 error 1)
	$(call parity_bad,wrong-lane,parity_reg_lane_b,parity.txt,s/^I 15 163$$/I 14 163/,link .* row .*: range .* expected range)
	$(call parity_bad,wrong-last,parity_reg_lane_b,parity.txt,s/^I 15 163$$/I 15 164/,PARITY_LAST reads)
	$(call parity_bad,wrong-losses,parity_reg_lane_b,parity.txt,s/^C 1 parity 0$$/C 1 parity 1/,link 1: 0 losses of cause 9)
	$(call parity_bad,wrong-training,parity_reg_lane_b,parity.txt,s/^S 0$$/S 1/,0 training runs of 4 frames)
	$(call parity_bad,used-entry,parity_reg_unused_b,host.txt,s/^B 020000 1$$/B 020041 1/,link .* row .*: range 0 error 1$(comma) expected range .* error 0)
	$(call parity_bad,wrong-count,parity_reg_unused_b,counters.txt,s/^N PARITY_COLLATION 0$$/N PARITY_COLLATION 1/,counter PARITY_COLLATION = 0$(comma) expected 1)
	$(call parity_bad,wrong-queue-count,parity_reg_queues_b,host.txt,s/^R 000124 00000001 ffffffff$$/R 000124 00000002 ffffffff/,read 000124 = 00000001$(comma) expected 00000002)
	$(call parity_bad,not-broken,parity_reg_broken_b,host.txt,0$(comma)/^R 000101 00040000 00040000$$/s//R 000101 00000000 00040000/,read 000101 = .*$(comma) expected 00000000 under mask 00040000)

# Planted faults, each in a copy of the tree through the planted bug runner.
# Each must fail sim-parity-reg-plant-check, which passes on an unchanged copy.
PARITY_REG_PLANT_DIR := $(BUILD)/parity_reg_plants
PARITY_PLANT_CASES := parity_reg_unused_b parity_reg_collation_b parity_reg_histogram_b

.PHONY: sim-parity-reg-plant-check sim-parity-reg-plants
sim-parity-reg-plant-check: tb-B
	$(call parity_reg_run,B,$(PARITY_PLANT_CASES),$(BUILD)/cases/parity-reg-plant.txt)

# $(call parity_plant,id,file,anchor,operator,replace)
parity_plant = printf '%s\n' 'id:         $(1)' 'file:       $(2)' 'anchor:     $(3)' \
	'operator:   $(4)' 'replace:    $(5)' 'check:      make sim-parity-reg-plant-check' ''

sim-parity-reg-plants:
	@mkdir -p $(PARITY_REG_PLANT_DIR)
	@{ $(call parity_plant,P1,rtl/rp_key_asm.sv,assign second_counted = frag_op.kind == OP_STRING && frag_op.chars == 2'"'"'d2;,drop-term,assign second_counted = frag_op.kind == OP_STRING;); \
	   $(call parity_plant,P2,rtl/rp_key_asm.sv,assign entry_failed   = first_failed || second_failed;,drop-term,assign entry_failed   = second_failed;); \
	   $(call parity_plant,P3,rtl/rp_histogram.sv,hist_error <= ram_bad;,stuck-at-old,hist_error <= hist_error;); \
	 } > $(PARITY_REG_PLANT_DIR)/table.txt
	python3 tests/mutation/run.py --table $(PARITY_REG_PLANT_DIR)/table.txt --build $(PARITY_REG_PLANT_DIR) \
	  --jobs 2 --cores 4 --timeout 2400
