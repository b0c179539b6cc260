# Sequence wrap and first cycles after resets

These runs show two behaviours at the top level that release 1.3 had only
derived: the 20-bit sequence field of one link wrapping in B, with resets
around the wrap, and the first-cycle rows of README known issue 9. They ran
on the release 1.4 RTL in the working tree of `d6a016a` (the RTL is that of
`b4b00b7`), with the testbench of the same tree and Verilator 5.046, every
process pinned to three cores of a machine that other simulations shared
(load average 12 to 21 on 15 cores).

## Time per row

The top-level testbench simulates every link at the bit level, so its speed
is set by simulated time more than by rows. `long_b` (60,000 design rows of
B, 6 ms simulated, 1.4 ms of it bank loads) took 73.2 s on one core,
80 us of simulated time a second, or 1.2 ms of wall time a row. At that
pace 2^20 rows on one link (54 ms at 19.44 M rows/s) come to about 20 to
30 minutes, far below three hours, so the full run was made in the
foreground and not left for later.

| Run | Rows | Simulated | Wall | Per row |
|---|---|---|---|---|
| `long_b` | 60,000 | 6 ms | 73 s | 1.22 ms |
| `wrap_short_b +wrap +wrap_at=4000` | 23,000 | 1.9 ms | 31 to 41 s | 1.3 to 1.8 ms |
| `wrap_b +wrap` | 1,451,576 | 62 ms | 1,905 s (1,382 s of CPU) | 1.31 ms |

The first attempt at `wrap_b` spent 48 minutes reading `expect0.txt` and had
read 12.7 MB of its 14.7 MB when it was stopped. Verilator copies the whole
queue of an array of queues on every `push_back` (the generated code pushes
into a temporary and assigns it back), so `load_expect` was quadratic in the
rows of a link. It now gathers each link's expectations in plain queues and
stores them once, and the 1,451,576 rows load in about a minute. Results
are read with `.at()` and were never affected.

## Sequence wrap

`make sim-wrap BUILD=build/wrap` runs `wrap_b` with `+wrap` on the B
testbench: link 0 sends 1,051,576 design rows (2^20 + 3,000) at the link
rate, links 1 and 2 send 200,000 rows each from 50 ms on. The testbench
places three resets by link 0's results and judges each by link 0's next
loss report (`doc/verification.rst`, Sequence wrap). The run was made with
the command of the target on the binary of that target
(`build/wrap/tb/B/Vtb_top +case=build/wrap/cases/wrap_b +wrap
+timeout_us=80000`, built at 05:57 from the tree with the load fix), beside
the planted run below.

| Step | At link 0 result | Links 1 and 2 | Report of link 0 | Field | Window |
|---|---|---|---|---|---|
| RESET[0] before the wrap | 1,048,007 | 75,848 and 75,833 | row 1,048,044 | `ffdec` | 1,047,576 to 1,048,575 |
| RESET[1] across the wrap | 1,048,552 | 76,396 and 76,380 | row 1,048,552, the bridge at 1,048,580 | `fffe8` | below 2^20 with the bridge past it |
| RESET[0] after the wrap | 1,048,878 | 76,723 and 76,706 | row 1,048,915 | `00153` | 1,048,576 to 1,049,575 |

The RESET[1] word waited for its last SCK edge until the frame at block
position 3 had carried row 2^20, and reached the framer at position 4, word
16. The bridge delivered 83 results of the cut block up to its first missing
frame, and link 0's report named row 1,048,552, so rows 1,048,552 to
1,048,579 came twice:

```
wrap: link 0 duplicates dropped, 24 below row 1048576 and 4 from it on
wrap: link 0 1051576 results in 54.115 ms, 19.432 M rows/s over its whole run
link 0: 1051576 rows, 1052054 sends, 1051576 results, 450 covered by loss reports, 28 duplicates dropped, 0 lost by the bridge, 0 wrong
link 1: 200000 rows, 200473 sends, 200000 results, 445 covered by loss reports, 28 duplicates dropped, 0 lost by the bridge, 0 wrong
link 2: 200000 rows, 200476 sends, 200000 results, 449 covered by loss reports, 27 duplicates dropped, 0 lost by the bridge, 0 wrong
result bridge: 256854 frames, 2 bad, 0 changed by the injector (0 random, 0 result frames), 2 training runs
tb: 1451698 passed, 0 failed
- Verilator: $finish at 62ms; walltime 1903.140 s; speed 44.631 us/s
```

