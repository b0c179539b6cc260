# Loss report runs

The specification derives the time from a loss of clock to the loss report
at the pins (section Time to report) as 2.53 us, and claims that the report
still arrives within 10 us when up to 29 frames in a row are lost from the
first frame that carries it (2.53 us + 31 x 0.24 us = 9.97 us). Its section
Buffer depths gives about 28 results waiting in the result buffer at B's
design row while the two parity frames are sent. Until this record both
were derived only. The runs below measure them at the top level in both
variants; the test is described in `doc/verification.rst`, section Loss
report runs.

The runs used Verilator 5.046 on the RTL of commit `63fe60c`, with the
testbench files of the working tree at that time, in which other tests were
being edited.

## Commands

    make sim-report-runs sim-report-runs-bad sim-report-runs-ci BUILD=build/report_runs \
      "VERILATOR_TB_FLAGS=<the flags of mk/tb.mk with -j 3 in place of -j 4>"

The command built both testbenches (about 7 min for A and 8 min for B with
three compile jobs), then ran the 14 runs three at a time, the seven bad
inputs and the CI run, in 23.8 min in all. The fill at three links comes
from one more run of `long_b` on the same testbench, with the buffer probe
of the busy run (114 s):

    build/report_runs/tb/B/Vtb_top +case=build/report_runs/cases/long_b +report_busy +timeout_us=60000

That run's three checks of the report window fail, because no link stops in
`long_b`; only its fill line is used, and its 61,045 other checks pass.

## Time to report after lost frames

Each line is the worst of 32 placements of the clock stop, 60 ns apart over
a block. "At the pins" is the report's first lost number leaving the pins,
"at the bridge" the end of the frame that carries it, when the bridge model
has checked its CRC. The derived figure is the specification's, 2.53 us with
no frame lost and 2.53 us + (k + 2) x 0.24 us with k lost.

| Frames lost (k) | Derived at the pins | A at the pins | A at the bridge | B at the pins | B at the bridge | Frames after the first, k plus |
|---|---|---|---|---|---|---|
| 0 | 2.53 us | 2.039 us | 2.255 us | 2.039 us | 2.255 us | 0 |
| 1 | 3.25 us | 2.279 us | 2.495 us | 2.279 us | 2.495 us | 0 or 2 |
| 2 | 3.49 us | 2.459 us | 2.675 us | 2.519 us | 2.735 us | 0, 1 or 2 |
| 8 | 4.93 us | 3.959 us | 4.175 us | 3.959 us | 4.175 us | 0 |
| 16 | 6.85 us | 5.819 us | 6.035 us | 5.879 us | 6.095 us | 0 |
| 29 | 9.97 us | 8.999 us | 9.215 us | 8.999 us | 9.215 us | 0, 1 or 2 |

Every placement met its derived figure and the 10 us limit at the bridge,
and in every placement exactly k frames reached the bridge bad. The
specification's claim for 29 frames holds, so it is not changed.

The steps, worst over all placements of both variants:

| Step | Derived | Measured |
|---|---|---|
| clock stop to the loss taken in the core | 1.52 us (monitor 1.00, toggle and synchronizer 0.07, row copy 0.36, loss 0.09) | 1.073 to 1.111 us |
| loss taken to the header of the first frame with the report at the pins | 0.96 us | 0.950 us |
| report words at the pins after that header | 0.05 us | 0.016 us |
| frames from the first one with the report to the good copy | k + 2 | k, k + 1 or k + 2 |

For k = 29 the measured worst stays 0.97 us under the derived figure for
two reasons. The rows of these cases are 24 and 64 bytes long, so the row
copy takes at most 8 cycles against the 0.36 us of a 256-byte row. And the
derivation adds two waits for parity frames, one before the first frame and
one after the k lost frames, which can both occur only when k is 6 more than
a multiple of 8. For k = 29 the worst placements have one of them: the first
frame waits behind the parity frames and the good copy lands at position 5
(stop 1,860 ns into a block), or the first frame is at position 1 and the
good copy waits behind the parity frames after 29 lost ones (stop 660 ns
into a block). For k = 8 and 16 the good copy lands at the position of the
first frame, never on a parity frame.

Adding the row copy of a 256-byte row and the 60 ns between placements to
the measured worst gives 9.42 us at the pins and 9.64 us at the bridge for
k = 29. For k = 30 both parity waits can occur, and the same sum gives
about 10.2 us at the pins, so 29 is the largest k for which the limit holds.

For k = 1 and 2 every bad data frame was rebuilt from its group, and in 4
and 8 placements of each variant the bridge knew the report from a rebuilt
frame one or two frames (0.24 or 0.48 us) before the good copy arrived. From
k = 8 on only a frame at either end of a run was rebuilt now and then (12 to
17 frames a run), never before the good copy, and 80, 144 and 252 groups
could not be rebuilt at k = 8, 16 and 29. The bridge lost exactly the rows
of their frames (B 893, 1,720 and 3,376 rows, A 353, 637 and 1,160), as the
specification allows for two bad frames in a group.

