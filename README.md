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
lock loss tests of both variants in Verilator, the result link's bridge
cases with bit errors and its resets and lock losses at each block position
in both variants, the rate checks on bad inputs, the first-cycle reset tests
of both variants and the four-state run in Icarus, the planted bugs (among
them planted bridges and three planted framers), and synthesizes and packs
both variants. It ends with one line of counts. Checks that are known to
fail are listed in `tests/known_misses.txt` with a reason; they still run
and are reported as listed misses. The CI time is in the release section
below.

Other targets:

| Target | What it does |
|---|---|
| `make sim-top CASE=short_a` | one top-level case (model vectors, Verilator build, run) |
| `make sim-cases` | every case of `tests/cases/` but `wrap_b` (`make sim-wrap`), the long ones at full rate |
| `make sim-review`, `sim-first-cycle`, `sim-uuid` | the design review tests, the first-cycle tests with traffic, the short UUID cases |
| `make sim-reset-edge` | the first-cycle reset tests of both variants (Icarus) |
| `make sim-parity-reg-A`, `-B`, `sim-parity-place`, `sim-parity-place-bad` | the parity cases through PARITY_INJECT, the placed parity errors in both variants, and the placed checks on bad inputs (outside CI; short runs in CI) |
| `make sim-host-reset`, `sim-host-reset-bad` | RESET_N in mid-traffic and bit errors in the result link's training, both variants, and their checks on bad inputs |
| `make sim-report-runs`, `sim-report-runs-bad` | the loss report after 1 to 29 lost result frames and a report in every frame at rate, and their checks on bad inputs |
| `make sim-wrap`, `sim-wrap-plant`, `sim-wrap-bad` | more than 2^20 rows across B's sequence wrap (32 minutes), the same with a plain duplicate compare, and short bad inputs |
| `make sim-first-cycle-probes`, `sim-first-cycle-probe-plants` | a receiver's core reset and PLL 1's lock loss at their first cycles, and the probes on bad inputs |
| `make sim-tx-lock` | a PLL 1 lock loss with results in flight, at four word positions of a result frame, both variants |
| `make sim-rates`, `sim-rate-bad` | the rate cases with their checks; the rate checks on three bad inputs |
| `make sim-bridge-A`, `sim-bridge-B` | the result link's bit-error cases through the top-level bridge model (in CI) |
| `make sim-bridge-long` | random bit errors in `long_a` and `long_b` (outside CI) |
| `make sim-bridge-plants`, `sim-bridge-plants-checks` | planted bridge faults, each of which must fail its check (in CI) |
| `make sim-block-resets-A`, `sim-block-resets-B` | RESET[0], RESET[1] and both lock losses at each block position of the result link (in CI) |
| `make sim-block-resets-plants` | two planted transmitters at the top level (outside CI) |
| `make sim-reset-counts-A`, `-B` | loss bits in training frames, IRQ_STATUS at core and transmit resets, and the counts across 16 rounds of core resets (in CI) |
| `make sim-bank-resets-A`, `-B` | claims and loads after a core or transmit reset, replays of batch-starts in a row after a loss or reset, and batch-starts held for a broken bank (B in CI) |
| `make reset-steering-A`, `-B` | no reset asserted from another clock clears a flop that steers state the reset keeps, on the synthesized netlist (in CI and in every place-and-route run) |
| `make mutate-link`, `mutate-link-ci` | faults planted in the link units, all of them (outside CI) or three framer faults (in CI) |
| `make ooc-key-asm` | the key assembler of both variants out of context at 120 MHz |
| `make ooc-key-asm-seeds` | the same on seeds 1 to 3 at once; fails unless each variant meets the clock on two |
| `make fullsize` | full place and route of both variants on the committed seed, all checks, bitstreams |
| `make fullsize-seeds` | the committed seed and three others for each variant, all eight at once, with a table of every run |
| `make coverage` | line and branch coverage of the RTL by the top-level and unit testbenches, judged against the exclusion lists (outside CI, about 45 minutes) |
| `make netlist-smoke-A`, `netlist-smoke-B` | a short case on the synthesized netlist (outside CI) |
| `make model`, `model-negative` | the three Murphi models with rumur, and the rules that must fail (outside CI) |
| `make ioring` | the I/O ring and clocking placed alone |
| `make ooc UNIT=<module> CLK=<MHz>` | one unit timed out of context |

`build/` holds every output. It may be a link to a cache folder; each stage
is redone when the content of its inputs changes. The seed, router and lane
regions of each variant are read from `flow/pnr_settings.txt`, and the
environment does not change them. A full-size run takes 25 to 45 minutes on
one core; `make fullsize-seeds` runs its eight at once.

## Release 1.6

Release 1.6 is commit `9440dac`. A link now holds both banks from a loss
after a batch-start with no data row behind it, as it does from a restore,
so any number of batch-starts may follow one another and a replay never
frees the bank of its last one (`doc/design_review.rst`, finding 93). The
ID register reads version 6. The figures below come from the release run on
a clean clone and a clean export of `9440dac` (`runs/release/README.md`,
Release 1.6).

### Met

- Both variants close on the device on all four seeds, every clock and hold
  met: A core_clk 99.10, 100.18, 102.18 and 101.84 MHz (seed 1 committed),
  B 95.31, 99.06 (seed 2 committed), 94.72 and 100.61 MHz, against 90; every
  run passes the region, I/O, 66-crossing and reset steering checks and
  packs. Placements: `runs/fullsize/A-1.6.png`, `B-1.6.png`.
