# FPGA flow

FLOW_BUILD    := $(BUILD)/flow
IORING_BUILD  := $(BUILD)/ioring
OOC_BUILD     := $(BUILD)/ooc

NEXTPNR_DEVICE := --85k --package CABGA381 --speed 8
FLOW_LPF       := flow/rp_pins.lpf
PNR_THREADS    ?= 1

# A run that has not finished in 75 minutes is stopped and fails; the longest
# finished run took 37 minutes
PNR_TIMEOUT    := 4500
PYTHON         ?= python3

# Seed, router, other seeds and lane regions of each variant, from the
# committed settings table; the environment does not change them
PNR_SETTINGS := flow/pnr_settings.txt
pnr_field     = $(shell awk '$$1 == "$(1)" { print $(2) }' $(PNR_SETTINGS))
FLOW_SEED_A   := $(call pnr_field,A,$$2)
FLOW_SEED_B   := $(call pnr_field,B,$$2)
PNR_ROUTER_A  := $(call pnr_field,A,$$3)
PNR_ROUTER_B  := $(call pnr_field,B,$$3)
EXTRA_SEEDS_A := $(call pnr_field,A,$$4 " " $$5 " " $$6)
EXTRA_SEEDS_B := $(call pnr_field,B,$$4 " " $$5 " " $$6)
LANE_TABLE_A  := $(call pnr_field,A,$$7)
LANE_TABLE_B  := $(call pnr_field,B,$$7)
FLOW_SEED := $(FLOW_SEED_A)
$(if $(and $(FLOW_SEED_A),$(FLOW_SEED_B),$(PNR_ROUTER_A),$(PNR_ROUTER_B),$(LANE_TABLE_A),$(LANE_TABLE_B)),,\
  $(error $(PNR_SETTINGS) lacks a seed, router or lane table for a variant))

# Packages first (rp_pkg.sv ahead of the others), then every other RTL file
RTL_PACKAGES := $(filter rtl/rp_pkg.sv,$(wildcard rtl/*.sv)) \
                $(filter-out rtl/rp_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

REGION_TABLE     := flow/regions.txt
REGION_INSTANCES := $(shell awk '!/^\#/ && NF == 5 { split($$1, part, "."); print part[1] }' $(REGION_TABLE) | sort -u)
LANE_INSTANCES_A := $(shell awk '!/^\#/ && NF == 5 { print $$1 }' $(LANE_TABLE_A))
LANE_INSTANCES_B := $(shell awk '!/^\#/ && NF == 5 { print $$1 }' $(LANE_TABLE_B))

VARIANT_DEFINES_A :=
VARIANT_DEFINES_B := -D RP_VARIANT_B

TOOL_VERSIONS := $(subst ",,$(shell yosys -V 2>&1 | head -1; nextpnr-ecp5 --version 2>&1 | head -1))

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on new content and never on the dates of a fresh checkout
# $(call content_stamp,stamp,files,extra text)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; echo "$(TOOL_VERSIONS)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	 else mv $(1).new $(1); echo "flow: inputs of $(notdir $(1)) changed"; fi
endef

.PHONY: synth-A synth-B pack-A pack-B pnr-A pnr-B fullsize fullsize-seeds ioring ooc \
        placement-png pinplan pinplan-check FORCE

FORCE:

# Keep the stamps, which make would otherwise delete as intermediate files
.PRECIOUS: $(FLOW_BUILD)/%/synth.hash $(FLOW_BUILD)/%/pack.hash $(FLOW_BUILD)/%/rp_top.json \
           $(FLOW_BUILD)/A/seed-%/pnr.hash $(FLOW_BUILD)/B/seed-%/pnr.hash

# Checkers on good and planted-bad inputs
.PHONY: flow-selftest
flow-selftest:
	$(PYTHON) flow/selftest.py

# Pin plan
pinplan:
	$(PYTHON) flow/pinplan.py

pinplan-check:
	$(PYTHON) flow/pinplan.py --check

# Synthesis
$(FLOW_BUILD)/%/synth.hash: FORCE
	$(call content_stamp,$@,$(RTL_SOURCES) flow/synth.tcl $(REGION_TABLE),variant $* $(RTL_SOURCES) keep $(LANE_INSTANCES_$*))

$(FLOW_BUILD)/%/rp_top.json: $(FLOW_BUILD)/%/synth.hash
	@echo "flow: synthesizing variant $*"
	RP_TOP=rp_top RP_JSON=$@ RP_SOURCES="$(RTL_SOURCES)" RP_DEFINES="$(VARIANT_DEFINES_$*)" RP_KEEP="$(REGION_INSTANCES) $(LANE_INSTANCES_$*)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl

synth-A synth-B: synth-%: $(FLOW_BUILD)/%/rp_top.json
	$(PYTHON) flow/synth_report.py $< rp_top

# Packing only, as CI runs it
$(FLOW_BUILD)/%/pack.hash: $(FLOW_BUILD)/%/rp_top.json FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/$*/rp_top.json $(FLOW_LPF),pack)

$(FLOW_BUILD)/%/pack.ok: $(FLOW_BUILD)/%/pack.hash
	@echo "flow: packing variant $*"
	@rm -f $@
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW_BUILD)/$*/rp_top.json --lpf $(FLOW_LPF) \
	  --pack-only --threads $(PNR_THREADS) -q -l $(@D)/pack.log
	touch $@

