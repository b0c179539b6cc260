# Line and point coverage of the RTL

`make coverage` builds the top-level testbench of each variant with
Verilator 5.046 `--coverage-line` and runs the CI cases and the two long
cases on it. The figures below are from the RTL and testbench of commit
`f1d2e63`, taken with `git archive` into a folder of its own so that work in
progress was not measured. Every case passed:

| Variant | Case | Checks | Failed | Wall time (s) |
|---|---|---|---|---|
| A | short_a | 926 | 0 | 155 |
| A | resets_a | 984 | 0 | 111 |
| A | swap_loss_a | 562 | 0 | 111 |
| A | swap_loss_a +drop_loss_frame | 553 | 0 | 123 |
| A | lock_a | 1,414 | 0 | 115 |
| A | model_ce_a | 207 | 0 | 101 |
| A | long_a +check_rate | 61,033 | 0 | 176 |
| B | short_b | 926 | 0 | 89 |
| B | resets_b | 984 | 0 | 58 |
| B | long_b +check_rate | 61,033 | 0 | 132 |

A line counts when Verilator has put a line or branch point on it, which it
does for procedural code only, and it is covered when any point on it was
reached in any instance of either variant. Continuous assignments and
instance ports have no points, so `rp_top.sv`, `rp_io_ring.sv` and
`rp_pkg.sv` have no lines, and Verilator puts none into the functions of
`rp_secded_pkg.sv`, which is therefore not measured.

## Result

The RTL reaches 98.7 % against the target of 90 %.

| File | Lines | Covered | Percent | Excluded |
|---|---|---|---|---|
| rp_bank_ctl.sv | 36 | 35 | 97.2 | 0 |
| rp_cdc.sv | 7 | 7 | 100.0 | 0 |
| rp_core_regs.sv | 206 | 201 | 97.6 | 0 |
| rp_crc32.sv | 0 | 0 | - | 11 |
| rp_dispatch.sv | 151 | 151 | 100.0 | 0 |
| rp_histogram.sv | 111 | 111 | 100.0 | 0 |
| rp_key_asm.sv | 426 | 421 | 98.8 | 0 |
| rp_key_coll.sv | 9 | 7 | 77.8 | 6 |
| rp_key_lane_select.sv | 25 | 25 | 100.0 | 0 |
| rp_key_rowbuf.sv | 7 | 7 | 100.0 | 0 |
| rp_lane.sv | 14 | 14 | 100.0 | 0 |
| rp_link_ram.sv | 4 | 4 | 100.0 | 0 |
| rp_link_rx.sv | 303 | 299 | 98.7 | 0 |
| rp_link_tx.sv | 260 | 260 | 100.0 | 0 |
| rp_loader_splitter.sv | 20 | 20 | 100.0 | 0 |
| rp_merge.sv | 77 | 77 | 100.0 | 0 |
| rp_regs.sv | 164 | 156 | 95.1 | 7 |
| rp_regs_event.sv | 19 | 19 | 100.0 | 0 |
| rp_regs_queue.sv | 77 | 77 | 100.0 | 0 |
| rp_reset_ctl.sv | 64 | 64 | 100.0 | 0 |
| rp_result_send.sv | 9 | 9 | 100.0 | 0 |
| rp_search.sv | 75 | 74 | 98.7 | 0 |
| rp_sync.sv | 10 | 10 | 100.0 | 0 |
| **Total** | **2,074** | **2,048** | **98.7** | **24** |

The 24 excluded lines are listed with their reasons in
`tests/coverage_exclusions.txt`. Seventeen are the constant functions
`step_rows` (`rp_crc32.sv`) and `initial_weights` (`rp_key_coll.sv`), which
Verilator evaluates while it elaborates. Seven are the case items of
`local_read` in `rp_regs.sv`: Verilator 5.046 never counts a case item whose
statement is a `return`, although the function itself was entered 63 times
and the ID read passes in every case. This was confirmed on a ten-line
example. Without any exclusion the total is 2,048 of 2,098 lines (97.6 %).

