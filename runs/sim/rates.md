# Row rates over one window

The top-level testbench measures the rate of a case over one window for all
three links. Results are timed from the first result of any link to the last,
and the rows that the bridges offer from the first row that any bridge sent to
the last. Each rate comes from a least-squares fit of arrival (or send) time
against the running count over all links, because a single end point carries
up to one frame (240 ns) of jitter. Each link is given its share of
the results in the common window. The figures below come from the RTL of
commit `210ad27` (two row buffers in both variants) in Verilator 5.046.

With `+check_rate` a case fails unless every link carries the same number of
rows, the results reach 1.4 GB/s of rows (0.999 of it is accepted), every link
reaches 466.7 MB/s, and the results keep up with the offered rows to 0.999. A
case whose rate the lanes set by design gives its prediction in the case file
(`predicted_rate`, rows per second and a relative tolerance), and `make
sim-rates` and `make sim-cases` run it with `+predict_rate` instead.

## Cause

Release 1.1 added each link's rate over that link's own first and last
result. When the lanes set the pace and the links carry different counts, the
short link finishes early, so its window is short and the sum is too high.
`notnull_int_a` sent 900, 900 and 600 rows and reported 30.025 M rows/s where
the lanes take 27.692 M. The same old case of B shows the other risk. Its
links were full, but link 2 stopped a third early, so over the common window
they carried 1.2954 GB/s, while the old sum gave 58.367 M rows/s (1.401 GB/s
of 24-byte rows). Neither case was a rate case then. Run with the old
`+check_rate`, `notnull_int_a` failed on its offered rows (1.2247 GB/s) and
on results below the offered 30.578 M rows/s, and `notnull_int_b` on results
below the offered 58.516 M rows/s.

The rate cases now send the same number of rows on every link. `notnull_int_a`
and `notnull_int_b` keep their batch structure with 2,000 rows on each link.
At 800 rows a link the fit of `notnull_int_b` gave 1.3988 GB/s against a limit
of 1.3986, and the end points gave 58.455 M rows/s, so the window was too short
to judge 0.1 %.

## Before and after

"Old" is the testbench of `210ad27` before this change, rerun on the same
RTL, with the old case files. Its figures match the release record, apart
from `long_a`, which an earlier record gives as 21.873. "New" is the common
window and fit. The design-row cases move by 0.02 % at most.