- `make test` 57 of 57, `make sim-cases` (every case and rate check),
  coverage 99.1 % of lines, netlist smoke 204 checks in each variant,
  `make sim-bank-resets-A`, `mutants-core` (none missed), `sim-reset-counts`,
  `sim-host-reset`, `sim-block-resets-A`, `-B`, `make model` 12 of 12 and
  `make model-negative` 34 of 34 pass on `9440dac`.
- The new top-level tests (`pair-load`, `pair-second-loss`, `run-load`,
  `long-run-load`, each with a plain loss, a core and a transmit reset) fail
  on release 1.5 in 10 of 12 runs per variant and pass on the release.
- The bank control meets 120 MHz out of context (162.36 MHz,
  `runs/ooc/release-1.6.md`).

### Open

- After a run of 15 or more batch-starts with no data row behind it, a hold
  lasts until the next data row (known issue 30); a 12-bit count no longer
  let B place.
- Known issues 23, 24, 26 and 29 stand as at release 1.5. `make sim-wrap`,
  `sim-tx-lock` and `sim-parity-place` were not run on the release commit.

## Release 1.5

Release 1.5 is commit `01cf1f7`. It mends the faults that a run of release
1.4 at its pins found (`doc/design_review.rst`, Review of the release 1.4
RTL at its pins):

- Every header of the result link, training frames included, carries the
  loss bits, so a bridge that keeps to the specification's rule 7 replays
  rows instead of dropping them after a transmit reset, a PLL 1 lock loss or
  a result buffer parity error.
- The losses of a core or transmit reset raise neither IRQ_STATUS[2:0] nor
  IRQ_N, which take the same events as LOSSES.
- After a core or transmit reset each link's claim is the bank of its
  restored first lost number, a link holds both banks while its replay can
  reach a batch-start after that number, and a bank stays busy 2,047 core
  cycles after its last merge, so every replayed row is searched in the bank
  that governed it and a load of a bank that a replay needs is refused.
- A batch-start for a bank whose load is broken is held until the bank is
  written again from schema word 0 and committed, and the broken bank takes
  that reload.
- A result in the result buffer is always counted in the histogram and
  ERROR_ROWS, also when a core reset follows at once.
- The core and register resets assert and release on their own clock edges,
  and the flops that write state a reset keeps take it synchronously, so no
  reset asserted from another clock can tear the result buffer's write
  pointer, a splitter, collation or histogram write, or a register. At a PLL
  1 lock loss the transmitter's commit flags are cleared a reference cycle
  after the transmit clock stops.
- The crossing check bounds the QSPI pin paths at 3.50 ns in and 4.50 ns out,
  the figures of the timing budget, whose late-case margin is 1.00 ns.

The specification and the interface state the bank and claim rules that are
built, and the CS_N high time after a read (100 ns), the SCHEMA read-back,
LINK_STATUS[5:3], a commit of a bank that is not open, the INJECT bits that
flip nothing, ROWS_0..2 and the loss-event count. The ID register reads
version 5. The figures below come from the release run on a clean clone and
a clean export of `aa96db3`, whose RTL, tests and flow are the release's,
with `build/` empty and only PATH, PYENV_ROOT, an empty HOME and TMPDIR set
(`runs/release/README.md`, Release 1.5). The release commit moves B's
committed seed from 1 to 2, and `make fullsize` on it found the runs of
that seed done.

### Met

- Both variants close on the device from the committed flow: every clock,
  hold too, on the committed seed and on at least one of three others. A
  meets them on seeds 1 to 4 (core_clk 104.91, 100.42, 104.89 and 105.09 MHz
  against 90), B on seeds 2 (committed), 3 and 4 (105.50, 96.12 and 97.59
  MHz). The shell clocks reach at least 140.51 MHz (reg_clk, against 50),
  156.81 MHz (tx_clk, against 125) and 182.82 MHz (receive clocks, against
  125). Every port is on its planned pin and I/O standard, the shell and
  every lane stay in their regions, 66 crossings pass, the reset steering
  check passes and every bitstream packs. A: 40,607 LUTs, 26,167 FFs, 91
  EBRs; B: 51,140 LUTs, 30,167 FFs, 107 EBRs. Placements:
  `runs/fullsize/A-1.5.png`, `B-1.5.png`.
- Each mend has a test that failed on release 1.4 and passes on the release:
  `make sim-reset-counts-A`, `-B` and `make sim-bank-resets-A`, `-B` at the
  top level, unit tests in `tb_core`, `tb_regs`, `tb_link_tx` and
  `tb_io_ring`, the reset steering check (194 and 234 violations on release
  1.4, none on the release), the bank reset model with five rules that must
  fail, and two flow self-test cases for the QSPI bounds.
- `make test` (57 checks, 1,472 s beside the other runs), `make sim-cases`
  (88 cases, the 15 rate cases with `+check_rate` or `+predict_rate`),
  `make sim-wrap` (1,451,698 checks), the netlist smoke test (204 checks
  in each variant), `make sim-host-reset`, `sim-block-resets-A`, `-B`,
  `sim-tx-lock`, `sim-parity-place`, `make model` (12 of 12) and `make
  model-negative` (32 of 32) pass on `aa96db3`.
- Coverage 99.1 % of lines (2,639 of 2,662) against 90 % and 97.4 % of
  branch points at the top level (97.7 % with the unit testbenches), every
  point of the five judged units reached.
- The transmitter meets 167 MHz out of context on seeds 1, 101 and 202
  (179.18, 172.59, 171.88 MHz); the other changed units meet 120 MHz
  (`runs/ooc/release-1.5.md`).