Block coverage of this kind is easy to reach: every case alone scores
between 93.6 % (`long_b`) and 97.1 % (`short_b`), so the figure says which
code never ran, not that its results were checked.

## Lines not reached

| Lines | What they do | What would reach them |
|---|---|---|
| `rp_regs.sv` 148 | an unknown QSPI command, which is ignored to the end of the transaction | The testbench host sends only the read and write commands. It needs a record for a raw command, which is a testbench change. |
| `rp_regs.sv` 345-347, 360-363 | a read refused by the loader, and a read still out when the queue closes for a core reset | A core register read at the moment of a core reset. The reset-edge tests (`make sim-reset-edge`) aim at it, but they are not part of this figure. |
| `rp_core_regs.sv` 277-278, 280 | refusal of a collation weight of 0 and of a loader write that the bank check did not accept | The `errors` case and the claim cases (`claim_loss_a`, `claim_loss_b`) write refused words. |
| `rp_core_regs.sv` 394-395 | the SECDED error injection register | `ecc_a` and `ecc_b` |
| `rp_search.sv` 188 | the address of an uncorrectable splitter | `ecc_a` and `ecc_b` (double errors) |
| `rp_key_asm.sv` 87 | the length of a reserved type code | `errors` (reserved type) |
| `rp_key_asm.sv` 406-408 | the read-stage bytes held while neither the walker nor the extraction moves | A row stalled in the read stage, as in `worst_asm_a` and `worst_asm_b`. Not confirmed. |
| `rp_key_asm.sv` 1055 | the default of the row buffer state, which has no unused code | Nothing. It is a candidate for an exclusion once the state encoding is settled. |
| `rp_key_coll.sv` 128-129 | the third and fourth collation RAM (collations 8 to 15) | A case with a string key on collation 8 or above. No case uses one yet. |
| `rp_link_rx.sv` 294 | an ingest buffer overflow | A bridge that ignores XOFF. The testbench bridge always honours XOFF, so this needs a testbench change. |
| `rp_link_rx.sv` 631-632 | a link soft reset while the link is held after a loss | A link reset (CONTROL) during the hold, which no case times. |
| `rp_link_rx.sv` 724 | XOFF raised while a row is copied out | `xoff_loss_a` and `xoff_loss_b` |
| `rp_bank_ctl.sv` 45 | the release of a lost link's claim | `claim_loss_a` and `claim_loss_b` |

The cases named in the last column exist but were not run for this figure,
because it covers the CI and long cases only. The table says which lines
they are written to reach, and it was not checked that they do.

## The check

`tests/coverage_check.py` reads the merged data, and `make coverage-check`
calls it after `verilator_coverage` has merged the data files of every
listed case. Each failure below was produced on purpose:

| Bad input | Result |
|---|---|
| a data file deleted (`B-resets_b.dat`) | `coverage: no data file for B-resets_b`, make exits 2 |
| a data file that does not exist | `FAIL cannot read /tmp/h7t/none.dat` |
| a record replaced by `C garbage` | `FAIL bad.dat:5: unparsed line: C garbage` |
| a partial run (`short_a` stopped at 100 us by `+timeout_us=100`) | `FAIL line coverage 78.0% is below 90%` |
| an exclusion whose line does not exist | `FAIL ex.txt:22: no instrumented line 'phase <= PHASE_GONE;' in rtl/rp_regs.sv` |
| the RTL changed after the coverage build | `coverage: the RTL changed since the coverage build of variant A` |

The last one happened by itself during the first full run, when the RTL
was committed between the builds of A and B.

## Cost

The coverage build takes about 90 s for each variant. The ten cases take
1,171 s of wall time one after another, and `make coverage` took 18.5 minutes of wall time with two
cases at a time on a shared machine (29 minutes of CPU). The long cases run
about 1.5 times slower than without coverage (`long_a` 176 s against 112 s),
so the run is kept out of CI.

## Not measured

