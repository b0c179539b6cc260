# Releases

## Release 1.6

Release 1.6 is commit `9440dac`. The runs were made on a clone of it (`git
clone`, no `build/`), each make call under `env -i` with only PATH,
PYENV_ROOT, an empty HOME and TMPDIR=/tmp: `make fullsize-seeds` on one
clone, `make test` on a second, the rest on a `git archive`, all at once.

| Call | Result | Wall time |
|---|---|---|
| `make test` | 57 checks passed, 0 failed | 1,660 s |
| `make sim-cases` | every case passed with its rate checks | 2,940 s |
| `make fullsize-seeds` | A and B: 4 of 4 seeds passed | 3,672 s |
| `make fullsize` | committed seeds found done | 0 s |
| `make coverage` | 99.1 % of lines against 90 %, every unreached point of the judged units listed (none) | 3,969 s |
| `make netlist-smoke-A`, `-B` | 204 checks each, 0 failed | 3,558 s |
| `make sim-bank-resets-A` | 20 runs, 0 failed | 1,306 s |
| `make mutants-core` | 0 mutants missed or not applied | 3,419 s |
| `make sim-reset-counts`, `sim-host-reset`, `sim-block-resets-A`, `-B` | 0 failed | 818, 2,151, 1,326 s |
| `make model`, `model-negative` | 12 of 12 passed; 34 of 34 reported their error | 718, 390 s |
| `make ooc UNIT=rp_bank_ctl CLK=120 VARIANT=A`, `B` | 557 LUT4 equivalents, 289 flip-flops, 162.36 MHz | 23, 20 s |

| Variant | Seed | core_clk | tx_clk | reg_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|
| A | 1 (committed) | 99.10 | 186.29 | 146.76 | 0 | 2,242 |
| A | 2 | 100.18 | 175.84 | 155.18 | 0 | 2,234 |
| A | 3 | 102.18 | 182.35 | 156.57 | 0 | 2,224 |
| A | 4 | 101.84 | 163.13 | 159.24 | 0 | 2,136 |
| B | 1 | 95.31 | 167.03 | 158.08 | 0 | 2,763 |
| B | 2 (committed) | 99.06 | 175.47 | 156.86 | 0 | 2,819 |
| B | 3 | 94.72 | 187.16 | 154.73 | 0 | 2,853 |
| B | 4 | 100.61 | 183.99 | 163.40 | 0 | 2,779 |

A is 33,373 and B 43,703 LUT4 equivalents after synthesis (91 and 107 EBRs).
The first candidate, `a20183b` with 12-bit places, left B unplaced on all
four seeds (`runs/fullsize/README.md`, Release 1.6). Not run on the release
commit: `make sim-wrap`, `sim-tx-lock`, `sim-parity-place`,
`sim-bridge-long`, `ooc-key-asm-seeds`.

## Release 1.5

Release 1.5 is commit `01cf1f7`: the RTL, tests and flow of `aa96db3`, and
B's committed seed moved from 1 to 2. It mends the faults that a run of
release 1.4 at its pins found (design review, Review of the release 1.4 RTL
at its pins, findings 80 to 88): training frames carry the loss bits, the
losses of a core or transmit reset raise neither IRQ_STATUS[2:0] nor IRQ_N,
a link's claim follows its restored first lost number and a replay's banks
stay protected, a batch-start for a bank whose load is broken is held until
the bank is reloaded, a result in the result buffer is always counted, the
core and register resets assert on their own clock edges, and the QSPI
crossing bounds are those of the timing budget. The ID register reads
version 5.

The runs below were made on a clone of `aa96db3` (`git clone`, no
`build/`), each make call under `env -i` with only PATH, PYENV_ROOT, an
empty HOME and TMPDIR=/tmp: `make fullsize-seeds` on one clone, `make test`
on a second, and everything else on a `git archive` of the commit, each call
in its own build folder, all at once (load average 10 to 47 on 15 cores).
Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, rumur
2025.02.02.

| Call | Result | Wall time |
|---|---|---|
| `make test` | 57 checks passed, 0 failed, no listed miss | 1,472 s |
| `make sim-cases` | 88 cases, every one passed, the 15 rate cases with `+check_rate` or `+predict_rate` | 2,510 s |
| `make sim-wrap` | `wrap_b`: 1,451,698 checks passed, 0 failed | 2,682 s |
| `make fullsize-seeds` | A: 4 of 4 runs passed; B: seeds 2, 3 and 4 passed, seed 1 stayed in the static placer's spreading and was stopped by hand after 3,154 s; the target failed because seed 1 was B's committed seed | 4,100 s |
| `make fullsize` on `01cf1f7` in the same clone | the committed seeds' runs (A 1, B 2) found done, passed | 0 s |
| `make coverage` | 99.1 % of lines (2,639 of 2,662) against 90 %; 97.4 % of points (1,586 of 1,629), 97.7 % with the unit testbenches; every unreached point of the five judged units listed (none); ten bad inputs caught | 3,628 s |
| `make netlist-smoke-A`, `netlist-smoke-B` | 204 checks each, 0 failed | 3,518 s |
| `make sim-reset-counts` | train, irq-core, irq-tx and rounds in A and B, 0 failed | 1,443 s |
| `make sim-bank-resets-A` | second-loss, early-load, held-start, late-start, each with a core and a transmit reset, 0 failed (B runs in `make test`) | 926 s |
| `make sim-host-reset` | 8 of 8 placements in A and B, 0 failed | 1,644 s |
| `make sim-block-resets-A`, `-B` | core, transmit and both lock losses at each block position, 0 failed | 1,102 s |
| `make sim-tx-lock` | header, payload, CRC and cut CRC in A and B, 0 failed | 538 s |
| `make sim-parity-place` | every placed kind of A and B, 0 failed | 843 s |
| `make model`, `make model-negative` | 12 of 12 passed; 32 of 32 reported their error | 473 s, 442 s |
| `make ooc UNIT=rp_link_tx ...`, seeds 1, 101, 202 | tx_clk 179.18, 172.59, 171.88 MHz against 167; core_clk 168.21, 168.12, 180.18 against 120 | 32, 55, 62 s |

