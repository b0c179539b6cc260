# Row check timing assertion of the key assembler: planted faults at unit level

ROW_CHECK_BUILD  := $(BUILD)/row_check
ROW_CHECK_PLANTS := late-check stale-columns
ROW_CHECK_RTL    := rtl/rp_pkg.sv rtl/rp_key_rowbuf.sv rtl/rp_key_lane_select.sv rtl/rp_key_coll.sv
ROW_CHECK_TB     := tb/unit/key_asm/dp16kd_model.sv tb/unit/key_asm/tb_key_asm.sv
ROW_CHECK_UNIT   := $(BUILD)/key_asm

# The unit testbench includes the checker of the top level, so its builds
# depend on that file's content as well
$(foreach variant,A B,$(ROW_CHECK_UNIT)/$(variant)/Vtb $(ROW_CHECK_UNIT)/$(variant)/tb.vvp): \
  $(call content,row_check_svh,tb/top/tb_row_check.svh)

.PHONY: sim-row-check-plant

# Build variant A on a copy of the key assembler with one fault planted
$(ROW_CHECK_BUILD)/%/Vtb: $(call content,row_check_plant,rtl/rp_key_asm.sv $(ROW_CHECK_RTL) $(ROW_CHECK_TB) \
                            tb/top/tb_row_check.svh tb/unit/key_asm/plant_row_check.py)
	@mkdir -p $(@D)
	python3 tb/unit/key_asm/plant_row_check.py $* --out $(@D)/rp_key_asm.sv
	@echo "row check: building the unit testbench with $* planted"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_key_asm -Mdir $(@D)/obj -o ../Vtb -j 2 \
	  $(ROW_CHECK_RTL) $(@D)/rp_key_asm.sv $(ROW_CHECK_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# A vector file with no rows, on which the checker never fires
$(ROW_CHECK_BUILD)/no-rows/vectors.txt:
	@mkdir -p $(@D)
	echo E > $@

# $(call row_check_expect,log,FAIL text,what)
row_check_expect = if grep -q "FAIL row check: .*$(2)" $(1); then \
	  echo "row check: $(3): caught, $$(grep -m1 "FAIL row check" $(1) | sed 's/^tb: //')"; \
	  echo "row check: $(3): $$(grep '^tb: [0-9]* passed' $(1) || echo 'no result line')"; \
	else echo "row check: $(3): MISSED, no FAIL line matching '$(2)'"; exit 1; fi

# Every planted fault must fail the assertion, and a run with no rows its count
sim-row-check-plant: $(addprefix $(ROW_CHECK_BUILD)/,$(addsuffix /Vtb,$(ROW_CHECK_PLANTS))) \
                     $(ROW_CHECK_UNIT)/A/Vtb $(ROW_CHECK_UNIT)/A/vectors.txt $(ROW_CHECK_BUILD)/no-rows/vectors.txt
	@for plant in $(ROW_CHECK_PLANTS); do \
	  echo "row check: running $$plant"; \
	  timeout 300 $(ROW_CHECK_BUILD)/$$plant/Vtb +vectors=$(ROW_CHECK_UNIT)/A/vectors.txt \
	    > $(ROW_CHECK_BUILD)/$$plant/sim.log 2>&1; \
	done
	@echo "row check: running the clean testbench on no rows"
	@timeout 60 $(ROW_CHECK_UNIT)/A/Vtb +vectors=$(ROW_CHECK_BUILD)/no-rows/vectors.txt \
	  > $(ROW_CHECK_BUILD)/no-rows/sim.log 2>&1; true
	@$(call row_check_expect,$(ROW_CHECK_BUILD)/late-check/sim.log,no row check in the cycle after row_done,late-check)
	@$(call row_check_expect,$(ROW_CHECK_BUILD)/stale-columns/sim.log,last_columns,stale-columns)
	@$(call row_check_expect,$(ROW_CHECK_BUILD)/no-rows/sim.log,never checked a row,no rows)