- `rp_secded_pkg.sv`, because Verilator puts no points into package code.
- Expressions, toggles and FSM arcs. Only lines were measured.
- The other cases of `tests/cases/` and the unit testbenches.

## Release RTL

The same `make coverage` was run again on an export of commit `a9a32af`,
whose RTL is that of release 1.0 (`9813ed4`): every case passed, and 2,048
of 2,074 lines were covered (98.7%), the same lines as before;
`coverage_check: PASS line coverage 98.7% against 90%`.

## With the UUID type

`make coverage` was run again on a `git archive` of commit `026d1dd`, which
has the UUID type in the key assembler and the five short UUID cases among
the CI cases. Every case passed (A: the six cases above and `uuid_review_a`,
`uuid_keys_a`, `uuid_swap_a`, `long_a`; B: `short_b`, `resets_b`,
`uuid_keys_b`, `uuid_swap_b`, `long_b`).

| | Lines | Covered | Percent | Excluded |
|---|---|---|---|---|
| `rp_key_asm.sv` | 435 | 431 | 99.1 | 0 |
| `rp_key_lane_select.sv` | 27 | 27 | 100.0 | 0 |
| **Total** | **2,085** | **2,060** | **98.8** | **24** |

The other files are unchanged from the table above. Every new line of the
key assembler is reached: the column-stage decode that sets `col_split`,
`col_upper` and `col_forward` (130,456 hits), the UUID class without a sign
inversion (991), the byte reversal of the lookup stage, and the registered
`N - 1` and `N - 2` of the walker. Four lines of `rp_key_asm.sv` stay
unreached: the `else` branch that holds the extraction's read addresses while
the key output stalls (three lines) and the `default` of the buffer state.

## Release 1.2

`make coverage` was run on a `git archive` of the release commit `896790b`
(three row buffers in A, the result link's stop clear), with no environment
settings, beside the release runs. Every case passed: A's CI cases
(`resets_a`, `swap_loss_a` with and without `+drop_loss_frame`, `short_a`,
`model_ce_a`, `lock_a`, `uuid_review_a`, `uuid_keys_a`, `uuid_swap_a` and the
new `rate_int_short_a` with `+check_rate`) and `long_a`, and B's (`resets_b`,
`short_b`, `uuid_swap_b`, `uuid_keys_b`, the new `rate_edge_short_b`) and
`long_b`. It took 1,886 s of wall time.

| | Lines | Covered | Percent | Excluded |
|---|---|---|---|---|
| `rp_key_asm.sv` | 459 | 455 | 99.1 | 0 |
| `rp_key_rowbuf.sv` | 11 | 11 | 100.0 | 0 |
| `rp_key_lane_select.sv` | 27 | 27 | 100.0 | 0 |
| `rp_link_tx.sv` | 274 | 274 | 100.0 | 0 |
| **Total** | **2,127** | **2,102** | **98.8** | **24** |

`coverage_check: PASS line coverage 98.8% against 90%`. Every line that the
three-buffer change added to the key assembler and the row buffers is
reached, the walker slots and the extraction's three buffers of A among
them, and every line of the stop clear in `rp_link_tx.sv`. The four
unreached lines of `rp_key_asm.sv` are those of release 1.1, moved into the
two-buffer branch of the walker's address select: the `else` branch that
holds the extraction's read addresses while the key output stalls (three
lines) and the `default` of the buffer state. The other 21 unreached lines
are in files that this release does not change (`build/coverage/uncovered.txt`).

## Release 1.3

`make coverage` was run on a `git archive` of the release commit `ef420e7`
(parity frames and the per-block commit in `rp_link_tx.sv`), with no
environment settings, beside the release runs. Every case passed: A's
`swap_loss_a` with and without `+bad_loss_frame` (which replaces
`+drop_loss_frame` in the CI cases: the frame with the loss report is now
rebuilt), `resets_a`, `short_a`, `uuid_review_a`, `model_ce_a`, `lock_a`,
`rate_int_short_a` with `+check_rate`, `uuid_keys_a`, `uuid_swap_a` and
`long_a`, and B's `resets_b`, `short_b`, `rate_edge_short_b`, `uuid_swap_b`,
`uuid_keys_b` and `long_b`. It took 2,059 s of wall time.

