# Design review tests

`make sim-review` runs the five top-level tests of review findings 2, 5, 12
and 13 in both variants, in Verilator 5.046 (`--timing`). The figures of the
first six rows below are from the RTL of commit `5f72664` with the testbench
and case files that added them, with the three cases of a variant running in
parallel. Each case ran once per variant and passed.

| Case | Variant | Option | Checks | Failed | Faults | Slowest report at the pins | Slowest frame checked | Wall time |
|---|---|---|---|---|---|---|---|---|
| sweep_a | A | `+word_sweep` | 3,936 | 0 | 63 | 1.576 us | 1.792 us | 75 s |
| sweep_b | B | `+word_sweep` | 3,936 | 0 | 63 | 1.587 us | 1.787 us | 26 s |
| xoff_loss_a | A | `+stop_under_xoff` | 12,034 | 0 | 12 | 1.571 us | 1.787 us | 81 s |
| xoff_loss_b | B | `+stop_under_xoff` | 30,034 | 0 | 12 | 1.568 us | 1.784 us | 29 s |
| claim_loss_a | A | `+claim_probe` | 910 | 0 | 2 | 1.561 us | 1.777 us | 105 s |
| claim_loss_b | B | `+claim_probe` | 910 | 0 | 2 | 1.472 us | 1.688 us | 41 s |
| xoff_hold_a | A | `+stop_under_hold` | 6,632 | 0 | 4 | 1.547 us | 1.763 us | 57 s |
| xoff_hold_b | B | `+stop_under_hold` | 6,632 | 0 | 4 | 1.487 us | 1.703 us | 35 s |
| tx_claim_a | A | `+tx_claim_probe` | 12,440 | 0 | 2 | 1.516 us | 1.732 us | 87 s |
| tx_claim_b | B | `+tx_claim_probe` | 12,440 | 0 | 2 | 1.523 us | 1.739 us | 47 s |

The last four rows come from the RTL of commit `140064b`, which has the same
RTL, with the testbench and case files that add them. Those cases ran four at
a time. The faults of `tx_claim` are the two clock stops of link 2; its four
transmit resets are domain losses, which are not timed against 10 us.

Times are from the fault on the wire (the flipped word or the clock stop) to
the second word of the loss report at the result link's pins, and to the end
of the result frame that carries it, whose CRC the receiver checks. The
bound is 10 us, and the specification derives 2.05 us for a clock stop. In
A more than half of each run is the two initial bank loads (5.3 ms of
simulated time).

## Frame word sweep

Every one of the 63 faults of each variant was its own loss, with one new
report, and every send of a row ended in exactly one result or one loss
report:

    [5724.112 us] link 0: 1360 rows, 1774 sends, 1360 results, 414 covered by loss reports, 0 wrong
    [5724.112 us] link 1: 1240 rows, 1430 sends, 1240 results, 190 covered by loss reports, 0 wrong
    [5724.112 us] link 2: 1200 rows, 1200 sends, 1200 results, 0 covered by loss reports, 0 wrong

| Fault (link) | Count | Loss cause taken | Report at the pins, A |
|---|---|---|---|
| flip in the sync byte (0) | 1 | sync | 0.507 us |
| flip in a type bit, to reserved (0) | 1 | type | 0.495 us |
| flip in a type bit, to training (0) | 1 | CRC | 0.734 us |
| flip in the sequence field (0) | 1 | sequence | 0.494 us |
| flip in payload words 1 to 28 and the CRC word (0) | 29 | CRC | 0.503 to 0.739 us |
| clock stop inside words 0 to 29 (1) | 30 | clock | 1.329 to 1.576 us |

B took the same causes. Its 33 flips were reported in 0.651 to 0.896 us and
its 30 clock stops in 1.355 to 1.587 us. A data frame whose type
bit turns it into a training frame is ignored as training while the link is
up, and its CRC still fails, so the link is lost at the next header. The
first lost number was at or below the first row not wholly in the frames
before the fault in all 63 cases, and lower by up to seven rows when the
dispatcher had not yet taken the rows of the last good frames (three rows in
B).