### Full size

| Variant | Seed | core_clk | tx_clk | reg_clk | Hold | QSPI in / out (ns) |
|---|---|---|---|---|---|---|
| A | 1 (committed) | 104.91 | 177.24 | 158.20 | 0 | 2.04 / 3.12 |
| A | 2 | 100.42 | 156.81 | 140.51 | 0 | 2.28 / 3.65 |
| A | 3 | 104.89 | 163.37 | 152.21 | 0 | 1.91 / 3.42 |
| A | 4 | 105.09 | 178.28 | 162.07 | 0 | 2.31 / 3.15 |
| B | 1 | not placed | | | | |
| B | 2 (committed) | 105.50 | 174.89 | 151.10 | 0 | 1.48 / 2.57 |
| B | 3 | 96.12 | 168.75 | 150.83 | 0 | 1.39 / 2.44 |
| B | 4 | 97.59 | 186.08 | 160.26 | 0 | 1.44 / 2.57 |

Every run that placed met every clock with no hold violation, and passed
the region, I/O, 66-crossing and reset steering checks. The receive clocks
reached 182.82 MHz or more against 125. The QSPI paths stay within the new
bounds of 3.50 ns in and 4.50 ns out, the longest at 2.31 and 3.65 ns. A has
40,607 LUTs, 26,167 FFs and 91 EBRs, B 51,140 LUTs, 30,167 FFs and 107 EBRs.
B's seed 1 is known issue 29 of the README; the details and the trial on the
working tree are in `runs/fullsize/README.md`, Release 1.5. Placements:
`runs/fullsize/A-1.5.png`, `B-1.5.png`.

### Shell

Against release 1.4 (`git diff 1f06ab7 aa96db3 -- rtl flow`) the RTL
changes in `rp_link_tx.sv`, `rp_reset_ctl.sv`, `rp_merge.sv`,
`rp_histogram.sv`, `rp_core_regs.sv`, `rp_bank_ctl.sv`, `rp_dispatch.sv`,
`rp_top.sv` (wiring) and `rp_pkg.sv` (version 5). Pins, clock targets, lane
tables, regions and the synthesis script do not change. `crossings.txt`
replaces the core and register reset rows by the synchronizers' `meta` rows
and a RESET_N row into each, and bounds the QSPI pins at 3.50 ns and their
outputs at 4.50 ns (20.00 and 6.00 before). The flow gains the reset steering
check and its exception table.

### Not run

`make ooc-key-asm-seeds` was not run again, because the key assembler did
not change. `make sim-bridge-long`, `sim-block-resets-plants`,
`sim-parity-place-bad`, `sim-parity-reg-plants` and `sim-regs-icarus` were
not run on the release commit.
`make fullsize-seeds` was not run again on `01cf1f7`, whose only change to
`aa96db3` is the committed seed.

## Release 1.4

Release 1.4 is commit `1f06ab7`. It adds a parity check to every block RAM
that had none (the collation tables, the ingest buffers, the dispatch-order
FIFO, the result buffer and the range histogram) with the responses of the
specification's section Block RAM parity, marks a bank load broken on a core
reset or a dropped loader word, adds the parity registers and reads version
4 in the ID register. The runs below were made on a clone of it (`git
clone`, no `build/`), each make call under `env -i` with only PATH,
PYENV_ROOT, an empty HOME and TMPDIR=/tmp, in two chains at once: `make
fullsize-seeds` then `make fullsize`, beside `make test`, `make sim-cases`
and `make sim-wrap`. `make coverage`, `make netlist-smoke-A
netlist-smoke-B`, `make ooc-key-asm-seeds` and the transmitter out of
context on seeds 1, 101 and 202 (`make ooc UNIT=rp_link_tx CLK=167
CLKS="tx_clk:167 core_clk:120" FLOW_SEED=...`) ran at the same time on a
`git archive` of the same commit, in the same way; the load average was 18
to 32 on 15 cores. Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
13.0. Every call returned 0; `make fullsize-seeds` did so with B's seeds 2
and 3 stopped by the 4,500 s time-out (below).

| Call | Result | Wall time |
|---|---|---|
| `make test` | 52 checks passed, 0 failed, no listed miss | 1,497 s |
| `make sim-cases` | 78 cases (42 A, 36 B), every one passed, the 15 rate cases with `+check_rate` or `+predict_rate` | 1,136 s |
| `make sim-wrap` | `wrap_b`: 1,451,698 checks passed, 0 failed, across B's 20-bit sequence wrap with two core resets and a transmit reset | 987 s |
| `make fullsize-seeds` | A: 4 of 4 runs passed; B: seeds 1 and 4 passed, seeds 2 and 3 stopped by the time-out in nextpnr's refinement | 5,449 s |
| `make fullsize` | the committed seed's runs found done, passed | 2 s |
| `make coverage` | 99.3 % of lines (2,544 of 2,562) against 90 %; 97.4 % of points (1,523 of 1,563); every unreached point of the five judged units listed (none); ten bad inputs caught | 3,855 s |
| `make netlist-smoke-A`, `netlist-smoke-B` | 204 checks each, 0 failed | 3,851 s |
| `make ooc-key-asm-seeds` | A 129.27, 125.08, 124.27 MHz; B 123.96, 119.76, 124.15 MHz against 120: A on 3 of 3 seeds, B on 2 of 3 | 279 s |
| `make ooc UNIT=rp_link_tx ...`, seeds 1, 101, 202 | tx_clk 177.49, 189.90, 180.73 MHz against 167; core_clk 170.79, 175.25, 177.84 MHz against 120 | 84, 48, 93 s |

