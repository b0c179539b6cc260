# Framer pop, commit and flush model

`model/framer_pipeline.py` steps the transmit side of the result link one transmit cycle at a time, written from the specification (Result link, Blocks and parity frames, Link loss, Resets) and the Links document (Framer, Pop and commit pipeline, Kept sequence numbers, Restore). It has the frame sequence (training frames, then blocks of eight frames of 30 words with parity frames at positions 6 and 7), pops in the payload words of result frames, the pop pipeline to the working copy (low part at `n+4`, high part at `n+5`), the commit pipeline (kept numbers at `m+6` from the working copy of `m+5`), `open_current` and `open_previous`, `flushing`, the flush load, the reload of the working copy and the 20-bit wrap rule, for two links. After the flush load it captures the kept numbers as the first lost numbers, queues loss reports, pushes every result from the first lost number on into the buffer again and runs on until the replayed results are committed. You run it with `python3 -m pytest -q tests/model` (the file `tests/model/test_framer_pipeline.py`), which prints a line per group.

Each placement is one run with the flush request seen by the framer in one cycle. The model checks:

| Check | Fails when |
|---|---|
| lag | the kept numbers returned at the flush load differ from the number after the last popped result of a link |
| working | the working copy differs from the kept numbers six cycles after the load |
| commit | a commit stores a number other than the one after the block's last result of a link |
| cover | a result below the first lost number was never popped, or its block was not committed at the load |
| rebuild, double | a result is taken as another full number, or committed twice with two full numbers |
| steady | the kept numbers change between the load and the capture |
| timeout | the replayed results are not committed within 3,000 cycles of the request |

## Sweep

The sweep uses four training frames, so block `b` starts at cycle `120 + 240 b`, and block 0's CRC word of position 7 is chosen in cycle `m = 359`. Every group places the request in every cycle of its window.

| Group | Windows | Placements |
|---|---|---|
| four results waiting for frame 0 of block 1, popped at `m+2` to `m+5` while block 0's commit is in its pipeline | `m-2` to block 1's commit + 2 | 251 |
| the same, with the first frame 0 pop of each link the last number below the 20-bit wrap | the same | 251 |
| a run of results up to word 1, 14 or 28 of block 1 at positions 0 to 5 (18 groups) | the last pop - 2 to block 1's commit + 2 | 2,892 |
| a result every three cycles over blocks 0 to 3 | all of blocks 1 and 2 and 8 cycles more | 488 |
| the same, link 0 wrapping in block 1 and link 1 in block 2 | the same | 488 |

## Results

| Rule | Reload | Groups | Placements | Failing | Checks that fail | Longest wait |
|---|---|---|---|---|---|---|
| block (specified) | on | 22 | 4,370 | 0 | none | 244 cycles (1.952 us) |
| block | off | 22 | 4,370 | 0 | none | 244 cycles |
| next_commit | on | 22 | 4,370 | 36 | lag, working, commit, rebuild, double | 240 cycles |
| next_commit | off | 5 | 1,727 | 36 | lag, working, commit, rebuild, double | 240 cycles |
| two_frames (two block commits) | on | 5 | 1,727 | 0 | none | 480 cycles (3.84 us) |

The specified rule passes every placement. Every failing placement of `next_commit` has its request in cycles `m+2` to `m+5` of a block boundary with a result popped in frame 0 from `m+2` on, which is the window that the Restore section gives. The first one printed by the test is:

```
frame 0 pop during the commit of the block before: request seen in cycle 361 (block 1, position 0, word 1, m+2 of block 0), flush load in cycle 365 (block 1, position 0, word 5, m+6 of block 0)
returned [0x3ed, 0x1b5c], working copy reaches [0x3ee, 0x1b5c]
lag at 365: link 0: flush returns 0x3ed, working copy reaches 0x3ee (+1)
```

Link 0's result `0x3ed` is popped in cycle 361 (`m+2`), and the flush loads at block 0's commit in cycle 365 (`m+6`). With the reload, that single pop does no harm, because its high part lands in the reload's cycle and is overwritten. With the request in cycle 364 (`m+5`), four results are popped (361 to 364). The reload in cycle 366 is followed by the pipeline writes of the later pops, the working copy runs ahead again, block 1's commit in cycle 605 stores `0x1003ef` and `0x101b5e` for `0x3ef` and `0x1b5e`, and every replayed result is taken as 2^20 more. Without the reload the request in cycle 361 already gives that. In the wrap group the same placement stores `0x200001` for `0x100001`, and link 1 `0x600001` for `0x400001` (2^21 ahead).

With the block rule the working copy already equals the kept numbers at every flush load, so switching the reload off changes nothing in these runs. The reload only matters where the working copy can be ahead at the load, which the block rule rules out for a core reset. It still covers a transmit reset, which the model leaves out.

The `two_frames` rule, counted on the block commit, passes too but waits up to two blocks.

## Checks of the checker

The checks were seen to fail on bad inputs. The `next_commit` placement in cycle `m+5` without reload raises lag, working, commit, rebuild and double. A capture delayed past the next commit raises steady, a 100-cycle limit raises timeout, and a first lost number raised by three raises cover. Four faults planted in copies of the model (outside the repository) were each caught by the sweep of the block rule and by a unit test:

| Fault | Block-rule placements failing |
|---|---|
| the load ignores `open_previous` | 4,280 |
| the commit takes the working copy of `m+6` | 2,173 |
| the wrap rule without the `0xFFFFF` case | 613 |
| `open_current` not cleared at frame 0's header | 4,370 |

A load decided in the request cycle from the registered flags, rather than from the next cycle on, fails 5 placements. These are the first pop of a block whose predecessor has committed, with the request seen in the pop's own cycle (first: cycle 391, block 1 position 1 word 1, returned `0x232b` against `0x232c`).

## Not modelled

- a transmit reset and a stop of the edge clock, which drop a block
- the two clock domains: the core side's delays are fixed counts of transmit cycles (write pointer 3, last write to request 5, load to capture 5, load to replay 11)
- parity words, CRC, header bits, XOFF, the mailbox and the bridge
- the third link
- rows dropped by the core reset after the last write, which the bridge would also replay
- more than one flush a run
- 64 training frames (the sweep uses four, which moves no cycle relative to a block)

The model and its tests took 29 s in one pytest run.
