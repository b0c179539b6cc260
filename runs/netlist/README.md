# Top-level testbench on the synthesized netlist

`make netlist-smoke-A` and `netlist-smoke-B` read the JSON netlist of
`make synth-A` or `synth-B` back into Yosys, map the I/O cells to the `IB`,
`OB`, `OBZ` and `BB` models, flatten the region instances that synthesis
kept whole, turn the nets that the testbench watches into ports, and write
Verilog. `tb/netlist/check_pads.py` then checks that every output and inout
pad bit sits on a cell pin. `tb/netlist/rp_top_shell.sv` takes the name
`rp_top` around the netlist, so `tb/top/tb_top.sv` runs on it unchanged.
LUTs, carry chains, flip-flops and LUT RAM are simulated with Yosys's own
models (`common_sim.vh` and `ccu2c_sim.vh` where Yosys installed them), and
the DP16KD, PLL, DDR and clock primitives with `tb/ecp5/ecp5_models.v`,
because Yosys's DP16KD is an empty blackbox.

`make netlist-ring` runs the same write step on the I/O ring design
(`flow/ioring/rp_ioring_top.sv`) and compares its netlist with its RTL in
`tb/netlist/tb_ring_compare.sv` for the first 60 us. Use it to try a change
to the write step or the models before a netlist build of 11 to 40 minutes.

## Cause

The result link never came up because no output pad of the netlist was
driven. Yosys's `techmap` joins the port wire of a template to the signal
on the cell with an `assign` from the signal to the template wire, and
`B` of the `TRELLIS_IO` template in `tb/netlist/io_cells.v` is an inout. An
output buffer therefore drove a wire of its own, and the pad was left
without a driver:

```
  OB \u_io.u_tx_ck_buf  (
    .I(\u_io.tx_ck_pad ),
    .O(_040_)
  );
  ...
  assign _040_ = tx_ck;
```

This held for `tx_ck`, `tx_d`, `led`, `irq_n` and the outgoing half of
`qspi_io`. The forwarded clock stayed at 0, so the testbench never framed
the result link. The PLLs, the clock dividers, the edge clock start
sequence and the domain resets matched the RTL, which the ring
comparison showed in 0.3 s of simulation:

```
ring: tx_ck          FAIL 4286 mismatches from 51.428 us, 4287 changes in RTL, 1 in netlist
ring: tx_d           FAIL 7302 mismatches from 51.653 us, 4175 changes in RTL, 1 in netlist
ring: tx_clk         match, 2145 changes
ring: tx_rst         match, 2 changes
ring: led            FAIL 54810 mismatches from 1.000 us, 366 changes in RTL, 1 in netlist
ring: 3 of 13 signals differ
```

The cause lies in the netlist flow, not in the RTL or the primitive models.

## Fix

`mk/netlist.mk` runs `opt_clean` right after the I/O techmap. It merges
the template wire with the pad, so the buffer's output is the pad itself
(`.O(tx_ck)`). The Yosys commands of the write step are kept in one
variable (`netlist_write`) that the smoke test and `netlist-ring` share.
The cell counts of the written ring netlist are unchanged by `opt_clean`
(326 `TRELLIS_FF`, 161 `LUT4`, 33 `CCU2C`). `check_pads.py` now stops the
write step when a pad bit is on no cell pin. On the B netlist written
without `opt_clean` it reports `18 of 18 pad bits undriven`, and on the
fixed one `every pad bit is on a cell pin`.

## Runs

The cases are `netlist_a` and `netlist_b`: one bank load, 193 rows over
the three links with three error rows, a CRC fault and its loss report on
link 0, and register reads. The netlists were synthesized from the RTL of
commit `8067624` with `NETLIST_CFLAGS=-O1` and `NETLIST_JOBS=6`. The
earlier smoke runs in the Before column used the RTL of `915df7f` (B) and
the work tree before it (A), with the write step that had no `opt_clean`.

| Run | Before | After |
|---|---|---|
| `make netlist-ring` | 3 of 13 signals differ (`tx_ck`, `tx_d`, `led`), make exits 2 | 0 of 13 signals differ, 24 to 30 s in all |
| `make netlist-smoke-B` | no `result link up` in 60.6 min, last line `[0.000 us] reset` | `result link up` at 52.172 us, `tb: 201 passed, 0 failed` |
| `make netlist-smoke-A` | no `result link up` in 401 us | `result link up` at 52.172 us, `tb: 201 passed, 0 failed` |

| Variant | Build | Run | Simulated | RTL run |
|---|---|---|---|---|
| A | 661 s | 252 s | 2.869 ms (11.5 us/s) | 25.2 s, 201 checks |
| B | 1032 s | 126 s | 1.555 ms (12.4 us/s) | 11.3 s, 201 checks |

The RTL runs are `make sim-top CASE=netlist_a` and `CASE=netlist_b` on the
same work tree. The B run ends with these lines:

```
[1554.572 us] link 0: 71 rows, 79 sends, 71 results, 8 covered by loss reports, 0 wrong
[1554.572 us] link 1: 61 rows, 61 sends, 61 results, 0 covered by loss reports, 0 wrong
[1554.572 us] link 2: 61 rows, 61 sends, 61 results, 0 covered by loss reports, 0 wrong
[1554.572 us] result frames 6260, bad 0, loss reports 1
[1554.572 us] slowest loss report 0.959 us after its link fault
tb: 201 passed, 0 failed
```

