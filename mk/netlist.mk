# Top-level testbench on the synthesized netlist

NETLIST_BUILD   := $(BUILD)/netlist

# Logic cells come from Yosys's library where it lies, and the RAM, clock and
# I/O primitives from the project's models. The library's DP16KD is an empty
# blackbox, its cells_io.vh redefines IB and OB (NO_INCLUDES leaves it out),
# and its TRELLIS_IO drives z into input ports, which Verilator refuses, so
# the netlist's I/O cells are mapped back to IB, OB, OBZ and BB.
NETLIST_LATTICE  = $(shell yosys-config --datdir)/lattice
NETLIST_CELLS    = $(NETLIST_LATTICE)/common_sim.vh $(NETLIST_LATTICE)/ccu2c_sim.vh
NETLIST_MODELS  := tb/ecp5/ecp5_models.v
NETLIST_TB      := tb/netlist/rp_top_shell.sv tb/top/tb_bridge.sv tb/top/tb_top.sv
NETLIST_CASE_A  ?= netlist_a
NETLIST_CASE_B  ?= netlist_b
NETLIST_JSON_A  ?= $(FLOW_BUILD)/A/rp_top.json
NETLIST_JSON_B  ?= $(FLOW_BUILD)/B/rp_top.json
NETLIST_LANES_A := 0 1 2 3
NETLIST_LANES_B := 0 1 2 3 4 5 6 7
NETLIST_TIMEOUT ?= 3600
NETLIST_RING_US ?= 60

# Compile at -O1 because the flat netlist gives about 250 MB of C++, which
# took 72 minutes of CPU at -O2 (A) against 39 at -O1 (B)
NETLIST_CFLAGS  ?= -O1
NETLIST_JOBS    ?= 2

# Nets of the flat netlist that the testbench watches in the RTL; each is
# renamed to a port of the netlist so that the shell can bring it out.
netlist_probes = rename -output core_clk probe_core_clk; rename -output row_we probe_row_we; \
  rename -output row_waddr probe_row_waddr; rename -output link_loss probe_link_loss; \
  rename -output loss_cause probe_loss_cause; rename -output head_avail probe_head_avail; \
  $(foreach lane,$(NETLIST_LANES_$(1)),rename -output g_lane[$(lane)].u_lane.buffer_free probe_buffer_free_$(lane);)

# Write a JSON netlist (1) as Verilog in folder (2), with the probe renames (3).
# Run opt_clean after the I/O techmap because techmap joins a template's
# inout B to the pad with an assign from the pad, so an OB or OBZ would drive
# a wire of its own and leave the pad undriven. opt_clean merges the two and
# puts the buffer on the pad itself.
netlist_write = read_json $(1); script $(2)/params.ys; techmap -map tb/netlist/io_cells.v t:TRELLIS_IO; opt_clean; \
  setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; flatten; cd rp_top; $(3) \
  rename u_io.u_pll_core pll_core; rename u_io.u_pll_tx pll_tx; cd; rename rp_top rp_top_netlist; \
  write_verilog -noattr $(2)/rp_top_netlist.v.new

define netlist_variant
# Write the netlist as Verilog, with the top renamed for the shell. The
# region instances that synthesis kept whole are flattened into the top, so
# that their nets carry the same names as in the RTL hierarchy.
$(NETLIST_BUILD)/$(1)/write.stamp: $(NETLIST_JSON_$(1)) $(call content,netlist_write,tb/netlist/model_params.py tb/netlist/check_pads.py tb/netlist/io_cells.v $(NETLIST_MODELS) mk/netlist.mk)
	@mkdir -p $(NETLIST_BUILD)/$(1)
	@echo "netlist: writing variant $(1) from $(NETLIST_JSON_$(1))"
	python3 tb/netlist/model_params.py $(NETLIST_JSON_$(1)) $(NETLIST_MODELS) $(NETLIST_CELLS) \
	  -o $(NETLIST_BUILD)/$(1)/params.ys
	TMPDIR=/tmp yosys -q -l $(NETLIST_BUILD)/$(1)/write.log -p "$(call netlist_write,$(NETLIST_JSON_$(1)),$(NETLIST_BUILD)/$(1),$(call netlist_probes,$(1)))"
	python3 tb/netlist/check_pads.py $(NETLIST_BUILD)/$(1)/rp_top_netlist.v.new
	@if cmp -s $(NETLIST_BUILD)/$(1)/rp_top_netlist.v.new $(NETLIST_BUILD)/$(1)/rp_top_netlist.v; then \
	  rm $(NETLIST_BUILD)/$(1)/rp_top_netlist.v.new; echo "netlist: variant $(1) unchanged"; \
	else mv $(NETLIST_BUILD)/$(1)/rp_top_netlist.v.new $(NETLIST_BUILD)/$(1)/rp_top_netlist.v; fi
	@touch $$@

# Keep the written netlist's date when its content is the same, so that the
# long Verilator build is not redone
$(NETLIST_BUILD)/$(1)/rp_top_netlist.v: $(NETLIST_BUILD)/$(1)/write.stamp ;

