# Full-size runs

Each run is `make pnr-A` or `make pnr-B` (Yosys `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11 `--85k --package CABGA381 --speed 8 --placer static`,
regions from `flow/regions.txt`, then `flow/check_timing.py` and
`flow/check_regions.py`). Figures are nextpnr's own, after routing.

## Run 1: variant A, seed 1, first full design

The whole design placed and routed in 1,753 s, and every clock but the core
clock met its target. The core clock reached 42.95 MHz against 90 MHz.
Fifteen shell cells ended outside their regions.

| Resource | Used | Device |
|---|---|---|
| LUTs (TRELLIS_COMB) | 39,990 | 83,640 |
| FFs | 25,747 | 83,640 |
| EBRs | 91 | 208 |
| PLLs | 2 | 4 |
| CLKDIVF | 4 | 4 |

| Clock | Achieved (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 42.95 | 90 (missed) |
| rx_clk[0] | 153.19 | 125 |
| rx_clk[1] | 161.92 | 125 |
| rx_clk[2] | 167.73 | 125 |
| tx_clk | 150.94 | 125 |
| reg_clk | 156.18 | 50 |
| ref_clk | 329.06 | 25 |

No hold violations were reported. nextpnr listed 23 cross-domain paths, the
longest 7.88 ns (reference clock to rx_clk[1], the reset release of the
receive edge clock).

The core path starts at the ingest buffer's EBR output and ends in the
dispatcher's grant:

    clk-to-q  4.10  4.10 Source u_link_rx0.u_even.mem.0.0.DOA4
    routing   2.74  6.84 Net head_data[4] (17,22) -> (48,36)
    logic     0.35  7.20 Source u_dispatch.grant_..._CCU2C  (rp_dispatch.sv:104)
    ...
    total    23.3 ns

The EBR is read without its output register, its data crosses half the die
to the dispatcher, and the dispatcher computes the row's unit count,
compares it with the published count and arbitrates in the same cycle.
Fix for the next run: register the head unit at the receiver's core-side
boundary (the EBR output register plus a show-ahead stage) and let the
dispatcher arbitrate on a registered "row complete" flag per link.

Region check: one EBR of each of `u_link_rx1` and `u_link_rx2` was placed
at (28,70) and (87,70) although free EBR sites exist inside their regions,
one synchronizer flop of `u_link_tx` sat one column outside, and 12 of
2,012 `u_dispatch` cells sat one or two columns outside. The cells escape in
the placer's final annealing, which swaps an unconstrained cell onto a
region cell's site without checking the region; `regions.md` has the cause
and the pre-route fixup that now moves strays back.



## Run 2: variant A, seed 1, dispatcher with prefetch

The dispatcher now prefetches two units per link and arbitrates on
registered completeness flags. Place and route took 1,255 s. Every clock
but the core clock met; the core clock reached 51.51 MHz. This run had no
region fixup yet.

| Clock | Run 1 (MHz) | Run 2 (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 42.95 | 51.51 | 90 (missed) |
| rx_clk[0] | 153.19 | 178.89 | 125 |
| rx_clk[1] | 161.92 | 186.15 | 125 |
| rx_clk[2] | 167.73 | 177.90 | 125 |
| tx_clk | 150.94 | 174.31 | 125 |
| reg_clk | 156.18 | 163.75 | 50 |

The critical path, 19.41 ns, ran through five units:

    clk-to-q  0.40  0.40 Source core_rst_TRELLIS_FF_Q.Q
    routing   5.36  5.75 Net core_rst (105,19) -> (13,51)
    logic           6.78 u_link_rx1.link_ok_LUT4_Z.F
    routing   1.90  8.68 Net link_ok[1] (13,51) -> (53,51)
    logic          12.85 u_dispatch.batch_bank_LUT4_Z.F   (grant)
    routing   1.62 14.48 Net batch_bank (57,45) -> (86,45)
    logic          15.66 (bank controller write_accept)
    ...
    setup     0.00 19.41 u_core_regs.g_schema[0].types_TRELLIS_FF_Q_29.CE

A scan of every unit for inputs that reach an output without a flop found
these through-paths: the receiver's `link_ok` from `core_rst` and
`soft_rst`; the dispatcher's outputs from `link_ok`, `head_valid`, `loss`,
`row_ready`, `order_full` and `bank_loading`; the bank controller's
`write_accept` from `batch_start`, `batch_bank` and `write_check`; and the
merge's pops from the lanes' `res_valid` and the result link's `res_full`.
The fix for run 3: `link_ok` becomes a register, the core registers write a
cycle after the bank controller answers, and the bank controller and the
core registers are placed beside the dispatcher.



## Run 3: variant A, seed 1, registered link_ok and bank write

With `link_ok` registered, the core registers writing a cycle after the bank
check and the bank controller beside the dispatcher, the core clock reached
78.35 MHz (router1). The critical path, 12.76 ns, now started at the ingest
EBR's unregistered output:

    clk-to-q  4.10  4.10 Source u_link_rx2.u_even.mem.0.0.DOA6
    routing   2.67  6.77 Net head_data[134] (109,70) -> (75,56)
    logic          10.21 u_dispatch.g_ahead[2].size_in_LUT4_Z_3.F
    setup          12.76 u_dispatch.g_ahead[2].whole1_TRELLIS_FF_Q.DI

Fix for run 4: the receiver's head now comes from a four-entry register
queue fed one unit ahead of the RAM.

## Run 4: both variants, seed 1, registered head; router1 against router2

Variant A was routed twice from one placement flow, once with each router.
Variant B was routed with router2 only, because router1 had not converged on
it in run 2. The region fixup held every shell cell in its region in all
three, and the I/O check passed.

| Run | LUTs | FFs | EBRs | core_clk | rx_clk[0..2] | tx_clk | reg_clk | Wall |
|---|---|---|---|---|---|---|---|---|
| A, router1 | 37,505 | 25,638 | 91 | 84.40 | 187.2, 185.6, 187.7 | 179.2 | 169.2 | 1,089 s |
| A, router2 | 37,505 | 25,638 | 91 | 75.53 | 159.5, 159.9, 135.5 | 156.3 | 136.5 | 1,040 s |
| B, router2 | 53,426 | 29,641 | 107 | 67.01 | 159.8, 167.7, **122.1** | 150.2 | 121.9 | 1,018 s |

Clock figures are MHz against 90 (core), 125 (link and transmit) and 50
(register). No hold violation was reported in any run. router1 gave A the
better timing; router2 let B finish routing, but B's rx_clk[2] missed
125 MHz by 2.9 MHz.

The core path is the same in both variants: a lane's combinational
`row_ready` into the dispatcher's grant, out as `batch_start` and
`batch_bank`, through the bank controller's `write_accept` and into the core
registers' `accepted` flop (11.85 ns in A, 14.92 ns in B, where the lanes lie
further from the dispatcher):

    clk-to-q  0.40  0.40 Source g_lane[7].u_lane.row_ready_..._TRELLIS_FF_Q.Q
    routing   2.10  2.50 (34,32) -> (26,64)
    routing   2.40  5.08 Net row_ready[6] (26,64) -> (56,47)
    logic           9.31 u_dispatch.started_LUT4_Z.F
    routing   1.29 11.70 Net batch_bank (59,50) -> (69,50)
    logic          13.84 u_bank.write_accept_LUT4_Z.F
    setup          14.92 u_core_regs.accepted_TRELLIS_FF_DI.DI

Fix for run 5: the lane registers `row_ready`. Its later fall is safe because
only the dispatcher fills a buffer, its first write lands two cycles after
the start and the rotation cannot return to the lane sooner; the top-level
testbench asserts that no row starts into a full buffer. The same-cycle rule
between a batch-start and a loader write keeps the rest of this path; making
that rule registered would change the bank protocol that the bank ownership
model checks, and is the next step if the path still limits.




## Run 5: variant A closes

With the lane's `row_ready` registered, variant A (router1, seed 1) met every
clock with no hold violation, kept the shell in its regions, passed the I/O
check and packed its bitstream. Place and route took 1,016 s.

| Resource | Used | Device |
|---|---|---|
| LUTs | 37,518 | 83,640 |
| FFs | 25,642 | 83,640 |
| EBRs | 91 | 208 |
| PLLs | 2 | 4 |
| CLKDIVF | 4 | 4 |

| Clock | Achieved (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 93.46 | 90 |
| rx_clk[0] | 187.16 | 125 |
| rx_clk[1] | 172.38 | 125 |
| rx_clk[2] | 188.57 | 125 |
| tx_clk | 170.01 | 125 |
| reg_clk | 157.68 | 50 |
| ref_clk | 330.03 | 25 |

The core margin is 0.4 ns. The path is the one of run 4 without the lane's
logic: the receiver's registered `link_ok` across the die into the
dispatcher's grant, `batch_bank`, the bank controller's write check and the
core registers' `accepted` flop (10.70 ns). This run still had the old
same-cycle rule; the change that lets a loader check hold the batch-start
removes the write check from the path and is in run 6.



## Run 6: both variants on the final RTL

The loader check now holds a batch-start instead of the reverse, so the bank
controller answers from registered state. RTL of commit `2d6bcda`, seed 1,
variant A with router1 and variant B with router2 (router1 had not finished
routing B after 1,800 s in a run beside run 5 and was stopped).

| | A | B |
|---|---|---|
| LUTs | 37,440 | 53,470 |
| FFs | 25,642 | 29,649 |
| EBRs | 91 | 107 |
| PLLs, CLKDIVF | 2, 4 | 2, 4 |
| core_clk (90) | **90.20** | 78.85 (missed) |
| rx_clk[0] (125) | 183.02 | 160.90 |
| rx_clk[1] (125) | 186.29 | 127.86 |
| rx_clk[2] (125) | 190.62 | 168.35 |
| tx_clk (125) | 180.57 | 163.75 |
| reg_clk (50) | 155.88 | 132.80 |
| ref_clk (25) | 318.17 | 291.63 |
| hold violations | 0 | 0 |
| regions, I/O check | pass, pass | pass, pass |
| wall time | 1,311 s | 1,349 s |

Variant A meets every clock on the final RTL, with 0.02 ns of core margin on
this seed (run 5, one change earlier, reached 93.46 MHz). Its core path now
runs from a receiver's `link_ok` across the die into the dispatcher and on to
the receiver's XOFF enable (11.09 ns).

Variant B misses the core clock. Its path has left the shell and lies inside
one lane's key assembler, the walker's length-prefix loop, whose cells were
spread over 35 columns:

    clk-to-q  0.40  0.40 Source g_lane[4].u_lane.u_key_asm.walk_buf_..._FF.Q
    routing   4.07  4.46 (68,33) -> (35,39)
    logic           4.64 ...u_rowbuf.g_walk[1].walk_even.0.8$DPRAM_COMB2.F
    logic           7.61 ...u_key_asm.prefix_length_LUT4_Z_4.F
    routing   2.45 10.06 Net prefix_length[2] (33,35) -> (69,32)
    setup          12.68 ...u_key_asm.walk_far_TRELLIS_FF_Q_7.DI

Of its 12.68 ns, 8.3 ns is routing. Three changes, each aimed at the path
that limited the run before, took B's core clock from 67.01 MHz (run 4) to
69.25 MHz (run 5, router2) and 78.85 MHz (run 6). The next step is a
floorplan of the lanes themselves, each lane in a rectangle along an EBR row
beside its collation and splitter RAMs, which the plan calls for and which
is not built yet; the shell's regions already hold.

B's rx_clk[1] met with 0.18 ns to spare; router2 routes B's link paths
through congested wires (4 ns of routing on one net in run 4).

![placement of variant A, run 6](A-run6.png)
![placement of variant B, run 6](B-run6.png)


## Run 7: lane floorplan, cut key assembler, credit link to the merge

From here on every run reads its seed, router and lane table from
`flow/pnr_settings.txt`, and regions are checked with the lane tables too.
The RTL adds the cut key assembler (B's key assembler from 4,457 to 3,628
LUTs out of context), the result sender and credit queue between lanes and
merge, and the receiver's precomputed pop; synthesis keeps every lane as its
own level. The floorplan was reviewed first (design review findings 21 to
25). Seed 1 of both variants, from a snapshot of the work tree after commit
`b9f7583`; B was routed once with each router from one synthesized netlist.

| | A, router1 | B, router1 | B, router2 |
|---|---|---|---|
| LUTs, FFs, EBRs | 34,304, 24,369, 91 | 47,407, 28,144, 107 | same netlist |
| core_clk (90) | **90.14** | 88.41 (missed) | see below |
| rx_clk[0..2] (125) | 196.85, 183.72, 193.95 | 188.54, 195.81, 195.89 | |
| tx_clk (125) | 181.65 | 173.52 | |
| reg_clk (50) | 165.45 | 165.10 | |
| hold violations | 0 | 0 | |
| regions, I/O check | pass, pass | pass, pass | |
| wall time | 1,408 s | 2,207 s | |

Every lane stayed in its region and no cell needed the pre-route fixup.
B's lanes filled 70% to 87% of their LUT sites, A's 44% to 59%:

    regions: g_lane[3] -> (79,70)-(107,93), TRELLIS_COMB 4463/5104, TRELLIS_FF 2550/5104, DP16KD 12/26
    regions: g_lane[5] -> (72,25)-(107,35) + (79,36)-(107,45) + (107,2)-(107,24) + (80,22)-(106,22) ebr, TRELLIS_COMB 4481/5368, ...

The floorplan moved B's core clock from 78.85 to 88.41 MHz. router1, which
had not finished routing B in runs 2 and 6, finished in 2,207 s on the
smaller, floorplanned netlist. B's worst path is still a walker loop, now in
lane 5, but its length is a placement fault of the region: the placer put
one LUT of the loop in the one-column strip at x = 107 that joined the lane's
rectangle to the die's top edge, 23 rows from the rest of the loop.

    routing  2.99  6.13 Net ...prefix_length_LUT4_Z_6_D[1] (79,27) -> (107,4)
    logic  0.18  6.31 Source ...prefix_length_LUT4_Z_6.F
    routing  2.56  8.88 Net ...prefix_length[1] (107,4) -> (88,27)
    setup  0.00 11.31 Source g_lane[5]...u_lane_select.select_TRELLIS_FF_Q_8.DI
    2.16 ns logic, 9.15 ns routing

A meets every clock again on the new RTL, with 0.02 ns of core margin. Its
worst path is now the result link's `res_full` at the right edge, through
the merge's `res_we` in the centre and back into the result buffer's write
pointer and full compare (11.09 ns, 7.98 of it routing).

Fixes for run 8: the strip at x = 107 is dropped from lane 5 of B and lane 3
of A; the transmitter's write pointer and `res_full` are computed for both
outcomes of a write from registers, so that the merge's late `res_we` only
selects (proved equal to the previous transmitter); B routes with router1.

![placement of variant B, run 7](B-run7.png)


## Run 8: both variants close on seeds 1 and 2

Commit `1a30ea6` (B routed with router1, the strips at x = 107 dropped), run
from an export of the commit, four runs at once. The key assembler is the
cut of run 7; the step-loop change of `eeb888b` came later.

| Variant | Seed | core_clk | rx_clk[0..2] | tx_clk | reg_clk | Hold | Regions, I/O, crossings | Wall |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 99.10 | 189.61, 186.53, 187.44 | 190.99 | 154.20 | 0 | pass | 1,604 s |
| A | 2 | 98.76 | 185.74, 193.35, 197.90 | 182.05 | 162.26 | 0 | pass | 1,761 s |
| B | 1 | 96.55 | 195.05, 195.92, 191.83 | 183.69 | 168.98 | 0 | pass | 2,177 s |
| B | 2 | 94.03 | 188.36, 185.05, 188.22 | 186.57 | 159.72 | 0 | pass | 2,200 s |

Targets are 90 MHz (core), 125 MHz (links and transmit) and 50 MHz
(register). Every run met every clock with no hold violation, kept every
cell in its region, passed the I/O check and the crossing check (59
crossings), and packed its bitstream. A uses 34,251 LUTs, 24,370 FFs and 91
EBRs; B 47,460 LUTs, 28,145 FFs and 107 EBRs.

The transmitter change took A's core clock from 90.14 to 99.10 MHz, and
B's lane 5 without the strip took B from 88.41 to 96.55 MHz. The worst core
path of both variants is now in the shell's centre: a receiver's registered
`link_ok` at the right edge into the dispatcher's grant, `batch_start` and
the bank controller's `link_valid` enable (10.09 ns in A seed 1, 10.64 ns in
B seed 2, 8.4 ns of it routing):

    clk-to-q  0.40  0.40 Source u_link_rx2.link_ok_TRELLIS_FF_Q.Q
    routing   2.14  2.53 Net link_ok[2] (108,57) -> (69,53)
    ...
    setup     0.00 10.64 Source u_bank.link_valid_TRELLIS_FF_Q_2.CE

Lane 5 of B had exactly its 12 EBR sites left after the strip was dropped
(`DP16KD 12/12` in the region log); the site at (107,22) was given back as
an EBR-only row before the release runs.

Router choice: router1 for both variants. It gave A the better timing in
run 4 (84.40 against 75.53 MHz from one placement), and on the floorplanned
B it finished in about 2,200 s, while router2 on run 7's B netlist still had
2,352 overused wires after 57 iterations and 50 minutes and was stopped.
A B run on seed 2 in run 7 sat in the placer's refinement for 40 minutes
without progress and was stopped; the flow now ends a run after 75 minutes.


## Release runs: both variants close on four seeds

Commit `9813ed4` (the step-loop change of the key assembler, B's lane 5 with
its thirteenth EBR site), from a clean clone with no environment settings,
`make fullsize-seeds`: all eight runs met every clock with no hold violation
and passed the region, I/O and crossing checks (`runs/release/README.md`).

| Variant | core_clk on seeds 1, 2, 3, 4 (MHz, target 90) | Smallest shell margin |
|---|---|---|
| A | 102.45, 102.11, 110.93, 104.37 | 2.55 ns (rx_clk[1], seed 2) |
| B | 95.38, 101.04, 100.45, 100.82 | 2.51 ns (rx_clk[1], seed 4) |

B's core clock went from 78.85 MHz (run 6, no lane regions) to 88.41 MHz
(run 7, lane regions), 96.55 MHz (run 8, the strip dropped) and 95.38 to
101.04 MHz here. The worst core paths are now shell paths into the bank
controller (see the release record); no lane path limits either variant.

![placement of variant A, release run, seed 1](A-release.png)
![placement of variant B, release run, seed 1](B-release.png)

## Run 9: the UUID type, on a working copy

Before release 1.1, `make fullsize-seeds` ran on a copy of the working tree
with the UUID type and both walker changes that keep it at 120 MHz out of
context, to learn early whether the type moves the full-size timing. Its
key assembler differs from the release's in one comment only, and both
variants' synthesized netlists are identical to the release's. All eight
runs passed every clock, hold, region, I/O and crossing check:

| Variant | core_clk on seeds 1, 2, 3, 4 (MHz, target 90) | Smallest shell margin |
|---|---|---|
| A | 105.29, 103.16, 104.50, 102.65 | 2.40 ns (rx_clk[1], seed 1) |
| B | 102.95, 96.18, 91.08, 97.71 | 2.39 ns (rx_clk[2], seed 2) |

The placer's estimates (A 83.27 to 88.43 MHz, B 80.29 to 84.71 MHz) were as
low as those of run 8, and routing again gained 10 to 20 %. B's lane 3 and
4 regions went from 88 % to 89.3 % full. A second run on the final commit
of the UUID work was stopped after its synthesis, because the release runs
below repeat it.

## Release 1.1 runs

Commit `8f510c3`, from a clean clone with no environment settings: the same
eight figures as run 9 to the last digit, every check passed (`runs/release/README.md`). B's
seed 3 keeps 0.13 ns on the core clock, on a shell path from the core
registers' state into the bank controller's `link_valid` enable (10.98 ns,
8.60 ns of it routing); the committed seed keeps 1.40 ns.

![placement of variant A, release 1.1, seed 1](A-release-1.1.png)
![placement of variant B, release 1.1, seed 1](B-release-1.1.png)

## Run 10: three row buffers in A and the stop clear, on a working copy

Before release 1.2, `make fullsize-seeds` ran on an export of the merge of
A's three-buffer key assembler and the result link's stop clear (the two
branches' RTL as released), to learn early whether either moves the
full-size timing. All eight runs passed every clock, hold, region, I/O and
crossing check:

| Variant | core_clk on seeds 1, 2, 3, 4 (MHz, target 90) | Smallest shell margin |
|---|---|---|
| A | 103.91, 97.15, 102.51, 94.39 | 2.63 ns (tx_clk, seed 1) |
| B | 95.80, 100.06, 94.57, 102.53 | 2.51 ns (rx_clk[2], seed 4) |

The placer's estimates were A 86.35 to 88.63 MHz and B 82.72 to 86.26 MHz,
and routing gained 8 to 23 %. The worst core paths of the slowest seeds are
shell paths, as at release 1.1: in A's seed 4 from the core registers'
`accepted` flag to their write check, in B's seed 3 from the dispatcher's
look-ahead flags to its control-row decode. No lane path limits either
variant. A grew from 34,521 to 37,538 LUTs (seed 1), most of it the walker
copy of each lane's key assembler, and B went from 48,075 to 47,745.

## Release 1.2 runs

Commit `896790b`, from a clean clone with no environment settings: the same
eight figures as run 10 to the last digit, every check passed
(`runs/release/README.md`). The committed seeds keep 1.49 ns (A) and
0.67 ns (B) on the core clock.

![placement of variant A, release 1.2, seed 1](A-release-1.2.png)
![placement of variant B, release 1.2, seed 1](B-release-1.2.png)

## Run 11: parity frames on the result link, on a clean clone

`make fullsize-seeds` on a clean clone of `9464ec0` (the transmitter with
parity frames, per-block commit and the precomputed result slot), with no
environment settings, beside the top-level simulations of the same work (load
average about 20 on 15 cores, 4,053 s in all). All eight runs passed every
clock, hold, region, I/O and crossing check:

| Variant | core_clk on seeds 1, 2, 3, 4 (MHz, target 90) | tx_clk on seeds 1, 2, 3, 4 (MHz, target 125) | Smallest shell margin |
|---|---|---|---|
| A | 103.32, 101.81, 104.65, 103.79 | 174.61, 185.12, 176.83, 184.84 | 2.27 ns (tx_clk, seed 1) |
| B | 99.20, 92.96, 95.33, 97.87 | 193.24, 178.00, 178.06, 184.84 | 2.36 ns (rx_clk[1], seed 2) |

The transmitter region, (108,10)-(124,44), holds 1,543 LUT4 cells and 32
RAM write ports of `u_link_tx` in 4,352 LUT sites (36.2 %) and 1,211
flip-flops, in both variants. A grew from 37,538 to 38,031 LUTs (seed 1) and
B from 47,745 to 48,149. B's seed 2 keeps 0.37 ns on the core clock, on a
path from lane 3's `row_ready` to the dispatcher's order FIFO check (3.06 ns
of routing across the die in its first net), which this release does not
touch; at release 1.2 that seed reached 100.06 MHz. The placer's estimates
were 87.94 to 94.10 MHz (A) and 81.06 to 84.94 MHz (B).

The result buffer's write port changed after this run (every write taken
while the port is open), so the release runs below are on other netlists.

## Run 12: the result buffer's open write port, on a clean clone

`make fullsize-seeds` on a clean clone of `1c51d53` (RTL of `ec995ef`, the
result buffer taking every write while its port is open), with no
environment settings and nothing else running, 915 s in all (548 to 748 s a
run). All eight
runs passed every clock, hold, region, I/O and crossing check:

| Variant | core_clk on seeds 1, 2, 3, 4 (MHz, target 90) | tx_clk on seeds 1, 2, 3, 4 (MHz, target 125) | Smallest shell margin | Smallest core margin |
|---|---|---|---|---|
| A | 104.24, 99.28, 99.59, 107.19 | 177.87, 179.18, 187.58, 179.57 | 2.38 ns (tx_clk, seed 1) | 1.04 ns (seed 2) |
| B | 98.55, 101.25, 95.70, 96.30 | 182.88, 186.36, 174.16, 171.64 | 2.17 ns (tx_clk, seed 4) | 0.66 ns (seed 3) |

The transmitter region holds 1,535 LUT4 cells (A) and 1,544 (B) with 32 RAM
write ports of `u_link_tx` in its 4,352 LUT sites (36.0 % and 36.2 %), none
outside it, and 1,211 flip-flops. A has 37,915 LUTs and B 48,150 (seed 1).
B's seed 2, which kept 0.37 ns in run 11, reaches 101.25 MHz on this
netlist.

## Release 1.3 run

`make fullsize-seeds` on a clean clone of the release commit `ef420e7`,
whose RTL and flow equal those of run 12, beside the release's simulations,
coverage and netlist builds: 2,938 s in all (1,573 to 2,152 s a run). All
eight runs passed every check and repeat run 12 to the last digit
(`runs/release/README.md`, section Release 1.3). The placements of seed 1
are `A-release-1.3.png` and `B-release-1.3.png`.

## Release 1.4 work: parity on the block RAMs, on working copies

Seed 1 of each variant with `make pnr-A` and `make pnr-B`, on exports of the
working tree while the parity RTL was written: the first before the
collation write parity and the parity registers left the lanes and
`rp_core_regs`, the last on the RTL of `b4b00b7`. Several other jobs ran on
the machine at the same time.

| Run | Variant | LUTs | FFs | EBRs | core_clk | Result |
|---|---|---|---|---|---|---|
| first | A | 38,838 (synth) | 25,896 | 91 | 108.25 | every clock met; crossing check failed on the two new transmitter crossings, added to `flow/crossings.txt` after it |
| last | A | 39,945 | 25,892 | 91 | 100.74 | every clock and hold met, regions, I/O and 64 crossings pass, 1,595 s |
| first | B | 38,550 LUT4 (synth) | 29,896 | 107 | none | the static placer did not legalize: COMB overlap stayed at 22 to 27 % for over 5,000 iterations, stopped at the 75-minute time-out |
| last | B | | 29,892 | 107 | none | the same, 24.6 % after 1,771 iterations, stopped by hand |

Release 1.3's B netlist, placed again the same way on the same day, left
the static placer's global stage after 549 iterations at 17.9 % overlap, and
A leaves it after about 500 iterations at 10 %. The placer seems to need the
overlap below about 20 %, which B no longer reaches. B's lane regions are the
densest on the die: release 1.3 filled 4,508 of 5,104 LUT sites in lanes 3
and 4 (88.3 %), the first 1.4 netlist 4,584 (89.8 %), and 4,538 (88.9 %)
after the collation table's write parity and injection moved from the lanes
into `rp_core_regs`. A density map of the placer (`--static-dump-density`)
shows the overflow along the region edges of every lane and of the shell,
not in one region.

Runs made to find the cause, each on B seed 1:

| Change | Result |
|---|---|
| `u_core_regs` region widened over the dispatcher's (test only, not kept) | still 26 % after 695 iterations, so the register region (88 % full then) is not the cause alone |
| `--placer heap` (test only, not kept) | legal in 6 minutes, but core_clk 82.72 MHz against 90 |
| seeds 2, 3 and 4 | 22 to 23 % after 500 iterations, like seed 1 |
| parity registers in their own unit outside the regions (`rp_core_regs` region down to 61 %) | 24.6 % after 1,771 iterations |

B was therefore not closed on that RTL. The lanes seemed to need to come
back below release 1.3's fill; the section below gives the real cause, the
free cells, and the fix.

## Release 1.4: B placed again

### Why B stopped placing

nextpnr-ecp5 0.11.1's static placer spreads the cells until the overlap of
its logic groups falls below 10 %, or below 20 % with no new lowest value for
50 iterations, and only then legalizes. The second rule is not in the public
source of the placer. It was read from the comparisons of the installed
binary (0.1, 0.2 and the iteration of the lowest value plus 50), and it
matches every log: A leaves at about 10 %, release 1.3's B left at 17.9 %
after 50 iterations near 18 %, and release 1.4's B never went below 21 %.

A density dump (`--static-dump-density`, B seed 1) of release 1.3 and of the
netlist of `b4b00b7` at iteration 500 splits the overflow (comb area above
one tile's capacity, in percent of all comb area) by the region that holds
the tile:

| Tiles of | Release 1.3 | `b4b00b7` |
|---|---|---|
| g_lane[5] | 2.09 | 2.66 |
| g_lane[3] | 2.15 | 2.47 |
| u_regs rectangle | 1.66 | 2.17 |
| g_lane[1] | 1.37 | 2.01 |
| g_lane[7] | 1.29 | 1.94 |
| no region | 0.72 | 1.19 |
| g_lane[6] | 0.70 | 1.02 |
| every other region | 7.34 | 7.63 |
| all | 17.3 | 21.1 |

Most of the overflow sits on region edges, and it grew in the lanes with room
(1 and 7) as much as in the full ones (3 and 5), so the 30 comb cells more in
each lane do not explain it alone. The free cells grew: the parity registers
(`u_parity`, 493 comb cells) joined the histogram (469) and the reset
controller outside every region.

Trials on the netlist of `b4b00b7`, spreading stage only, each stopped once
the placer legalized or some 100 iterations past 550:

| Trial | Seeds | Overlap near iteration 550 | Legalized |
|---|---|---|---|
| unchanged | 1 to 4 | 21.5 to 23 % | none |
| `--no-tmdriv` | 1 | 21.3 % | no |
| `--placer sa` | 1 | initial placement stuck at 74,000 of 81,321 cells for 25 minutes | no, stopped |
| lane block RAMs in a nextpnr region of their own, so that the lane logic's region spans its own rectangles only | 1, 2, 3 | 23.6 to 24.5 % | none |
| `u_parity` in the dispatcher's rectangle | 2, 3 | 22.7, 22.6 % | none |
| `u_parity` in the register port's rectangle | 1, 2, 3 | 19.9, 21.4, 21.4 % | seed 1 |
| `u_parity` and `u_histogram` in the register port's rectangle | 1, 2, 3 | 19.1, 19.0, 18.9 % | all three |

The last trial was kept (`ce81012`): both units share the rectangle of
`u_regs`, which was 12 % full. No rectangle moved or changed size.

### Two faults the new floorplan showed

`make fullsize-seeds` on a clean export of `ce81012`, eight runs at once
beside the top-level simulations (load average 18 to 26 on 15 cores):

- Every A seed missed core_clk: 88.45, 84.81, 88.10 and 89.21 MHz. The
  worst path on each ran from `u_core_regs.op_addr` through the read
  multiplexer of `u_parity` and back into `u_core_regs`'s response register,
  with 2.6 and 2.4 ns of routing across the die:

  ```
  routing  2.63  3.03 Net control_offset[6] (75,59) -> (76,19)
  routing  2.38  8.65 Net parity_word[4] (74,17) -> (74,62)
  ```

  `63fe60c` registers the read word in `u_parity`, and a control read waits
  one cycle for it (`make sim-regs`, 708 passed). On a clean export of
  `63fe60c` A met every clock on all four seeds (core_clk 108.90, 103.99,
  106.28 and 102.60 MHz, 40,043 LUTs, 1,761 to 1,933 s).
- Every B seed placed (spreading left at 18.5 to 19.2 %), then its
  annealing refinement stopped making progress after its tenth iteration,
  on both netlists, for 45 minutes until the runs were stopped. Stack
  samples (gdb) all fell in the refinement's loop that draws a random site
  for a move, which retries until a small window around the cell yields a
  site of the cell's kind in its region. The histogram's two block RAMs
  were the only block RAMs newly held to a region. With them left free
  (trial on `63fe60c`, seeds 1 and 2), the refinement ran on past iteration
  25. `4d30106` lets a region row be marked `logic`, which leaves the unit's
  block RAMs free, and marks the histogram's row so.

### Release 1.4 runs

`make fullsize-seeds` on a clean export of `ba55ced` (RTL of `63fe60c`,
flow of `ba55ced`), beside the release's simulations (load average 17 to
26 on 15 cores). The netlists were synthesized from an empty build folder
on the same RTL for a first attempt on `67909a4`, whose runs were stopped
when the region repair below was found, and reused because their inputs
did not change.

| Variant | Seed | core_clk | tx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | reg_clk | Hold | Regions, I/O, 64 crossings | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 | 107.28 | 190.04 | 195.69 | 189.54 | 195.69 | 154.39 | 0 | pass | 1,598 |
| A | 2 | 105.12 | 185.56 | 194.17 | 188.32 | 197.20 | 163.19 | 0 | pass | 1,660 |
| A | 3 | 106.63 | 186.32 | 193.69 | 189.14 | 200.88 | 149.57 | 0 | pass | 1,600 |
| A | 4 | 103.49 | 178.60 | 196.81 | 187.41 | 189.79 | 147.15 | 0 | pass | 1,404 |
| B | 1 | 100.58 | 181.79 | 193.42 | 200.44 | 196.50 | 155.52 | 0 | pass | 2,279 |
| B | 2 | stalled | | | | | | | | time-out, 4,500 |
| B | 3 | stalled | | | | | | | | time-out, 4,500 |
| B | 4 | 102.70 | 187.23 | 195.12 | 189.43 | 192.98 | 148.06 | 0 | pass | 2,617 |

Targets are 90 MHz for core_clk, 125 for tx_clk and the receive clocks and
50 for reg_clk. A has 40,041 LUTs, 25,925 FFs and 91 EBRs (release 1.3:
37,915, 24,512 and 91); B has 50,469 LUTs, 29,925 FFs and 107 EBRs (48,150,
28,219 and 107). The committed seed (1) and one other close in both
variants. B's seeds 2 and 3 stalled in the annealing refinement after its
tenth iteration, like every B seed before the histogram's block RAMs were
freed: stack samples of seed 2 again fell in the loop that draws a random
site. So the histogram was not the only cell that can meet an empty window,
and which cell does was not found. Any B seed may stall this way; seeds 1
and 4 did not on this netlist.
The placements of seed 1 are `A-1.4.png` and `B-1.4.png`.

### The stalled cells found

On the release run (clone of `1f06ab7`, same netlists and flow as the runs
above, and the same figures to the last digit) B's seeds 2 and 3 stalled
again after iteration 10. gdb was attached to seed 2's process four times
and to seed 3's five times. The stripped binary's refinement loop keeps the cell it is moving in
a stack slot (`0x38(%rsp)`) that the code reads for the cell's region
(offset `0x138`) and location (`0x128`); the cell's name was read through
the context's string table. Every sample that stopped inside the draw (all
four of seed 2, three of seed 3; the other two stopped elsewhere in the same
loop) named the same cell:

| Seed | Cell | Kind | Location | Lane 5's rectangles for its kind |
|---|---|---|---|---|
| 2 | `g_lane[5].u_lane.u_search.splitter_ram.0.7` | DP16KD | X78 Y22 | X72-107 Y25-35, X79-107 Y36-45, EBR row X80-107 Y22 |
| 3 | `g_lane[5].u_lane.u_search.ram_word_TRELLIS_FF_Q_72` | TRELLIS_FF | X91 Y23 | X72-107 Y25-35, X79-107 Y36-45 |

Both cells sit inside the bounding box of lane 5's region (X72-107,
Y22-45) and outside its rectangles: the block RAM in lane 6's block RAM
strip, the flip-flop in row 23, which belongs to the register port's
rectangle. The annealer's draw clamps the cell's location to that bounding
box and draws from a window of one tile around it at the end of the
annealing (the loop draws from three values, 2 x 1 + 1); every site in that
window is outside lane 5's region (X77-79 on row 22 for the block RAM; rows
22 to 24 for the flip-flop, row 22 taking only block RAMs), so the draw
never ends. The static placer's legalization evidently allows a cell
anywhere in its region's bounding box; its source was not read, so that is
inferred from these two cells. Seeds 1 and 4 pass because no cell of theirs
was left in such a pocket once the window had shrunk.

Every region of more than one rectangle has such pockets: B's lanes 5 and 6
(an L or a block RAM row beside the register port) and A's lanes 2 and 3.
A fix is a floorplan whose regions are their own bounding boxes for each
site kind, or a region repair that runs between the static placer and the
refinement, which nextpnr 0.11.1 gives no hook for. Neither was tried in
this release; README known issue 23 keeps it.

## Release 1.5

### Trial on the working tree

Before the release commit, seed 1 of each variant was placed and routed on
the working tree, whose RTL differed from the release only in the
transmitter's header slot decode, the reset wait that clears with its cause
and the image version. Both closed with the crossing table's new QSPI bounds:

| Variant | Seed | core_clk | tx_clk | reg_clk | Hold | QSPI in / out (ns) | Wall (s) |
|---|---|---|---|---|---|---|---|
| A | 1 | 100.97 | 187.51 | 155.33 | 0 | 2.49 / 3.45 | 835 |
| B | 1 | 100.62 | 186.12 | 154.82 | 0 | 1.39 / 2.22 | 1,481 |

### Release runs

`make fullsize-seeds` on a clean clone of `aa96db3`, beside the release's
simulations (load average 10 to 47 on 15 cores), MHz against 90 (core),
125 (transmit and receive) and 50 (register):

| Variant | Seed | core_clk | tx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | reg_clk | Hold | 66 crossings, regions, I/O, reset steering | QSPI in / out / IRQ_N (ns) | Wall (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A | 1 | 104.91 | 177.24 | 201.73 | 186.74 | 194.36 | 158.20 | 0 | pass | 2.04 / 3.12 / 4.72 | 1,851 |
| A | 2 | 100.42 | 156.81 | 190.08 | 193.72 | 189.11 | 140.51 | 0 | pass | 2.28 / 3.65 / 4.90 | 1,891 |
| A | 3 | 104.89 | 163.37 | 197.51 | 186.64 | 192.90 | 152.21 | 0 | pass | 1.91 / 3.42 / 4.74 | 1,901 |
| A | 4 | 105.09 | 178.28 | 182.82 | 186.95 | 196.19 | 162.07 | 0 | pass | 2.31 / 3.15 / 4.50 | 1,963 |
| B | 1 | not placed | | | | | | | | | stopped, 3,154 |
| B | 2 | 105.50 | 174.89 | 192.72 | 200.44 | 200.48 | 151.10 | 0 | pass | 1.48 / 2.57 / 4.24 | 2,455 |
| B | 3 | 96.12 | 168.75 | 184.81 | 194.06 | 199.92 | 150.83 | 0 | pass | 1.39 / 2.44 / 4.58 | 2,784 |
| B | 4 | 97.59 | 186.08 | 191.50 | 198.33 | 200.92 | 160.26 | 0 | pass | 1.44 / 2.57 / 4.55 | 2,504 |

A has 40,607 LUTs, 26,167 FFs and 91 EBRs (release 1.4: 40,041, 25,925,
91); B has 51,140 LUTs, 30,167 FFs and 107 EBRs (50,469, 29,925, 107).

B's seed 1 never left the static placer's spreading. After its first
iterations the overlap of the logic cells hovered between about 22 and 24 %
(4,164 iterations logged), above the 20 % at which the placer legalizes, as
B's runs did before the parity registers were given a rectangle (Release
1.4: B placed again). The run was stopped by hand after 3,154 s, short of the
4,500 s time-out, and `make fullsize`, which tried the seed again, was
stopped after 16 s, which also overwrote the log of the first attempt. The trial on the working tree had
placed the same seed with a netlist that differed in a few cells, so the
spreading of this netlist sits at the edge of what the placer accepts. The
committed seed of B is now 2 (`flow/pnr_settings.txt`), and seeds 1, 3 and 4
are the others. The stamps of a run do not include that file, so `make
fullsize` on the commit that moves the seed found seed 2's run done. B's
seeds 2 and 3, which stalled in the refinement on the release 1.4 netlist,
did not stall on this one.

The placements of the committed seeds are `A-1.5.png` (seed 1) and
`B-1.5.png` (seed 2).

### Not checked

The trial's B figures beyond its summary were not kept. No B seed other
than 1 was tried for the spreading, and nothing was changed to bring seed 1
below 20 %.

## Release 1.6

### First release run: 12-bit places, B not placed

The first release candidate, `a20183b`, counted the places of the replay
hold in 12 bits. `make fullsize-seeds` ran on a clean clone of it beside the
other release checks (load average 25 to 45 on 15 cores). A met every clock
on all four seeds. None of B's four seeds left the static placer's spreading:

| Variant | Seed | core_clk | tx_clk | reg_clk | Hold | Wall (s) |
|---|---|---|---|---|---|---|
| A | 1 | 99.91 | 184.20 | 162.15 | 0 | 2,389 |
| A | 2 | 100.87 | 176.96 | 154.82 | 0 | 2,414 |
| A | 3 | 100.81 | 171.61 | 161.60 | 0 | 2,316 |
| A | 4 | 103.73 | 172.56 | 139.78 | 0 | 2,478 |
| B | 1 to 4 | not placed | | | | stopped after about 2,700 |

    B seed 1: overlap: COMB=26.1%, FF=4.3%   (2,585 iterations, lowest 19.4 %)
    B seed 2: overlap: COMB=25.9%            (2,817 iterations, lowest 19.8 %)
    B seed 3: overlap: COMB=26.1%            (2,781 iterations, lowest 19.4 %)
    B seed 4: overlap: COMB=25.7%            (2,777 iterations, lowest 19.7 %)

Each seed touched 19.4 to 19.8 % once, early, and then climbed back to about
25 %, so the placer never saw 50 iterations without a new lowest value below
20 %. The bank control had grown from 452 to 701 LUT4 equivalents and from
271 to 361 flip-flops out of context, all in the dispatcher's rectangle. B
was 43,856 LUT4 equivalents and 30,257 flip-flops after synthesis. On the
working tree an hour before, with 4-bit places (557 LUT4 equivalents, 289
flip-flops in the unit), all four B seeds had placed and seed 1 had closed
at 95.31 MHz before the runs were stopped for the wider count. B's spreading
sits at the edge of what the placer accepts (known issues 21 and 29), and
the 150 extra LUTs of the wider count moved every seed past it.

The release keeps 4-bit places (`9440dac`). A hold whose batch-start has the
top place, 15, ends only at the next numbered row, which is known issue 30
of the README.

### Release run

On a clean clone of `9440dac` all eight runs passed (A core_clk 99.10 to
102.18 MHz, B 94.72 to 100.61 MHz, hold 0, 66 crossings, reset steering
pass), 2,136 to 2,853 s each. The placements of the committed seeds are
`A-1.6.png` (seed 1) and `B-1.6.png` (seed 2).