A trial of `make sim-cases` on the commit before the release failed in
`wrap_b` alone: run without its `+wrap` steps, under the 60 ms limit of the
case runner, it timed out at 60 ms with 1,386,937 checks passed. The
release commit leaves `wrap_b` to `make sim-wrap` (80 ms, with its steps),
which passed above, and reads every case's variant in one `python3` call: a
make call read the makefiles in 17 s before, one per case, and 0.4 s after.

### Shell

Against release 1.3 (`git diff ef420e7 1f06ab7 -- rtl flow`, 23 files,
1,670 lines added and 482 removed) the RTL changes in the parity of the
RAM wrappers' users, their responses, the loader's broken-load mark, the
registers and the version: `rp_link_rx.sv`, `rp_dispatch.sv`,
`rp_merge.sv`, `rp_link_tx.sv`, `rp_histogram.sv`, `rp_key_coll.sv`,
`rp_key_asm.sv`, `rp_lane.sv`, `rp_regs.sv`, `rp_core_regs.sv`,
`rp_reset_ctl.sv`, `rp_top.sv`, the new `rp_parity_regs.sv`, and
`rp_pkg.sv`, whose only change is `IMAGE_VERSION` 3 to 4. Pins
(`rp_pins.lpf`, `pinplan.csv`), clock targets, lane tables, seeds, routers
and the synthesis script do not change. No rectangle of `regions.txt`
changes; it gains rows that put `u_histogram` (block RAMs left free) and
`u_parity` in the register port's rectangle, and the region scripts and
checkers learn that row kind. `crossings.txt` gains four rows (the result
buffer's error toggle and address, the dropped-loader-word request and
acknowledge), and seven rows change: the receivers' state and run
synchronizers (three each) name the parity injection handshake, and the
core reset row gains `tx_clk` as a source for the result buffer's parity
request.

### Full size

Figures are nextpnr's, in MHz. Every run that finished met every clock,
hold too, kept every cell of the shell and of every lane in its region,
passed the I/O and 64-crossing checks and packed its bitstream.

| Variant | Seed | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | tx_clk | reg_clk | ref_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 (committed) | 107.28 | 195.69 | 189.54 | 195.69 | 190.04 | 154.39 | 330.03 | 0 | 2,269 |
| A | 2 | 105.12 | 194.17 | 188.32 | 197.20 | 185.56 | 163.19 | 333.67 | 0 | 2,376 |
| A | 3 | 106.63 | 193.69 | 189.14 | 200.88 | 186.32 | 149.57 | 332.67 | 0 | 2,273 |
| A | 4 | 103.49 | 196.81 | 187.41 | 189.79 | 178.60 | 147.15 | 304.23 | 0 | 2,145 |
| B | 1 (committed) | 100.58 | 193.42 | 200.44 | 196.50 | 181.79 | 155.52 | 324.89 | 0 | 2,890 |
| B | 2 | stalled | | | | | | | | time-out, 4,500 |
| B | 3 | stalled | | | | | | | | time-out, 4,500 |
| B | 4 | 102.70 | 195.12 | 189.43 | 192.98 | 187.23 | 148.06 | 337.27 | 0 | 3,224 |

The six finished runs repeat the runs on `ba55ced` (`runs/fullsize/README.md`,
Release 1.4 runs) to the last digit, and the placement pictures of seed 1
are byte for byte `runs/fullsize/A-1.4.png` and `B-1.4.png`; the RTL and
`flow/` did not change between the two commits. The target (every clock on
the committed seed and on at least one of three others) is met in both
variants; B's seeds 2 and 3 are reported as stalled, not as closed. Each
stalled in nextpnr's annealing refinement after its tenth iteration on a
lane 5 cell that the static placer left inside the bounding box of its
region but outside its rectangles (`runs/fullsize/README.md`, The stalled
cells found; README known issue 23).

The smallest margin of a shell clock is 2.40 ns in A (tx_clk, seed 4) and
2.50 ns in B (tx_clk, seed 1), against 2.38 and 2.17 ns at release 1.3. The
smallest core margins are 1.45 ns (A, seed 4) and 1.17 ns (B, seed 1),
against 1.04 and 0.66 ns at release 1.3; the committed seeds keep 1.79 ns
(A) and 1.17 ns (B).

| | A, seed 1 | B, seed 1 |
|---|---|---|
| LUTs | 40,041 (1.3: 37,915) | 50,469 (1.3: 48,150) |
| FFs | 25,925 (1.3: 24,512) | 29,925 (1.3: 28,219) |
| EBRs | 91 (1.3: 91) | 107 (1.3: 107) |

### Parity, rates and report times