In both variants the RTL log matches the netlist log line for line, times
and rates included, apart from Verilator's own closing lines, so every
event that the testbench logs came at the same time from the netlist as
from the RTL.

## Release 1.1

Both smoke tests were run again on a `git archive` of commit `026d1dd`,
whose RTL is that of release 1.1 (the UUID type), with the netlist shell of
commit `67e218d`. On the release commit itself the netlist testbench did
not build: the held batch-start review test reads `bank_loading` and
`rows_dispatched` inside `rp_top`, which the netlist does not bring out, and
Verilator stopped on the eight references. That test does not run on the
netlist, so the shell now ties the two nets to zero.

| Variant | Case | Checks | Failed | Testbench build | Simulation |
|---|---|---|---|---|---|
| A | `netlist_a` | 201 | 0 | 895 s | 162 s |
| B | `netlist_b` | 201 | 0 | 950 s | 241 s |

The logs match the RTL runs of the same cases in the release's `make
sim-cases` line for line, apart from Verilator's closing time and memory
lines.

## Release 1.2

Both smoke tests were run on a `git archive` of the release commit
`896790b` itself, with no environment settings, beside the release runs
(`make -j2 netlist-smoke-A netlist-smoke-B`, 3,494 s in all). The netlist
testbench built on the release commit: the PLL 1 lock loss test and the
buffer probe, which read nets inside `rp_top`, are left out of it under
`NO_INCLUDES` and fail with a clear message if asked for.

| Variant | Case | Checks | Failed | Testbench build | Simulation |
|---|---|---|---|---|---|
| A | `netlist_a` | 201 | 0 | 2,404 s | 214 s |
| B | `netlist_b` | 201 | 0 | 2,861 s | 140 s |

The logs match the RTL runs of the same cases in the release's `make
sim-cases` line for line, apart from Verilator's closing lines. The builds
were slower than at release 1.1 because they shared the machine with the
eight full-size runs and the release's simulations.

## Release 1.3

Both smoke tests were run on a `git archive` of the release commit
`ef420e7` itself, with no environment settings, beside the release runs
(`make netlist-smoke-A netlist-smoke-B`, 3,233 s in all). The result link of
the netlist sends blocks with parity frames, and the testbench's bridge model
checked every group against its parity frame (1,550 groups in B) and found
no bad frame.

| Variant | Case | Checks | Failed | Testbench build | Simulation |
|---|---|---|---|---|---|
| A | `netlist_a` | 204 | 0 | about 1,190 s | 210 s |
| B | `netlist_b` | 204 | 0 | about 1,070 s | 100 s |

The build times are taken from the file times of the netlist and the
testbench. The logs match the RTL runs of the same cases in the release's
`make sim-cases` line for line, apart from Verilator's closing lines and the
key assembler's row check assertion, which reads nets inside the lanes and
is left out of the netlist testbench under `NO_INCLUDES`: the RTL runs pass
208 (A) and 212 (B) checks, the four and eight more being one row check line
a lane.

## Ring comparison

The ring testbench drives a 25 MHz reference, 125 MHz receive clocks and
an idle host port into both designs and samples every signal 0.5 ns after
each whole nanosecond, off the edges of the reference, receive and
transmit clocks. The hard resets are
compared on `led[1]` (`core_hard_rst | tx_hard_rst`), because in the ring
design synthesis rebuilds the last `tx_hard_rst` flop under another name
and leaves the `tx_hard_rst` net without a driver. The probes were checked
for the same effect in the JSON netlist of B (not of A), and every bit of `core_clk`, `row_we`, `row_waddr`, `link_loss`, `loss_cause`,
`head_avail` and the eight `buffer_free` nets has a driver.

## Failing inputs

| Bad input | Result |
|---|---|
| the ring netlist written without `opt_clean`, in place of the written one | `ring: 3 of 13 signals differ`, `$fatal`, make exits 2 |
| the B netlist written without `opt_clean`, to `check_pads.py` | `check_pads: 18 of 18 pad bits undriven`, exit 1 |
| a missing netlist (`NETLIST_JSON_A=/tmp/h7t/missing.json`) | `No rule to make target '/tmp/h7t/missing.json'`, make exits 2 |
| a netlist without a working result link | `FAIL time-out after 400 us`, `tb: 0 passed, 1 failed` |

## Open points

Each netlist has run one case. The PLL lock drops, soft resets and XOFF
cases of the RTL suite, and the shell's path that passes `sim_unlock` on to
the netlist's PLL cells, have not been run on a netlist.

`irq_n` is an open-drain pad whose undriven state Verilator reads as 0, so
its comparison in the ring testbench matched even before the fix and
proves nothing. The ring testbench feeds the receive links constant data
and leaves the host port idle, so the receive gearing and the `BB` pads
are only compared through what reaches `tx_d` and `led`. Icarus Verilog 13 cannot compile the top-level testbench
(`tb_bridge.sv` uses unpacked structs and `inside`), and on the B netlist
it is at least a hundred times slower than Verilator.

## CI

`make netlist-ring` costs 25 to 30 s (3 s of synthesis, 1 s of writing,
about 20 s of Verilator build, 0.3 s of simulation) and fits in CI. The
smoke tests do not: one variant needs 4 minutes of synthesis, 11 to 40
minutes of Verilator build and 2 minutes or more of simulation.
