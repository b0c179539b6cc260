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
review's top-level tests and the first-cycle tests with traffic of both
variants in Verilator, the first-cycle reset tests of both variants and the
four-state run in Icarus, the planted bugs, and synthesizes and packs both
variants. It ends with one line of counts. Checks that are known to fail
are listed in `tests/known_misses.txt` with a reason; they still run and are
reported as listed misses. On this machine CI takes about 12 to 13 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sim-top CASE=short_a` | one top-level case (model vectors, Verilator build, run) |
| `make sim-cases` | every case of `tests/cases/`, the long ones at full rate |
| `make sim-review`, `sim-first-cycle`, `sim-uuid` | the design review tests, the first-cycle tests with traffic, the short UUID cases |
| `make sim-reset-edge` | the first-cycle reset tests of both variants (Icarus) |
| `make ooc-key-asm` | the key assembler of both variants out of context at 120 MHz |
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

## Release 1.1

Release 1.1 is commit `8f510c3`. It adds the UUID column type (code 11) to
both key assemblers, and the first-cycle and design review tests that
release 1.0 left open. Its figures come from runs made on a clean clone of
that commit with `build/` empty and no environment settings: `make test`,
`make sim-cases`, `make fullsize-seeds` and `make fullsize`
(`runs/release/README.md`, which also keeps release 1.0, commit `9813ed4`).
Later commits change no RTL, constraint or full-size flow step. They add
records and documents, give the netlist shell two tied-off nets that the
review test reads (the netlist testbench did not build on the release
commit), and merge the two claim probes' common steps into one task of the
top-level testbench (review tests rerun, passing).

### Met

- Both variants close on the device from the committed flow with no
  override: every clock, hold too, on the committed seed and on all three
  others (seeds 1 to 4). Variant A's core clock reaches 102.65 to 105.29 MHz
  and B's 91.08 to 102.95 MHz against 90; the link, transmit and register
  clocks keep at least 2.39 ns of margin beside either core. Every port is
  on its planned pin and I/O standard, the shell and every lane stay in their
  regions, every bitstream packs. A: 34,521 LUTs, 24,346 FFs, 91 EBRs; B:
  48,075 LUTs, 28,097 FFs, 107 EBRs (seed 1).
- The shell is unchanged from release 1.0 apart from the version constant:
  `flow/` has no change, and in the shell's RTL only the ID register's value
  now reads `rp_pkg::IMAGE_VERSION` (the diff is in `runs/release/README.md`).
- The UUID type: RFC 4122 byte order, compared as unsigned bytes, codes 12
  to 15 reserved, the ID register's version field 2, in the specification,
  the model and both variants' RTL. Each key assembler grew by at most 1.5 %
  out of context (A 4,235 to 4,279 LUTs and 1,121 to 1,135 FFs, B 3,683 to
  3,711 LUTs and 946 to 960 FFs, no EBR added) and still meets 120 MHz on
  seeds 1 to 3 (`runs/ooc/rp_key_asm_uuid.md`). The review's own case (splitter
  0 the key of 00000001-0000-0000-0000-000000000000) puts ...0001 in range 0
  and 00000001-... in range 1 (`uuid_review_a`).
- Every clock crossing of the top level is listed (59 rows in
  `flow/crossings.txt`, `doc/crossings.rst`) and bounded in the routed delays
  of every full-size run by `flow/check_crossings.py`. Smallest margin in the
  release runs: 2.26 ns in A, 2.64 ns in B.
- The clock targets are one table of the specification; CI fails when a
  FREQUENCY line of the LPF differs, and the routed timing check judges
  every clock against the table. Planted bug M09 is caught.
- Both variants pass every top-level case in Verilator with no mismatch (37
  cases, release run), among them the UUID cases at every key position,
  both orders and both null placements, a bank swap from DEC128 to UUID with
  rows in flight, and the design rows with a UUID key column at the link rate.
- The rates hold at the design rows with the links full: A 21.874 M rows/s,
  B 58.340 M rows/s, 1.400 GB/s of rows, with and without a UUID key column
  (release run).
- Every loss is reported within 10 us: at most 1.79 us at the pins with
  every link held by XOFF, and 1.55 us with 890 to 920 words in an ingest
  buffer behind a batch-start held for a bank being loaded
  (`runs/sim/review_tests.md`).
- A transmit reset during a lost link's claim keeps the claim until the
  link's batch-start or the host's release, and every row ends in one result
  or one loss report (`tx_claim_a`, `tx_claim_b`).
- A transfer in the first cycle after each reset, and on the edge before,
  gives the outcome that `doc/interface.rst` states, in both variants: after
  RESET_N for the QSPI port, the core-domain words, the three inbound links
  and the result link; after each domain reset at the top level; on all
  three links at the top level with the other two carrying rows; a row at
  the dispatcher after a core reset and a result at the framer after a
  transmit reset, against the scoreboard (`doc/verification.rst`,
  `runs/sim/reset_edge.md`). The one exception is known issue 14.
- The top-level testbench covers 98.8 % of the RTL's lines (2,060 of 2,085,
  release RTL, `runs/coverage/README.md`), every new line of the key
  assembler among them.
- The smoke test on the synthesized netlist passes on both variants (201
  checks each, release RTL, logs matching the RTL's,
  `runs/netlist/README.md`), and CI compares the I/O ring's netlist with its
  RTL (`make netlist-ring`).
- The hand-off documents: pin and bank plan with generated, checked tables,
  clock and reset plan, crossing table, floorplan, external timing budgets.
- CI (`.ci/run`) passes 28 checks, nine planted bugs among them, with one
  listed miss failing as listed, in 12.5 minutes on a clean clone of
  `cecb8eb` with an empty HOME; the release clone's `make test` took 11.0
  minutes.

### Open

- After RESET_N the result link sends one stale word before the framer's
  release (known issue 14, a listed miss), left so because this release
  keeps the shell's RTL unchanged.
- The data sheet's grade-8 switching table was not found, so the link
  budgets stay on assumed figures (known issue 1).
- The items below.

## Known issues

Each item is open, with its reason. One CI check fails as listed in
`tests/known_misses.txt` (issue 14).

| # | Issue | Status and reason |
|---|---|---|
| 1 | External timing budgets | The data sheet's grade-8 External Switching Characteristics were searched for and not found; the link budgets use the high-speed I/O application note's examples, marked as assumed (margins 0.255 ns in, 0.240 ns out), and the QSPI port-to-host margin in the late case is 2.06 ns on assumed buffer delays (`doc/timing_budget.rst`). |
| 2 | Key assembler walker | Steps one string column a cycle, not two; a two-a-cycle walker placed at 53 MHz. Rows of 16 short strings take 18.3 cycles in A against 16.4 (`doc/key_assembler.rst`). The design rows meet their budgets, also with a UUID key column (A 11.88 and 12.81 cycles against 16.4, B 6.00 and 5.95 against 12.3, unit testbench). |
| 3 | Lane rate below the link rate for short wide-key rows | 40-byte rows with eight key columns (A, `notnull_int_a`) are taken at 30.03 M rows/s against 30.58 M offered (release 1.1 run), and XOFF holds the rest; the rates hold at the design rows. |
| 4 | Variant B size | B's key assembler is 3,711 LUTs out of context against the 2,600 of the estimate, and B is 48,075 LUTs in all against 45,000 (release 1.1, seed 1); what remains (key placement, read stage, fragment and normalize stages, row checks) does not depend on the key width. B's lanes fill 65.6 % to 89.3 % of their regions' LUT sites. |
| 5 | Margins | Out of context A's key assembler meets 120 MHz on seed 3 by 0.03 ns (120.38 MHz). At full size B's seed 3 meets the core clock by 0.13 ns (91.08 MHz), on a shell path into the bank controller's `link_valid` enable; the committed seed keeps 1.40 ns. Timing in both depends on placement. |
| 6 | Stale loss reports | A report that reaches the bridge after a newer loss costs extra retrains (found by the link loss model); nothing is lost or returned twice. The frame header has no spare bits to carry the event count back. |
| 7 | Result frames lost to bit errors | Lose their result words; the bridge sees the gap and the host reruns the rows. The link protocol has no resend for results. |
| 8 | Counters across a core reset | LOSSES_0..2 and the loss interrupt count link losses only; the losses of a core or transmit reset are seen in the loss reports. Histogram counts survive RESET_N. |
| 9 | First-cycle rows not run | The lock loss of PLL 1 at the first cycle of any domain; a QSPI word in the core's first cycle after a soft core or transmit reset, which is shorter than a QSPI write (the core rows drop the core PLL's lock instead); the core reset of a link's receiver at the top level (its request is that of the soft reset rows, which run); the link rows of the receiver's unit testbench use the A package only. The core and transmit placements at the top level hold or pause the bridges' clocks and retry until a row or result is in place. |
| 10 | Review tests | Both run and pass. To fill the ingest buffer to about 870 words behind a held batch-start, the test's bridge answers XOFF after 2.8 us instead of the 2 us that the specification assumes; a bridge that keeps to 2 us fills it to about 808 words, because a frame carries 28 payload words of 30. The budget's 0.36 us row-copy step is not reached in that test. |
| 11 | Crossings not timed by the router | Crossings through RAM contents (ingest buffers, result buffer, loader queue) and from the PLL lock outputs have no timed path in nextpnr and are checked only for presence; the crossing table's patterns rely on Yosys's flip-flop names, and a rename fails the check. |
| 12 | Planted bugs | No row plants a fault in the routed timing check itself; M09 covers a clock constraint. |
| 13 | Coverage and the netlist test | Line coverage only, which shows which code ran, not that its results were checked; `rp_secded_pkg.sv` is not measured. The netlist smoke test runs one short case a variant, outside CI (an 11 to 40 minute Verilator build). |
| 14 | Stale word after RESET_N | Listed miss `reset-edge-tx-zero`: after a second RESET_N the first transmit edge carries `c0000000`, 29 edges before the framer's release, where the Interface requires zeros. `rp_link_tx` clears its output register only with the synchronous framer reset while RESET_N stops the edge clock at once. Clearing it with `tx_hard_rst` as well passed every reset-edge check in a scratch copy; it is a shell change, which this release does not make. |
| 15 | UUID tests | At the top level each key position has one order and null placement; the full cross product runs in the key assembler's unit vectors and the model tests. The reserved codes reach the top level as 12, 13 and 15 in A and 14 in B. The lane unit testbench has one UUID phase (two UUID key columns behind a string, 200 rows). A host whose engine orders UUIDs otherwise must permute the bytes itself. |
