# Key assembler: unit testbench, lint and out-of-context timing

KEY_ASM_BUILD    := $(BUILD)/key_asm
KEY_ASM_RTL      := rtl/rp_pkg.sv rtl/rp_key_rowbuf.sv rtl/rp_key_lane_select.sv \
                    rtl/rp_key_coll.sv rtl/rp_key_asm.sv
KEY_ASM_TB       := tb/unit/key_asm/dp16kd_model.sv tb/unit/key_asm/tb_key_asm.sv
KEY_ASM_DEFINE_A :=
KEY_ASM_DEFINE_B := -DRP_VARIANT_B
KEY_ASM_SEED     ?= 1
KEY_ASM_CLK      ?= 120
KEY_ASM_PNR_SEED ?= 1
KEY_ASM_LATTICE   = $(shell yosys-config --datdir)/lattice

.PHONY: sim-key-asm sim-key-asm-A sim-key-asm-B sim-key-asm-icarus \
        sim-key-asm-icarus-A sim-key-asm-icarus-B lint-key-asm \
        ooc-key-asm ooc-key-asm-A ooc-key-asm-B ooc-key-asm-seeds

sim-key-asm: sim-key-asm-A sim-key-asm-B

sim-key-asm-icarus: sim-key-asm-icarus-A sim-key-asm-icarus-B