## Loss under XOFF

Each of the twelve clock stops of a variant came when its bridge had just
stopped sending because of XOFF, 2.03 to 2.36 us after the result header
that carried it. The ingest buffers then held:

| Variant | Lost link | Other links | Reports at the pins | Slowest frame checked |
|---|---|---|---|---|
| A | 542 to 660 words | 340 to 648 words | 1.338 to 1.571 us | 1.787 us |
| B | 560 to 580 words | 528 to 584 words | 1.335 to 1.568 us | 1.784 us |

    [5852.343 us] link 0: clock stopped for 3000 ns under XOFF, 2.24 us after the XOFF header, ingest buffers hold 660, 418 and 382 words
    [2967.588 us] link 1: clock stopped for 3000 ns under XOFF, 2.29 us after the XOFF header, ingest buffers hold 560, 570 and 528 words
    [2969.372 us] link 1: loss report at the pins 1.568 us after the fault, frame checked after 1.784 us

The time is the clock monitor's 1 us plus about 0.35 to 0.55 us, and it does
not grow with the buffer or with the slow rows in the lanes, because the
buffer is emptied at the loss and the report overtakes the queued results.
Draining 660 words (about 50 rows of 53 bytes) through the lanes instead
would add about 3.3 us at their whole rate in A (about 15 M rows/s of these
rows), and about three times that with the other links sharing them.

In A the three buffers refill at different rates, because one row in sixteen
is 256 bytes, so the other links held 340 to 648 words when the lost one was
at its peak. In B every buffer held 528 to 584 words.

## Loss behind a held batch-start

In `xoff_hold_a` and `xoff_hold_b` bank 1 opened for loading at 2909.5 us (A)
and 1400.9 us (B), link 0 sent its batch-start for bank 1 and the core held it
until the commit at the end of the splitter burst, about 2.6 ms (A) and 1.3 ms
(B) later. No row of link 0 was dispatched between the opening and the last
stop. Each of the four clock stops came 3.1 to 3.4 us
after the result header that raised XOFF, one idle frame after the bridge had
stopped sending, and the buffer then held:

| Variant | Words at the loss | Reports at the pins | Slowest frame checked |
|---|---|---|---|
| A | 890 to 920 | 1.357 to 1.547 us | 1.763 us |
| B | 892 to 918 | 1.398 to 1.487 us | 1.703 us |

    [2917.879 us] link 0: clock stopped for 3000 ns under XOFF, 3.22 us after the XOFF header, ingest buffers hold 920, 116 and 100 words
    [2918.978 us] hold: link 0 held 920 words when the loss emptied its buffer
    [2919.452 us] link 0: loss report at the pins 1.357 us after the fault, frame checked after 1.573 us
    [5624.672 us] hold: link 0 stopped 4 times, ingest buffer 890 to 920 words at the losses

The report times are those of the other XOFF case, because the loss empties
the buffer by setting its read pointer and the held link has no row copy in
progress. The level of the buffer does not enter the time to report.

The bridges of these cases react 2.8 us after the XOFF header. With the
specification's 2 us the same case leaves 806 to 808 words in B's buffer
(run with `+xoff_delay_ns=2000`), below the 867 words of the flow control
budget. The budget counts all 30 words of a frame as data at 125 words/us,
while a frame carries 28 payload words and the buffer fills in whole frames.
The test therefore uses a bridge 0.8 us slower than the assumed figure,
which fills the buffer past the budget's level while the buffer still has
104 words of room.

## Transmit reset during a claim

