# Simulation runs

This folder holds the records of the simulation runs. Each record names the
RTL commit and the tools of its runs.

| Record | Runs |
|---|---|
| `README.md` | every case of `make sim-cases` on the RTL of commit `2d6bcda`, with rates measured the release 1.1 way, and the rates over one common window from `rates.md` |
| `rates.md` | row rates over one common window against the release 1.1 measure, the rate cases on two row buffers (RTL of `210ad27`), and `make sim-rate-bad`, and the rate cases with parity frames (release 1.3 RTL) |
| `key_asm_rates.md` | the key assembler's unit rate groups on two row buffers (`210ad27`) and with three in A (`5ad7963`), and the core resets of `three_buffers_reset_a` with a probe of the row buffers |
| `reset_edge.md` | accesses on the first cycle after each reset, the first-cycle tests with traffic, and the lock loss of PLL 1 with results in flight on the RTL of release 1.1 |
| `review_tests.md` | the design review tests at the top level, and `xoff_loss_a` on A's three row buffers, and the loss-report times with parity frames (release 1.3 RTL) |
| `bridge.md` | the result link's bit-error cases through the bridge model, random bit errors in the long cases, resets and lock losses at each block position, and the planted bridges and transmitters (release 1.3 run, `ef420e7`) |
| `host_reset.md` | RESET_N in mid-traffic at four points and bit errors in the result link's training and first header, both variants (release 1.4 RTL) |
| `report_runs.md` | the loss report after 1 to 29 lost result frames and a report in every frame for 205 us at rate (RTL of `63fe60c`) |
| `wrap.md` | more than 2^20 rows across B's sequence wrap with core and transmit resets, and the first-cycle probes (release 1.4 RTL) |

Line coverage, the smoke test on the synthesized netlist and the release
runs of `make test` and `make sim-cases` have records of their own in
`runs/coverage/README.md`, `runs/netlist/README.md` and
`runs/release/README.md`.

## Every case

`make sim-cases` builds the top-level testbench of each variant in Verilator
5.046 (`--timing`) and runs every case of `tests/cases/` on it, the rate
cases with `+check_rate`. The figures below are from the RTL of commit
`2d6bcda` (the same RTL as the commit that added this table), with the case
files and the testbench of that commit. Each line is the testbench's own
closing count. A check is one row's result compared with the model's range
and error flag, one register read, one counter, one loss report timed
against 10 us or one rate condition. The rates are those of the release 1.1
measure (see Rates below).

| Case | Variant | Checks | Failed | Results (M rows/s) | Offered (M rows/s) | Rows offered (GB/s) |
|---|---|---|---|---|---|---|
| long_a (design row, 64 bytes) | A | 61,033 | 0 | 21.873 | 21.874 | 1.4000 |
| long_b (design row, 24 bytes) | B | 61,033 | 0 | 58.340 | 58.338 | 1.4002 |
| short_a | A | 926 | 0 | 0.340 | 0.343 | 0.0252 |
| short_b | B | 926 | 0 | 0.668 | 0.678 | 0.0351 |
| resets_a | A | 984 | 0 | 12.393 | 16.760 | 1.2737 |
| resets_b | B | 984 | 0 | 15.202 | 20.378 | 1.0860 |
| swap_loss_a | A | 562 | 0 | 10.447 | 15.361 | 1.1168 |
| model_ce_a | A | 207 | 0 | 11.821 | 14.874 | 1.0934 |
| lock_a | A | 1,414 | 0 | 7.337 | 13.480 | 1.0229 |
| ecc_a | A | 7,309 | 0 | 2.563 | 2.567 | 0.0863 |
| ecc_b | B | 7,509 | 0 | 4.984 | 4.984 | 0.1197 |
| errors | A | 1,080 | 0 | 0.134 | 0.134 | 0.0065 |
| notnull_int_a (900, 900 and 600 rows) | A | 3,431 | 0 | 29.996 | 30.578 | 1.2247 |
| notnull_int_b (900, 900 and 600 rows) | B | 3,431 | 0 | 58.518 | 58.516 | 1.4062 |
| oversize | A | 920 | 0 | 10.919 | 10.970 | 1.4064 |
| worst_asm_a | A | 1,507 | 0 | 9.596 | 9.611 | 1.4026 |
| worst_asm_b | B | 1,507 | 0 | 9.880 | 9.880 | 1.4042 |

The CI of that commit ran `short_a`, `resets_a`, `swap_loss_a` (also with
`+drop_loss_frame`, 558 checks, 0 failed, four results lost with the dropped
frame and skipped), `lock_a` and `model_ce_a` on variant A and `short_b` and
`resets_b` on variant B. It now also runs `uuid_keys_a`, `uuid_review_a`,
`uuid_swap_a` and `rate_int_short_a` (with `+check_rate`) on A, and
`uuid_keys_b`, `uuid_swap_b` and `rate_edge_short_b` (with `+check_rate`)
on B.

## Rates

### Over one common window