| | Lines | Covered | Percent |
|---|---|---|---|
| `rp_link_tx.sv` | 329 | 329 | 100.0 |
| **Total** | **2,182** | **2,157** | **98.9** |

`coverage_check: PASS line coverage 98.9% against 90%`. Every line of the
transmitter is reached, the parity accumulators, the position field, the
per-block commit and the flush's open flags among them. The 25 unreached
lines are those of release 1.2 (`build/coverage/uncovered.txt`), in files
that this release does not change. A line counts as covered when any point
on it is reached, so a one-line `if` whose branch is never taken still
counts: line 696 of `rp_link_tx.sv`, the 20-bit wrap of the working copy,
counts as covered although no top-level case wraps (the transmitter's unit
testbench takes it, mutant `tx-no-wrap`). The bridge and block-position
cases are not in the coverage list.


## Release 1.4: points

Verilator's line coverage keeps a point for every block of procedural code
and for every arm of a branch: the `if` and the `else` of an `if` (also an
`else` that is not written), each arm of an `if`/`else if` chain, each case
item and both arms of `?:`, also in a continuous assignment. Until this
release the check folded the points into lines, so a one-line `if` counted
as covered once its condition had been evaluated. `tests/coverage_check.py`
now reports the points beside the lines, for the RTL and for each file, and
judges the points of five files: `rp_link_rx.sv`, `rp_link_tx.sv`,
`rp_dispatch.sv`, `rp_merge.sv` and `rp_reset_ctl.sv` (the last with its
lock filter and pulse stretcher). Each of their points must be reached,
at the top level or in a unit testbench, or be listed with its reason in
`tests/coverage_point_exclusions.txt`. The top level alone decides the line
figure, as before.

The figures below are from a `git archive` of commit `ba55ced` with the
files of this change laid over it, run in a build folder of its own, so that
work in progress on the top-level testbench was not measured:

    make coverage BUILD=<folder>
    make coverage-plant-rx-hold BUILD=<folder>

The case list is that of release 1.3 with `long_a` and `long_b` moved to the
front, plus every parity test: the `parity_reg` cases and each kind of the
placed parity errors in both variants. With the parity runs of CI alone
(`sim-parity-reg-ci`, `sim-parity-place-ci`), which was the first list
tried, six lines and eleven points of the parity responses were not
reached (see Parity RTL below). Every case passed:

| Variant | Case | Checks | Failed | Wall time (s) |
|---|---|---|---|---|
| A | long_a +check_rate | 61,046 | 0 | 169 |
| A | short_a | 939 | 0 | 145 |
| A | resets_a | 1,029 | 0 | 90 |
| A | swap_loss_a | 600 | 0 | 90 |
| A | swap_loss_a +bad_loss_frame | 598 | 0 | 95 |
| A | lock_a | 1,426 | 0 | 110 |
| A | model_ce_a | 223 | 0 | 105 |
| A | uuid_keys_a | 2,104 | 0 | 218 |
| A | uuid_review_a | 977 | 0 | 65 |
| A | uuid_swap_a | 920 | 0 | 179 |
| A | rate_int_short_a +check_rate | 4,521 | 0 | 47 |
| B | long_b +check_rate | 61,050 | 0 | 114 |
| B | short_b | 943 | 0 | 88 |
| B | resets_b | 1,004 | 0 | 61 |
| B | uuid_keys_b | 2,108 | 0 | 141 |
| B | uuid_swap_b | 924 | 0 | 109 |
| B | rate_edge_short_b +check_rate | 6,025 | 0 | 37 |