# Vectors from the bit-exact model
$(KEY_ASM_BUILD)/%/vectors.txt: $(call content,key_asm_vectors,tb/unit/key_asm/gen_vectors.py $(wildcard model/*.py))
	@mkdir -p $(@D)
	python3 tb/unit/key_asm/gen_vectors.py --variant $* --seed $(KEY_ASM_SEED) --out $@

# Verilator build and run; a run passes only on its final "N passed, 0 failed"
$(KEY_ASM_BUILD)/%/Vtb: $(call content,key_asm_tb,$(KEY_ASM_RTL) $(KEY_ASM_TB))
	@mkdir -p $(@D)
	@echo "key_asm: building the variant $* testbench"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(KEY_ASM_DEFINE_$*) \
	  --top-module tb_key_asm -Mdir $(@D)/obj -o ../Vtb -j 2 \
	  $(KEY_ASM_RTL) $(KEY_ASM_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

define key_asm_sim
sim-key-asm-$(1): $(KEY_ASM_BUILD)/$(1)/Vtb $(KEY_ASM_BUILD)/$(1)/vectors.txt
	@echo "key_asm: running variant $(1) in Verilator"
	timeout 900 $(KEY_ASM_BUILD)/$(1)/Vtb +vectors=$(KEY_ASM_BUILD)/$(1)/vectors.txt \
	  | tee $(KEY_ASM_BUILD)/$(1)/sim.log
	@grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(KEY_ASM_BUILD)/$(1)/sim.log

sim-key-asm-icarus-$(1): $(KEY_ASM_BUILD)/$(1)/tb.vvp $(KEY_ASM_BUILD)/$(1)/vectors.txt
	@echo "key_asm: running variant $(1) in Icarus"
	timeout 900 vvp -n $(KEY_ASM_BUILD)/$(1)/tb.vvp +vectors=$(KEY_ASM_BUILD)/$(1)/vectors.txt \
	  | tee $(KEY_ASM_BUILD)/$(1)/icarus.log
	@grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(KEY_ASM_BUILD)/$(1)/icarus.log

ooc-key-asm-$(1): $(KEY_ASM_BUILD)/ooc-$(1)/netlist.json
	@echo "key_asm: placing and routing variant $(1) at $(KEY_ASM_CLK) MHz, seed $(KEY_ASM_PNR_SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(KEY_ASM_BUILD)/ooc-$(1)/netlist.json --freq $(KEY_ASM_CLK) --placer static \
	  --seed $(KEY_ASM_PNR_SEED) --threads 1 --report $(KEY_ASM_BUILD)/ooc-$(1)/report.json \
	  -l $(KEY_ASM_BUILD)/ooc-$(1)/pnr.log \
	  > /dev/null 2>&1 || { grep -E "Max frequency|ERROR" $(KEY_ASM_BUILD)/ooc-$(1)/pnr.log | tail -3; exit 1; }
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|Max frequency" \
	  $(KEY_ASM_BUILD)/ooc-$(1)/pnr.log | tail -5
endef
$(eval $(call key_asm_sim,A))
$(eval $(call key_asm_sim,B))

# Icarus build and run of the same vectors
$(KEY_ASM_BUILD)/%/tb.vvp: $(call content,key_asm_tb,$(KEY_ASM_RTL) $(KEY_ASM_TB))
	@mkdir -p $(@D)
	iverilog -g2012 $(KEY_ASM_DEFINE_$*) -o $@ $(KEY_ASM_RTL) $(KEY_ASM_TB) \
	  > $(@D)/icarus-build.log 2>&1 || { grep -v "sorry: constant selects" $(@D)/icarus-build.log; exit 1; }

# Lint both variants; the primitive model is a testbench file and is waived
lint-key-asm:
	verilator --lint-only -Wall $(KEY_ASM_RTL) tb/unit/key_asm/dp16kd_model.sv \
	  tb/unit/core/lint.vlt tb/unit/key_asm/lint.vlt --top-module rp_key_asm
	verilator --lint-only -Wall -DRP_VARIANT_B $(KEY_ASM_RTL) tb/unit/key_asm/dp16kd_model.sv \
	  tb/unit/core/lint.vlt tb/unit/key_asm/lint.vlt --top-module rp_key_asm

# Out-of-context timing. DP16KD is declared in Yosys's simulation library,
# which is read as a library file; nextpnr fails the run below the clock.
ooc-key-asm: ooc-key-asm-A ooc-key-asm-B

$(KEY_ASM_BUILD)/ooc-%/netlist.json: $(call content,key_asm_rtl,$(KEY_ASM_RTL))
	@mkdir -p $(@D)
	@echo "key_asm: synthesizing variant $*"
	yosys -q -l $(@D)/synth.log -p "read_slang --allow-lib-module-redef \
	  -v $(KEY_ASM_LATTICE)/cells_sim_ecp5.v -I $(KEY_ASM_LATTICE) $(KEY_ASM_DEFINE_$*) $(KEY_ASM_RTL) \
	  --top rp_key_asm; synth_ecp5 -nowidelut -top rp_key_asm -json $@; tee -o $(@D)/stat.txt stat"

# Seeds 1 to 3 of both variants, at most KEY_ASM_JOBS placements at a time.
# Every run is listed, and the target fails unless each variant meets the
# clock on two seeds or more.
KEY_ASM_SEEDS ?= 1 2 3
KEY_ASM_JOBS  ?= 4

ooc-key-asm-seeds: $(KEY_ASM_BUILD)/ooc-A/netlist.json $(KEY_ASM_BUILD)/ooc-B/netlist.json
	@echo "key_asm: placing seeds $(KEY_ASM_SEEDS) of both variants at $(KEY_ASM_CLK) MHz, $(KEY_ASM_JOBS) at a time"
	@for v in A B; do for s in $(KEY_ASM_SEEDS); do echo "$$v $$s"; done; done \
	| xargs -P $(KEY_ASM_JOBS) -L 1 sh -c 'v=$$0; s=$$1; dir=$(KEY_ASM_BUILD)/ooc-$$v; \
	  rm -f $$dir/pnr-seed$$s.log $$dir/pnr-seed$$s.rc; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --json $$dir/netlist.json --freq $(KEY_ASM_CLK) --placer static \
	    --seed $$s --threads 1 --report $$dir/report-seed$$s.json \
	    -l $$dir/pnr-seed$$s.log > /dev/null 2>&1; \
	  echo $$? > $$dir/pnr-seed$$s.rc; echo "key_asm: variant $$v seed $$s placed"'
	@status=0; for v in A B; do met=0; for s in $(KEY_ASM_SEEDS); do \
	  log=$(KEY_ASM_BUILD)/ooc-$$v/pnr-seed$$s.log; \
	  mhz=$$(grep "Max frequency for clock 'core_clk'" $$log 2>/dev/null | tail -1 | awk '{print $$7}'); \
	  if [ -z "$$mhz" ]; then echo "key_asm: variant $$v seed $$s: no result"; \
	  elif [ "$$(cat $(KEY_ASM_BUILD)/ooc-$$v/pnr-seed$$s.rc 2>/dev/null)" = 0 ] && ! grep -q "^ERROR" $$log; then met=$$((met + 1)); \
	    echo "key_asm: variant $$v seed $$s: $$mhz MHz, met"; \
	  else echo "key_asm: variant $$v seed $$s: $$mhz MHz, missed"; fi; \
	done; echo "key_asm: variant $$v meets $(KEY_ASM_CLK) MHz on $$met of $(words $(KEY_ASM_SEEDS)) seeds"; \
	  [ $$met -ge 2 ] || status=1; done; exit $$status

# Collation parity: every planted fault must fail the unit testbench of
# variant A with the FAIL line given for it
KEY_ASM_PLANTS := any-operation second-past-end last-operation-only check-at-lookup \
                  no-image-parity
KEY_ASM_PLANT_RTL := rtl/rp_pkg.sv rtl/rp_key_rowbuf.sv rtl/rp_key_lane_select.sv
KEY_ASM_PLANT_FAIL_any-operation       := FAIL row .* error 1 .* expected error 0
KEY_ASM_PLANT_FAIL_second-past-end     := FAIL row .* error 1 .* expected error 0
KEY_ASM_PLANT_FAIL_last-operation-only := FAIL row .* error 0 .* expected error 1
KEY_ASM_PLANT_FAIL_check-at-lookup     := FAIL [0-9]* collation parity events, expected
KEY_ASM_PLANT_FAIL_no-image-parity     := FAIL row .* error 1 .* expected error 0

.PHONY: sim-key-asm-parity-plant

# A static pattern, so that the testbench rule above never takes these
KEY_ASM_PLANT_BINS := $(addprefix $(KEY_ASM_BUILD)/plant-,$(addsuffix /Vtb,$(KEY_ASM_PLANTS)))

$(KEY_ASM_PLANT_BINS): $(KEY_ASM_BUILD)/plant-%/Vtb: \
  $(call content,key_asm_plant,$(KEY_ASM_RTL) $(KEY_ASM_TB) tb/top/tb_row_check.svh \
                               tb/unit/key_asm/plant_parity.py)
	@mkdir -p $(@D)
	python3 tb/unit/key_asm/plant_parity.py $* --out $(@D)
	@echo "key_asm: building the variant A testbench with $* planted"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_key_asm -Mdir $(@D)/obj -o ../Vtb -j 2 \
	  $(KEY_ASM_PLANT_RTL) $(@D)/rp_key_coll.sv $(@D)/rp_key_asm.sv $(KEY_ASM_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# $(call key_asm_plant_expect,plant)
define key_asm_plant_expect
	@log=$(KEY_ASM_BUILD)/plant-$(1)/sim.log; \
	if grep -q '$(KEY_ASM_PLANT_FAIL_$(1))' $$log && grep -q "^tb: [0-9]* passed, [1-9][0-9]* failed" $$log; then \
	  echo "key_asm: $(1): caught, $$(grep -m1 '$(KEY_ASM_PLANT_FAIL_$(1))' $$log | sed 's/^tb: //')"; \
	  echo "key_asm: $(1): $$(grep '^tb: [0-9]* passed' $$log)"; \
	else echo "key_asm: $(1): MISSED, no FAIL line matching '$(KEY_ASM_PLANT_FAIL_$(1))'"; exit 1; fi

endef

sim-key-asm-parity-plant: $(KEY_ASM_PLANT_BINS) $(KEY_ASM_BUILD)/A/vectors.txt
	@for plant in $(KEY_ASM_PLANTS); do \
	  echo "key_asm: running $$plant"; \
	  timeout 900 $(KEY_ASM_BUILD)/plant-$$plant/Vtb +vectors=$(KEY_ASM_BUILD)/A/vectors.txt \
	    > $(KEY_ASM_BUILD)/plant-$$plant/sim.log 2>&1; \
	done
	$(foreach plant,$(KEY_ASM_PLANTS),$(call key_asm_plant_expect,$(plant)))
