# Reset steering on the synthesized netlist

`flow/check_reset_steering.py` looks for resets that are asserted at no
fixed relation to a clock and that clear flops steering state which the reset
keeps. It reads the JSON netlist of `make synth-A` or `synth-B`, flattens the
kept hierarchy and classifies every `TRELLIS_FF` by its `SRMODE`, `REGSET`,
`CEMUX` and `LSRMUX`. Each net on an asynchronous `LSR` is traced back through
LUTs to the flops that drive it (the reset synchronizer), and from there
through every asynchronous set or reset on the way to the flops and pins that
assert it. A reset is asserted asynchronously to a clock when one of those
flops runs on another clock. The board reset is recognized from the netlist
alone: an input pin on a reset tree, and every flop that keeps its idle value
for any value of its other inputs while its inputs from the board reset are
idle (`core_hard_cause`, the synchronizer chains behind it). It is exempt,
because it clears all kept state. A PLL lock loss is not exempt, since the
hard resets are not asserted again at a lock loss and the state that they
alone clear must survive it.

From every flop cleared by such a reset the check follows the output through
LUTs, carry chains and LUT RAM reads, and through register stages that have no
reset and no enable and so pass a torn value on unchanged. It reports a flop
of the same clock that holds state (an enable, or a path from its own output)
and whose resets do not include every cause of the clearing reset, and the
write enable, address or data of a DP16KD or TRELLIS_DPR16X4 written on that
clock. One line is printed per reset and kept flop or RAM port, with the
clearing flops and the clocks that assert the reset, and the run ends with a
count line. An unknown cell type, a missing file, an unreadable exception row
or an exception row that explains nothing fails the check.
`flow/reset_steering_exceptions.txt` holds six rows, each with its reason:
the receiver pointers, publish flags and ingest buffer, which the
synchronized stop holds before a link reset (four rows), the transmitter's
commit flags, cleared a reference cycle after the transmit edge clock stops
at a PLL 1 lock loss, and a receiver's parity injection acknowledge.

## Release 1.4

Both variants were synthesized from the RTL of commit `1f06ab7` (2 min 13 s
for A and 2 min 39 s for B) and checked with `make reset-steering`, which
took 10.8 s and 13.3 s. Both fail.

| Kept flop or RAM, by unit | A | B |
|---|---|---|
| `u_link_tx`: `write_ptr` and the result buffer RAM, `kept_seq`, `kept_bank`, reports and restore | 25 | 25 |
| Lanes: splitter RAMs | 4 | 8 |
| Lanes: collation RAMs, from the loader and from the lane's lookup | 32 | 64 |
| `u_histogram`: count RAMs | 2 | 2 |
| `u_bank`: claims | 8 | 12 |
| `u_core_regs`: broken marks, schema, counters, injection arms | 36 | 36 |
| `u_parity`: parity records | 7 | 7 |
| `u_link_rx0` to `u_link_rx2`: receivers, mostly their core side | 75 | 75 |
| `u_regs` and the reset request stretchers of `u_reset` | 5 | 5 |
| Violations | 194 | 234 |

The named hazards read as follows in A (B is the same, with eight lanes):

```
VIOLATION u_link_tx.core_soft_arst (from ref_clk, reg_clk, tx_clk) clears u_link_tx.res_full, u_link_tx.{rp_link_tx.sv:201}, which steers u_link_tx.write_ptr (CE)
VIOLATION u_core_regs.core_rst (from ref_clk, reg_clk, tx_clk) clears u_core_regs.spl_bank, u_core_regs.spl_node, u_core_regs.spl_we, which steers RAM g_lane[0].u_lane.u_search.splitter_ram port A (address, enable)
VIOLATION core_rst (from ref_clk, reg_clk, tx_clk) clears read_data, u_histogram.s4_addr, u_histogram.s4_bank and 4 more, which steers RAM u_histogram.counts0 port A (address, data, enable, through 1 register stage)
VIOLATION u_link_tx.tx_stop_rst (from ref_clk) clears u_link_tx.{rp_link_tx.sv:759}, which steers u_link_tx.kept_seq (CE)
VIOLATION u_link_tx.tx_stop_rst (from ref_clk) clears u_link_tx.{rp_link_tx.sv:759}, which steers u_link_tx.kept_bank (CE)
VIOLATION u_bank.core_rst (from ref_clk, reg_clk, tx_clk) clears u_bank.loading_q, u_bank.valid_q, which steers u_bank.claim (CE, DI)
```

Synthesis drops the names of some flops. The check then names the flop by its
instance and RTL line, so `{rp_link_tx.sv:201}` is the block that holds
`write_open`, and `{rp_link_tx.sv:759}` holds `crc_sent` and `end_sent`. The
histogram's stage-4 registers do not reach the RAM directly in this netlist,
because synthesis adds a register stage in front of the write port, which the
check passes through.

## Release 1.5

On the release RTL (`aa96db3`) the core and register resets assert on their
own clock edges, so the check sees no reset from another clock on the core
or register state. The nine rows written on the release 1.4 netlist for the
core domain (key assembler tables, queues, FIFO pointers) and the two of the
loader queue explain nothing there and were removed. Both variants pass in
`make test` and in each of the seven placed runs of the release:

```
reset steering (variant A): PASS, 0 violations, 41 pairs excused, 0 unused exception rows, 0 errors, 9.7 s
```

The check does not see timing or protocol guards. Two of the six rows rest
on such arguments: the order of the stop at a PLL 1 lock loss, which
`tb_io_ring` asserts (`make sim-ecp5`), and the receiver's injection
acknowledge, which a link reset can tear. It also passes a reset asserted
from the flops' own clock, so the asynchronous clear of a flop that such a
reset clears is not followed to the kept state it reaches (README known
issue 26).

## Self-test

`make flow-selftest` writes `tests/cases/flow/reset_steering.v` as JSON with
Yosys, once clean and once with each planted hazard, and runs the check on it:

| Input | Expected |
|---|---|
| clean design | pass |
| a kept pointer enabled by a flop of the core reset | fail, one violation |
| RAM writes steered by a flop of the core reset, one through a register stage | fail, two violations |
| commit flags cleared from the reference clock, as at an edge clock stop | fail, one violation |
| an unknown cell type between a cleared flop and a kept enable | fail, unparsed cell type |
| the planted pointer with an exception row for it | pass |
| an exception row that explains nothing | fail |
| an exception row without its reason | fail |
| no netlist file | fail |

## What is not checked

A flop with no reset at all is taken as datapath, not as kept state (7,189
such flops in A and 10,029 in B are steered by a cleared flop). With
`--all-flops` they count too, and release 1.4 then gives 727 violations in A
and 1,187 in B. The check sees no protocol, so a guard that orders two
signals in time (a stop before a reset, a pointer held while a reset is
requested, a Gray step) is invisible to it and needs an exception row. It does
not look at the DP16KD output registers or their resets, at DELAYF tap
settings, or at the content of a RAM read after the reset. It does not prove
that a clock stops before a reset lands, and it cannot tell whether a torn
value is harmless for the function, only that it can occur.