| Parity run | A checks | A wall time (s) | B checks | B wall time (s) |
|---|---|---|---|---|
| parity_reg_collation | 697 | 54 | 701 | 39 |
| parity_reg_lane | 488 | 50 | 492 | 35 |
| parity_reg_unused | 1,662 | 77 | 1,666 | 68 |
| parity_reg_histogram | 2,928 | 199 | 2,932 | 161 |
| parity_reg_queues | 2,014 | 49 | 2,018 | 33 |
| parity_reg_broken | 1,007 | 100 | 1,011 | 52 |
| parity_place ingest-last | 14,442 | 103 | 15,446 | 66 |
| parity_place ingest-wait | 14,448 | 117 | 15,452 | 70 |
| parity_place ingest-length | 14,442 | 105 | 15,446 | 66 |
| parity_place fifo-wrap | 14,454 | 120 | 15,458 | 69 |
| parity_place result-positions | 14,589 | 98 | 15,660 | 68 |
| parity_place loss-restart | 14,675 | 96 | 15,559 | 78 |
| parity_place during-core | 14,454 | 92 | 15,458 | 65 |
| parity_place during-tx | 14,530 | 91 | 15,589 | 79 |
| parity_place during-retrain | 14,452 | 90 | 15,456 | 84 |
| parity_place stuck-fifo | 14,514 | 92 | 15,527 | 82 |
| parity_place stuck-result | 14,798 | 89 | 15,633 | 94 |
| parity_place fifo-run | - | - | 15,458 | 89 |

`make coverage-units` builds the unit testbenches of the judged files with
the same option and runs them: the link receiver in the packages of A and B
(2,591 passed, 0 failed each), the link transmitter (250,464 passed) and the
core in A and B with seeds 1 to 3 (20 passed each, 0 failed). The reset
controller has no unit testbench of its own, and the top level reaches
every one of its points.

### Result

    coverage_check: PASS line coverage 99.3% against 90%
    coverage_check: PASS every unreached point of rp_link_rx, rp_link_tx, rp_dispatch, rp_merge, rp_reset_ctl is listed (0 points)

The line figure is 2,544 of 2,562 lines (99.3 %) against the target of
90 %, with 26 lines excluded: the 24 of release 1.3, with the two `IRQ_*`
read items of `rp_regs.sv` corrected to the 7-bit interrupt registers of
release 1.4, and the two lines of the new constant function `stored_word`
in `rp_key_coll.sv`. Without the correction the check failed on the release
1.4 RTL (`no instrumented line 'ADDR_IRQ_ENABLE:  return {26'd0,
irq_enable};'`). The top level reaches 1,523 of 1,563 points (97.4 %), and
1,527 (97.7 %) with the unit testbenches.

| File | Lines | Covered | Points | Top level | Percent | With units | Listed |
|---|---|---|---|---|---|---|---|
| rp_bank_ctl.sv | 36 | 35 | 28 | 27 | 96.4 | 28 | 0 |
| rp_cdc.sv | 7 | 7 | 3 | 3 | 100.0 | 3 | 0 |
| rp_core_regs.sv | 274 | 269 | 141 | 133 | 94.3 | 133 | 0 |
| rp_crc32.sv | 0 | 0 | 4 | 0 | 0.0 | 0 | 0 |
| **rp_dispatch.sv** | 189 | 189 | 131 | 131 | 100.0 | 131 | 0 |
| rp_histogram.sv | 136 | 136 | 58 | 57 | 98.3 | 58 | 0 |
| rp_key_asm.sv | 471 | 470 | 338 | 335 | 99.1 | 335 | 0 |
| rp_key_coll.sv | 9 | 7 | 13 | 8 | 61.5 | 8 | 0 |
| rp_key_lane_select.sv | 27 | 27 | 19 | 19 | 100.0 | 19 | 0 |
| rp_key_rowbuf.sv | 11 | 11 | 15 | 15 | 100.0 | 15 | 0 |
| rp_lane.sv | 14 | 14 | 16 | 16 | 100.0 | 16 | 0 |
| rp_link_ram.sv | 4 | 4 | 4 | 4 | 100.0 | 4 | 0 |
| **rp_link_rx.sv** | 334 | 331 | 172 | 170 | 98.8 | 172 | 0 |
| **rp_link_tx.sv** | 380 | 380 | 195 | 195 | 100.0 | 195 | 0 |
| rp_loader_splitter.sv | 20 | 20 | 16 | 16 | 100.0 | 16 | 0 |
| **rp_merge.sv** | 126 | 126 | 82 | 82 | 100.0 | 82 | 0 |
| rp_parity_regs.sv | 106 | 106 | 64 | 63 | 98.4 | 63 | 0 |
| rp_regs.sv | 164 | 159 | 101 | 88 | 87.1 | 88 | 0 |
| rp_regs_event.sv | 19 | 19 | 13 | 13 | 100.0 | 13 | 0 |
| rp_regs_queue.sv | 77 | 77 | 64 | 63 | 98.4 | 63 | 0 |
| **rp_reset_ctl.sv** | 64 | 64 | 36 | 36 | 100.0 | 36 | 0 |
| rp_result_send.sv | 9 | 9 | 6 | 6 | 100.0 | 6 | 0 |
| rp_search.sv | 75 | 74 | 38 | 37 | 97.4 | 37 | 0 |
| rp_sync.sv | 10 | 10 | 6 | 6 | 100.0 | 6 | 0 |
| **Total** | **2,562** | **2,544** | **1,563** | **1,523** | **97.4** | **1,527** | **0** |