# build the testbench around the netlist
$(NETLIST_BUILD)/$(1)/Vtb_top: $(NETLIST_BUILD)/$(1)/rp_top_netlist.v \
    $(call content,netlist_tb,$(NETLIST_TB) $(wildcard tb/top/*.svh) $(NETLIST_MODELS) rtl/rp_pkg.sv)
	@echo "netlist: building testbench $(1)"
	@start=$$$$(date +%s); \
	verilator $$(VERILATOR_TB_FLAGS) -CFLAGS $(NETLIST_CFLAGS) -j $(NETLIST_JOBS) -DNO_INCLUDES -Wno-SPECIFYIGN $$(TB_DEFINE_$(1)) -Mdir $(NETLIST_BUILD)/$(1)/obj \
	  rtl/rp_pkg.sv $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_BUILD)/$(1)/rp_top_netlist.v $(NETLIST_TB) \
	  -o ../Vtb_top > $(NETLIST_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -30 $(NETLIST_BUILD)/$(1)/build.log; exit 1; }; \
	echo "netlist: testbench $(1) built in $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call netlist_variant,A))
$(eval $(call netlist_variant,B))

.PHONY: netlist-A netlist-B netlist-smoke-A netlist-smoke-B
netlist-A netlist-B: netlist-%: $(NETLIST_BUILD)/%/rp_top_netlist.v

# run one short case; a mismatch, a crash, a time-out or a missing result line fails
netlist-smoke-A netlist-smoke-B: netlist-smoke-%: $(NETLIST_BUILD)/%/Vtb_top
	@$(MAKE) --no-print-directory vectors CASE=$(NETLIST_CASE_$*)
	@echo "netlist: running $(NETLIST_CASE_$*) on the netlist of variant $*"
	@rm -f $(NETLIST_BUILD)/$*/sim.status
	@start=$$(date +%s); \
	{ timeout $(NETLIST_TIMEOUT) stdbuf -oL $(NETLIST_BUILD)/$*/Vtb_top +case=$(BUILD)/cases/$(NETLIST_CASE_$*) \
	    +timeout_us=60000 2>&1; echo $$? > $(NETLIST_BUILD)/$*/sim.status; } \
	  | tee $(NETLIST_BUILD)/$*/sim.log | grep --line-buffered "FAIL\|loss report\|results checked\|^tb:"; \
	status=$$(cat $(NETLIST_BUILD)/$*/sim.status); \
	echo "netlist: $(NETLIST_CASE_$*) on variant $* ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ "$$status" = 0 ] && grep -q "^tb: [1-9][0-9]* passed, 0 failed" $(NETLIST_BUILD)/$*/sim.log

# I/O ring netlist against its RTL, the same write step on a design small
# enough to build in seconds
NETLIST_RING     := $(NETLIST_BUILD)/ring
NETLIST_RING_RTL := rtl/rp_sync.sv rtl/rp_reset_ctl.sv rtl/rp_io_ring.sv flow/ioring/rp_ioring_top.sv

$(NETLIST_RING)/rp_top.json: $(call content,netlist_ring_rtl,$(NETLIST_RING_RTL) flow/synth.tcl)
	@mkdir -p $(@D)
	@echo "netlist: synthesizing the I/O ring"
	RP_TOP=rp_top RP_JSON=$@ RP_SOURCES="$(NETLIST_RING_RTL)" RP_DEFINES="" RP_KEEP="" \
	  TMPDIR=/tmp yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(NETLIST_RING)/rp_top_netlist.v: $(NETLIST_RING)/rp_top.json $(call content,netlist_write,tb/netlist/model_params.py tb/netlist/check_pads.py tb/netlist/io_cells.v $(NETLIST_MODELS) mk/netlist.mk)
	python3 tb/netlist/model_params.py $< $(NETLIST_MODELS) $(NETLIST_CELLS) -o $(@D)/params.ys
	TMPDIR=/tmp yosys -q -l $(@D)/write.log -p "$(call netlist_write,$<,$(@D),)"
	python3 tb/netlist/check_pads.py $@.new
	mv $@.new $@

$(NETLIST_RING)/Vtb_ring_compare: $(NETLIST_RING)/rp_top_netlist.v \
    $(call content,netlist_ring_tb,$(NETLIST_RING_RTL) $(NETLIST_MODELS) tb/netlist/tb_ring_compare.sv)
	@echo "netlist: building the I/O ring comparison"
	verilator --binary --timing --top-module tb_ring_compare --timescale 1ns/1fs \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DNO_INCLUDES \
	  --x-assign unique --x-initial unique -CFLAGS -O1 -j 4 -Mdir $(NETLIST_RING)/obj \
	  $(NETLIST_RING_RTL) $(NETLIST_CELLS) $(NETLIST_MODELS) $< tb/netlist/tb_ring_compare.sv \
	  -o ../Vtb_ring_compare > $(NETLIST_RING)/build.log 2>&1 || { tail -30 $(NETLIST_RING)/build.log; exit 1; }

# compare tx_ck, tx_d, lock and resets for the first 60 us; a difference fails
.PHONY: netlist-ring
netlist-ring: $(NETLIST_RING)/Vtb_ring_compare
	@{ $< +window_us=$(NETLIST_RING_US) 2>&1; echo $$? > $(NETLIST_RING)/sim.status; } \
	  | tee $(NETLIST_RING)/sim.log | grep "^ring:"
	@[ "$$(cat $(NETLIST_RING)/sim.status)" = 0 ] && grep -q "^ring: 0 of [0-9]* signals differ" $(NETLIST_RING)/sim.log