Both variants gave the same register trace. From `tx_claim_a`:

    [5335.597 us] claim: refused bit set, bank not open (000101 = 00010ef0)
    [5348.157 us] claim: transmit reset over
    [5354.397 us] claim: link 2 claims bank 0 and is not valid (000101 = 000002f0)
    [5362.397 us] claim: load refused and counted (00011a = 00000001)
    [5375.677 us] claim: links 0 and 1 still claim bank 1 (000101 = 00000ef0)
    [5467.197 us] claim: link 2 valid again after its resent batch-start (BANK_STATUS = 00001ef0)
    [8185.600 us] claim: link 2 claims bank 1 and is not valid (000101 = 000003a0)
    [8213.920 us] claim: link 2 released, no claim (000101 = 00000ca2)
    [8221.600 us] claim: load of bank 1 accepted, bank open (000101 = 00000caa)

Each transmit reset found links 0 and 1 sending. In A their loss reports named
rows 561 and 563 after the first reset and 3,583 and 3,566 after the second,
and every row ended in one result or one loss report:

    [8343.552 us] link 0: 6080 rows, 6672 sends, 6080 results, 592 covered by loss reports, 0 wrong
    [8343.552 us] link 1: 6060 rows, 6661 sends, 6060 results, 601 covered by loss reports, 0 wrong
    [8343.552 us] link 2: 250 rows, 262 sends, 250 results, 12 covered by loss reports, 0 wrong

Link 2's report after each transmit reset named the same first lost row and
bank as its clock-stop report (rows 52 and 206 in A), because its rows before
the stop had all been returned.

## Claim of a lost link

Both variants gave the same register trace. From `claim_loss_a`:

    [5325.517 us] claim: link 2 claims bank 0 and is not valid (000101 = 00000ef0)
    [5333.517 us] claim: load refused and counted (00011a = 00000001)
    [5335.597 us] claim: refused bit set, bank not open (000101 = 00010ef0)
    [5354.397 us] claim: link 2 claims bank 0 and is not valid (000101 = 000002f0)
    [5467.197 us] claim: link 2 valid again after its resent batch-start (BANK_STATUS = 000012f0)
    [8140.795 us] claim: release of link 0 ignored while it is valid (000101 = 00000fa0)
    [8144.315 us] claim: link 2 released, no claim (000101 = 00000ca2)
    [8151.995 us] claim: load of bank 1 accepted, bank open (000101 = 00000caa)

The fourth line is read after the core reset. The reload
of bank 0 that the case makes after link 2 moves to bank 1 was accepted and
committed with no refusal.

## Checks shown to fail

Each new check was run once on a bad input. The scratch copies were made
outside the work tree and built on their own.