The judged files are in bold. Lines and covered lines leave out the
excluded lines, and the point columns count every point. By kind:

| Kind | Points | Top level | With units |
|---|---|---|---|
| block | 330 | 323 | 323 |
| if | 377 | 366 | 367 |
| arm of an `else if` chain | 123 | 119 | 121 |
| else | 377 | 374 | 374 |
| case item | 104 | 95 | 95 |
| `?:` true arm | 126 | 123 | 124 |
| `?:` false arm | 126 | 123 | 123 |

### Points of the judged files

Every point of the five judged files is reached, so the point list holds no
entry. Two are reached by the receiver's unit testbench only:

| Point | What it does | Reached by |
|---|---|---|
| `rp_link_rx.sv` 311, `if (overflow)` | the loss cause of an ingest buffer overflow | the receiver's testbench, with a bridge that ignores XOFF; the top-level bridge always honours XOFF |
| `rp_link_rx.sv` 726, `if (soft_rst)` in `CORE_HELD` | a link soft reset while the receiver holds the link after a loss, which restarts the hold | a test added to the receiver's testbench for this point |

Point 726 was not reached by any test before. A host write to CONTROL takes
about 1.4 us on the testbench's QSPI port, while the hold lasts 64 core
cycles (0.71 us) after the drain, so two link resets in a row from the
top-level host cannot place the second one inside the hold. The new test
in `tb/unit/link/tb_link_rx.sv` pulses `soft_rst`, waits 20 cycles into the
hold and pulses it again. The link must come up 64 to 79 cycles after the
second pulse, with one loss for both. It was released 66 cycles after the
second pulse, in Verilator with both packages and in Icarus. With the hold
ignoring the second pulse (`make coverage-plant-rx-hold`, which builds the
testbench on a copy of the receiver whose `if (soft_rst)` reads
`if (soft_rst && 0)`), the check fails:

    caught: 714.75 us FAIL hold restarted by the second soft reset (43 cycles after it)

The 20-bit wrap of the transmitter's working copy (`rp_link_tx.sv` 812,
`if (wrap)`) is reached at the top level, although no case of the list
sends 2^20 rows on one link. The section Parity RTL below gives the cause.
The transmitter's unit testbench takes the real wrap (mutant `tx-no-wrap`).

### Points of the other files

The 36 points that neither the top level nor the unit testbenches reach are
in files that are reported and not judged:

| Points | Why they are not reached |
|---|---|
| `rp_crc32.sv` 13 to 21 (4), `rp_key_coll.sv` 17 to 26 (3) | blocks of constant functions, which Verilator evaluates while it elaborates |
| `rp_regs.sv` 258 to 264 (6) | case items of `local_read` whose statements are `return`s, which Verilator 5.046 never counts |
| `rp_regs.sv` 146 (`else`) | an unknown QSPI command |
| `rp_regs.sv` 170 (`?:` false arm), 310, 327 (`else`), 362 | a read answered with NO_ANSWER, given up, or still out when a core reset closes the queue |
| `rp_regs.sv` 442, 443 | SCRATCH and IRQ_ENABLE writes, which no case of the list makes |
| `rp_regs_queue.sv` 92 | the session going down while it opens |
| `rp_core_regs.sv` 318, 320 | a collation weight of 0 and a loader write that the bank check refused |
| `rp_core_regs.sv` 465, 580, 604, `rp_search.sv` 187 | the SECDED injection register and the address of an uncorrectable splitter (the `ecc` cases) |
| `rp_core_regs.sv` 389 (`?:` true arm) | a host read of a bank's schema words |
| `rp_core_regs.sv` 519, 520 (`?:` false arms), `rp_parity_regs.sv` 180 | parity registers, see below |
| `rp_key_coll.sv` 133, 134 | collations 8 to 15 |
| `rp_key_asm.sv` 113 (`?:` true arm) | a key column count above the variant's, which the case model refuses |
| `rp_key_asm.sv` 1199 (`else`), 1204 | a full row buffer that is not prepared in the same cycle, and the default of the buffer state |

Apart from the constant functions, the `return` items and the parity
registers, these are the points of the lines that release 1.3 left
unreached, and the cases named there (`errors`, `ecc_a`, `ecc_b`,
`claim_loss_a`, `claim_loss_b`) are still not in the list. The claim
release of `rp_bank_ctl.sv` (line 44) is reached by the core's unit
testbench.

### Parity RTL

With the parity runs of CI only, on `ce81012`, eleven points of the release
1.4 parity RTL were not reached at the top level: a collation error
injected into every lane (`rp_core_regs.sv`), a PARITY_INJECT write that
names no RAM or a bit past its word (two points), the broken-load mark and
the refused commit that follows it, a histogram error picked for
PARITY_LAST, the failed-RAM bits of the ingest buffers, the FIFO and the
result buffer, and the histogram's parity error and injection. Six lines
were missed with them, which is why every parity test is now in the list.
With them, every parity point is reached at the top level but three:

| Point | What it does | Where it is checked |
|---|---|---|
| `rp_parity_regs.sv` 180, `if (ingest_q[l] && ingest_repeat[l])` | the failed-RAM bit of an ingest buffer, set by a second error at the same unit | the register block's unit testbench ("ingest unit repeated in its odd word sets bit 0"); no top-level test places a stuck bit in an ingest buffer |
| `rp_core_regs.sv` 519, 520, `?:` false arms | a PARITY_INJECT write that names no RAM or a bit past its word is stored as zero | the register block's unit testbench ("writes naming no RAM or bit are stored as zero") |

Line 180 counts as a covered line, because its condition is evaluated in
every cycle. It is the case of a one-line `if` that the line figure cannot
tell apart. The register block's unit testbench was not measured here.

The transmitter's wrap branch (`rp_link_tx.sv` 812) is reached in
`stuck-result` (A and B) and in `parity_reg_broken_b`. The stuck bit is bit
19 of a result word, so the framer counts a result such as `801a6`, and the
next one, `001a7`, looks like a wrap. A monitor on the transmitter, in an A
build of its own on `ce81012`, showed in `stuck-result` that every one of
these wraps lies in the block that holds the bad word, whose CRC words are
inverted and which is never committed, and that the working copy is
reloaded from the kept numbers in the same cycle or 8 to 16 ns later, with
no commit in between and no kept number above 2^20 in the run. The B runs
were not traced. The point is therefore reached without the wrap being
exercised.

### The check