pack-A: $(FLOW_BUILD)/A/pack.ok
pack-B: $(FLOW_BUILD)/B/pack.ok

# Place and route of one variant on one seed, in <variant>/seed-<n>
define pnr_rules
$(FLOW_BUILD)/$(1)/seed-%/pnr.hash: $(FLOW_BUILD)/$(1)/rp_top.json FORCE
	$$(call content_stamp,$$@,$(FLOW_BUILD)/$(1)/rp_top.json $(FLOW_LPF) flow/regions.py flow/region_fixup.py $(REGION_TABLE) $(LANE_TABLE_$(1)) flow/clock_targets.txt flow/check_timing.py flow/crossings.txt flow/check_crossings.py flow/check_reset_steering.py flow/reset_steering_exceptions.txt,pnr $(1) seed $$* router $(PNR_ROUTER_$(1)))

$(FLOW_BUILD)/$(1)/seed-%/pnr.ok: $(FLOW_BUILD)/$(1)/seed-%/pnr.hash
	@echo "flow: placing and routing variant $(1), seed $$*"
	@rm -f $$@
	@start=$$$$(date +%s); \
	 RP_REGIONS="$(REGION_TABLE) $(LANE_TABLE_$(1))" timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_DEVICE) \
	  --json $(FLOW_BUILD)/$(1)/rp_top.json --lpf $(FLOW_LPF) \
	  --pre-place flow/regions.py --pre-route flow/region_fixup.py --placer static --router $(PNR_ROUTER_$(1)) --seed $$* --threads $(PNR_THREADS) \
	  --report $$(@D)/report.json --detailed-timing-report --write $$(@D)/routed.json --textcfg $$(@D)/rp_top.config \
	  -q -l $$(@D)/pnr.log > $$(@D)/pnr.stdout; status=$$$$?; cat $$(@D)/pnr.stdout; \
	 echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/wall; \
	 echo "flow: nextpnr exit $$$$status after $$$$(cat $$(@D)/wall) s"; \
	 $(PYTHON) flow/check_clock_targets.py || status=1; \
	 $(PYTHON) flow/check_timing.py --report $$(@D)/report.json --log $$(@D)/pnr.log --lpf $(FLOW_LPF) \
	  --min-clocks 7 --wall $$(@D)/wall --summary $$(@D)/summary.txt \
	  --title "variant $(1), seed $$*" || status=1; \
	 $(PYTHON) flow/check_regions.py --routed $$(@D)/routed.json --table $(REGION_TABLE) --table $(LANE_TABLE_$(1)) \
	  > $$(@D)/check-regions.txt 2>&1 || status=1; cat $$(@D)/check-regions.txt; \
	 $(PYTHON) flow/check_ioring.py --routed $$(@D)/routed.json --log $$(@D)/pnr.log \
	  --config $$(@D)/rp_top.config --pins flow/pinplan.csv > $$(@D)/check-ioring.txt 2>&1 || status=1; \
	 cat $$(@D)/check-ioring.txt; \
	 $(PYTHON) flow/check_crossings.py --report $$(@D)/report.json --table flow/crossings.txt \
	  --title "variant $(1), seed $$*" > $$(@D)/check-crossings.txt 2>&1 || status=1; \
	 tail -3 $$(@D)/check-crossings.txt; \
	 $(PYTHON) flow/check_reset_steering.py --netlist $(FLOW_BUILD)/$(1)/rp_top.json \
	  --exceptions flow/reset_steering_exceptions.txt --title "variant $(1)" > $$(@D)/check-reset-steering.txt 2>&1 || status=1; \
	 tail -1 $$(@D)/check-reset-steering.txt; \
	 test $$$$status = 0
	ecppack --compress $$(@D)/rp_top.config $$(@D)/rp_top.bit
	cp $$(@D)/summary.txt $(FLOW_BUILD)/summary-$(1)-seed-$$*.txt
	touch $$@