| Check | Bad input | Result |
|---|---|---|
| every send of a row ends in one result or one loss report | `sweep_a`, testbench copy that leaves link 0's first loss report out of the count | fails: `link 0: 1360 rows, 1774 sends, 1360 results, 396 covered by loss reports, 18 wrong` |
| no row is both returned and reported lost | the same copy, which also looks 50 rows below link 0's first lost number | fails: `row 0 returned and then reported lost (first lost 31)` |
| first lost number not above the first row not wholly received | the same copy, whose bridge gives link 1 a bound 20 rows too low | fails: `first lost row 37 is past row 19, which was not wholly received` |
| time to report against 10 us | `xoff_loss_b` with `+report_bound_ns=1000` | 12 failed, the first `loss reported 1.585 us after the fault` |
| every stop found the links under XOFF | `sweep_b` with `+stop_under_xoff`, whose light traffic never raises XOFF | fails: `30 clock stops never found every link under XOFF` |
| one loss report for each fault | `resets_a` with `+word_sweep`, whose domain resets add reports | fails: `link 0: 1 faults, 3 loss reports` and likewise on links 1 and 2 |
| lost link keeps its claim | `claim_loss_a`, RTL copy of `rp_bank_ctl.sv` in which a loss clears the claim | 12 failed: bank 0 reads free, the root splitter write is taken and opens bank 0, link 2 never becomes valid again, time-out |
| buffer level at the loss behind a held batch-start | `xoff_hold_b` with `+xoff_delay_ns=2000` | 4 failed, the first `ingest buffer held 808 words at the loss, below 867` |
| time to report behind a held batch-start | `xoff_hold_b` with `+report_bound_ns=1000` | 4 failed, the first `loss reported 1.664 us after the fault` |
| no row of the held link dispatched, level | `xoff_hold_a`, RTL copy of `rp_dispatch.sv` that does not hold a batch-start for a bank being loaded | 805 failed: rows searched in the half-loaded bank (`range 511 error 0, expected range 96`), 79 to 320 rows of link 0 dispatched while the bank was open, 608 to 650 words at the losses |
| every stop behind a held batch-start fired | a first testbench that never let the links past the reload marker early | fails: `4 clock stops never found every link under XOFF` |
| claim kept through a transmit reset | `tx_claim_a`, RTL copy of `rp_bank_ctl.sv` in which a core or transmit reset clears the claims | 7 failed: bank 0 reads free after the transmit reset, the write is taken, link 2 never valid again, time-out |
| probe reaches its end | `short_b` with `+tx_claim_probe`, whose link 2 never stops | fails: `the transmit reset probe did not finish` |
| no row returned twice | `tx_claim_a`, RTL copy of `rp_link_tx.sv` whose kept numbers lag one frame | 44 failed: `row 557 returned and then reported lost (first lost 557)`, then `row 557 returned twice` for the replayed rows |
| no row returned twice | `short_a`, testbench copy that hands the 100th result of link 2 to the scoreboard twice | fails: `link 2: row 99 returned twice` and the order check |
| no result after a loss report that covers the row | `xoff_loss_a`, RTL copy of `rp_dispatch.sv` that reports a first lost number four rows low | 4,277 failed, the first `row 131 returned after a loss report covered it` for rows 131 to 134, then `returned and then reported lost` on every later report |

## Other cases

With this testbench the CI cases and every other case of `tests/cases/`
still pass on the same RTL. The check counts rise by three to seven a case
(the row accounting of each link and the bound on each fault's first lost
number). The CI cases were run as `make sim-ci-B` and, for A, with the same
command lines four at a time instead of six. The rest of `make sim-cases` was
run the same way, four at a time.

| Case | Checks | Failed | Case | Checks | Failed |
|---|---|---|---|---|---|
| short_a | 931 | 0 | short_b | 931 | 0 |
| resets_a | 987 | 0 | resets_b | 987 | 0 |
| swap_loss_a | 569 | 0 | swap_loss_a, `+drop_loss_frame` | 565 | 0 |
| lock_a | 1,417 | 0 | model_ce_a | 212 | 0 |
| long_a, `+check_rate` | 61,036 | 0 | long_b, `+check_rate` | 61,036 | 0 |
| ecc_a | 7,312 | 0 | ecc_b | 7,512 | 0 |
| notnull_int_a | 3,434 | 0 | notnull_int_b | 3,434 | 0 |
| worst_asm_a | 1,510 | 0 | worst_asm_b | 1,510 | 0 |
| errors | 1,083 | 0 | oversize | 923 | 0 |

The six new case files also pass without their options, as plain fault
cases (`sweep_a` 3,933 checks, `xoff_loss_a` 12,031, `claim_loss_a` 883, and
the same counts for B except `xoff_loss_b` with 30,031). The rates of
`long_a` and `long_b` are unchanged (21.873 and 58.340 M rows/s).

## With the cases of xoff_hold and tx_claim

The testbench that adds `+stop_under_hold`, `+tx_claim_probe` and the two
new scoreboard checks (a second result for a row, and a result for a row that
a loss report covered and that was not sent again) was run on the CI cases
and on `make sim-review-A` and `sim-review-B`, with every run held to four
cores. Every case passed:

