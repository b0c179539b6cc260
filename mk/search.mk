# Splitter search and lane: lint, unit simulation, out-of-context timing

SEARCH_BUILD := $(BUILD)/search
SEARCH_TB    := tb/unit/search
SEARCH_RTL   := rtl/rp_pkg.sv rtl/rp_secded_pkg.sv rtl/rp_search.sv
SEARCH_VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -CFLAGS -O1
SEARCH_DEFINE_A :=
SEARCH_DEFINE_B := -DRP_VARIANT_B

.PHONY: sim-search sim-search-A sim-search-B lint-search ooc-search

lint-search:
	verilator --lint-only -Wall $(SEARCH_TB)/lint.vlt $(SEARCH_RTL) --top-module rp_search
	verilator --lint-only -Wall -DRP_VARIANT_B $(SEARCH_TB)/lint.vlt $(SEARCH_RTL) --top-module rp_search

# Build one variant's testbench, write its vectors from the model and run it.
# The run passes only on a closing "N passed, 0 failed" line with N above zero.
define search_sim
$(SEARCH_BUILD)/$(1)/Vtb_search: $(call content,search_tb,$(SEARCH_RTL) $(SEARCH_TB)/tb_search.sv $(SEARCH_TB)/lint.vlt)
	@mkdir -p $(SEARCH_BUILD)/$(1)
	verilator $(SEARCH_VFLAGS) $(SEARCH_DEFINE_$(1)) -Mdir $(SEARCH_BUILD)/$(1)/obj -o ../Vtb_search \
	  $(SEARCH_TB)/lint.vlt $(SEARCH_RTL) $(SEARCH_TB)/tb_search.sv --top-module tb_search \
	  > $(SEARCH_BUILD)/$(1)/build.log 2>&1 || { tail -30 $(SEARCH_BUILD)/$(1)/build.log; exit 1; }

sim-search-$(1): $(SEARCH_BUILD)/$(1)/Vtb_search
	python3 $(SEARCH_TB)/gen_vectors.py --variant $(1) --out $(SEARCH_BUILD)/$(1)
	$(SEARCH_BUILD)/$(1)/Vtb_search +vectors=$(SEARCH_BUILD)/$(1) | tee $(SEARCH_BUILD)/$(1)/sim.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(SEARCH_BUILD)/$(1)/sim.log | tail -1 \
	  | grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$' || { echo "sim-search-$(1): FAIL"; exit 1; }
	@echo "sim-search-$(1): PASS"
endef
$(eval $(call search_sim,A))
$(eval $(call search_sim,B))

sim-search: sim-search-A sim-search-B

# Timing of the search alone with its RAMs, both variants at 120 MHz
ooc-search:
	$(MAKE) --no-print-directory ooc UNIT=rp_search CLK=120 VARIANT=A
	$(MAKE) --no-print-directory ooc UNIT=rp_search CLK=120 VARIANT=B

# Lane: key assembler, key queue and search against the model
LANE_TB  := tb/unit/lane
LANE_RTL := rtl/rp_pkg.sv rtl/rp_secded_pkg.sv $(sort $(wildcard rtl/rp_key_*.sv)) \
	rtl/rp_search.sv rtl/rp_lane.sv tb/ecp5/ecp5_models.v

.PHONY: sim-lane sim-lane-A sim-lane-B lint-lane

lint-lane:
	verilator --lint-only -Wall --timescale 1ns/1ps $(SEARCH_TB)/lint.vlt $(LANE_RTL) --top-module rp_lane
	verilator --lint-only -Wall --timescale 1ns/1ps -DRP_VARIANT_B $(SEARCH_TB)/lint.vlt $(LANE_RTL) --top-module rp_lane

define lane_sim
$(SEARCH_BUILD)/lane/$(1)/Vtb_lane: $(call content,lane_tb,$(LANE_RTL) $(LANE_TB)/tb_lane.sv)
	@mkdir -p $(SEARCH_BUILD)/lane/$(1)
	verilator $(SEARCH_VFLAGS) $(SEARCH_DEFINE_$(1)) -Mdir $(SEARCH_BUILD)/lane/$(1)/obj -o ../Vtb_lane \
	  $(SEARCH_TB)/lint.vlt $(LANE_RTL) $(LANE_TB)/tb_lane.sv --top-module tb_lane \
	  > $(SEARCH_BUILD)/lane/$(1)/build.log 2>&1 || { tail -30 $(SEARCH_BUILD)/lane/$(1)/build.log; exit 1; }

sim-lane-$(1): $(SEARCH_BUILD)/lane/$(1)/Vtb_lane
	python3 $(LANE_TB)/gen_vectors.py --variant $(1) --out $(SEARCH_BUILD)/lane/$(1)
	$(SEARCH_BUILD)/lane/$(1)/Vtb_lane +vectors=$(SEARCH_BUILD)/lane/$(1) | tee $(SEARCH_BUILD)/lane/$(1)/sim.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(SEARCH_BUILD)/lane/$(1)/sim.log | tail -1 \
	  | grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$' || { echo "sim-lane-$(1): FAIL"; exit 1; }
	@echo "sim-lane-$(1): PASS"
endef
$(eval $(call lane_sim,A))
$(eval $(call lane_sim,B))

sim-lane: sim-lane-A sim-lane-B

# The search test in Icarus, outside CI because it runs for minutes
define search_icarus
sim-search-icarus-$(1): sim-search-$(1)
	iverilog -g2012 $(SEARCH_DEFINE_$(1)) -o $(SEARCH_BUILD)/$(1)/tb_search.vvp $(SEARCH_RTL) $(SEARCH_TB)/tb_search.sv
	vvp -n $(SEARCH_BUILD)/$(1)/tb_search.vvp +vectors=$(SEARCH_BUILD)/$(1) | tee $(SEARCH_BUILD)/$(1)/icarus.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(SEARCH_BUILD)/$(1)/icarus.log | tail -1 \
	  | grep -Eq '^[1-9][0-9]* passed, 0 failed$$$$' || { echo "sim-search-icarus-$(1): FAIL"; exit 1; }
	@echo "sim-search-icarus-$(1): PASS"
endef
$(eval $(call search_icarus,A))
$(eval $(call search_icarus,B))

.PHONY: sim-search-icarus sim-search-icarus-A sim-search-icarus-B
sim-search-icarus: sim-search-icarus-A sim-search-icarus-B