- CI (`.ci/run` with an empty HOME on a clean clone of `eb1c29e`, which
  changes records and documents only against the release, machine otherwise
  idle): 57 checks passed in 840 s (14.0 minutes).

### Open

- B's seed 1 no longer places: on the release netlist the static placer's
  spreading stays at about 23 % overlap (known issue 29). The committed seed
  is now 2.
- B's refinement stall (known issue 23) did not occur on this netlist, but
  its cause, the pockets of the lane regions, is still there.
- The bank settle time is a bound on the block commit, not the commit
  itself (known issue 24), and the clear-to-output paths of the core reset
  into kept state are not timed (known issue 26).

## Release 1.4

Release 1.4 is commit `1f06ab7`. It puts a parity check on every block RAM
that had none (the collation table, the ingest buffers, the dispatch-order
FIFO, the result buffer and the range histogram), with the responses that
the specification gives in its section Block RAM parity: a row that reads a
bad collation entry returns an error result, a queue error is never
returned as a wrong or an error result but replayed through the link-loss,
core-reset and transmit-reset paths, and a bad histogram count sets its
bank's error bit. A core reset or a dropped loader word during a bank load
marks the load as broken, and its commit is refused until the bank is
written again from its schema word 0. The ID register reads version 4, and
the parity registers are PARITY_INJECT, PARITY_STATUS, PARITY_LAST and
PARITY_COUNT (`doc/interface.rst`). The figures below come from the release
run on a clean clone and a clean export of `1f06ab7`, with `build/` empty
and only PATH, PYENV_ROOT, an empty HOME and TMPDIR set
(`runs/release/README.md`, Release 1.4), unless another commit is named.
Later commits change records and documents only.

### Met

- Both variants close on the device from the committed flow: every clock,
  hold too, on the committed seed and on at least one of three others
  (`make fullsize-seeds`). A meets them on seeds 1 to 4 (core_clk 107.28,
  105.12, 106.63 and 103.49 MHz against 90), B on the committed seed 1 and
  on seed 4 (100.58 and 102.70 MHz); B's seeds 2 and 3 stalled in placement
  and are reported as such (known issue 23). The shell clocks keep at least
  2.40 ns (A) and 2.50 ns (B), every port is on its planned pin and I/O
  standard, the shell and every lane stay in their regions, 64 crossings
  pass and every bitstream packs. A: 40,041 LUTs, 25,925 FFs, 91 EBRs; B:
  50,469 LUTs, 29,925 FFs, 107 EBRs (seed 1), the EBR counts of release
  1.3. Placements: `runs/fullsize/A-1.4.png`, `B-1.4.png`.
- The RTL differs from release 1.3 in the parity, its responses, the
  loader's broken-load mark, the registers and the version; pins, clock
  targets, lane tables and every rectangle of the floorplan are unchanged.
  The histogram and the new parity registers take rows in the register
  port's rectangle (`doc/floorplan.rst`), and a control read waits one
  cycle for the parity registers' registered word.
