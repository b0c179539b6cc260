# clearwater-rp

Range-partitioner offload image for a Lattice LFE5U-85F-8BG381 (grade 8,
CABGA381). A host bridge streams rows on three inbound LVDS links, and for
each row the FPGA builds a normalized key, finds its range among 512 with a
walk over 511 SECDED-protected splitters, and returns a 4-byte result word on
a fourth link. Two variants come from one SystemVerilog source:

| Variant | Key | Key columns | Lanes | Design row | Rows/s |
|---|---|---|---|---|---|
| A | 256 bits | up to 8 | 4 | 64 bytes | 21.9 M |
| B | 128 bits | up to 4 | 8 | 24 bytes | 58.3 M |

## Documents

- `doc/specification.rst`: formats and behaviour (framing, rows, keys,
  splitter search, SECDED, banks, loss, resets, clock targets).
- `doc/interface.rst`: pins, QSPI port and register map.
- `doc/microarchitecture.rst`: blocks and the interfaces between them.
- `doc/verification.rst`: the bit-exact model's vector files, the case files
  and the tests at the top level.
- `doc/design_review.rst`: review findings, fixes and the tests that cover
  them.
- Hand-off: `doc/pin_plan.rst` (pin and bank plan, generated tables),
  `doc/clock_reset_plan.rst` (PLLs, edge clocks, resets),
  `doc/crossings.rst` (every clock crossing and its routed bound),
  `doc/floorplan.rst` (shell and lane regions), `doc/timing_budget.rst`
  (external interfaces).
- Unit notes: `doc/key_assembler.rst`, `doc/search.rst`, `doc/links.rst`,
  `doc/dispatch.rst`, `doc/register_port.rst`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog; `rp_pkg.sv` selects the variant (define `RP_VARIANT_B`) |
| `model/` | bit-exact model (Python 3.11, standard library), `python3 -m model` |
| `model/murphi/` | protocol models for rumur |
| `tests/cases/` | case files for the model and the top-level testbench |
| `tests/model/` | pytest tests of the model |
| `tb/` | top-level testbench, unit testbenches, ECP5 primitive models |
| `flow/` | pin plan, constraints, synthesis, place and route, checkers |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, lints both variants, checks the pin tables, the
clock targets and the region tables, runs the flow checkers on good and bad
inputs, the unit testbenches, the short top-level cases, the design
review's top-level tests, the first-cycle tests with traffic and the PLL 1
lock loss tests of both variants in Verilator, the rate checks on bad
inputs, the first-cycle reset tests of both variants and the
four-state run in Icarus, the planted bugs, and synthesizes and packs both
variants. It ends with one line of counts. Checks that are known to fail
are listed in `tests/known_misses.txt` with a reason; they still run and are
reported as listed misses. On this machine CI takes about 16 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim-top CASE=short_a` | one top-level case (model vectors, Verilator build, run) |
| `make sim-cases` | every case of `tests/cases/`, the long ones at full rate |
| `make sim-review`, `sim-first-cycle`, `sim-uuid` | the design review tests, the first-cycle tests with traffic, the short UUID cases |
| `make sim-reset-edge` | the first-cycle reset tests of both variants (Icarus) |
| `make sim-tx-lock` | a PLL 1 lock loss with results in flight, at four word positions of a result frame, both variants |
| `make sim-rates`, `sim-rate-bad` | the rate cases with their checks; the rate checks on three bad inputs |
| `make ooc-key-asm` | the key assembler of both variants out of context at 120 MHz |
| `make ooc-key-asm-seeds` | the same on seeds 1 to 3 at once; fails unless each variant meets the clock on two |
| `make fullsize` | full place and route of both variants on the committed seed, all checks, bitstreams |
| `make fullsize-seeds` | the committed seed and three others for each variant, all eight at once, with a table of every run |
| `make coverage` | line coverage of the RTL by the top-level testbench (outside CI) |
| `make netlist-smoke-A`, `netlist-smoke-B` | a short case on the synthesized netlist (outside CI) |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make ioring` | the I/O ring and clocking placed alone |
| `make ooc UNIT=<module> CLK=<MHz>` | one unit timed out of context |

