# Link receiver and transmitter: lint, unit simulation, out-of-context timing

LINK_BUILD  := $(BUILD)/link
LINK_TB     := tb/unit/link
LINK_COMMON := rtl/rp_pkg.sv rtl/rp_cdc.sv rtl/rp_crc32.sv rtl/rp_link_ram.sv
LINK_RX_RTL := $(LINK_COMMON) rtl/rp_link_rx.sv
LINK_TX_RTL := $(LINK_COMMON) rtl/rp_link_tx.sv
LINK_VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: lint-link sim-link sim-link-icarus mutate-link mutate-link-ci ooc-link

lint-link:
	verilator --lint-only -Wall $(LINK_TB)/lint.vlt $(LINK_RX_RTL) --top-module rp_link_rx
	verilator --lint-only -Wall $(LINK_TB)/lint.vlt $(LINK_TX_RTL) --top-module rp_link_tx

$(LINK_BUILD)/rx/Vtb_link_rx: $(call content,link_rx_tb,$(LINK_RX_RTL) $(LINK_TB)/tb_link_rx.sv)
	@mkdir -p $(LINK_BUILD)/rx
	verilator $(LINK_VFLAGS) -Mdir $(LINK_BUILD)/rx $(LINK_RX_RTL) $(LINK_TB)/tb_link_rx.sv --top-module tb_link_rx

$(LINK_BUILD)/tx/Vtb_link_tx: $(call content,link_tx_tb,$(LINK_TX_RTL) $(LINK_TB)/tb_link_tx.sv)
	@mkdir -p $(LINK_BUILD)/tx
	verilator $(LINK_VFLAGS) -Mdir $(LINK_BUILD)/tx $(LINK_TX_RTL) $(LINK_TB)/tb_link_tx.sv --top-module tb_link_tx

# The receiver's testbench again with the package of variant B
$(LINK_BUILD)/rx_b/Vtb_link_rx: $(call content,link_rx_tb,$(LINK_RX_RTL) $(LINK_TB)/tb_link_rx.sv)
	@mkdir -p $(LINK_BUILD)/rx_b
	verilator $(LINK_VFLAGS) -DRP_VARIANT_B -Mdir $(LINK_BUILD)/rx_b $(LINK_RX_RTL) $(LINK_TB)/tb_link_rx.sv \
	  --top-module tb_link_rx

# Each testbench ends with "N passed, N failed"; a missing line is a failure
sim-link: $(LINK_BUILD)/rx/Vtb_link_rx $(LINK_BUILD)/rx_b/Vtb_link_rx $(LINK_BUILD)/tx/Vtb_link_tx
	python3 $(LINK_TB)/check_training.py | tee $(LINK_BUILD)/training.log
	$(LINK_BUILD)/rx/Vtb_link_rx | tee $(LINK_BUILD)/rx.log
	$(LINK_BUILD)/rx_b/Vtb_link_rx | tee $(LINK_BUILD)/rx_b.log
	$(LINK_BUILD)/tx/Vtb_link_tx | tee $(LINK_BUILD)/tx.log
	python3 $(LINK_TB)/summary.py $(LINK_BUILD)/training.log $(LINK_BUILD)/rx.log $(LINK_BUILD)/rx_b.log \
	  $(LINK_BUILD)/tx.log

# The same testbenches with four-state values
sim-link-icarus:
	@mkdir -p $(LINK_BUILD)/icarus
	echo "+timescale+1ns/1ps" > $(LINK_BUILD)/icarus/timescale.f
	iverilog -g2012 -c $(LINK_BUILD)/icarus/timescale.f -o $(LINK_BUILD)/icarus/rx.vvp \
	  -s tb_link_rx $(LINK_RX_RTL) $(LINK_TB)/tb_link_rx.sv
	iverilog -g2012 -c $(LINK_BUILD)/icarus/timescale.f -o $(LINK_BUILD)/icarus/tx.vvp \
	  -s tb_link_tx $(LINK_TX_RTL) $(LINK_TB)/tb_link_tx.sv
	vvp -n $(LINK_BUILD)/icarus/rx.vvp | tee $(LINK_BUILD)/icarus/rx.log
	vvp -n $(LINK_BUILD)/icarus/tx.vvp | tee $(LINK_BUILD)/icarus/tx.log
	python3 $(LINK_TB)/summary.py $(LINK_BUILD)/icarus/rx.log $(LINK_BUILD)/icarus/tx.log

# Planted faults, each of which a testbench must catch (about 15 minutes)
mutate-link:
	python3 $(LINK_TB)/mutate.py --build $(LINK_BUILD)/mutants

# The framer faults that CI keeps planted: a group's first frame that XORs
# into the stale accumulator, a flush that returns after the next commit,
# and a commit after every frame instead of after a block's last parity frame
LINK_CI_MUTANTS := tx-parity-first-xors tx-flush-next-commit tx-commit-every-frame
mutate-link-ci:
	python3 $(LINK_TB)/mutate.py --build $(LINK_BUILD)/ci-mutants --jobs 3 $(LINK_CI_MUTANTS)

# Link side at 167 MHz and core side at 120 MHz, through the flow's ooc target
ooc-link:
	$(MAKE) ooc UNIT=rp_link_rx CLK=167 CLKS="rx_clk:167 core_clk:120"
	$(MAKE) ooc UNIT=rp_link_tx CLK=167 CLKS="tx_clk:167 core_clk:120"