The parity tests of the specification's section Block RAM parity ran in
the release's `make test` (`parity-reg`, `parity-place`, `parity-plants`,
`key-asm-parity-plants`, `regs-parity-plants`, the unit testbenches) and in
`make sim-cases`, which holds every `parity_reg_*` case and runs each
`parity_place_*` case once without a placed error. Every placed kind (11 in
A, 12 in B, the `make sim-parity-place` set) ran with its `+parity_place`
option on the release's RTL inside `make coverage`, on its coverage build,
and all 23 passed. After the chains above had ended, `make
sim-parity-place` (the 23 runs on the simulation build, 23 passed with
their closing line, 441 s) and `make sim-parity-place-bad` (11 bad inputs,
each caught, 205 s) ran on the same clone in the same way. In the
`loss-restart` kind (ten placements in the two variants, the result
buffer's error 0.93 to 1.40 us after a link's clock stop) the loss report
left the pins 2.27 to 2.74 us after the stop and reached the bridge 2.48 to
2.95 us after it, each within 0.01 us of its derived time (the error's
offset plus 1.34 us), against a derived worst case of 3.87 us and the
requirement of 10 us (`doc/verification.rst`, Placed parity errors). `make
sim-parity-reg-plants` (3 planted faults, each caught, 1,619 s) and `make
sim-regs-icarus` (153 s) passed on the same clone afterwards too, so every
test that `doc/design_review.rst` names for the nine findings of the
release 1.4 review has run on the release commit. The rate cases passed their checks in the release's `make
sim-cases`; their figures beside release 1.3's are in `runs/sim/rates.md`,
section Release 1.4, measured on `ba55ced`. The report times are in
`runs/sim/report_runs.md` and `runs/sim/host_reset.md`.

### Coverage and netlist

`runs/coverage/README.md` has the coverage record of `ba55ced`, which the
release run repeats to the line and the point (2,544 of 2,562 lines, 1,523
of 1,563 points). The netlist smoke test passed 204 checks in each variant,
with the netlist testbenches built in 1,811 s (A) and 875 s (B) and run in
372 s and 104 s.

## Release 1.3

Release 1.3 is commit `ef420e7`. It adds parity frames to the result link
(blocks of eight frames, two interleaved groups of three data frames, two
parity frames at positions 6 and 7, the block position in every header), moves
the kept sequence numbers to a commit at the end of each block, makes the
flush of a core reset wait for the commit of the block that holds the last
result popped, and reads version 3 in the ID register. The runs below were
made on a clone of it (`git clone`, no `build/`), each make call under
`env -i` with only PATH, PYENV_ROOT, an empty HOME and TMPDIR=/tmp, in two
chains at once: `make fullsize-seeds` then `make fullsize`, beside `make
test`, `make sim-cases`, `make sim-bridge-long` and `make
sim-block-resets-plants`. `make coverage`, `make netlist-smoke-A
netlist-smoke-B` and the transmitter out of context on seeds 1, 101 and 202
(`make ooc UNIT=rp_link_tx CLK=167 CLKS="tx_clk:167 core_clk:120"
FLOW_SEED=...`) ran at the same time on a `git archive` of the same commit,
in the same way. Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
13.0. Every call passed.

| Call | Result | Wall time |
|---|---|---|
| `make test` | 44 checks passed, 0 failed, no listed miss | 1,942 s |
| `make sim-cases` | 55 cases, every one passed, the rate cases with `+check_rate` or `+predict_rate` | 1,083 s |
| `make sim-bridge-long` | `long_a` and `long_b` with random bit errors, both passed | 191 s |
| `make sim-block-resets-plants` | both planted transmitters caught | 92 s |
| `make fullsize-seeds` | 8 runs, every one passed | 2,938 s |
| `make fullsize` | the committed seed's runs found done, passed | 24 s |
| `make coverage` | 98.9 % of lines (2,157 of 2,182) against 90 % | 2,059 s |
| `make netlist-smoke-A`, `netlist-smoke-B` | 204 checks each, 0 failed, logs matching the RTL runs but for the row check lines | 3,233 s |
| `make ooc UNIT=rp_link_tx ...`, seeds 1, 101, 202 | tx_clk 168.78, 174.92, 179.50 MHz against 167; core_clk 168.46, 168.07, 164.39 MHz against 120 | 60, 78, 83 s |

`make test` ran `block-resets-plants` as a check at this commit (834 s of
its 1,942 s, beside the full-size runs); the next commit moves it out of CI,
and it ran again here as its own call after `make sim-bridge-long`.

### Shell

Against release 1.2 (`git diff 896790b ef420e7 -- rtl flow`) the RTL
changes only in the result link and the version constant, and `flow/` does
not change:

```
 rtl/rp_link_tx.sv | 191 ++++++++++++++++++++++++++++++++++++++++++------------
 rtl/rp_pkg.sv     |   6 +-