Every row of the three links was delivered exactly once and in order, the
report after the second core reset carried a 32-bit number above 2^20 from
the transmit domain's kept numbers, and link 0 ran at 19.43 M rows/s, its
design rate, over its whole run. The two bad frames are the one that the
transmit reset cut and the zeros before the training.

## Bad inputs

| Target | Input | Check that fails |
|---|---|---|
| `sim-wrap-plant` (full length) | `+bridge_plant=plain_duplicate`, a duplicate when `seq < next` on the 20-bit fields | "link 0: result for row 1048552, the bridge expects row 1048580 (word 0cafffe8)", 63 failures, 1,870 s |
| `sim-wrap-short` | `wrap_short_b +wrap_at=4000`, which never wraps | "link 0 ends at 7000 results, so its 20-bit sequence field never wrapped", the only failure of 23,067 checks |
| `sim-wrap-bad` | `+wrap_shift=1500` | "the core reset before the wrap names row 1953, outside rows 3000 to 3999", and after it row 5850 |
| `sim-wrap-bad` | `+wrap_aim_late` | "the transmit reset names row 4030 with 4040 results at the bridge", and "0 duplicates below row 4000 and 10 from it on" |
| `sim-wrap-bad` | `+wrap_at=1000` | "link 1 had 0 of its 8000 results at the core reset before the wrap", six such lines |
| `sim-wrap-bad` | `+wrap_at=9000` | "the core reset before the wrap did not run to its report", for all three steps |

`make sim-wrap-short BUILD=build/wrap` took 64 s (31 s of simulation) and
`make sim-wrap-bad BUILD=build/wrap` 95 s, two runs at a time, on a built
testbench. In the short case the steps landed at rows 3,446, 3,993 (the
bridge at 4,002) and 4,358 around row 4,000, so every check but the wrap
itself runs there in half a minute. `make sim-wrap-short` is the one run of
this work short enough for CI (64 s for the target, 31 s of it simulation,
on a B testbench that CI builds anyway). It is not in `tests/checks.txt`.

## First cycles after resets

`make sim-first-cycle-probes BUILD=build/wrap` runs `first_cycle_a` and
`first_cycle_b` with `+first_cycle_probes` (`doc/verification.rst`,
Top-level first cycles with traffic). Link 1's four core resets place a data
frame header at the end of its receiver's reset, on the first link edge out
of it and on the edge before, with the other two links carrying rows, and
link 2's three transmit resets drop the lock of PLL 1 so that the transmit
edge clock stops right after the framer's first edge out of RESET[1]. The
soft reset rows of the plain first-cycle test run in the same cases.

| Variant | Core reset headers placed, first and before | Rows in the headers, each the row of link 1's report | Lock losses placed | Restarts | Checks | Wall |
|---|---|---|---|---|---|---|
| A | 2 of 2 and 2 of 2 | 914, 1,003, 1,099, 1,195 | 3 of 3 | 3 clean | 4,933 passed, 0 failed | 60 s |
| B | 2 of 2 and 2 of 2 | 1,000, 1,099, 1,199, 1,297 | 3 of 3 | 3 clean | 5,044 passed, 0 failed | 22 s |

```
[2751.351 us] first cycle: link 1 data frame header (000e4abc) sampled on the first edge after its core reset, edge 343749, release edge 343749
[2762.878 us] first cycle: link 1 data frame header (000faebc) sampled on the edge before after its core reset, edge 345189, release edge 345190
[2817.385 us] first cycle: transmit reset 1 with a PLL 1 lock probe, RESET word started 5 ns after a reference edge
[2818.941 us] first cycle: PLL 1 lock dropped, the transmit reset ends in 6 register cycles
[2819.100 us] first cycle: the transmit edge clock stopped after the framer's first edge out of reset
[2886.939 us] first cycle: after the restart 33 zero words, 0 other words, 64 training frames, then header 000702bc
[2887.171 us] first cycle: link 1 report after the domain reset names row 1510, the last committed block ends before row 1510, 1510 results received
```