`build/` holds every output. It may be a link to a cache folder; each stage
is redone when the content of its inputs changes. The seed, router and lane
regions of each variant are read from `flow/pnr_settings.txt`, and the
environment does not change them. A full-size run takes 25 to 35 minutes on
one core; `make fullsize-seeds` runs its eight at once.

## Release 1.2

Release 1.2 is commit `896790b`. It gives A's key assembler a third row
buffer, so that A takes rows at the full link rate for every schema of 57 to
256 bytes and for its 40-byte eight-INT32 rows, states each variant's rate
envelope in the specification, measures row rates over one window common to
all links, and fixes the result link's restart after RESET_N and after a
lock loss of PLL 1. Its figures come from runs made on a clean clone of that
commit with `build/` empty and no environment settings: `make test`, `make
sim-cases`, `make fullsize-seeds` and `make fullsize`, and on a clean export
of it `make coverage`, `make netlist-smoke-A` and `make netlist-smoke-B`
(`runs/release/README.md`, which also keeps releases 1.1 and 1.0). Later
commits change records and documents, and add two top-level rate cases in
which A's walker slots set the rate (`rate_slots_a` at the link rate,
`rate_slots_outside_a` at 34.284 M rows/s against 34.286 M predicted,
`runs/sim/rates.md`), run on the release RTL.

### Met

- Both variants close on the device from the committed flow with no
  override: every clock, hold too, on the committed seed and on all three
  others (seeds 1 to 4). A's core clock reaches 94.39 to 103.91 MHz and B's
  94.57 to 102.53 MHz against 90; the link, transmit and register clocks keep at
  least 2.51 ns of margin beside either core. Every port is on
  its planned pin and I/O standard, the shell and every lane stay in their
  regions, every bitstream packs. A: 37,538 LUTs, 24,444 FFs, 91 EBRs; B: 47,745 LUTs, 28,151 FFs, 107 EBRs (seed 1).
- The shell's RTL differs from release 1.1 only in the result link fix:
  `rp_link_tx.sv` and one port connection in `rp_top.sv`. Regions, pins and
  clock targets are unchanged; `flow/` gains one row of the crossing table,
  for the new reset release (`runs/release/README.md`).
- Rate envelope: the specification derives the rows that three full links
  offer at each length, the lane bound with `ROW_BUFFERS` (3 in A, 2 in B)
  and each variant's envelope, generated and checked by `model/envelope.py`.
  At the top level, over one common window, with the links full
  (`make sim-cases`, release run): A takes 21.874 M rows/s (1.400 GB/s) at 64 bytes for its design rows, for sixteen string columns with eight string keys (`rate_strings_a`) and for its worst 64-byte row (`rate_worst_a`), which took 17.561 and 15.319 M rows/s with two buffers, and 35.002 M rows/s for the 40-byte eight-INT32 rows (`notnull_int_a`, 27.692 M with two buffers). B takes 58.33 M rows/s at 24 bytes for its design row and at the edge of its envelope (`rate_edge_b`), and 35.00 M at 40 bytes for its worst row. Every link carries 466.6 to 466.8 MB/s of rows in these cases (`runs/sim/rates.md`).
- A's key assembler meets 120 MHz out of context on all of seeds 1 to 3
  (128.21, 127.31 and 123.93 MHz) and B's too (121.94, 122.41 and 120.28 MHz),
  with no EBR added (`runs/ooc/rp_key_asm_buffers.md`). The plan's shared
  three-buffer select missed on every seed (103.50 to 111.53 MHz), so the
  walker reads a two-slot copy of the row.
- The result link sends zeros from the first edge after RESET_N and after a
  PLL 1 relock until the framer's release, and a frame cut by a stop is not
  committed, so its rows are covered by the loss reports. `make sim-tx-lock`
  drops PLL 1's lock at a header, a payload word, payload word 25 and the
  CRC word of a result frame in both variants: all eight runs failed on
  release 1.1's RTL and pass (`runs/sim/reset_edge.md`).
  `reset-edge-tx-zero` passes and is no longer a listed miss.