endef

$(foreach variant,A B,$(eval $(call pnr_rules,$(variant))))

pnr-A: $(FLOW_BUILD)/A/seed-$(FLOW_SEED_A)/pnr.ok
pnr-B: $(FLOW_BUILD)/B/seed-$(FLOW_SEED_B)/pnr.ok
fullsize: pnr-A pnr-B

# Committed seed and three others for each variant, all eight at once. The
# committed seed must close and at least one of the others.
SEED_RUNS := $(foreach v,A B,$(foreach s,$(FLOW_SEED_$(v)) $(EXTRA_SEEDS_$(v)),$(FLOW_BUILD)/$(v)/seed-$(s)/pnr.ok))

fullsize-seeds: synth-A synth-B
	-$(MAKE) -k -j8 $(SEED_RUNS)
	@fail=0; for variant in A B; do \
	   others=0; \
	   if [ $$variant = A ]; then committed=$(FLOW_SEED_A); seeds="$(FLOW_SEED_A) $(EXTRA_SEEDS_A)"; \
	   else committed=$(FLOW_SEED_B); seeds="$(FLOW_SEED_B) $(EXTRA_SEEDS_B)"; fi; \
	   for seed in $$seeds; do \
	     run=$(FLOW_BUILD)/$$variant/seed-$$seed; \
	     if [ -f $$run/pnr.ok ]; then echo "flow: PASS variant $$variant seed $$seed"; \
	       [ $$seed = $$committed ] || others=$$((others + 1)); \
	     else echo "flow: FAIL variant $$variant seed $$seed"; \
	       [ $$seed != $$committed ] || fail=1; fi; \
	     if [ -f $$run/summary.txt ]; then grep -E "MISSED|^hold|^result" $$run/summary.txt | sed 's/^/    /'; fi; \
	   done; \
	   echo "flow: variant $$variant closes on $$others of the other seeds"; \
	   [ $$others -ge 1 ] || fail=1; \
	 done; \
	 $(PYTHON) flow/seed_table.py --build $(FLOW_BUILD) > $(FLOW_BUILD)/seeds.md || fail=1; \
	 echo "flow: table of every run in $(FLOW_BUILD)/seeds.md"; \
	 test $$fail = 0

# Table of every seed run so far
.PHONY: seed-table
seed-table:
	$(PYTHON) flow/seed_table.py --build $(FLOW_BUILD)

# Crossing check of a finished run, after an edit of the table
.PHONY: crossings-A crossings-B
crossings-A crossings-B: crossings-%:
	$(PYTHON) flow/check_crossings.py --report $(FLOW_BUILD)/$*/seed-$(FLOW_SEED_$*)/report.json \
	  --table flow/crossings.txt --title "variant $*, seed $(FLOW_SEED_$*)"

# I/O ring check: ring, reset controller and a trivial core
IORING_SOURCES := rtl/rp_sync.sv rtl/rp_reset_ctl.sv rtl/rp_io_ring.sv flow/ioring/rp_ioring_top.sv