`make coverage-check` merges the data files, writes the annotated sources
and calls the check. `make coverage-check-bad` builds ten bad inputs from
the merged data of the last check and fails unless the check refuses each
with its own message, and `make coverage` runs it after the check. Its
output on the data of this run (the last four inputs were added after the
run and checked on the same data, in 22 s):

    caught unlisted-point: coverage_check: FAIL 3 unreached points of rp_link_rx, rp_link_tx, rp_dispatch, rp_merge, rp_reset_ctl are not listed in tests/coverage_point_exclusions.txt
    caught reached-entry: coverage_check: FAIL .../bad/reached.txt:16: rtl/rp_merge.sv:171 if is listed but now reached (865695 hits), remove the entry
    caught missing-entry: coverage_check: FAIL .../bad/missing.txt:16: no if point on a line 'if (fire)        ahead_head <= ahead_head + 2'd2;' in rtl/rp_merge.sv
    caught kind-entry: coverage_check: FAIL .../bad/kind.txt:16: unknown kind 'branch', expected one of block, if, elsif, else, case, cond_then, cond_else
    caught unjudged-entry: coverage_check: FAIL .../bad/other.txt:16: rtl/rp_search.sv is not one of the judged units
    caught garbled-record: coverage_check: FAIL .../bad/garbled.dat:3: unparsed line: C garbled '...
    caught unknown-point-kind: coverage_check: FAIL .../bad/kind.dat:4: point of unknown kind or place: C '...
    caught missing-unit: coverage_check: FAIL no coverage points for rtl/rp_merge.sv
    caught unknown-unit: coverage_check: FAIL unit rtl/rp_link_rxx.sv has no points in the top-level data
    caught missing-unit-data: coverage_check: FAIL cannot read .../unit/none.dat: [Errno 2] No such file or directory

The unlisted points are the `if (core_hard_rst)` of `rp_merge.sv` line 107,
zeroed in the data, and the two receiver points above, because the unit
data is left out. In the first full run the target itself failed: its `sed`
zeroed every record up to the first match, so the check stopped at the
line figure (`MISSED unlisted-point: exit 1, coverage_check: FAIL line
coverage 25.0% is below 90%`). The `sed` was corrected to zero the one
record, and the target was rerun on the same data.

### Runs and cost

`make coverage` with the full list took 2,683 s of wall time (44.7 minutes,
128 minutes of CPU) on a shared machine with a load of 12 to 20: the
testbench builds 6 minutes (A) and 5.5 minutes (B), the 52 cases 27.5
minutes at four at a time (16.5 for A, 11 for B), the unit testbenches 5.5
minutes with two builds at a time, and the check and its bad inputs under
a minute. `make coverage-plant-rx-hold` took 41 s. The runs on the way
were these:

| Commit | Cases | Wall time (s) | Lines | Points, top level | Points, with units |
|---|---|---|---|---|---|
| `ce81012` | 24 (CI, long, CI parity runs) | 2,492 | 2,533 of 2,557 | 1,514 | 1,521 |
| `ce81012` | the other 28 parity runs, merged with the above | 988 | 2,539 of 2,557 | 1,523 | 1,527 |
| `63fe60c` | 24 | 2,169 | 2,538 of 2,562 | 1,514 | 1,521 |
| `ba55ced` | 52 | 2,683 | 2,544 of 2,562 | 1,523 | 1,527 |

`63fe60c` added a register stage to `rp_core_regs.sv` (five lines more),
and `ba55ced` has the same RTL. The whole run stays out of CI. Of its parts
only the check, its bad inputs and `coverage-plant-rx-hold` take under a
minute, and the first two need the data of the long part. The new receiver
test runs in CI already, in `sim-link` and `sim-link-icarus`.

### Not measured

- Expressions, toggles and FSM arcs.
- `rp_secded_pkg.sv`, and the blocks of constant functions.
- The top-level cases outside this list (the review, bridge, block reset,
  lock, first-cycle, error, ECC and wrap runs) and the unit testbenches of
  the other files.
- A point is counted once for all instances and parameter sets of its
  module, so a point reached on one link counts for all three.
