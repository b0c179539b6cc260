# RESET_N in traffic and bit errors in the result link's training

These runs assert RESET_N in mid-traffic at the top level and place single
bit errors in the result link's training after a transmit reset, in both
variants (`doc/verification.rst`, section RESET_N in traffic and bit errors
in the result link's training). The RTL is the release 1.4 RTL of `b4b00b7`
(`ce81012` changes only a comment in it), and the testbench is the working
tree on top of `ce81012`. Each run streams design rows on three links at
the link rate: 64-byte rows in A (about 7.3 M rows/s a link) and 24-byte
rows in B (about 19.4 M rows/s a link), as the bridges' send counters over
the 20 us before each RESET_N show.

## Commands

| Command | Runs | Result | Wall time |
|---|---|---|---|
| `make sim-host-reset BUILD=build/host_reset HOST_RESET_JOBS=2` | A and B, eight placements each, side by side | A 18,388 passed, 0 failed; B 41,679 passed, 0 failed | runs A 96 s, B 59 s (130 s and 78 s in an earlier call) |
| `make sim-host-reset-bad BUILD=build/host_reset` | eleven bad inputs, three at a time | 18 of 18 required failures seen | runs 291 s, the make command 363 s |
| `make sim-host-reset-ci BUILD=build/host_reset` | B alone | 41,679 passed, 0 failed | run 64 s, the make command 111 s on a built testbench |

The testbenches were built with `VERILATOR_TB_FLAGS` set to the flags of
`mk/tb.mk` with `-j 3`, to keep to three cores; a build took 9 to 11 minutes.
A call after edits to other testbench files rebuilt the testbench first. The machine's load average was 12 to 17 during these runs, and in
other calls the B run took up to 96 s and the CI target up to 166 s. Of the
make command's time on a built testbench, about 20 s go to each of make's
parses of the makefiles (the top call and one for each vector folder), which
every target of the repository pays. Every call gave the same figures below.

## RESET_N in mid-traffic

Four RESET_N in each run, each 1 us long, each followed by a new batch from
row 0 that alternates between bank 0 and bank 1. The last batch (3,000 rows a
link in A, 8,000 in B) ran to its end. Every RESET_N was followed by exactly
one training run whose first good header had no loss bits, and at that header
the bridge model held no result or row of the earlier batch.

| RESET_N | Landing in A | Landing in B |
|---|---|---|
| 1, `frame` | word 14 of the result frame at position 2, 7 results in it | word 14 of the result frame at position 2, 7 results in it |
| 2, `parity` | word 14 of the parity frame at position 6 | word 14 of the parity frame at position 6 |
| 3, `inbound-training` | after a RESET[0], each bridge had taken one report and trained, no link up in the headers | the same |
| 4, `result-training` | training frame 8 after a RESET[1], the bridge keeping the rows of links 0 to 2 for their reports | the same |

Rows of each batch that the next RESET_N cut, link 0 / 1 / 2, all delivered
once and in order, and the results of the cut block that the bridge
delivered when the training started (all of them reached the pins before the
reset):

| Batch, ended by | A delivered | A from the cut block | B delivered | B from the cut block |
|---|---|---|---|---|
| 1, `frame` | 997 / 998 / 998 of 3,000 | 7 / 7 / 7 | 1,838 / 1,842 / 1,839 of 8,000 | 19 / 19 / 18 |
| 2, `parity` | 651 / 650 / 650 | 14 / 14 / 14 | 1,271 / 1,270 / 1,272 | 37 / 38 / 37 |
| 3, `inbound-training` | 663 / 664 / 663 | 0 | 1,294 / 1,294 / 1,295 | 0 |
| 4, `result-training` | 663 / 663 / 663 | 0 | 1,252 / 1,253 / 1,253 | 0 |

After every RESET_N the 51 (A) or 43 (B) register words of the table in the
verification document read their reset values, SCRATCH, IRQ_ENABLE and
INJECT included, which the test had written before the reset, and IRQ_N was
released. LINK_STATUS is checked in bits 11:6 only: in a first run that
checked bits 11:3 it read `0x3F` after every RESET_N, because the up and
dispatching bits follow the links, which are up again by then. Eight histogram counts of the batch's bank survived each
reset, for example, in B, range 72 of bank 0 read 15 before RESET_N 1 and 18
after it, and range 427 of bank 1 read 8 before RESET_N 2 and 8 after it.

## Bit errors after a transmit reset

After the four RESET_N each run wrote RESET[1] four times and flipped one bit
at the pins. In both variants every flip landed on its frame, every link's
report reached the bridge, every link replayed, no group and no row was lost
by the bridge, and the bridge model's count matched the position field at the
pins on 16 of 16 frames after the training.

| Placement | Bit error at the pins | Bridge, both variants |
|---|---|---|
| `training-first` | payload word 14 of training frame 1 | counted the bad frame into the cut block, framed again on training frame 2 |
| `training-middle` | payload word 1 of training frame 32 | counted the bad frame as a frame at position 0, took training frame 33 as a new training run |
| `training-last` | CRC word of training frame 64 | counted the bad frame as position 0, then took its count from the first good header (`first good header after training gives position 0, the count 1; count set from the header`) |
| `header` | bit 9 of the header of the first frame after training, loss bits 111 | rebuilt the frame from group 0 with the loss reports of all three links |

Over each whole run the scoreboard ended with every row delivered exactly
once: in A 3,000 rows a link, 527 to 530 sends a link covered by loss
reports and 56 duplicates dropped a link; in B 8,000 rows a link, 1,378 to
1,384 sends covered and 145 to 147 duplicates dropped. The bridge model saw
24 bad frames in each run (the frames cut by the resets and the four flips),
rebuilt 1, and checked 7,338 (A) and 4,049 (B) good groups against their
parity frames.

## Bad inputs

`make sim-host-reset-bad` requires each line below; all 18 were seen.

| Run | Bad input | Failure seen |
|---|---|---|
| B, RESET_N placements | `+host_reset_late` | `RESET_N 1 missed frame: the pins stopped after the result frame at position 2`, and the same for `parity`, `inbound-training` (`the headers showed links 111 up`) and `result-training` (`the pins were on the result frame at position 2, 0 training frames after RESET[1]`) |
| B, bit error placements | `+host_reset_late` | `missed training-first: ... training frame 2`, `missed training-middle: ... training frame 33`, `the bit error aimed at training-last never reached the pins`, `missed header: ... frame 2 after the training` |
| A and B, `frame` | `+bridge_plant=keep_rows` | `the bridge still holds rows of the earlier batch after training without loss bits (next rows 997 998 998, ...)` in A, `(next rows 1838 1842 1839, ...)` in B |
| B, `frame` | `+bridge_plant=late_cut_block` | `link 1 result of the earlier batch (at the pins 2789.627 us) delivered after the training without loss bits` |
| B, `frame` | `+host_reset_bad=late-check` | `ROWS_0 reads 0000021b, expected 00000000` |
| B, `frame` | `+host_reset_bad=histogram-clear` | `histogram count of bank 0 range 503 reads 0, 15 before the reset` |
| B, `frame` | `+host_reset_bad=tx-reset` | `RESET_N 1: no training without loss bits within 300 us` |
| B, `header` | `+bridge_plant=hunt_on_bad_frame` | `no loss report of link 0 reached the bridge within 100 us` |
| B, `training-last` | `+bridge_plant=no_header_resync` | `the bridge counts position 1 for the result frame at position 0` |
| B, `header` | `+host_reset_bad=second-error` | `RESET[1] 1: 1 groups and 0 rows lost by the bridge`, and the run's closing check |

## Cause and fix

The bridge model's rule for a training run without loss bits existed, but it
failed any run in which a result had arrived before it, so no test could
pass a RESET_N in mid-traffic, and it left the gap flags of the earlier
batch in place. It now drops every result and row that the
model holds, clears those flags, and is checked at the header itself. The
host side needed a bridge that drops its batch and trains at RESET_N, and a
scoreboard that turns to the next batch at that header, both added.

A bit error in the last training frame leaves a bridge one frame ahead of
the image: it counts the bad frame as the first frame after the training.
The bridge model recovers because it takes its count from the first good
header after a training run. The specification's rule on counting frames
(Result link at the bridge) does not say this, and a bridge built to that
rule alone fails here (`no_header_resync`), so the rule is missing from the
specification (README known issue 17).

## Not checked

- RESET_N is placed 1 ns after a transmit edge of the pins in every case;
  no placement in the last bit time of a word or near a reference edge.
- The inbound links' training placement follows a RESET[0]; RESET_N during
  the first training after configuration, or after a link's own loss, is
  not placed.
- A second RESET_N during the training that follows a RESET_N is not run.
- The bit errors are one bit each in the training frames and the header of
  position 0. Two bad training frames, a bad training frame next to a bad
  first frame, and a bad header of a later frame after training are not run.
- The bridge model gets no record of what was sent in a frame flipped at the
  pins, so a frame rebuilt after such a flip is not compared with the frame
  sent; the scoreboard and the reports it carries are checked instead.