# Keep only the shell instances that the ring's top level has
IORING_KEEP := $(foreach instance,$(REGION_INSTANCES),$(if $(shell grep -w -l $(instance) flow/ioring/rp_ioring_top.sv),$(instance)))

$(IORING_BUILD)/synth.hash: FORCE
	$(call content_stamp,$@,$(IORING_SOURCES) flow/synth.tcl $(REGION_TABLE),ioring)

$(IORING_BUILD)/rp_top.json: $(IORING_BUILD)/synth.hash
	RP_TOP=rp_top RP_JSON=$@ RP_SOURCES="$(IORING_SOURCES)" RP_DEFINES="" RP_KEEP="$(IORING_KEEP)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_report.py $@ rp_top

$(IORING_BUILD)/pnr.hash: $(IORING_BUILD)/rp_top.json FORCE
	$(call content_stamp,$@,$(IORING_BUILD)/rp_top.json $(FLOW_LPF) $(REGION_TABLE) flow/regions.py,ioring pnr)

$(IORING_BUILD)/pnr.ok: $(IORING_BUILD)/pnr.hash
	@rm -f $@
	@start=$$(date +%s); \
	 RP_REGIONS=$(REGION_TABLE) RP_REGIONS_PARTIAL=1 nextpnr-ecp5 $(NEXTPNR_DEVICE) \
	  --json $(IORING_BUILD)/rp_top.json --lpf $(FLOW_LPF) \
	  --pre-place flow/regions.py --placer static --seed $(FLOW_SEED) --threads $(PNR_THREADS) \
	  --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/rp_top.config \
	  -q -l $(@D)/pnr.log > $(@D)/pnr.stdout; status=$$?; cat $(@D)/pnr.stdout; \
	 echo $$(( $$(date +%s) - start )) > $(@D)/wall; \
	 echo "flow: nextpnr exit $$status after $$(cat $(@D)/wall) s"; \
	 $(PYTHON) flow/check_timing.py --report $(@D)/report.json --log $(@D)/pnr.log --lpf $(FLOW_LPF) \
	  --min-clocks 7 --wall $(@D)/wall --summary $(@D)/summary.txt --title "I/O ring" || status=1; \
	 $(PYTHON) flow/check_regions.py --routed $(@D)/routed.json --table $(REGION_TABLE) --skip u_bank --skip u_core_regs || status=1; \
	 $(PYTHON) flow/check_ioring.py --routed $(@D)/routed.json --log $(@D)/pnr.log \
	  --config $(@D)/rp_top.config --pins flow/pinplan.csv || status=1; \
	 test $$status = 0
	ecppack --compress $(@D)/rp_top.config $(@D)/rp_top.bit
	touch $@

ioring: pinplan-check $(IORING_BUILD)/pnr.ok
	@cat $(IORING_BUILD)/summary.txt

# Out-of-context timing of one unit; CLK is one frequency for every clock, or
# CLKS lists port:MHz pairs for a unit with several clocks
UNIT    ?=
CLK     ?= 120
CLKS    ?=
VARIANT ?= A
OOC_DIR := $(OOC_BUILD)/$(UNIT)-$(VARIANT)

ooc:
	@test -n "$(UNIT)" || { echo "flow: set UNIT=<module>"; exit 1; }
	@mkdir -p $(OOC_DIR)
	RP_TOP=$(UNIT) RP_JSON=$(OOC_DIR)/netlist.json RP_SOURCES="$(RTL_SOURCES)" \
	  RP_DEFINES="$(VARIANT_DEFINES_$(VARIANT))" RP_KEEP="" yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_report.py $(OOC_DIR)/netlist.json $(UNIT)
	$(PYTHON) flow/ooc_constraints.py --clocks "$(CLKS)" --netlist $(OOC_DIR)/netlist.json \
	  --top $(UNIT) --out $(OOC_DIR)/clocks.sdc
	@status=0; nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(OOC_DIR)/netlist.json --out-of-context \
	  --sdc $(OOC_DIR)/clocks.sdc --freq $(CLK) --placer static --seed $(FLOW_SEED) --threads $(PNR_THREADS) \
	  --report $(OOC_DIR)/report.json -q -l $(OOC_DIR)/pnr.log || status=1; \
	 $(PYTHON) flow/check_timing.py --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log \
	  --lpf $(OOC_DIR)/clocks.sdc --freq $(CLK) --title "$(UNIT) out of context" || status=1; \
	 test $$status = 0