- `make test` (52 checks, 1,497 s beside the other runs), `make sim-cases`
  (78 cases, every rate case with `+check_rate` or `+predict_rate`), `make
  sim-wrap` (1,451,698 checks across B's sequence wrap) and the netlist
  smoke test (204 checks in each variant) pass on the release commit.
- Every block RAM parity test of `doc/verification.rst` (Block RAM parity,
  Placed parity errors) passes in both variants: the twelve `parity_reg_*`
  cases through PARITY_INJECT in traffic (collation entry in every lane and
  in one lane, an unused entry with integer keys, both histogram banks,
  each queue RAM, the broken load), the placed errors of the design
  review's findings and the limits (11 kinds in A, 12 in B), stuck bits in
  the FIFO and the result buffer with traffic going on, and the planted
  parity faults in CI. A loss report due during a result buffer restart
  reached the bridge 2.48 to 2.95 us after the loss.
- Rates: every rate case of release 1.3 passes its check on the release RTL,
  none moved by more than 0.04 % (`runs/sim/rates.md`, measured on
  `ba55ced`, whose RTL is the release's).
- The key assembler meets 120 MHz out of context on seeds 1 to 3 in A
  (129.27, 125.08, 124.27 MHz) and on seeds 1 and 3 in B (123.96, 124.15;
  seed 2 119.76); the transmitter meets 167 MHz on seeds 1, 101 and 202
  (177.49, 189.90, 180.73 MHz).
- Line coverage 99.3 % (2,544 of 2,562) against 90 %, every new check line
  reached; 97.4 % of branch points (`make coverage`,
  `runs/coverage/README.md`).
- The result link's and the resets' derived claims run at the top level:
  RESET_N in mid-traffic at four points, bit errors in the result link's
  training, the loss report after 1 to 29 lost frames (9.00 us at the pins
  for 29, derived 9.97 us), a report in every frame for 205 us at rate, and
  first-cycle probes (`runs/sim/`, on `ba55ced`).
- CI (`make test` through `.ci/run`, empty HOME, clean clone of `de448a9`,
  machine otherwise idle): 52 checks in 1,017 s (17.0 minutes); 23.2 minutes
  beside eight full-size runs.

### Open

- B's seeds 2 and 3 stall in nextpnr's annealing refinement on a lane 5
  cell that the static placer left in a pocket of its region's bounding box
  (known issue 23). The target asks for the committed seed and one other,
  which B meets; a floorplan without such pockets is the fix, not made.

## Release 1.3

Release 1.3 is commit `ef420e7`. It adds parity frames to the result link,
so that a result frame lost to a bit error is rebuilt at the bridge, and
moves the link's commit to the end of a block of eight frames. After
training the link sends blocks of eight frames: positions 0 to 5 carry
results or idle words in two interleaved groups (the even and the odd
positions), positions 6 and 7 are parity frames (header type 3), each the
word-by-word XOR of its group's three payloads, and every header gives its
block position in bits 21:19. The kept sequence numbers move only when a
block's second parity frame has been sent, and the flush of a core reset
waits for the commit of the block that holds the last result popped. The
ID register reads version 3. The specification (sections Result link, Blocks
and parity frames, Buffer depths, Link loss, Result link at the bridge, Time
to report and Resets) gives the bridge's rules, the rates, the buffer depths,
the time to report and the reset tables. Its
figures come from runs made on a clean clone of that commit with `build/`
empty and no environment settings: `make test`, `make sim-cases`, `make
sim-bridge-long`, `make sim-block-resets-plants`, `make fullsize-seeds` and
`make fullsize`, and on a clean export of it `make coverage`, `make
netlist-smoke-A`, `make netlist-smoke-B` and the transmitter out of context
(`runs/release/README.md`, which also keeps releases 1.2, 1.1 and 1.0).
Later commits change records and documents, take `sim-block-resets-plants`
out of CI and run CI's checks eight at once, longest first; the RTL, the
testbenches and `flow/` are those of the release.

### Met

- Both variants close on the device from the committed flow with no
  override: every clock, hold too, on the committed seed and on all three
  others (seeds 1 to 4, `make fullsize-seeds`, release run). A's core clock
  reaches 99.28 to 107.19 MHz and B's 95.70 to 101.25 MHz against 90; the
  link, transmit and register clocks keep at least 2.17 ns of margin beside
  either core, and the transmit clock reaches 171.64 to 187.58 MHz against
  125. Every port is on its planned pin and I/O standard, the shell and
  every lane stay in their regions, every bitstream packs. The transmitter's
  region is 36.0 % (A) and 36.2 % (B) full. A: 37,915 LUTs, 24,512 FFs, 91
  EBRs; B: 48,150 LUTs, 28,219 FFs, 107 EBRs (seed 1).
- The shell's RTL differs from release 1.2 only in the result link and the
  version constant: `rp_link_tx.sv` and `rp_pkg.sv` (`git diff 896790b
  ef420e7 -- rtl flow`). Regions, pins, clock targets and everything in
  `flow/` are unchanged.
- One bad frame in a group, a bad parity frame alone and two adjacent bad
  frames across every boundary of a block (7|0 included) lose nothing: every
  row is delivered once, in order, in both variants (`make sim-bridge-A`,
  `sim-bridge-B`, 18 frames rebuilt at positions 0 to 7 with the error in
  the header, a payload word and the CRC word, 13 in the pairs case, each
  checked word by word against the frame sent, `runs/sim/bridge.md`). A frame
  that carries a loss report is rebuilt with it. Two bad frames in one group
  lose exactly their rows, which the bridge reports lost (41 rows in A, 139
  in B), and nothing is delivered twice or wrong. Random bit errors in the long
  cases hit 913 frames in A and 514 in B; the bridge rebuilt 674 and 387,
  and the 27 and 16 groups that it could not rebuild lost exactly the rows
  of their frames, as the scoreboard counted (`make sim-bridge-long`).
- RESET[0], RESET[1], a PLL 1 lock loss and a core PLL lock loss at each
  block position 0 to 7, with one bad frame rebuilt in the first block after
  each, and two more placements (a flush requested in the commit window of
  frame 0; a stop in the last bit time of position 7's CRC word after the
  commit edge): every report names the row after the last committed result,
  and every row is delivered once, in order, or replayed (68 placements, 204
  reports judged, `make sim-block-resets-A`, `-B`, `runs/sim/bridge.md`).
- The cycle model of the framer's pop, commit and flush passes 4,370
  placements of the flush request, one in every cycle of the window between
  a pop and its block's commit, and the flush of the first plan (return after
  the next commit) fails 36 (`runs/model/framer_pipeline.md`). The link loss
  model with the per-block commit, transmit resets alone, stops at each
  block position and the duplicate drop passes, and fails with the first
  plan's bridge rule (`free_group_with_good_data`) and with four other wrong
  rules of the bridge (`free_on_any_next_frame`, `deliver_past_lost_frame`,
  `no_duplicate_drop`, `duplicate_plain_compare`; `runs/model/README.md`,
  run at `9335b04` and again on the release's unchanged models: `make model`
  9 of 9, `make model-negative` 27 of 27).
- The transmitter's unit testbench checks every parity word against its
  group, the position field, the per-block commit over 48 restores, 16
  transmit resets and 76 stops, and a merge that writes for three cycles after
  `res_full` (margins 0 and 1 fail); 28 of 28 mutants are caught (`make
  mutate-link`, at `ec995ef`). CI keeps three planted framers (a first frame
  that XORs into the stale accumulator, a flush after the next commit, a
  commit after every frame) and five planted bridges, a bridge that frees
  rows before the commit among them.
- The transmitter meets 167 MHz, a third faster than its 125 MHz clock, out
  of context on all three seeds: 168.78, 174.92 and 179.50 MHz (release RTL,
  `runs/ooc/rp_link_tx.md`).
- Every rate case of release 1.2 passes its `+check_rate` or
  `+predict_rate` check with parity frames, 15 of 15, within 0.02 % of
  release 1.2's rates: A 21.873 to 21.876 M rows/s at 64 bytes and 34.987 to
  35.009 M at 40 bytes, B 58.311 to 58.331 M rows/s (`make sim-rates` on the
  release RTL, `runs/sim/rates.md`).
- Time to report a loss: derived again as 2.53 us at the pins (specification,
  section Time to report); measured at most 2.082 us at the pins (1.816 us at
  release 1.2) and 2.282 us until the receiver has checked the frame, in the
  11 review cases (`runs/sim/review_tests.md`, release RTL).
- The key assembler's row check rule (a row is checked in the cycle after
  its `row_done`) is a simulation assertion in the unit and top-level
  testbenches, with two planted faults caught in CI (`row-check-plant`).