## Report in every frame at rate

Link 0 stopped its clock for 205 us while links 1 and 2 sent design rows
at the link rate, with `+check_rate +rate_links=110`.

| Figure | A | B |
|---|---|---|
| report at the bridge after the stop | 2.065 us | 2.164 us |
| report in result frames at the pins, after the stop | 1.833 to 207.513 us | 1.932 to 207.612 us |
| result frames with the report / frames checked | 643 / 643 | 643 / 643 |
| parity frames meanwhile | 214 | 214 |
| links 1 and 2, each | 7.291 M rows/s, 466.6 MB/s | 19.446 M rows/s, 466.7 MB/s |
| links 1 and 2 together, offered | 0.9332 of 0.9333 GB/s | 0.9334 of 0.9333 GB/s |
| result buffer while the report was pending (figure 28) | at most 9 | at most 24 |
| derived for two links at the design row, during two parity frames | 7.0 | 18.7 |
| result buffer with all three links at the rate | at most 18 | at most 46 (busy run), 47 (`long_b`) |
| link 0 after the replay | 2,600 rows, each once, in order | 7,000 rows, each once, in order |

The rate fit of links 1 and 2 runs from their first result to their last,
from about 75 us before the stop to about 75 us after link 0's report
cleared, so the 205 us hold takes up most of it. Two links carry two thirds of the design row's results, 14.6 M (A) and
38.9 M (B) results/s against the 81.25 M words/s that the link leaves with
one report in each frame. The fill while the report was pending stayed
within the specification's figure.

With all three links at B's design row the buffer held up to 47 results,
against the "about 28" of the specification, which counts the results that
arrive at the mean rate during the two parity frames (0.48 us x 58.3 M/s).
The lanes return results in bursts of up to one a core cycle, so more
arrive in some parity windows. The specification's conclusion that the
buffer does not grow in operation still holds (47 of 1,020 usable entries),
but its figure is not the buffer's peak. The specification now gives both
figures, the mean-rate 28 and the 47 seen here.

## Bad inputs

`make sim-report-runs-bad` passed: each run failed with the line required.

| Run | Bad input | Line |
|---|---|---|
| B, k = 2 | corruption starts one frame late | placement 0: report in frame 0 after its first frame, 0 bad frames, 2 lost asked |
| B, k = 29 | `+report_bound_ns=8000` | placement 0: report at the bridge 9.155 us after the stop, limit 8.000 us |
| A, k = 8 | `+report_derived_ns=3000` | placement 0: report at the pins 3.899 us after the stop, derived 3.000 us |
| B, busy | report expected one row off | frame at position 0 (header 0001c2bc) without link 0's report 1 of row 1498 |
| B, busy | `+report_fill_bound=10` | result buffer held at most 24 results while the report was pending, figure 10 |
| A, busy | `+report_busy_ns=300000` | report in every result frame for 205.440 us, at least 300.000 us asked |
| A, busy | `+rate_links=111` | link 0 results 319.0 MB/s of rows, below 466.7 MB/s |

## Wall times

| Run | Checks | A | B |
|---|---|---|---|
| k = 0 | 7,574 (A), 19,178 (B) | 65 s | 39 s |
| k = 1 | 7,606, 19,210 | 64 s | 38 s |
| k = 2 | 7,633, 19,238 | 69 s | 38 s |
| k = 8 | 7,237, 18,301 | 57 s | 44 s |
| k = 16 | 6,954, 17,474 | 57 s | 37 s |
| k = 29 | 6,426, 15,814 | 61 s | 45 s |
| busy | 7,824, 21,028 | 51 s | 38 s |

Every run passed with no failure. The 14 runs took 5.7 min three at a time,
the bad inputs 2.5 min. The CI candidate `make sim-report-runs-ci` (B,
k = 29, four placements) passed 18,606 checks in 39 s on a built
testbench, with the worst report at 8.939 us at the pins and 9.155 us at the
bridge. Its case vectors take about 3 s.

## Fault of the testbench found on the way

The bridge model timed a report from a rebuilt frame at the end of the bad
frame, but it can rebuild the frame only at the end of the group's parity
frame, up to two frames (0.48 us) later. Its time to report was therefore
short by up to 0.48 us whenever the first good copy of a report was a
rebuilt one. The report is now timed when the parity frame has arrived.

## Not run

- A loss during the copy of a 256-byte row, the derivation's 0.36 us step.
- Placements closer than 60 ns; the worst phase found may lie up to 60 ns
  from the true worst.
- A loss of framing instead of clock, which the specification derives as
  0.8 us shorter.
- Lost frames with two links down, which puts two reports in each frame.