The top-level testbench now measures every rate over one window common to
the three links, as `doc/verification.rst` (Row rates) describes, and every
rate case sends the same number of rows on every link. The figures below are
from `rates.md`, on the RTL of commit `210ad27`, which has two row buffers
in both variants, in Verilator 5.046. The bound is the lanes' rate with two
row buffers, from max(u + 3, s, o + 2, (u + s + o + 9) / 2) core cycles a
row at 90 MHz, and the expected rate is the lower of it and the links'
1.4 GB/s of rows.

| Case | Variant | Row (bytes) | Bound, two buffers (M rows/s) | Links (M rows/s) | Results (M rows/s) | Results (GB/s of rows) | Check |
|---|---|---|---|---|---|---|---|
| long_a | A | 64 | 24.000 | 21.875 | 21.874 | 1.4000 | `+check_rate` passes |
| uuid_long_a | A | 64 | 24.828 | 21.875 | 21.874 | 1.3999 | `+check_rate` passes |
| rate_strings_a | A | 64 | 17.561 | 21.875 | 17.561 | 1.1239 | `+check_rate` fails |
| rate_worst_a | A | 64 | 15.319 | 21.875 | 15.319 | 0.9804 | `+check_rate` fails |
| notnull_int_a (2,000 rows a link) | A | 40 | 27.692 | 35.000 | 27.692 | 1.1077 | `+check_rate` fails |
| rate_int_short_a | A | 40 | 27.692 | 35.000 | 27.692 | 1.1077 | `+check_rate` fails |
| long_b | B | 24 | 80.000 | 58.333 | 58.329 | 1.3999 | `+check_rate` passes |
| uuid_long_b | B | 24 | 96.000 | 58.333 | 58.330 | 1.3999 | `+check_rate` passes |
| notnull_int_b (2,000 rows a link) | B | 24 | 80.000 | 58.333 | 58.310 | 1.3994 | `+check_rate` passes |
| rate_edge_b | B | 24 | 60.000 | 58.333 | 58.331 | 1.3999 | `+check_rate` passes |
| rate_edge_short_b | B | 24 | 60.000 | 58.333 | 58.329 | 1.3999 | `+check_rate` passes |
| rate_worst40_b | B | 40 | 38.919 | 35.000 | 34.999 | 1.3999 | `+check_rate` passes |
| rate_review_b | B | 24 | 55.385 | 58.333 | 55.384 | 1.3292 | prediction 55.385 within 3 %, met |

The four A cases that fail are the two-buffer baseline. Every rate that the
lanes set is within 0.001 M rows/s of its two-buffer bound, and with three
buffers the bound of every A case lies above the link rate. `rates.md` also
gives `u`, `s` and `o` of each case, its bound with three buffers, and the
bad inputs of `make sim-rate-bad`, which all failed their checks.

The rate cases have not yet been run at the top level on A's three row
buffers (RTL of `5ad7963` and later). They will be measured in the release
run, and until then this record has no three-buffer figure at the top level.
The three-buffer rates of the unit testbench are in `key_asm_rates.md`.

### Release 1.1 measure

Up to release 1.1 the testbench measured each link's rate from that link's
own first result to its last, and added the links' rates. The figures of
the table "Every case" were measured that way. In `long_a` and `long_b` the
bridges sent data frames back to back and no XOFF was raised, so the offered
rate is the link limit: 3 x 500 MB/s x 28/30 is 1.400 GB/s of rows, 21.875 M
rows/s of 64 bytes and 58.33 M rows/s of 24 bytes at nominal clocks (the
bridges run at +60, -85 and +120 ppm, drifting by 20 ppm). The rate check of
that time required at least 99.9 % of 1.4 GB/s offered and at least 99.9 %
of the offered rows returned a second. The requirement's 21.9 M rows/s is
that figure rounded, and the external figure, 1.4 GB/s, is the one checked.

When the lanes set the pace and the links carry different counts, this
measure overstates the rate, because the short link's window is short.
`notnull_int_a` read 30.0 M rows/s of the 30.6 M offered with 900, 900 and
600 rows, where the lanes take 27.692 M rows/s over one common window.
`rates.md` compares the two measures on the same RTL. The design rows move
by 0.02 % at most. Cases with faults or resets offer less than the link rate
because the bridges retrain and replay.

## Loss reports

In the run of `2d6bcda` every loss of a link's clock or framing was reported
within 10 us of the fault. The slowest reports were 1.786 us (`model_ce_a`),
1.774 us (`short_a`) and 1.554 us (`swap_loss_a`) after the fault. Losses
caused by a domain reset are not timed against that bound. They wait for the
PLL lock filter or the 64 training frames of the result link.

## Run times

`long_a` took 112 s of wall time for 11 ms of simulated time, `long_b` 68 s
for 6 ms. A full `make sim-cases` took about 10 minutes with the cases run
in parallel.

## Not run

- Line coverage and the smoke test on the synthesized netlist were not run
  on `2d6bcda`. Their later runs are in their own records.
- The rate cases on A's three row buffers, as above.
- `three_buffers_reset_a` with `+expect_full_buffers` on three row buffers,
  and the lock loss tests of PLL 1 (`make sim-tx-lock`) on the RTL with the
  result link's stop clear. Neither has a record in this folder yet.