Every lock probe was placed at its first attempt: a RESET word started 5 ns
after a reference edge ends its reset on a register edge that is also a
reference edge. The stop came 159 ns after the drop, on the fourth
reference edge. In every case the receiver stayed aligning and published
nothing until its bridge trained it, and every row of the three links was
scored once.

The plain first-cycle test still passes with the bridge's new wait for the
receiver's release (`make sim-first-cycle BUILD=build/wrap`: A 4,832 and B
4,871 checks, 0 failed). `make sim-link BUILD=build/wrap` now also builds the
receiver's unit testbench with the package of variant B: 2,591 checks pass
in each package, with logs identical but for the variant line and the run
time, because the receiver uses no constant that the variant sets. The B
build adds 23 s and its run 0.3 s to the CI check `sim-link` (255,903
checks pass in all, 60 s for the target).

`make sim-first-cycle-probe-plants BUILD=build/wrap` (554 s with a rebuild
of the A testbench) runs A with three bad inputs, each of which fails:

| Input | Failures |
|---|---|
| `+first_cycle_shift=1`, every header an edge late | the 4 core reset probes ("link 1: core reset probe for the first edge sampled on edge 343509, release edge 343508, rx_rst 0"), besides the 6 soft reset probes |
| `+first_cycle_lock_count=5`, the drop a register cycle later | the first attempt is not placed, the next two stop the clock "after 4 edges out of reset", and no lock loss is placed |
| `+first_cycle_skew=1`, one more training frame expected | "64 training frames (expected 65)", besides the report checks |

The first version of the core reset probe built its header from the
receiver's own start number, which after a core reset follows the restored
number one core cycle late. Six of the eight headers of the first run named
row 0, which a framed receiver would also have refused for its number, so
those probes did not test what they claimed although they passed. The header
now takes the dispatcher's restart number, and each one names the row of
the link's next report (table above). That match is read from the logs, not
checked by the testbench.

The rows that stay impossible to place, with their arithmetic, are in
`doc/verification.rst` (Accesses at the end of a reset):

- A QSPI word in the core's first cycle after a soft core or transmit reset.
  The core's first cycle comes about 0.4 us after the RESET word's last SCK
  edge (60 ns to take the word, 320 ns of stretcher, 22 ns of
  synchronizer), the next core-domain word needs a transaction of its own,
  1.28 us of SCK after CS_N falls, and a word queued before the reset is
  dropped by it.
- A PLL 1 stop on the framer's last edge in reset. The edge clock stops on
  a reference edge, so the last transmit edge is always 4 ns before one,
  and after RESET[1] the edge before the framer's release falls 28 or 4 ns
  after a reference edge.

## Not run, and weaknesses

- A PLL 1 lock loss at the first cycle of the register domain, which it
  also resets, and at the core's first cycle after the reset that it
  causes, as in README known issue 9.
- The full run was not repeated through `make sim-wrap` after the last
  rebuild: other work changes the testbench files several times an hour,
  and each change rebuilds the B testbench (8 to 25 minutes here). The two
  full runs used the binary that `make tb-B BUILD=build/wrap` built at
  05:57 from the tree with every change of this work but three that the
  wrap run does not use: the first-cycle restart wait, the probe header's
  number and the variant line of the receiver's unit testbench.
- The transmit reset across the wrap needs one of link 0's 64 rows before
  row 2^20 in the block that carries row 2^20. In this run it held rows
  1,048,552 to 1,048,579. A block boundary exactly at the wrap (about one
  chance in 28 at this rate) leaves no duplicate across it, and the run
  then fails with that cause in its log, the same way every time, until
  the RTL or the case moves the timing.
- A core reset makes no duplicates, because its flush waits for the commit
  of the block that holds the last result popped, so both core resets test
  the kept 32-bit numbers and the replay across the wrap, and only the
  transmit reset tests the duplicate drop.
- Only link 0 wraps, and only in B. A would need 2^20 rows at 7.3 M rows/s a
  link, about 144 ms of simulated time against B's 62 ms.
- The scoreboard now extends a result's 20-bit field to the row nearest its
  count. A result more than 2^19 rows away from the count would be judged
  against the wrong row; no case comes near that.