- The top-level testbench covers 98.9 % of the RTL's lines (2,157 of 2,182,
  release commit), every line of `rp_link_tx.sv` among them
  (`runs/coverage/README.md`).
- The smoke test on the synthesized netlist passes on the release commit in
  both variants (204 checks each, logs matching the RTL runs apart from the
  row check lines that the netlist testbench leaves out,
  `runs/netlist/README.md`).
- Carried over from release 1.2 and not changed by this release: the rate
  envelope of each variant (`model/envelope.py`), the key assembler out of
  context, every clock crossing listed and bounded in every full-size run
  (60 rows of `flow/crossings.txt`), and the hand-off documents (pin and
  bank plan, clock and reset plan, crossing table, floorplan, external timing
  budgets).
- CI (`.ci/run`) passes 43 checks with no listed miss in 12.8 minutes (768 s,
  the longest check `top-A` at 637 s) on a clean clone of `d659dc1` with an
  empty HOME and nothing else running. Among them are three planted framers,
  five planted bridges and nine planted bugs of earlier releases. The
  release clone's `make test` (`ef420e7`, 44 checks with
  `block-resets-plants`) passed all 44 in 32.4 minutes beside the eight
  full-size runs, coverage and the netlist builds.

### Open

- Two bad frames in one group lose their rows, which the bridge reports lost
  and the host reruns (known issue 7).
- Rows merged before a reset and replayed are counted twice in the range
  histogram, up to a block of results per reset (known issue 16).
- Some claims of the result link are derived and not run (known issue 17).
- Rows outside each variant's rate envelope stay below the link rate, and
  flow control holds them (known issue 2).
- The data sheet's grade-8 switching table was not found, so the link
  budgets stay on assumed figures (known issue 1).
- The items below.

## Known issues

Each item is open, with its reason, or closed and kept for its figures and residuals (3, 7, 12 in part, 14, 18, 19, 21, 22, 25). No CI check is a listed miss
(`tests/known_misses.txt` is empty).

