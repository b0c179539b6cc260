# Register port and loaders: lint, unit simulation, out-of-context timing

REGS_BUILD := $(BUILD)/regs
REGS_TB    := tb/unit/regs
REGS_PORT  := rtl/rp_pkg.sv rtl/rp_cdc.sv rtl/rp_regs_event.sv rtl/rp_regs_queue.sv rtl/rp_regs.sv
REGS_CORE  := rtl/rp_pkg.sv rtl/rp_secded_pkg.sv rtl/rp_cdc.sv rtl/rp_loader_splitter.sv rtl/rp_core_regs.sv \
              rtl/rp_parity_regs.sv
REGS_RTL   := $(REGS_PORT) $(filter-out $(REGS_PORT),$(REGS_CORE))
REGS_VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
               --x-assign unique --x-initial unique

.PHONY: sim-regs sim-regs-icarus lint-regs ooc-regs

lint-regs:
	@for define in "" "-DRP_VARIANT_B"; do \
	  echo "lint-regs: rp_regs, rp_core_regs and rp_parity_regs $$define"; \
	  verilator --lint-only -Wall $$define $(REGS_TB)/lint.vlt $(REGS_PORT) --top-module rp_regs || exit 1; \
	  verilator --lint-only -Wall $$define $(REGS_TB)/lint.vlt $(REGS_CORE) --top-module rp_core_regs || exit 1; \
	  verilator --lint-only -Wall $$define $(REGS_TB)/lint.vlt $(REGS_CORE) --top-module rp_parity_regs || exit 1; \
	done

$(REGS_BUILD)/sim-%/Vtb_regs: $(call content,regs_tb,$(REGS_RTL) $(REGS_TB)/tb_regs.sv)
	@mkdir -p $(@D)
	verilator $(REGS_VFLAGS) $(if $(filter B,$*),-DRP_VARIANT_B) -Mdir $(@D) \
	  $(REGS_RTL) $(REGS_TB)/tb_regs.sv --top-module tb_regs > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# The testbench ends with "N passed, N failed"; a missing line is a failure
sim-regs: $(REGS_BUILD)/sim-A/Vtb_regs $(REGS_BUILD)/sim-B/Vtb_regs
	$(REGS_BUILD)/sim-A/Vtb_regs +verilator+seed+1 | tee $(REGS_BUILD)/sim-A.log
	$(REGS_BUILD)/sim-B/Vtb_regs +verilator+seed+2 | tee $(REGS_BUILD)/sim-B.log
	python3 $(REGS_TB)/summary.py $(REGS_BUILD)/sim-A.log $(REGS_BUILD)/sim-B.log

# The same testbench in Icarus, four-state
$(REGS_BUILD)/icarus-%/tb_regs.vvp: $(call content,regs_tb,$(REGS_RTL) $(REGS_TB)/tb_regs.sv)
	@mkdir -p $(@D)
	@rm -f $@
	iverilog -g2012 $(if $(filter B,$*),-DRP_VARIANT_B) -o $@ -s tb_regs $(REGS_RTL) $(REGS_TB)/tb_regs.sv \
	  2>&1 | grep -v "sorry: constant selects" ; test -f $@

sim-regs-icarus: $(REGS_BUILD)/icarus-A/tb_regs.vvp $(REGS_BUILD)/icarus-B/tb_regs.vvp
	vvp -n $(REGS_BUILD)/icarus-A/tb_regs.vvp | tee $(REGS_BUILD)/icarus-A.log
	vvp -n $(REGS_BUILD)/icarus-B/tb_regs.vvp | tee $(REGS_BUILD)/icarus-B.log
	python3 $(REGS_TB)/summary.py $(REGS_BUILD)/icarus-A.log $(REGS_BUILD)/icarus-B.log

# Out-of-context timing through the flow's ooc target, register domain at
# 67 MHz and core domain at 120 MHz
ooc-regs:
	$(MAKE) --no-print-directory ooc UNIT=rp_regs CLK=120 CLKS="reg_clk:67 core_clk:120" BUILD=$(REGS_BUILD)
	$(MAKE) --no-print-directory ooc UNIT=rp_core_regs CLK=120 VARIANT=A BUILD=$(REGS_BUILD)
	$(MAKE) --no-print-directory ooc UNIT=rp_core_regs CLK=120 VARIANT=B BUILD=$(REGS_BUILD)
	$(MAKE) --no-print-directory ooc UNIT=rp_parity_regs CLK=120 VARIANT=B BUILD=$(REGS_BUILD)

# Planted collation write faults in a copy of rp_core_regs; each must make
# the testbench report failures
REGS_PLANTS := swapped-write-parity no-write-parity flip-every-lane no-spread

.PHONY: sim-regs-parity-plant
sim-regs-parity-plant:
	@missed=0; for plant in $(REGS_PLANTS); do \
	  dir=$(REGS_BUILD)/plant-$$plant; rm -rf $$dir; \
	  python3 $(REGS_TB)/plant_parity.py $$plant --out $$dir || exit 1; \
	  echo "regs: building plant $$plant"; \
	  verilator $(REGS_VFLAGS) -Mdir $$dir/obj $(filter-out rtl/rp_core_regs.sv,$(REGS_RTL)) \
	    $$dir/rp_core_regs.sv $(REGS_TB)/tb_regs.sv --top-module tb_regs > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vtb_regs +verilator+seed+1 > $$dir/run.log 2>&1; \
	  if grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $$dir/run.log; then \
	    echo "regs: plant $$plant caught: $$(grep -E '^[0-9]+ passed' $$dir/run.log | tail -1)"; \
	  else echo "regs: plant $$plant MISSED"; missed=1; fi; \
	done; test $$missed = 0