| Case | Checks | Failed | Case | Checks | Failed |
|---|---|---|---|---|---|
| short_a | 931 | 0 | short_b | 931 | 0 |
| resets_a | 987 | 0 | resets_b | 987 | 0 |
| swap_loss_a | 569 | 0 | swap_loss_a, `+drop_loss_frame` | 560 | 0 |
| lock_a | 1,417 | 0 | model_ce_a | 212 | 0 |
| sweep_a, `+word_sweep` | 3,936 | 0 | sweep_b, `+word_sweep` | 3,936 | 0 |
| xoff_loss_a, `+stop_under_xoff` | 12,034 | 0 | xoff_loss_b, `+stop_under_xoff` | 30,034 | 0 |
| claim_loss_a, `+claim_probe` | 910 | 0 | claim_loss_b, `+claim_probe` | 910 | 0 |
| xoff_hold_a, `+stop_under_hold` | 6,632 | 0 | xoff_hold_b, `+stop_under_hold` | 6,632 | 0 |
| tx_claim_a, `+tx_claim_probe` | 12,440 | 0 | tx_claim_b, `+tx_claim_probe` | 12,440 | 0 |

`make sim-review-A` took 128 s and `make sim-review-B` 101 s of wall time on
a built testbench, against about 2 minutes and 80 s with three cases each.
Alone, the new cases took 57 s (`xoff_hold_a`), 35 s (`xoff_hold_b`), 87 s
(`tx_claim_a`) and 47 s (`tx_claim_b`). The `+drop_loss_frame` run has five
checks fewer than before because its dropped frame held nine results, whose
checks are skipped.

## Not run

No stop was placed so that a 256-byte copy had just started when the loss was
detected, so the 0.36 us row-copy step of the specification's budget may not
have been reached. The held link of `xoff_hold` has no copy in progress
either. That case runs with a bridge 0.8 us slower than the assumed 2 us,
because a bridge that keeps to 2 us leaves about 808 words in the buffer,
short of the budget's 867. The whole of `make sim-cases` was not run again
with the testbench that adds `xoff_hold` and `tx_claim`; the CI cases and the
review cases were.

## xoff_loss_a with three row buffers in A

With A's third row buffer the lanes take the rows of `xoff_loss_a` (sixteen
strings of up to two characters, one row in sixteen 256 bytes long) at
16.58 M rows/s against 16.87 M offered, so XOFF no longer holds every link at
once when the bridges stop their clocks:

    FAIL link 0: 2 clock stops never found every link under XOFF
    FAIL link 1: 2 clock stops never found every link under XOFF
    FAIL link 2: 2 clock stops never found every link under XOFF
    tb: 12019 passed, 3 failed

The case's rows must hold the lanes below the link rate, which three buffers
undo for the longer rows. The strings are now at most one character long,
so the rows stay walker-bound at 16 cycles while the links offer more of
them. A run with empty strings passed too; the one-character version was
kept because it still gives the keys more than one value.

| Strings | Results, M rows/s | Offered, M rows/s | Checks | Failed | Slowest report at the pins | Slowest frame checked |
|---|---|---|---|---|---|---|
| 0 to 2 characters | 16.583 | 16.874 | 12,019 | 3 | 1.814 us | |
| 0 to 1 character | 16.793 | 17.775 | 12,034 | 0 | 1.816 us | 2.032 us |

These runs used the three-buffer RTL of the release 1.2 work (merge
`2c242bc`) with the top-level testbench of that commit.

## Release 1.3 (parity frames)

On the parity-frame result link a pending report waits for the next result
frame, which comes after the two parity frames when the report is taken at
the end of position 5. `make sim-review-A sim-review-B` was run with `-j2`
on the RTL of commit `1c51d53` (the parity-frame `rp_link_tx`) with the
testbench of `a01a85a`, and again on a clone of the release commit `896790b`
for the 1.2 column. Every case passed on both. The 1.2 rerun gives the same
slowest report as the record above for that release, 1.816 us at the pins
and 2.032 us to the checked frame, both in `xoff_loss_a`.