| Case | Old (M rows/s) | New (M rows/s) | New (GB/s of rows) | Per link (MB/s) | Cause of the difference |
|---|---|---|---|---|---|
| long_a | 21.874 | 21.874 | 1.4000 | 466.7 each | none |
| uuid_long_a | 21.874 | 21.874 | 1.3999 | 466.6 each | none |
| long_b | 58.340 | 58.329 | 1.3999 | 466.6 each | end points against the fit (the new window's end points give 58.342) |
| uuid_long_b | 58.340 | 58.330 | 1.3999 | 466.6 each | as long_b |
| notnull_int_a, 900/900/600 | 30.025 | 27.692 | 1.1077 | 415.4, 415.4, 276.9 | the short link's own window, 1.08 times the true rate |
| notnull_int_a, 2,000 each | | 27.692 | 1.1077 | 369.2 each | |
| notnull_int_b, 900/900/600 | 58.367 | 53.973 | 1.2954 | 485.8, 485.8, 323.8 | link 2 idle for the last third of the window |
| notnull_int_b, 2,000 each | | 58.310 | 1.3994 | 466.5 each | |

Release 1.1's 30.03 M rows/s for the 40-byte rows of A was therefore an
overstatement. The lanes take a row every 13 cycles, 27.692 M rows/s or
1.108 GB/s, against 35.0 M offered.

## Baseline rate cases

Every row of each case has exactly the stated length (fixed column sizes, or
`pad_to`). The row's 8-byte units u, the walker's steps s and the sequencer's
operations o were counted row by row from the generated vectors after the
rules of `rp_key_asm`. The bound at the top level for a lane with N
row buffers is max(u + 3, s, o + 2, (u + s + o + 9) / N) cycles at 90 MHz,
over four lanes in A and eight in B. The expected rate is the lower of the
lanes' rate and the links' 1.4 GB/s of rows.

| Case | L | u | s | o | N = 2 (cycles, M rows/s) | N = 3 (cycles, M rows/s) | Budget (cycles) | Links (M rows/s) | Measured (M rows/s, GB/s) | `+check_rate` |
|---|---|---|---|---|---|---|---|---|---|---|
| long_a | 64 | 8 | 5 | 8 | 15, 24.000 | 11, 32.727 | 16.46 | 21.875 | 21.874, 1.4000 | pass |
| uuid_long_a | 64 | 8 | 5 | 4 to 7 | 14.5, 24.828 | 11, 32.727 | 16.46 | 21.875 | 21.874, 1.3999 | pass |
| rate_strings_a | 64 | 8 | 16 | 8 | 20.5, 17.561 | 16, 22.500 | 16.46 | 21.875 | 17.561, 1.1239 | fails |
| rate_worst_a | 64 | 8 | 16 | 14 | 23.5, 15.319 | 16, 22.500 | 16.46 | 21.875 | 15.319, 0.9804 | fails |
| notnull_int_a | 40 | 5 | 4 | 8 | 13, 27.692 | 10, 36.000 | 10.29 | 35.000 | 27.692, 1.1077 | fails |
| rate_int_short_a | 40 | 5 | 4 | 8 | 13, 27.692 | 10, 36.000 | 10.29 | 35.000 | 27.692, 1.1077 | fails |
| long_b | 24 | 3 | 2 | 4 | 9, 80.000 | | 12.34 | 58.333 | 58.329, 1.3999 | pass |
| uuid_long_b | 24 | 3 | 1 | 1 to 2 | 7.5, 96.000 | | 12.34 | 58.333 | 58.330, 1.3999 | pass |
| notnull_int_b | 24 | 3 | 2 | 4 | 9, 80.000 | | 12.34 | 58.333 | 58.310, 1.3994 | pass |
| rate_edge_b | 24 | 3 | 8 | 4 | 12, 60.000 | | 12.34 | 58.333 | 58.331, 1.3999 | pass |
| rate_edge_short_b | 24 | 3 | 8 | 4 | 12, 60.000 | | 12.34 | 58.333 | 58.329, 1.3999 | pass |
| rate_worst40_b | 40 | 5 | 16 | 7 | 18.5, 38.919 | | 20.57 | 35.000 | 34.999, 1.3999 | pass |
| rate_review_b | 24 | 3 | 8 | 6 | 13, 55.385 | | 12.34 | 58.333 | 55.384, 1.3292 | not run with it |

The schemas are these:

- `rate_strings_a` has sixteen STR8 columns, eight of them NOT NULL keys of one
  character and eight others of two to four characters.
- `rate_worst_a` has sixteen STR8 columns. Seven nullable key columns are
  always null, each one marker operation and one key byte, ahead of a NOT NULL
  14-character key string. Its seven operations bring the key from 7 to 35
  bytes, so the last one fills the 32-byte key and o is 14. No fixed column
  follows a step's first column, so the walker takes 16 steps.
- `rate_edge_b` has an INT8 key column, then seven STR8 columns of which three
  are keys of up to two characters (one operation each).
- `rate_review_b` has the same layout with keys of one, zero and five
  characters, which take 1, 1 and 3 operations.
- `rate_worst40_b` has sixteen STR8 columns. Three nullable key columns are
  always null, ahead of a NOT NULL 7-character key string of four operations.

Every measured rate that the lanes set is within 0.001 M rows/s of the bound
for two buffers (17.561, 15.319, 27.692 and 55.384 M rows/s). The four A cases
of short or string-heavy rows fail `+check_rate` on this RTL. That is the baseline,
and with three buffers their bound is above the link rate. Every B case inside
the envelope passes. `rate_review_b` is outside it and met its prediction of
55.385 M rows/s within 3 % (measured 0.00 % off), so its two row buffers take
1.329 GB/s against 1.4. The 3 % was set before the case ran, from the unit
testbench, whose rates lie within 1 % of its own bound.

## Checks on bad inputs

The 40-byte case of A on this RTL, `notnull_int_a` with `+check_rate`:

    rate: total results 27.692 M rows/s, 1.1077 GB/s of rows, offered 27.846 M rows/s, 1.1138 GB/s of rows
    [7672.332 us] FAIL results 1.1077 GB/s of rows, below 1.4 GB/s
    [7672.332 us] FAIL link 0 results 369.2 MB/s of rows, below 466.7 MB/s
    [7672.332 us] FAIL link 1 results 369.2 MB/s of rows, below 466.7 MB/s
    [7672.332 us] FAIL link 2 results 369.2 MB/s of rows, below 466.7 MB/s
    [7672.332 us] FAIL results 27.692 M rows/s behind the offered 27.846 M rows/s
    tb: 7035 passed, 5 failed

The old 900/900/600 vectors of `notnull_int_a` fail the equal-count check:

    [7542.432 us] FAIL a rate case needs equal row counts, the links carry 900, 900 and 600

`make sim-rate-bad` runs three bad inputs on B and fails unless each one trips
its check. `rate_slow_b` pauses link 2 for 1 us after every 200 rows.
`rate_review_b` runs with `+check_rate`, and `rate_edge_short_b` is held to
the review rows' prediction. The run passed in 125 s:

    caught in rate_slow_b: [1663.012 us] FAIL link 2 results 446.7 MB/s of rows, below 466.7 MB/s
    caught in rate_slow_b: [1663.012 us] FAIL results 1.3401 GB/s of rows, below 1.4 GB/s
    caught in rate_review_b: [4996.792 us] FAIL results 1.3292 GB/s of rows, below 1.4 GB/s
    caught in rate_review_b: [4996.792 us] FAIL results 55.384 M rows/s behind the offered 56.583 M rows/s
    caught in rate_edge_short_b: [1652.012 us] FAIL results 58.329 M rows/s, predicted 55.385 M rows/s within 3.0 %

With the correct prediction in its place (`RATE_BAD_PREDICTION=+predict_rate=5.8333e7,0.03`)
the target failed with `MISSED in rate_edge_short_b`. A `+predict_rate` that
cannot be read fails the case (`FAIL cannot read +predict_rate=fast`).

Note that the per-link check cannot fail alone. Each link is given its share
of the common window, so with equal counts every link reads a third of the
total, and a slowed link fails all three links and the total
(`rate_slow_b`: 446.7 MB/s on each link). It does catch a link that carries
fewer rows, as the 900/900/600 vectors show (276.9 MB/s on link 2).

## Short cases for CI

`rate_edge_short_b` loads one bank and sends 2,000 rows on each link, which
gives a window of 103 us. It runs in CI with `+check_rate` (`sim-ci-B`,
24 s of wall time in the CI run, 1.3999 GB/s). `rate_int_short_a` is the
matching case of A (the 40-byte rows, one bank, 1,500 rows on each link,
36 s). It fails on this RTL and is not in the CI list. It belongs there once A
has three row buffers.

## Runs

These were run from a copy of `210ad27` with the new testbench, `mk/tb.mk` and
case files, six simulations at a time:

| Command | Result |
|---|---|
| the 13 items of `make sim-rates`, each with the command line of `run_cases` | B and the two long cases of A pass, the four other A cases fail as above |
| `make sim-rate-bad` | passes, five failures caught |
| `make sim-ci-B` | five cases pass |
| the items of `make sim-ci-A` (9 runs) | all pass with the new testbench |
| `python3 -m pytest -q tests/model` | 356 passed |

The full-length cases took 109 to 156 s of wall time each, mostly the two bank loads
and the histogram reads. `make sim-cases` as a whole, the netlist smoke test,
coverage and the rest of `make test` were not run with this change.

## Three row buffers in A, release 1.2

`make sim-cases` on a clean clone of the release commit `896790b` (release
run, `runs/release/README.md`) ran every case with the common-window
measure. Every A rate case now passes `+check_rate`, and the figures of B
are those of the baseline:

| Case | L | u s o | Two buffers, M rows/s (GB/s) | Three buffers in A, M rows/s (GB/s) | Per link, MB/s | Check |
|---|---|---|---|---|---|---|
| long_a | 64 | 8 5 8 | 21.874 (1.4000) | 21.874 (1.3999) | 466.6 | pass |
| uuid_long_a | 64 | 8 5 4-7 | 21.874 (1.3999) | 21.874 (1.3999) | 466.6 | pass |
| rate_strings_a | 64 | 8 16 8 | 17.561 (1.1239) | 21.874 (1.4000) | 466.7 | pass |
| rate_worst_a | 64 | 8 16 14 | 15.319 (0.9804) | 21.874 (1.3999) | 466.6 | pass |
| notnull_int_a | 40 | 5 4 8 | 27.692 (1.1077) | 35.002 (1.4001) | 466.7 | pass |
| rate_int_short_a | 40 | 5 4 8 | 27.692 (1.1077) | 35.009 (1.4004) | 466.8 | pass |
| long_b | 24 | 3 2 4 | 58.329 (1.3999) | 58.329 (1.3999) | 466.6 | pass |
| notnull_int_b | 24 | 3 2 4 | 58.310 (1.3994) | 58.310 (1.3994) | 466.5 | pass |
| rate_edge_b | 24 | 3 8 4 | 58.331 (1.3999) | 58.331 (1.3999) | 466.6 | pass |
| rate_worst40_b | 40 | 5 16 7 | 34.999 (1.3999) | 34.999 (1.3999) | 466.6 | pass |
| rate_review_b | 24 | 3 8 6 | 55.384 (1.3292) | 55.384 (1.3292) | 443.1 | prediction 55.385 met |

The bound predicted 16, 16 and 10 cycles a row for the three A cases with
three buffers, inside their budgets of 16.46, 16.46 and 10.29, so the links
set the rate. The per-link figures are each link's share of the common
window. All 49 cases of `make sim-cases` passed, in 1,335 s beside the
full-size runs.

## The walker-slot term at the top level

Two A cases put the walker slots of the three-buffer lanes in charge: 40-byte
rows of nine and of ten strings of one or two characters with two string
keys (u 5, o 2). The bound's slot term (u + s + 6) / 2 gives 10 cycles for
nine strings, inside the budget of 10.29, and 10.5 for ten, outside it. They
were run on the release RTL (`896790b`) with the testbench of `04784f8` and
the two new case files, 2,000 rows on each link:

| Case | s | Bound, cycles | Predicted | Measured, M rows/s (GB/s) | Per link, MB/s | Check |
|---|---|---|---|---|---|---|
| rate_slots_a | 9 | 10.0 | link rate, 35.0 M rows/s | 34.990 (1.3996) | 466.5 | `+check_rate` passes, 7,040 checks |
| rate_slots_outside_a | 10 | 10.5 | 34.286 M rows/s | 34.284 (1.3714) | 457.1 | `+predict_rate` within 3 %, -0.01 % off, 7,036 checks |

The top level therefore shows the term that the unit groups `slots_40_a`
and `slots_outside_40_a` measure.

## Release 1.3 (parity frames)

The result link now sends blocks of eight frames with parity frames at
positions 6 and 7, so it carries at most 87.5 M result words/s, or 81.25 M
with a loss report in every frame. Each row returns one result word, so the
most that a rate case asks of the result link is B's 58.33 M rows/s, two
thirds of 87.5 M. `make sim-rates` was run on the RTL of commit `1c51d53`
(the parity-frame `rp_link_tx`) with the testbench of `a01a85a`, which
passes the results through a model of the bridge and times each one at the
pins. For the 1.2 column the same target was rerun on a clone of the release
commit `896790b`. That commit has no walker-slot cases, so their 1.2 figures
are those of the section above. Every case passes on both, and the per-link
figures are the same on both.

| Case | Check | 1.2, M rows/s (GB/s) | 1.3, M rows/s (GB/s) | Per link, MB/s | Share of 87.5 M result words/s | 1.3 |
|---|---|---|---|---|---|---|
| long_a | `+check_rate` | 21.874 (1.3999) | 21.874 (1.3999) | 466.6 | 25.0 % | pass |
| uuid_long_a | `+check_rate` | 21.874 (1.3999) | 21.874 (1.3999) | 466.6 | 25.0 % | pass |
| rate_strings_a | `+check_rate` | 21.874 (1.4000) | 21.876 (1.4000) | 466.7 | 25.0 % | pass |
| rate_worst_a | `+check_rate` | 21.874 (1.3999) | 21.873 (1.3999) | 466.6 | 25.0 % | pass |
| notnull_int_a | `+check_rate` | 35.002 (1.4001) | 35.001 (1.4000) | 466.7 | 40.0 % | pass |
| rate_int_short_a | `+check_rate` | 35.009 (1.4004) | 35.007 (1.4003) | 466.8 | 40.0 % | pass |
| rate_slots_a | `+check_rate` | 34.990 (1.3996) | 34.987 (1.3995) | 466.5 | 40.0 % | pass |
| rate_slots_outside_a | prediction 34.286 M | 34.284 (1.3714) | 34.286 (1.3714) | 457.1 | 39.2 % | met, 0.00 % off |
| long_b | `+check_rate` | 58.329 (1.3999) | 58.329 (1.3999) | 466.6 | 66.7 % | pass |
| uuid_long_b | `+check_rate` | 58.330 (1.3999) | 58.331 (1.3999) | 466.6 | 66.7 % | pass |
| notnull_int_b | `+check_rate` | 58.310 (1.3994) | 58.311 (1.3995) | 466.5 | 66.6 % | pass |
| rate_edge_b | `+check_rate` | 58.331 (1.3999) | 58.331 (1.3999) | 466.6 | 66.7 % | pass |
| rate_edge_short_b | `+check_rate` | 58.329 (1.3999) | 58.320 (1.3997) | 466.6 | 66.7 % | pass |
| rate_worst40_b | `+check_rate` | 34.999 (1.3999) | 34.998 (1.3999) | 466.6 | 40.0 % | pass |
| rate_review_b | prediction 55.385 M | 55.384 (1.3292) | 55.382 (1.3292) | 443.1 | 63.3 % | met, 0.01 % off |

No case moved by more than 0.02 %, so the parity frames do not hold back
any rate case. The largest change is in `rate_edge_short_b`, whose window
is only 103 us. Results now leave in six frames followed by a gap of two, so
an end point can be off by up to two frames (0.48 us), and the case's end
points gave 58.089 M rows/s of results against 58.401 M on 1.2. The fit
gave 58.320 M (1.3997 GB/s), above the check's limit of 1.3986 GB/s.

None of these cases carries a loss report, so the 81.25 M words/s of a
result link with a report in every frame was not exercised. B's design row
would take 71.8 % of it. The testbench adds six checks to each case in A and
ten in B (`long_a` 61,046 against 61,040).

| Command | Result |
|---|---|
| `make BUILD=... sim-rates` on `1c51d53` with the testbench of `a01a85a` | 15 of 15 pass, 276 s |
| `make BUILD=... sim-rates` on a clone of `896790b` | 13 of 13 pass, 293 s |

Both runs were held to four CPUs (`taskset`) on testbenches that were
already built, and the wall times are therefore not those of an unloaded
run. `make sim-rate-bad` was not run on the parity-frame RTL.

## Release 1.4: parity on the block RAMs

The merge of release 1.4 gained a pipeline stage (the parity pick) and the
ingest, FIFO and result buffer paths gained their parity verdicts. `make
sim-rates` ran on a clean export of `ba55ced` (RTL of `63fe60c`), niced
beside eight full-size runs, with the testbenches built from that export:
15 of 15 cases pass, every `+check_rate` and both predictions.

| Case | Check | Results, M rows/s (GB/s) | Release 1.3 |
|---|---|---|---|
| long_a | `+check_rate` | 21.874 (1.4000) | 21.874 (1.3999) |
| uuid_long_a | `+check_rate` | 21.874 (1.4000) | 21.874 (1.3999) |
| notnull_int_a | `+check_rate` | 34.997 (1.3999) | 35.001 (1.4000) |
| rate_int_short_a | `+check_rate` | 34.996 (1.3998) | 35.007 (1.4003) |
| rate_slots_a | `+check_rate` | 34.996 (1.3998) | 34.987 (1.3995) |
| rate_strings_a | `+check_rate` | 21.874 (1.4000) | 21.876 (1.4000) |
| rate_worst_a | `+check_rate` | 21.873 (1.3998) | 21.873 (1.3999) |
| rate_slots_outside_a | prediction 34.286 M | 34.286 (1.3714) | 34.286 (1.3714) |
| long_b | `+check_rate` | 58.327 (1.3998) | 58.329 (1.3999) |
| uuid_long_b | `+check_rate` | 58.329 (1.3999) | 58.331 (1.3999) |
| notnull_int_b | `+check_rate` | 58.313 (1.3995) | 58.311 (1.3995) |
| rate_edge_b | `+check_rate` | 58.330 (1.3999) | 58.331 (1.3999) |
| rate_edge_short_b | `+check_rate` | 58.338 (1.4001) | 58.320 (1.3997) |
| rate_worst40_b | `+check_rate` | 34.997 (1.3999) | 34.998 (1.3999) |
| rate_review_b | prediction 55.385 M | 55.387 (1.3293) | 55.382 (1.3292) |

No case moved by more than 0.04 %, so the extra merge stage and the parity
verdicts hold back no rate case. `make sim-rate-bad` runs in CI on every
commit.