- Every row ends in one result or one loss report in every top-level case,
  also with a core reset while a lane's three buffers hold rows
  (`three_buffers_reset_a` with the buffer probe, 3 of 3 resets).
- Every clock crossing of the top level is listed (60 rows in
  `flow/crossings.txt`) and bounded in the routed delays of every full-size
  run by `flow/check_crossings.py`.
- Every loss is reported within 10 us (at most 1.82 us at the pins, and
  2.03 us until the receiver has checked the frame, in the review tests,
  `runs/sim/review_tests.md`).
- The top-level testbench covers 98.8 % (2,102 of 2,127, release RTL) of the RTL's lines, every new
  key assembler line among them (`runs/coverage/README.md`).
- The smoke test on the synthesized netlist passes on the release commit in
  both variants (201 checks each, logs matching the RTL runs, `runs/netlist/README.md`).
- The hand-off documents: pin and bank plan, clock and reset plan (with a
  table of which reset reaches which transmit register for each cause),
  crossing table, floorplan, external timing budgets.
- CI (`.ci/run`) passes 35 checks, nine planted bugs among them, with no
  listed miss, in 15.7 minutes on a clean clone of `2c963af` with an empty
  HOME; the release clone's `make test` passed all 35 in 18.3 minutes beside
  the eight full-size runs.

### Open

- Rows outside each variant's rate envelope stay below the link rate, and
  flow control holds them (known issue 2).
- A stop of the transmit edge clock in the last bit time of a CRC word,
  after the frame's commit, loses the frame's rows without a report; no
  transmit edge can close that window (known issue 14).
- The data sheet's grade-8 switching table was not found, so the link
  budgets stay on assumed figures (known issue 1).
- The items below.

## Known issues

Each item is open, with its reason. No CI check is a listed miss
(`tests/known_misses.txt` is empty).

