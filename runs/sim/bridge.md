# Result link bit errors, block positions and planted faults

The top-level testbench's result receiver is a bridge model
(`tb/top/tb_result_bridge.svh`) that rebuilds bad frames from their group's
parity frame, frees a block's rows only once its commit is certain, and
drops duplicates after a replay, with a bit-error injector at the result
link's pins (`doc/verification.rst`, section Result link bridge model). The
figures below come from the release 1.3 run (`runs/release/README.md`), a
clean clone of `ef420e7`: `make test` ran `sim-bridge-A`, `sim-bridge-B`,
`sim-block-resets-A`, `sim-block-resets-B`, `sim-bridge-plants`,
`sim-bridge-plants-checks` and `mutate-link-ci`, and `make sim-bridge-long`
and `make sim-block-resets-plants` ran after `make sim-cases`.

## Bit errors

Each line is the bridge model's closing summary. A rebuilt frame is checked
word by word against the frame that was sent; every group of every block is
checked against its parity frame.

| Case | Frames | Bad | Rebuilt | Groups lost | Rows lost by the bridge | Duplicates dropped | Checks |
|---|---|---|---|---|---|---|---|
| A `positions` (a bad header, payload word 14 and CRC word at each position 0 to 7) | 13,250 | 24 | 18 | 0 | 0 | 0 | 4,537 passed |
| A `pairs` (a bad parity frame alone at 6 and 7, two adjacent bad frames across every boundary, 7\|0 included, a burst of one whole frame) | 13,250 | 19 | 13 | 0 | 0 | 0 | 4,532 passed |
| A `groups` (two bad frames in one group, four ways) | 13,250 | 9 | 0 | 4 | 41, exactly the rows of those frames | 0 | 4,477 passed |
| A `aim` (four RESET[1] aimed at the parity frame at position 7) | 13,666 | 10 | 0 | 0 | 0 | 147 | 4,678 passed |
| A `swap_loss_a +bad_loss_frame` (the frame that carries a loss report) | 24,253 | 4 | 1, with its loss report | 0 | 0 | 19 | 602 passed |
| B `positions` | 6,418 | 24 | 18 | 0 | 0 | 0 | 12,041 passed |
| B `pairs` | 6,418 | 19 | 13 | 0 | 0 | 0 | 12,036 passed |
| B `groups` | 6,418 | 9 | 0 | 4 | 139, exactly the rows of those frames | 0 | 11,883 passed |
| B `aim` | 6,833 | 11 | 0 | 0 | 0 | 399 | 12,434 passed |

"Bad" counts every frame that reached the bridge with a bad CRC, the frames
cut by the aimed resets included. In `groups` the rows of the four groups
that could not be rebuilt are reported lost by the bridge, nothing is
delivered twice or wrong, and every other row is delivered once, in order.

## Random bit errors in the long cases

`make sim-bridge-long` runs `long_a` and `long_b` at the link rate with one
frame in 50 after training given one or two random bit errors. The bridge
model counts the groups that could not be rebuilt, and the scoreboard
requires the rows that the bridge reports lost to be exactly the rows of the
frames in those groups, and every other row delivered once, in order.

| Case | Frames | Bad | Rebuilt | Groups lost | Rows lost by the bridge | Rows in the lost frames | Checks | Rate |
|---|---|---|---|---|---|---|---|---|
| `long_a` | 43,653 | 913 (99 result frames) | 674 | 27 | 49 | 49 | 61,667 passed | 21.854 M rows/s of 21.874 offered |
| `long_b` | 24,221 | 514 (66 result frames) | 387 | 16 | 139 | 139 | 61,294 passed | 58.141 M rows/s of 58.330 offered |

Every rebuilt frame was checked word by word against the frame sent. The
error rate is far above any real link's, so that groups with two bad frames
occur. The cause of the small shortfall in the result rate was not
analysed.

## Resets and lock losses at each block position