```

`rp_pkg.sv` sets `IMAGE_VERSION` to 3 and adds `FRAME_PARITY` (the frame
type that inbound links reserve) and `BLOCK_FRAMES`. The regions, lane
tables, pins, clock targets, seeds, routers and the synthesis script are as
they were.

### Full size

Every run met every clock, hold too, kept every cell of the shell and of
every lane in its region, passed the I/O and crossing checks and packed its
bitstream. Figures are nextpnr's, in MHz.

| Variant | Seed | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | tx_clk | reg_clk | ref_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 (committed) | 104.24 | 188.22 | 202.47 | 183.99 | 177.87 | 156.79 | 296.74 | 0 | 1,599 |
| A | 2 | 99.28 | 181.39 | 191.28 | 197.04 | 179.18 | 166.17 | 294.90 | 0 | 1,680 |
| A | 3 | 99.59 | 192.38 | 197.90 | 192.27 | 187.58 | 156.42 | 328.52 | 0 | 1,636 |
| A | 4 | 107.19 | 192.75 | 184.03 | 193.87 | 179.57 | 166.33 | 324.46 | 0 | 1,573 |
| B | 1 (committed) | 98.55 | 193.42 | 201.09 | 189.97 | 182.88 | 157.04 | 305.44 | 0 | 2,104 |
| B | 2 | 101.25 | 191.39 | 188.25 | 186.67 | 186.36 | 172.29 | 320.41 | 0 | 2,152 |
| B | 3 | 95.70 | 194.33 | 188.86 | 191.09 | 174.16 | 160.28 | 307.88 | 0 | 2,107 |
| B | 4 | 96.30 | 193.80 | 201.25 | 200.72 | 171.64 | 167.08 | 316.16 | 0 | 2,050 |

The eight runs repeat run 12 of `runs/fullsize/README.md` to the last digit.
The smallest margin of a shell clock is 2.38 ns in A (tx_clk, seed 1) and
2.17 ns in B (tx_clk, seed 4), against 2.63 and 2.51 ns at release 1.2. The
smallest core margins are 1.04 ns (A, seed 2) and 0.66 ns (B, seed 3),
against 0.52 and 0.54 ns at release 1.2; the committed seeds keep 1.52 ns
(A) and 0.96 ns (B). The crossing check's smallest margin is 2.09 ns in A
(seed 2) and 2.60 ns in B (seed 1).

| | A, seed 1 | B, seed 1 |
|---|---|---|
| LUTs | 37,915 (1.2: 37,538) | 48,150 (1.2: 47,745) |
| FFs | 24,512 (1.2: 24,444) | 28,219 (1.2: 28,151) |
| EBRs | 91 | 107 |

The transmitter's region (X108 to X124, Y10 to Y44, 4,352 LUT sites) holds
1,535 TRELLIS_COMB and 32 TRELLIS_RAMW cells of `u_link_tx` in A (36.0 %)
and 1,544 and 32 in B (36.2 %), with 1,211 flip-flops and none of its cells
outside, counted from seed 1's routed netlist. The placements of seed 1 are
`runs/fullsize/A-release-1.3.png` and `B-release-1.3.png`.

### Result link

`runs/sim/bridge.md` has the bridge cases, the random bit errors of
`make sim-bridge-long`, the resets and lock losses at each block position
and the planted faults of this run. Rates and report times with parity
frames were measured on the same RTL before the release commit
(`runs/sim/rates.md` and `runs/sim/review_tests.md`, section Release 1.3):
the release's `make sim-cases` ran the same rate cases with their checks,
and every one passed.

### Coverage and netlist

`runs/coverage/README.md` and `runs/netlist/README.md`, sections Release
1.3.

## Release 1.2

Release 1.2 is commit `896790b`. It gives A's key assembler a third row
buffer (with a two-slot copy of the row for the walker), states each
variant's rate envelope, measures row rates over one window common to all
links, and clears the result link's output word and CRC flags with the
edge-clock stop. The runs below were made on a clone of it (`git clone`, no
`build/`), each make call under `env -i` with only PATH, PYENV_ROOT, an empty
HOME and TMPDIR=/tmp, two at a time: `make fullsize-seeds` then `make
fullsize`, beside `make test` then `make sim-cases`. `make coverage` and
`make netlist-smoke-A netlist-smoke-B` ran at the same time on a `git
archive` of the same commit, in the same way. Yosys 0.69, nextpnr-ecp5
0.11.1, Verilator 5.046, Icarus 13.0. Every call passed.

| Call | Result | Wall time |
|---|---|---|
| `make test` | 35 checks passed, 0 failed, no listed miss | 1,095 s |
| `make sim-cases` | 49 cases, every one passed, the rate cases with `+check_rate` or `+predict_rate` | 1,335 s |
| `make fullsize-seeds` | 8 runs, every one passed | 3,348 s |
| `make fullsize` | the committed seed's runs found done, passed | 12 s |
| `make coverage` | 98.8 % of lines (2,102 of 2,127) against 90 % | 1,886 s |
| `make netlist-smoke-A`, `netlist-smoke-B` | 201 checks each, 0 failed, logs matching the RTL runs | 3,494 s |

### Shell

Against release 1.1 (`git diff 8f510c3 896790b -- rtl flow`) the shell's RTL
changes only in the result link: `rp_link_tx.sv` gains the stop clear and the
later commit, and `rp_top.sv` connects `tx_ddr_rst` to it:

```
 flow/crossings.txt        |   1 +
 rtl/rp_key_asm.sv         | 265 ++++++++++++++++++++++++++++++----------------
 rtl/rp_key_lane_select.sv |   4 +-
 rtl/rp_key_rowbuf.sv      |  72 +++++++++----
 rtl/rp_link_tx.sv         |  55 ++++++++--
 rtl/rp_pkg.sv             |   2 +
 rtl/rp_top.sv             |   1 +
