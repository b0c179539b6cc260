# Dispatcher, merge, bank control and histogram

CORE_BUILD := $(BUILD)/core
CORE_TB    := tb/unit/core
CORE_UNITS := rp_dispatch rp_merge rp_result_send rp_bank_ctl rp_histogram
CORE_RTL   := rtl/rp_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(CORE_UNITS)))
CORE_SEEDS ?= 1 2 3

VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp

core_vdefine_A :=
core_vdefine_B := +define+RP_VARIANT_B
core_idefine_A :=
core_idefine_B := -DRP_VARIANT_B

.PHONY: lint-core sim-core mutants-core

lint-core:
	$(foreach v,A B,$(foreach u,$(CORE_UNITS),\
	  $(VERILATOR) --lint-only -Wall $(core_vdefine_$(v)) $(CORE_TB)/lint.vlt rtl/rp_pkg.sv rtl/$(u).sv --top-module $(u) &&)) true

sim-core: core-tb-A core-tb-B core-reset-A core-reset-B

# Build the testbench once per variant
.PRECIOUS: $(CORE_BUILD)/tb_%/Vtb_core

$(CORE_BUILD)/tb_%/Vtb_core: $(call content,core_tb,$(CORE_RTL) $(CORE_TB)/tb_core.sv $(CORE_TB)/lint.vlt)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps $(core_vdefine_$*) --top-module tb_core \
	  -Mdir $(@D)/obj -o ../Vtb_core $(CORE_TB)/lint.vlt $(CORE_RTL) $(CORE_TB)/tb_core.sv > $(@D)/build.log

# Run every seed; a run passes only on its own summary line with no failure
core-tb-%: $(CORE_BUILD)/tb_%/Vtb_core
	@for seed in $(CORE_SEEDS); do \
	  echo "tb_core variant $* seed $$seed"; \
	  $< +seed=$$seed > $(CORE_BUILD)/tb_$*/seed$$seed.log 2>&1; \
	  grep -v '^- ' $(CORE_BUILD)/tb_$*/seed$$seed.log; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(CORE_BUILD)/tb_$*/seed$$seed.log || \
	    { echo "tb_core variant $* seed $$seed FAILED"; exit 1; }; \
	done

# Four-state check of the control outputs around reset
core-reset-%: $(CORE_RTL) $(CORE_TB)/tb_core_reset.sv
	@mkdir -p $(CORE_BUILD)
	$(IVERILOG) -g2012 $(core_idefine_$*) -o $(CORE_BUILD)/reset_$*.vvp $(CORE_RTL) $(CORE_TB)/tb_core_reset.sv
	$(VVP) -n $(CORE_BUILD)/reset_$*.vvp > $(CORE_BUILD)/reset_$*.log 2>&1; cat $(CORE_BUILD)/reset_$*.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(CORE_BUILD)/reset_$*.log || { echo "reset check variant $* FAILED"; exit 1; }

# Planted bugs that the testbench must catch
mutants-core:
	python3 $(CORE_TB)/mutants.py --build $(CORE_BUILD)/mutants