`make sim-block-resets-A` and `-B` place each kind at block positions 0 to
7, and the core kind once more in the commit window of frame 0 and the
PLL 1 kind once more in the last bit time of position 7's CRC word, after
the commit edge. After each placement one bad frame in the first block after
training (or after the flush) must be rebuilt, each link's next loss report
must name the row after its last result in a committed block, and every row
must be delivered once, in order, or replayed.

| Variant | Kind | Placements | Reports judged | Bad frames rebuilt | Duplicates dropped | Rows lost by the bridge | Checks | Wall time |
|---|---|---|---|---|---|---|---|---|
| A | RESET[0] (`core`) | 9 | 27 | 9 | 0 | 0 | 15,092 passed | 75 s |
| A | RESET[1] (`tx`) | 8 | 24 | 8 | 257 | 0 | 15,405 passed | 74 s |
| A | PLL 1 lock loss (`tx-lock`) | 9 | 27 | 9 | 315 | 0 | 15,408 passed | 94 s |
| A | core PLL lock loss (`core-lock`) | 8 | 24 | 8 | 0 | 0 | 15,083 passed | 76 s |
| B | RESET[0] | 9 | 27 | 9 | 0 | 0 | 15,096 passed | 42 s |
| B | RESET[1] | 8 | 24 | 8 | 262 | 0 | 15,415 passed | 46 s |
| B | PLL 1 lock loss | 9 | 27 | 9 | 324 | 0 | 15,421 passed | 65 s |
| B | core PLL lock loss | 8 | 24 | 8 | 0 | 0 | 15,087 passed | 65 s |

A placement that lands on another position than its target is tried again
(up to three times, ten for the commit window); such tries are printed and
counted in the logs, and every target was placed in the end.

## Planted faults

Each must fail the check named; the make target fails if it does not.

| Target | Fault | Caught by |
|---|---|---|
| `sim-bridge-plants`, A and B | `free_at_training`: the bridge frees the rows of a block cut by training | "report names row 97, but the bridge freed the rows below 107" (A), row 272 below 282 (B) |
| `sim-bridge-plants`, A and B | `no_duplicate_drop` | "result for row 97, expected row 108" (A), row 272 against 282 (B) |
| `sim-bridge-plants-checks`, A | `bad_rebuild` | the rebuilt frame against the frame sent, and a parity word against its group |
| `sim-bridge-plants-checks`, A | `skip_after_lost` | "row 48: lost by the bridge, but not in a frame that could not be rebuilt" |
| `sim-bridge-plants-checks`, A | `count_skew` | the header's position field against the frame count |
| `mutate-link-ci` (unit testbench) | `tx-parity-first-xors`, `tx-flush-next-commit`, `tx-commit-every-frame` | caught: 997, 10 and 416 checks fail, against 0 unmutated (`tx-flush-next-commit` in the phase of 48 restores in a block) |
| `sim-block-resets-plants` | the flush after the next commit; a commit after every frame | next-commit: "the report names row 216, the row after the last result in a committed block is 217" (core, commit window); every-frame: "the report names row 156, ... is 142" (transmit reset at position 3) |

## Faults of the testbench found on the way

- The first bridge model counted rows delivered from a block cut by training
  as freed at the next commit (design review finding 58).
- The first-cycle test judged the report after a domain reset against the
  last result received, which a block cut by training makes wrong: B failed
  2 checks (first lost row 1544, expected 1546, with 1546 results of which
  the last two were in the cut block). It now judges against the last
  committed block at the pins.
- With a planted bridge whose rebuild or frame count is wrong, a rebuilt
  loss report named row 3,221,225,472. Two loops over reported rows started
  from that number as a 32-bit signed integer, that is below row 0, and ran
  for about 2^31 rows, adding an entry a row to an associative array; the
  runs reached 11 to 46 GB before they were stopped. The loops now count in
  64 bits, the model declares only rows that were sent lost, and the
  planted runs end at 4,000 us.