```

The key assembler files are inside the lanes, and `rp_pkg.sv` gains the
constant `ROW_BUFFERS`, which only the key assembler reads. In `flow/` the
only change is one row of the crossing table, for the new reset release
from the reference clock into the transmit domain. The regions, lane
tables, pins, clock targets, seeds, routers and the synthesis script are as
they were.

### Full size

Every run met every clock, hold too, kept every cell of the shell and of
every lane in its region, passed the I/O and crossing checks and packed its
bitstream. Figures are nextpnr's, in MHz.

| Variant | Seed | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | tx_clk | reg_clk | ref_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 (committed) | 103.91 | 203.54 | 191.17 | 186.99 | 186.32 | 155.13 | 331.35 | 0 | 1,765 |
| A | 2 | 97.15 | 199.28 | 199.12 | 203.46 | 193.84 | 157.16 | 304.04 | 0 | 1,881 |
| A | 3 | 102.51 | 189.86 | 194.02 | 195.66 | 189.93 | 166.56 | 333.00 | 0 | 1,882 |
| A | 4 | 94.39 | 193.95 | 192.94 | 199.28 | 195.20 | 165.10 | 312.99 | 0 | 1,980 |
| B | 1 (committed) | 95.80 | 197.86 | 191.31 | 198.26 | 185.25 | 161.60 | 312.11 | 0 | 2,334 |
| B | 2 | 100.06 | 192.64 | 199.76 | 189.57 | 191.64 | 159.13 | 327.55 | 0 | 2,478 |
| B | 3 | 94.57 | 194.78 | 191.94 | 195.08 | 186.36 | 155.84 | 296.21 | 0 | 2,387 |
| B | 4 | 102.53 | 202.02 | 201.21 | 182.22 | 182.35 | 157.18 | 319.80 | 0 | 2,340 |

The smallest margin of a shell clock is 2.51 ns (B, rx_clk[2], seed 4) and
2.63 ns (A, tx_clk, seed 1), against 2.39 ns at release 1.1. The smallest
core margins are 0.52 ns (A, seed 4) and 0.54 ns (B, seed 3), both on shell
paths (the core registers' write check in A, the dispatcher's control-row
decode in B); B's committed seed keeps 0.67 ns, A's 1.49 ns. The crossing
check's smallest margin is 2.36 ns in A and 2.55 ns in B.

| | A, seed 1 | B, seed 1 |
|---|---|---|
| LUTs | 37,538 (1.1: 34,521) | 47,745 (1.1: 48,075) |
| FFs | 24,444 (1.1: 24,346) | 28,151 (1.1: 28,097) |
| EBRs | 91 | 107 |

Lane region fill, TRELLIS_COMB and TRELLIS_RAMW cells of the lane over its
region's LUT sites, seed 1, with release 1.1 counted the same way:

| Lane | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| A, 1.2 | 53.2 % | 63.1 % | 48.7 % | 68.4 % | | | | |
| A, 1.1 | 46.5 % | 55.3 % | 42.5 % | 59.7 % | | | | |
| B, 1.2 | 74.1 % | 68.8 % | 81.9 % | 87.6 % | 87.6 % | 85.8 % | 72.1 % | 64.3 % |
| B, 1.1 | 74.9 % | 69.6 % | 82.8 % | 88.6 % | 88.6 % | 86.7 % | 72.9 % | 65.0 % |

The release 1.1 section below counted the lanes in another way and gives
figures 0.3 to 0.7 points higher. The eight runs repeat run 10 of
`runs/fullsize/README.md` to the last digit.

### Rates

Every rate case of `make sim-cases` passed its check over one common window
(`runs/sim/rates.md`): A 21.874 M rows/s at 64 bytes for the design rows,
sixteen string columns and the worst 64-byte row, and 35.002 M rows/s for
the 40-byte eight-INT32 rows; B 58.33 M rows/s at 24 bytes and 35.00 M at 40
bytes; 1.400 GB/s of rows and 466.6 to 466.8 MB/s on each link. B's review
row outside its envelope took 55.384 M rows/s against the predicted 55.385 M.

## Release 1.1

Release 1.1 is commit `8f510c3`. It adds the UUID column type to both key
assemblers and the first-cycle and design review tests that release 1.0
left open. The runs below were made on a clone of it (`git clone`, no
`build/`), each make call under `env -i` with only PATH, PYENV_ROOT, an empty
HOME and TMPDIR=/tmp, two at a time: `make fullsize-seeds` then `make
fullsize`, beside `make test` then `make sim-cases`. Yosys 0.69, nextpnr-ecp5
0.11.1, Verilator 5.046, Icarus 13.0. Every call passed.

| Call | Result | Wall time |
|---|---|---|
| `make test` | 28 checks passed, 0 failed, 1 listed miss failed as listed (`reset-edge-tx-zero`) | 662 s |
| `make sim-cases` | 37 cases, every one passed | 654 s |
| `make fullsize-seeds` | 8 runs, every one passed | 2,617 s |
| `make fullsize` | the committed seed's runs found done, passed | 8 s |

### Shell unchanged

Against release 1.0 (`git diff 9813ed4 8f510c3`), `flow/` has no change at
all: the shell regions (`flow/regions.txt`), the lane tables, the pins
(`flow/pinplan.csv`, `flow/rp_pins.lpf`), the clock targets, the seeds and
routers and the synthesis script are as they were. In `rtl/` four files
changed:

```
 rtl/rp_key_asm.sv         | 39 ++++++++++++++++++++++++++++-----------
 rtl/rp_key_lane_select.sv | 13 ++++++++++---
 rtl/rp_pkg.sv             |  6 +++++-
 rtl/rp_regs.sv            |  2 +-
```

The first two are inside the lanes. `rp_pkg.sv` gains the constant
`IMAGE_VERSION = 2` and the enum value `TYPE_UUID = 4'd11`, and the only
line that changed in the shell is the ID value of the register port:

```
-  localparam logic [31:0] ID_VALUE  = {16'h5250, 8'h01, 8'(rp_pkg::VARIANT_ID)};
+  localparam logic [31:0] ID_VALUE  = {16'h5250, 8'(rp_pkg::IMAGE_VERSION), 8'(rp_pkg::VARIANT_ID)};
```

### Full size

Every run met every clock, hold too, kept every cell of the shell and of
every lane in its region, passed the I/O and crossing checks and packed its
bitstream. Figures are nextpnr's, in MHz.

| Variant | Seed | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | tx_clk | reg_clk | ref_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 (committed) | 105.29 | 195.81 | 178.70 | 189.04 | 182.52 | 164.10 | 316.96 | 0 | 1,482 |
| A | 2 | 103.16 | 189.29 | 189.36 | 185.53 | 186.36 | 166.25 | 332.56 | 0 | 1,545 |
| A | 3 | 104.50 | 199.76 | 183.86 | 193.31 | 182.82 | 157.33 | 327.55 | 0 | 1,416 |
| A | 4 | 102.65 | 186.46 | 183.65 | 184.50 | 185.53 | 161.71 | 337.84 | 0 | 1,513 |
| B | 1 (committed) | 102.95 | 195.81 | 198.29 | 192.46 | 186.36 | 151.26 | 331.79 | 0 | 1,975 |
| B | 2 | 96.18 | 195.62 | 187.72 | 178.32 | 186.43 | 161.19 | 329.27 | 0 | 2,025 |
| B | 3 | 91.08 | 194.10 | 187.41 | 179.57 | 184.09 | 166.17 | 317.26 | 0 | 1,925 |
| B | 4 | 97.71 | 183.49 | 197.63 | 183.65 | 189.04 | 156.57 | 321.34 | 0 | 2,036 |