| # | Issue | Status and reason |
|---|---|---|
| 1 | External timing budgets | The data sheet's grade-8 External Switching Characteristics were searched for and not found; the link budgets use the high-speed I/O application note's examples, marked as assumed (margins 0.255 ns in, 0.240 ns out), and the QSPI port-to-host margin in the late case is 1.00 ns on assumed buffer, board and host figures, with the routed paths at the crossing check's bounds of 3.50 ns in and 4.50 ns out (`doc/timing_budget.rst`). |
| 2 | Rows outside the rate envelope | The walker takes one string column a cycle, so a row with more string columns than its budget of cycles cannot reach the link rate with any number of buffers, and flow control holds it. A keeps up with every row from 57 bytes, B with every row from 33 bytes; below that each variant keeps up within the limits that the specification's rate envelope gives (B at 24 bytes while s + o <= 12). Outside it, for example, B's 24-byte row of an INT8 key column and seven string columns with three string keys takes 13.0 cycles (55.38 M rows/s, 1.33 GB/s, `rate_review_b`), and sixteen string columns take 16 cycles (1.08 GB/s at 24 bytes in B, 0.90 GB/s at 40 bytes in A). The envelope is derived from the lane bound by `model/envelope.py` for rows of one shape; for one schema whose string lengths vary it is an estimate. A two-a-cycle walker placed at 53 MHz (release 1.0). |
| 3 | 40-byte eight-INT32 rows in A | Release 1.1 took them at 27.692 M rows/s (1.108 GB/s) against 35.0 M offered, not the 30.03 M that its per-link windows reported (`runs/sim/rates.md`). With three buffers: 35.002 M rows/s, 1.400 GB/s, at the link rate (release 1.2 run); the issue is closed and kept here for the corrected figure. |
| 4 | Sizes | A's key assembler is 4,984 LUTs out of context against 4,279 at release 1.1 (+16.5 %), most of it the walker's two-slot copy of the row (164 LUT RAMs against 68); the plan's shared three buffers (4,915 LUTs) missed 120 MHz. B's key assembler is 3,694 LUTs against the 2,600 of the estimate, and B is 48,150 LUTs in all against 45,000 (seed 1, release 1.3; 47,745 at release 1.2), of which the parity frames add about 200 LUT4 equivalents and 32 LUT RAMs to the transmitter. B's lanes fill 64.3 % to 87.6 % of their regions' LUT sites (release 1.2 count; the lanes did not change). The parity of release 1.4 brings A to 40,041 LUTs and B to 50,469 (seed 1 of `ba55ced`), and the register port to about 2,800 LUT4 equivalents against a 2,000 guide. Release 1.5 brings A to 40,607 LUTs and B to 51,140 (committed seeds), most of the growth in the bank control (452 LUT4 equivalents against 102 out of context). |
| 5 | Margins | Out of context B's key assembler meets 120 MHz on seed 3 by 0.02 ns (120.28 MHz), on release 1.1's step loop; A's worst of seeds 1 to 3 keeps 0.26 ns, and seeds 4 to 6 were each missed once by less than 0.05 ns in one variant (`runs/ooc/rp_key_asm_buffers.md`). At full size (release 1.3 run) the smallest core margin is 1.04 ns (A, seed 2, 99.28 MHz) and 0.66 ns (B, seed 3, 95.70 MHz); the committed seeds keep 1.52 ns (A) and 0.96 ns (B). At release 1.2 they were 0.52 and 0.54 ns, so timing in both depends on placement. On the release 1.4 netlists (`ba55ced`) the committed seeds keep 1.79 ns (A, 107.28 MHz) and 1.17 ns (B, 100.58 MHz). Out of context the transmitter keeps 0.06 ns on seed 1 (168.78 MHz against 167), and 171.64 MHz is its lowest transmit clock at full size. On the release 1.5 netlists the committed seeds keep 1.58 ns (A, 104.91 MHz) and 1.63 ns (B, seed 2, 105.50 MHz), and the smallest core margin of the seven placed runs is 0.71 ns (B, seed 3, 96.12 MHz). |
| 6 | Stale loss reports | A report that reaches the bridge after a newer loss costs extra retrains (found by the link loss model); nothing is lost or returned twice. The frame header has no spare bits to carry the event count back. |
| 7 | Result frames lost to bit errors | Closed at release 1.3 with a residual. Each block of eight result frames carries two parity frames, and the bridge rebuilds one bad frame in each of the two interleaved groups, so one bad frame, two adjacent bad frames and a bad parity frame lose nothing (`make sim-bridge-A`, `sim-bridge-B`). Residual: two bad frames in one group (positions 0, 2, 4, 6 or 1, 3, 5, 7) cannot be rebuilt; the bridge declares the rows of the bad data frames lost and the host reruns them (case `groups`). With independent bit errors at a ratio of 1e-12 that is about once in 5,000 years of traffic (4.17 M frames/s, 1.04 M groups/s, 6 p^2 per group with p = 9.6e-10); a burst of up to 961 bits touches at most two adjacent frames and is rebuilt, a longer one may not be. |
| 8 | Counters across a core reset | LOSSES_0..2 and IRQ_STATUS[2:0] count link losses only and take the same events; the losses of a core or transmit reset are seen in the loss reports. Since release 1.5 a result that enters the result buffer is always counted in the histogram and ERROR_ROWS, also when a core reset follows at once (`make sim-reset-counts-A`, `-B`, kind `rounds`). Histogram counts survive RESET_N. |
| 9 | First-cycle rows not run | Run since release 1.4's work (`make sim-first-cycle-probes-A`, `-B`, `runs/sim/wrap.md`): a data frame header on the first link edge out of a receiver's reset after a core reset in mid-traffic, and on the edge before; a PLL 1 lock loss whose stop of the transmit edge clock comes right after the framer's first edge out of RESET[1]; the link rows of the receiver's unit testbench in the B package (`make sim-link`). Still not run: a QSPI word in the core's first cycle after a soft core or transmit reset, which no word can reach (the core's first cycle comes about 0.4 us after the RESET word's last SCK edge, a new core-domain word 1.28 us after its CS_N falls at the earliest; `doc/verification.rst`, Accesses at the end of a reset), so the core rows drop the core PLL's lock instead; a PLL 1 stop on the framer's last edge in reset, which cannot be placed because the edge clock stops only 4 ns before a reference edge; and a PLL 1 lock loss at the first cycle of the register domain or of the core. The core and transmit placements at the top level hold or pause the bridges' clocks and retry until a row or result is in place. |
| 10 | Review tests | All run and pass. To fill the ingest buffer to about 870 words behind a held batch-start, the test's bridge answers XOFF after 2.8 us instead of the 2 us that the specification assumes; a bridge that keeps to 2 us fills it to about 808 words, because a frame carries 28 payload words of 30. The budget's 0.36 us row-copy step is not reached in that test. `xoff_loss_a` sends strings of at most one character since A has three buffers, to keep its rows below the link rate (`runs/sim/review_tests.md`). |
| 11 | Crossings not timed by the router | Crossings through RAM contents (ingest buffers, result buffer, loader queue) and from the PLL lock outputs have no timed path in nextpnr and are checked only for presence; the crossing table's patterns rely on Yosys's flip-flop names, and a rename fails the check. |
| 12 | Planted bugs | No row plants a fault in the routed timing check itself; M09 covers a clock constraint. The transmitter's merge model now writes for up to three cycles after `res_full`, so margins of 0 and 1 fail (mutants `tx-full-margin-0` and `tx-full-margin-1`, `make mutate-link`); that part is closed at release 1.3. |
| 13 | Coverage and the netlist test | Line and branch (block) coverage only, which shows which code ran, not that its results were checked, and counts a point once for every instance of a unit; expressions, toggles and state arcs are not measured; `rp_secded_pkg.sv` is not measured. The netlist smoke test runs one short case a variant, outside CI (a long Verilator build); the PLL 1 lock loss test, the buffer probe and the key assembler's row check assertion need the RTL testbench. |
| 14 | Stop in the last bit time of a CRC word | Closed at release 1.3. The kept numbers move only at the end of a block's second parity frame, so a stop that cuts a committed frame cuts a parity frame whose data frames arrived whole; the bridge delivers them and the report after training names the row after the block. Kind `tx-lock` of `make sim-block-resets-A` and `-B` places such a stop 2.5 ns after the commit edge of position 7, with a `force` on the stop, because in the simulation models every stop lands on a word boundary. A bridge must apply the freeing rule of the specification (a good CRC of a later frame proves the commit); a bridge that frees at the data frames loses rows here. |
| 15 | UUID tests | At the top level each key position has one order and null placement; the full cross product runs in the key assembler's unit vectors and the model tests. The reserved codes reach the top level as 12, 13 and 15 in A and 14 in B. The lane unit testbench has one UUID phase (two UUID key columns behind a string, 200 rows). A host whose engine orders UUIDs otherwise must permute the bytes itself. |
| 16 | Histogram counts of replayed rows | Rows merged before a core or transmit reset and replayed after it are counted twice in the range histogram. With the per-block commit that is up to one block of results (168) and the results waiting in the result buffer, per reset (specification, section Range histogram). Derived, not run. |
| 17 | Result link claims, now run | Run at the top level in both variants (`make sim-report-runs`, `runs/sim/report_runs.md`): with 29 frames in a row lost from the first one that carries a loss report, the report reached the pins at most 9.00 us after the clock stop and passed the bridge's CRC check at most 9.22 us after it (derived 9.97 us at the pins), and a report rode in every result frame for 205 us while links 1 and 2 kept 466.7 MB/s each and the result buffer held at most 24 results (B, against the specification's 28). Not placed there: a loss during the copy of a 256-byte row (0.36 us of the derivation); the placements lie 60 ns apart. With all three links at B's design row the result buffer held up to 47 results; the specification gave only the 28 that arrive at the mean rate during the two parity frames and now gives both figures (section Buffer depths). RESET_N in mid-traffic and bit errors in the result link's training now run in both variants (`make sim-host-reset`, `runs/sim/host_reset.md`): RESET_N in a result frame, in a parity frame, during the inbound links' training after a RESET[0] and during the result link's training after a RESET[1], each followed by a training without loss bits at which the bridge model holds nothing of the earlier batch, the registers at their reset values, the histogram counts kept and the new batch delivered once and in order from row 0; and one bit error in the first, the 32nd and the last training frame after a RESET[1] and in the header of the first frame after it, each with every report received and every row delivered once. Not run: RESET_N at other points of a word or during the training after configuration, a second RESET_N during that training, and two bit errors in one training run. The bridge model takes its frame count from the first good header after training; the specification's rules for the result link at the bridge did not state this, so a bridge that kept to them counted a bad last training frame as the first frame after training and stayed one frame ahead, and the rule is now in the specification (Result link at the bridge). The 20-bit sequence wrap now runs at the top level in B (`make sim-wrap`, outside CI, 32 minutes, `runs/sim/wrap.md`): 1,051,576 rows on link 0 with core resets whose reports named rows 532 before and 339 after the wrap and a transmit reset whose replay the bridge dropped as duplicates on both sides of it, every row delivered once and in order. It is not run in A (about 144 ms of simulated time). |
| 18 | Icarus build of the link receiver's testbench | Closed with release 1.4's work: the receiver's testbench no longer uses the two lines that Icarus 13.0 rejected, and `make sim-link-icarus` builds and passes both link testbenches (252,966 passed, 0 failed, on the RTL and testbenches of `b4b00b7`). |
| 19 | Line coverage of one-line branches | Closed with release 1.4's work. `make coverage` reports Verilator's points beside the lines, each arm of an `if`, case or `?:` a point of its own, for the RTL and for each file, and every point of `rp_link_rx`, `rp_link_tx`, `rp_dispatch`, `rp_merge` and `rp_reset_ctl` must be reached, at the top level or in a unit testbench, or be listed with its reason (`tests/coverage_point_exclusions.txt`, empty). On the RTL of `ba55ced` the top level reaches 1,523 of 1,563 points (97.4 %) and 2,544 of 2,562 lines (99.3 %), with every parity test in the list. Two points of those files are reached by the receiver's unit testbench only: an ingest buffer overflow, and a link soft reset while the receiver holds the link after a loss, for which that testbench has a new test. The 36 points reached by no test are in other files (`runs/coverage/README.md`). A reached point shows that code ran, not that it was checked: at the top level the transmitter's 20-bit wrap branch is taken only by a result whose sequence field a stuck result buffer bit has flipped, in a block that is never committed; the transmitter's unit testbench takes the real wrap. |
| 20 | Planted transmitters at the top level | `make sim-block-resets-plants` (the flush after the next commit, a commit after every frame, each failing a top-level report check) builds two extra testbenches and runs outside CI; the same two faults are planted in the transmitter's unit testbench in CI (`link-plants`). |
| 21 | Variant B did not place on the release 1.4 RTL | Closed. nextpnr's static placer legalizes only once the overlap falls below 10 %, or below 20 % with no new lowest value for 50 iterations; B stayed at 21 to 27 %. The cause was the free cells, not the lanes' fill: the new parity registers (493 comb cells) joined the histogram outside every region. Both now share the register port's rectangle (12 % full before), no rectangle changed, and B leaves the spreading at 18.5 to 19.2 % on four seeds. Control reads now wait one cycle for `u_parity`'s registered word, because the round trip from `u_core_regs` failed core_clk on every A seed (84.81 to 89.21 MHz). `make fullsize-seeds` on `ba55ced`: A closes on seeds 1 to 4 (core_clk 107.28, 105.12, 106.63, 103.49 MHz), B on seeds 1 and 4 (100.58, 102.70 MHz), and B's seeds 2 and 3 stall (known issue 23). Trials and reports in `runs/fullsize/README.md`, Release 1.4: B placed again. |
| 22 | Placed parity checks on bad inputs, rate cases rerun | The placed parity checks that no bad input had made fail are now each seen failing alone in `make sim-parity-place-bad` (11 runs, all caught), with `+parity_place_off` set to expect 5 training frames after a result buffer error, to run the scan of its block on into the training, to expect two training runs in `during-tx`, to expect another failed bit or the next address after a stuck bit, and to expect one more error in the end-of-run counts. Without the option every kind passes (`make sim-parity-place`, 11 runs of A and 12 of B). The check that no later frame of the block passes has a frame to judge only after an error in the last payload word, since the transmit reset cuts the bad frame of an earlier error, and after a stuck bit PARITY_STATUS must now hold the RAM's failed bit alone (`doc/verification.rst`, Placed parity errors). The rate cases of release 1.3 pass on the release 1.4 RTL (`make sim-rates` on `ba55ced`, 15 of 15, none moved by more than 0.04 %, `runs/sim/rates.md`); the item is closed. |
| 23 | B's placement can stall in nextpnr's refinement | On two of four B seeds of the release 1.4 netlist (2 and 3, release run and the run on `ba55ced` alike) the annealing refinement after the static placer makes no progress after its tenth iteration until the 4,500 s time-out, so `make fullsize-seeds` takes 91 minutes and reports those two seeds as stalled. Cause, found with gdb on the release run's processes: each stalls on one lane 5 cell that the static placer left inside the bounding box of lane 5's region but outside its rectangles, the block RAM `g_lane[5].u_lane.u_search.splitter_ram.0.7` at X78 Y22 (lane 6's block RAM row) on seed 2 and the flip-flop `g_lane[5].u_lane.u_search.ram_word_TRELLIS_FF_Q_72` at X91 Y23 (the register port's rows) on seed 3. The refinement draws a new site from a window of one tile around the cell, clamped to the bounding box, and retries until the site is in the region; no site of the cell's kind in that window is, so it never ends. Every region of more than one rectangle has such pockets (B's lanes 5 and 6, A's lanes 2 and 3); any seed may stall where a cell is left in one. The committed seed of B (1) and seed 4 pass, which meets the target. Fix, not made: regions that are their own bounding box for each site kind, or a region repair between the static placer and the refinement (`runs/fullsize/README.md`, The stalled cells found). On the release 1.5 netlist no B seed stalled in the refinement (seeds 2, 3 and 4 placed; seed 1 did not leave the spreading, known issue 29). |
| 24 | Bank settle time | A bank stays busy for 2,047 core cycles (22.7 us) after its last result is merged, so that a core or transmit reset cannot roll a replay back into rows of a bank that the host has reloaded. This is a bound on the block commit (at most 1,019 results behind, 22 results a frame with three reports pending, within 8 blocks or 15.4 us), not the commit itself, which would need the committed position crossed back from the transmitter (specification, Banks). The bank reset model treats the settle as ending at the commit. |
| 25 | Two batch-starts in a row | Closed at release 1.6. A link holds both banks from a loss after a batch-start with no data row behind it, as it does from a restore, so any number of batch-starts may follow one another (`make sim-bank-resets-A`, `-B`, kinds `pair-load`, `pair-second-loss`, `run-load` and `long-run-load`). Residual: a loss right after a batch-start also holds the other bank until the replay has taken that batch-start again, and after a run of 15 or more batch-starts with no data row behind it the hold ends only at the next data row (known issue 30). |
| 26 | Clear-to-output paths of the core reset | The core reset now asserts on a core clock edge, and the flops that write kept state take it synchronously. Flops that it clears asynchronously still reach kept state (the claims through the dispatcher's batch-start, the receivers' core side, the parity counters) through their clear-to-output path, which nextpnr does not time; the path must settle within the core cycle in which the reset asserts. Synchronous clears on those flops would close it. |
| 27 | Reset steering exceptions | `make reset-steering-A`, `-B` passes with six exception rows, each resting on a written argument that the netlist check cannot see: the receiver pointers and ingest buffer held by the synchronized stop before a link reset (four rows), the transmitter's commit flags cleared a reference cycle after the transmit edge clock stops at a PLL 1 lock loss (asserted in `tb_io_ring`), and a receiver's parity injection acknowledge, which a link reset can tear so that a test injection is lost or repeated (`flow/reset_steering_exceptions.txt`, `runs/netlist/reset_steering.md`). |
| 28 | CS_N high time in the testbenches | The interface asks for CS_N high at least 100 ns after a read. The top-level testbench keeps it high 80 ns after every transaction, which the simulation tolerates because the port releases IO about 60 ns after CS_N rises there, with no routing delay. The register port's unit testbench keeps 100 ns and counts IO contention. |
| 29 | B's seed 1 does not place on the release 1.5 netlist | nextpnr's static placer legalizes only once the logic cells' overlap is below 10 %, or below 20 % with no new lowest value for 50 iterations. On the release 1.5 netlist of B, seed 1 stayed at about 22 to 24 % for 3,154 s and was stopped by hand, while a netlist a few cells different had placed on the same seed in 1,481 s and seeds 2, 3 and 4 placed and closed. B's lanes fill most of their regions, so its spreading sits at the edge of what the placer accepts, and any seed may meet this. The committed seed of B is 2 (`runs/fullsize/README.md`, Release 1.5). |
| 30 | Hold after 15 or more batch-starts in a row | Places among batch-starts with one row number stop at 15, and a hold whose batch-start has place 15 ends only when the link numbers the next data row (or at a release before the replay has taken a batch-start). After a loss that follows a run of 15 or more batch-starts with no data row behind it, both banks therefore stay not free until the host sends a row on that link. Rows are never searched in a wrong bank. A 12-bit count (top 4,095) was built and timed, but on its netlist none of B's four seeds left the static placer's spreading (overlap 19.4 % at best, 25.7 to 26.1 % when stopped after about 45 minutes), so the release keeps 4 bits (`runs/fullsize/README.md`, Release 1.6). |