| # | Issue | Status and reason |
|---|---|---|
| 1 | External timing budgets | The data sheet's grade-8 External Switching Characteristics were searched for and not found; the link budgets use the high-speed I/O application note's examples, marked as assumed (margins 0.255 ns in, 0.240 ns out), and the QSPI port-to-host margin in the late case is 2.06 ns on assumed buffer delays (`doc/timing_budget.rst`). |
| 2 | Rows outside the rate envelope | The walker takes one string column a cycle, so a row with more string columns than its budget of cycles cannot reach the link rate with any number of buffers, and flow control holds it. A keeps up with every row from 57 bytes, B with every row from 33 bytes; below that each variant keeps up within the limits that the specification's rate envelope gives (B at 24 bytes while s + o <= 12). Outside it, for example, B's 24-byte row of an INT8 key column and seven string columns with three string keys takes 13.0 cycles (55.38 M rows/s, 1.33 GB/s, `rate_review_b`), and sixteen string columns take 16 cycles (1.08 GB/s at 24 bytes in B, 0.90 GB/s at 40 bytes in A). The envelope is derived from the lane bound by `model/envelope.py` for rows of one shape; for one schema whose string lengths vary it is an estimate. A two-a-cycle walker placed at 53 MHz (release 1.0). |
| 3 | 40-byte eight-INT32 rows in A | Release 1.1 took them at 27.692 M rows/s (1.108 GB/s) against 35.0 M offered, not the 30.03 M that its per-link windows reported (`runs/sim/rates.md`). With three buffers: 35.002 M rows/s, 1.400 GB/s, at the link rate (release 1.2 run); the issue is closed and kept here for the corrected figure. |
| 4 | Sizes | A's key assembler is 4,984 LUTs out of context against 4,279 at release 1.1 (+16.5 %), most of it the walker's two-slot copy of the row (164 LUT RAMs against 68); the plan's shared three buffers (4,915 LUTs) missed 120 MHz. B's key assembler is 3,694 LUTs against the 2,600 of the estimate, and B is 47,745 LUTs in all against 45,000 (seed 1). B's lanes fill 64.3 % to 87.6 % of their regions' LUT sites. |
| 5 | Margins | Out of context B's key assembler meets 120 MHz on seed 3 by 0.02 ns (120.28 MHz), on release 1.1's step loop; A's worst of seeds 1 to 3 keeps 0.26 ns, and seeds 4 to 6 were each missed once by less than 0.05 ns in one variant (`runs/ooc/rp_key_asm_buffers.md`). At full size the smallest core margin is 0.52 ns (A, seed 4, 94.39 MHz) and 0.54 ns (B, seed 3, 94.57 MHz), both on shell paths; the committed seeds keep 1.49 ns (A) and 0.67 ns (B). Timing in both depends on placement. |
| 6 | Stale loss reports | A report that reaches the bridge after a newer loss costs extra retrains (found by the link loss model); nothing is lost or returned twice. The frame header has no spare bits to carry the event count back. |
| 7 | Result frames lost to bit errors | Lose their result words; the bridge sees the gap and the host reruns the rows. The link protocol has no resend for results. |
| 8 | Counters across a core reset | LOSSES_0..2 and the loss interrupt count link losses only; the losses of a core or transmit reset are seen in the loss reports. Histogram counts survive RESET_N. |
| 9 | First-cycle rows not run | The lock loss of PLL 1 at the first cycle of a domain (it runs in traffic at four word positions of a result frame, `make sim-tx-lock`); a QSPI word in the core's first cycle after a soft core or transmit reset, which is shorter than a QSPI write (the core rows drop the core PLL's lock instead); the core reset of a link's receiver at the top level (its request is that of the soft reset rows, which run); the link rows of the receiver's unit testbench use the A package only. The core and transmit placements at the top level hold or pause the bridges' clocks and retry until a row or result is in place. |
| 10 | Review tests | All run and pass. To fill the ingest buffer to about 870 words behind a held batch-start, the test's bridge answers XOFF after 2.8 us instead of the 2 us that the specification assumes; a bridge that keeps to 2 us fills it to about 808 words, because a frame carries 28 payload words of 30. The budget's 0.36 us row-copy step is not reached in that test. `xoff_loss_a` sends strings of at most one character since A has three buffers, to keep its rows below the link rate (`runs/sim/review_tests.md`). |
| 11 | Crossings not timed by the router | Crossings through RAM contents (ingest buffers, result buffer, loader queue) and from the PLL lock outputs have no timed path in nextpnr and are checked only for presence; the crossing table's patterns rely on Yosys's flip-flop names, and a rename fails the check. |
| 12 | Planted bugs | No row plants a fault in the routed timing check itself; M09 covers a clock constraint. The transmitter's unit testbench does not check the result buffer's full margin: its merge model stops writing in the cycle `res_full` rises, so a margin of 0 or 1 passes (`tx-no-full-margin` is caught only because the buffer overflows). |
| 13 | Coverage and the netlist test | Line coverage only, which shows which code ran, not that its results were checked; `rp_secded_pkg.sv` is not measured. The netlist smoke test runs one short case a variant, outside CI (a long Verilator build); the PLL 1 lock loss test and the buffer probe need the RTL testbench. |
| 14 | Stop in the last bit time of a CRC word | The edge-clock stop is asynchronous to `tx_clk`. A stop after the commit edge and before the CRC word's last bit has left the pins cuts a frame that is already committed (3 ns of every 240 ns frame in the simulation models; a bridge with longer receive latency widens it), and its rows are lost with no report. No transmit edge can close it (`doc/clock_reset_plan.rst`, design review finding 39). Derived from the models, not run at the pins. |
| 15 | UUID tests | At the top level each key position has one order and null placement; the full cross product runs in the key assembler's unit vectors and the model tests. The reserved codes reach the top level as 12, 13 and 15 in A and 14 in B. The lane unit testbench has one UUID phase (two UUID key columns behind a string, 200 rows). A host whose engine orders UUIDs otherwise must permute the bytes itself. |