| Case | Timed faults | Checks, 1.2 | Checks, 1.3 | At the pins, 1.2 | At the pins, 1.3 | Frame checked, 1.2 | Frame checked, 1.3 |
|---|---|---|---|---|---|---|---|
| sweep_a | 63 | 3,936 | 4,005 | 1.592 us | 1.981 us | 1.792 us | 2.197 us |
| sweep_b | 63 | 3,936 | 4,009 | 1.587 us | 2.082 us | 1.787 us | 2.282 us |
| xoff_loss_a | 12 | 12,034 | 12,052 | 1.816 us | 1.976 us | 2.032 us | 2.192 us |
| xoff_loss_b | 12 | 30,034 | 30,056 | 1.568 us | 2.006 us | 1.784 us | 2.222 us |
| claim_loss_a | 2 | 910 | 921 | 1.561 us | 1.800 us | 1.777 us | 2.016 us |
| claim_loss_b | 2 | 910 | 925 | 1.472 us | 1.551 us | 1.688 us | 1.767 us |
| xoff_hold_a | 4 | 6,632 | 6,642 | 1.548 us | 1.836 us | 1.764 us | 2.052 us |
| xoff_hold_b | 4 | 6,632 | 6,646 | 1.487 us | 1.486 us | 1.703 us | 1.702 us |
| tx_claim_a | 2 | 12,440 | 12,484 | 1.516 us | 1.995 us | 1.732 us | 2.211 us |
| tx_claim_b | 2 | 12,440 | 12,532 | 1.523 us | 1.522 us | 1.739 us | 1.738 us |
| three_buffers_reset_a | none | 1,808 | 1,823 | | | | |

The slowest report at the pins rose from 1.816 us to 2.082 us (`sweep_b`,
a clock stop), and the slowest checked frame from 2.032 us to 2.282 us.

Each timed report was split at the receiver's `loss` output, which the log
shows as `loss taken` once the ingest buffer has been emptied. The part
after it is the specification's "report reaches a frame" and "report leaves
the pins" (0.96 and 0.05 us). It grew by about two frames, the parity
frames, and came within 0.03 us of the derived figure. The worst of each
step over all cases is:

| Step | Specification | 1.2 | 1.3 |
|---|---|---|---|
| clock stop to loss taken (monitor, synchronizer, row copy, emptying) | 1.52 us | 1.352 us | 1.149 us |
| loss taken to the report at the pins | 1.01 us | 0.503 us | 0.980 us |
| clock stop to the report at the pins | 2.53 us | 1.816 us | 2.082 us |
| framing fault (flipped bit) to the report at the pins | 1.73 us | 0.896 us | 1.266 us |
| fault to the end of the checked frame | not derived | 2.032 us | 2.282 us |
| report after 29 lost result frames in a row | 9.97 us | not measured | not measured |

The two largest steps did not fall on one fault. In 1.3 the slowest
clock-stop path before the loss was 1.149 us, so the 0.36 us copy of a
256-byte row was not reached in full, as on 1.2. The measured worst cases of
the two steps add up to 2.13 us on 1.3, and to 2.33 us with 1.2's slowest
path before the loss, both under the derived 2.53 us.

These tests put no bit errors on the result link, so every report reached
the bridge in the first frame that carried it. Neither the repeat of a
pending report in the following result frames nor the 9.97 us after 29 lost
frames is measured by them. The only case in the testbench that corrupts a
frame with a loss report is `swap_loss_a` with `+bad_loss_frame`, whose
frame the bridge rebuilds from its group. No case is set up to lose a run of
frames that carry a report.

| Command | Result |
|---|---|
| `make -j2 BUILD=... sim-review-A sim-review-B` on `1c51d53` with the testbench of `a01a85a` | 11 of 11 pass, 147 s |
| the same on a clone of `896790b` | 11 of 11 pass, 157 s |

Both runs were held to four CPUs on testbenches that were already built.