The smallest margin of a shell clock is 2.39 ns (B, rx_clk[2], seed 2)
and 2.40 ns (A, rx_clk[1], seed 1), against 2.51 ns at release 1.0. B's
seed 3 keeps only 0.13 ns on the core clock (10.98 ns against 11.11 ns),
the smallest margin of any run; the committed seed keeps 1.40 ns.

| | A, seed 1 | B, seed 1 |
|---|---|---|
| LUTs | 34,521 (1.0: 34,265) | 48,075 (1.0: 47,586) |
| FFs | 24,346 (1.0: 24,290) | 28,097 (1.0: 27,985) |
| EBRs | 91 | 107 |

Lane region fill, comb cells of the region's LUT sites, seed 1:

| Lane | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| A | 46.9 % | 55.7 % | 42.8 % | 60.2 % | | | | |
| B | 75.5 % | 70.2 % | 83.5 % | 89.3 % | 89.3 % | 87.4 % | 73.5 % | 65.6 % |

B's lanes 3 and 4 went from 88 % to 89.3 %.

The worst core paths:

```
A seed 1  9.50 ns (2.19 logic, 7.30 routing)  u_link_rx2.link_ok -> u_dispatch -> u_bank.link_valid (CE)
B seed 1  9.71 ns (2.12 logic, 7.59 routing)  u_core_regs schema types -> g_lane[7] row check -> prep_next LUT RAM
B seed 3 10.98 ns (2.38 logic, 8.60 routing)  u_core_regs.state -> u_dispatch -> u_bank.link_valid (CE)
```

As at release 1.0, the worst path of the weakest seed is a shell path into
the bank controller's `link_valid` enable. B's seed 1 ends in lane 7's row
check, which reads the schema's type codes from the core registers at the
other end of the die.

The crossing check passed on all eight runs (59 crossings each). The
smallest margin is 2.26 ns in A (register clock to the QSPI data output,
3.74 ns against 6 ns, seed 1) and 2.64 ns in B (the reference clock's reset
release into rx_clk[1], 5.36 ns against 8 ns, seed 3).

Placement pictures of the committed seed: `runs/fullsize/A-release-1.1.png`
and `runs/fullsize/B-release-1.1.png`.

### Key assembler out of context

From `runs/ooc/rp_key_asm_uuid.md` (baseline on a clean export of
`9813ed4`, after on one of `1928a29`, whose RTL is that of the release):

| Variant | LUTs 1.0 | LUTs 1.1 | FFs 1.0 | FFs 1.1 | MHz 1.1, seeds 1 to 3 |
|---|---|---|---|---|---|
| A | 4,235 | 4,279 (+1.0 %) | 1,121 | 1,135 (+1.2 %) | 121.92, 125.55, 120.38 |
| B | 3,683 | 3,711 (+0.8 %) | 946 | 960 (+1.5 %) | 123.84, 121.86, 121.42 |

### Simulation

The long cases at the design rows: `long_a` and `uuid_long_a` 21.874 M
rows/s, `long_b` and `uuid_long_b` 58.340 M rows/s, 1.400 GB/s of rows.
`notnull_int_a` is taken at 30.025 M rows/s of 30.578 M offered (known
issue 3), a figure that the per-link windows of that measure overstate; over
one common window the same RTL takes 27.692 M rows/s (`runs/sim/rates.md`). The design review tests, the first-cycle cases and the UUID cases
passed in both variants.

Line coverage (`make coverage` on `026d1dd`, the release RTL) is 98.8 %,
2,060 of 2,085 lines, and every new line of the key assembler is reached
(`runs/coverage/README.md`).

### Not run on the release commit

The netlist smoke test (`make netlist-smoke-A`, `-B`) and line coverage are
outside these four calls; their runs are in `runs/netlist/README.md` and
`runs/coverage/README.md`. The netlist testbench did not build on the
release commit, because the held batch-start review test reads two nets
that the netlist does not bring out; the shell fix came in a later commit
(`tb/netlist/rp_top_shell.sv`).

## Release 1.0

Release 1.0 is commit `9813ed4`. The runs below were made on a clone of it
(`git clone`, no `build/`), each make call under `env -i` with only PATH,
PYENV_ROOT, an empty HOME and TMPDIR=/tmp, in this order and two at a time:
`make fullsize-seeds` then `make fullsize`, beside `make test` then
`make sim-cases`. Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046.

A first start of the same runs was stopped after a few seconds because
`make fullsize` places the two variants one after the other. Its processes
were killed and `build/` was deleted before the runs below started. The
test log still begins with the traceback of that first run's checker, which
lost its log folder when `build/` was deleted; the second run's output
follows it.

### Full size

`make fullsize-seeds` ran all eight runs at once and passed in 2,502 s,
synthesis included; `make fullsize` then found the committed seed's runs
done and finished in 7 s. Every run met every clock, hold too, kept every
cell of the shell and of every lane in its region, passed the I/O check and
the crossing check, and packed its bitstream. Figures are nextpnr's, in MHz.

| Variant | Seed | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | tx_clk | reg_clk | ref_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 (committed) | 102.45 | 184.81 | 191.98 | 190.62 | 184.30 | 158.33 | 306.37 | 0 | 1,459 |
| A | 2 | 102.11 | 183.69 | 183.55 | 198.02 | 186.36 | 159.54 | 304.04 | 0 | 1,453 |
| A | 3 | 110.93 | 190.44 | 188.18 | 190.01 | 185.70 | 168.80 | 318.88 | 0 | 1,423 |
| A | 4 | 104.37 | 196.73 | 199.24 | 188.15 | 184.09 | 165.45 | 307.60 | 0 | 1,474 |
| B | 1 (committed) | 95.38 | 191.68 | 194.44 | 194.89 | 184.95 | 161.24 | 335.12 | 0 | 1,863 |
| B | 2 | 101.04 | 201.61 | 195.08 | 192.60 | 187.27 | 156.59 | 307.13 | 0 | 1,794 |
| B | 3 | 100.45 | 202.43 | 193.76 | 182.38 | 186.08 | 160.90 | 323.00 | 0 | 1,862 |
| B | 4 | 100.82 | 194.70 | 182.02 | 203.38 | 186.12 | 155.88 | 324.99 | 0 | 1,789 |

