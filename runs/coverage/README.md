# Line coverage of the RTL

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