# Placement picture of a routed design: VARIANT=A, B or ioring
PNG_ROUTED = $(if $(filter ioring,$(VARIANT)),$(IORING_BUILD)/routed.json,$(FLOW_BUILD)/$(VARIANT)/seed-$(FLOW_SEED_$(VARIANT))/routed.json)
PNG_TABLES = --table $(REGION_TABLE) $(if $(LANE_TABLE_$(VARIANT)),--table $(LANE_TABLE_$(VARIANT)))

placement-png:
	$(PYTHON) flow/plot_placement.py --routed $(PNG_ROUTED) $(PNG_TABLES) --out $(dir $(PNG_ROUTED))placement.png

# ECP5 primitive models and the ring with its reset controller, in Icarus and Verilator
SIM_ECP5_BUILD := $(FLOW_BUILD)/sim-ecp5
SIM_ECP5_MODELS := tb/ecp5/ecp5_models.v
SIM_ECP5_TESTS := tb_ecp5_models:tb/ecp5/tb_ecp5_models.sv \
                  tb_dp16kd:tb/ecp5/tb_dp16kd.sv \
                  tb_io_ring:rtl/rp_sync.sv+rtl/rp_reset_ctl.sv+rtl/rp_io_ring.sv+tb/ecp5/tb_io_ring.sv
VERILATOR_FLAGS ?= --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: sim-ecp5
sim-ecp5:
	@mkdir -p $(SIM_ECP5_BUILD)
	@fail=0; total=0; \
	 for test in $(SIM_ECP5_TESTS); do \
	   top=$${test%%:*}; sources=$$(echo $${test#*:} | tr '+' ' '); \
	   for simulator in icarus verilator; do \
	     total=$$((total + 1)); log=$(SIM_ECP5_BUILD)/$$top-$$simulator.log; \
	     echo "sim-ecp5: $$top in $$simulator"; \
	     if [ $$simulator = icarus ]; then \
	       iverilog -g2012 -o $(SIM_ECP5_BUILD)/$$top.vvp -s $$top $(SIM_ECP5_MODELS) $$sources > $$log 2>&1 && \
	       timeout 600 vvp -n $(SIM_ECP5_BUILD)/$$top.vvp >> $$log 2>&1; \
	     else \
	       verilator $(VERILATOR_FLAGS) --top-module $$top -Mdir $(SIM_ECP5_BUILD)/$$top.obj -o $$top \
	         $(SIM_ECP5_MODELS) $$sources > $$log 2>&1 && \
	       timeout 600 $(SIM_ECP5_BUILD)/$$top.obj/$$top >> $$log 2>&1; \
	     fi; \
	     status=$$?; result=$$(grep -E "^$$top: [0-9]+ passed, [0-9]+ failed" $$log | tail -1); \
	     if [ $$status -eq 0 ] && echo "$$result" | grep -q " 0 failed"; then \
	       echo "  $$result"; \
	     else \
	       echo "  FAIL (exit $$status) $${result:-no result line}, see $$log"; fail=$$((fail + 1)); \
	     fi; \
	   done; \
	 done; \
	 echo "sim-ecp5: $$((total - fail)) passed, $$fail failed"; \
	 test $$fail = 0

# Every shell instance of the top level has a region on the die, and every
# lane of each variant its own; the lane counts are the package's
LANES_A := $(shell sed -n '/`else/,/`endif/s/.*localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/rp_pkg.sv)
LANES_B := $(shell sed -n '/`ifdef RP_VARIANT_B/,/`else/s/.*localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/rp_pkg.sv)
.PHONY: region-table-check
region-table-check:
	$(PYTHON) flow/check_region_table.py --top rtl/rp_top.sv --table $(REGION_TABLE) \
	  --lanes $(LANE_TABLE_A)=$(LANES_A) --lanes $(LANE_TABLE_B)=$(LANES_B)