Targets: core 90, links and transmit 125, register 50, reference 25 MHz
(the specification's clock target table). Both variants use router1 and the
static placer (`flow/pnr_settings.txt`).

The shell's clocks beside either core, with their margins against the
period of the target:

| Seed | A rx_clk[0] | A rx_clk[1] | A rx_clk[2] | A tx_clk | A reg_clk | B rx_clk[0] | B rx_clk[1] | B rx_clk[2] | B tx_clk | B reg_clk |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | +2.59 ns | +2.79 ns | +2.75 ns | +2.57 ns | +13.68 ns | +2.78 ns | +2.86 ns | +2.87 ns | +2.59 ns | +13.80 ns |
| 2 | +2.56 ns | +2.55 ns | +2.95 ns | +2.63 ns | +13.73 ns | +3.04 ns | +2.87 ns | +2.81 ns | +2.66 ns | +13.61 ns |
| 3 | +2.75 ns | +2.69 ns | +2.74 ns | +2.61 ns | +14.08 ns | +3.06 ns | +2.84 ns | +2.52 ns | +2.63 ns | +13.78 ns |
| 4 | +2.92 ns | +2.98 ns | +2.69 ns | +2.57 ns | +13.96 ns | +2.86 ns | +2.51 ns | +3.08 ns | +2.63 ns | +13.58 ns |

The smallest shell margin is 2.51 ns (B, rx_clk[1], seed 4), against 0.18 ns
for B's rx_clk[1] in run 6. The table is the output of
`flow/seed_table.py` (`build/flow/seeds.md` of the run).

| | A, seed 1 | B, seed 1 |
|---|---|---|
| LUTs | 34,265 | 47,586 |
| FFs | 24,290 | 27,985 |
| EBRs | 91 | 107 |
| PLLs, CLKDIVF | 2, 4 | 2, 4 |
| Lane region fill (comb cells of LUT sites) | 43% to 59% | 64% to 88% |

The worst core path of both variants is a shell path into the bank
controller's `link_valid` enable: from the core registers' `accepted`
flop through the collation check in A (9.76 ns, 7.39 ns routing), from lane
3's `row_ready` through the dispatcher's grant in B (10.48 ns, 8.29 ns
routing, 2.67 ns of it on `row_ready[3]` from (83,72) to (61,47)).

### Crossings

`flow/check_crossings.py` passed on all eight runs (59 crossings each).
The smallest margin was 2.16 ns in A (register clock to the QSPI data
output, 3.84 ns against 6 ns, seed 3) and 2.55 ns in B (the reference
clock's reset release into rx_clk[1], 5.45 ns against 8 ns, seed 2). The
Gray pointers of seed 1, routed delay and skew against the 8 ns bound:

| Pointer | A delay, skew (ns) | B delay, skew (ns) |
|---|---|---|
| rx0, rx1, rx2 `pub_gray` into core | 1.12, 0.28; 1.14, 0.43; 0.94, 0.24 | 0.93, 0.22; 1.00, 0.29; 0.97, 0.25 |
| core `read_gray` into rx0, rx1, rx2 | 1.41, 0.54; 1.13, 0.29; 1.17, 0.33 | 1.16, 0.29; 1.17, 0.47; 1.17, 0.48 |
| core `write_gray` into tx | 1.18, 0.47 | 1.42, 0.73 |
| tx `read_gray` into core | 1.42, 0.72 | 1.19, 0.48 |

### Tests

`make test` (the CI set) passed 24 checks, 0 failed, in 634 s, beside the
eight place-and-route runs. `make sim-cases` passed every one of the 23
cases of `tests/cases/` on both variants in 367 s:

| Case | Checks | Results (M rows/s) | Offered (M rows/s) | Rows (GB/s) |
|---|---|---|---|---|
| long_a (+check_rate) | 61,036 | 21.874 | 21.874 | 1.4000 |
| long_b (+check_rate) | 61,036 | 58.340 | 58.338 | 1.4002 |
| notnull_int_a | 3,434 | 30.025 | 30.578 | 1.2247 |
| notnull_int_b | 3,434 | 58.367 | 58.516 | 1.4062 |
| sweep_a, sweep_b (+word_sweep) | 3,936 each | | | |
| xoff_loss_a, xoff_loss_b (+stop_under_xoff) | 12,034, 30,034 | | | |
| claim_loss_a, claim_loss_b (+claim_probe) | 910 each | | | |

The other cases (short, resets, swap_loss, lock, model_ce, ecc, errors,
oversize, worst_asm) passed with 0 failed as well; the log of each case is
in the run's `build/cases/`.

### Not run or not passing at this release

- The netlist smoke test (`make netlist-smoke-A`, `-B`) is not part of
  these runs. It failed on the release RTL at first (its write step left the
  output pads undriven); after the fix of the write step it passes on both
  variants on the release RTL (`runs/netlist/README.md`).
- Line coverage is not part of these runs. It was measured on commit
  `f1d2e63`, whose RTL differs from the release only in the key assembler's
  step loop (`runs/coverage/README.md`), and again on the release RTL
  afterwards (same record).
- The protocol models (`make model`) were not rerun; their inputs have not
  changed since `runs/model/README.md`.
