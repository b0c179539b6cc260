# Key assembler rates in the unit testbench

`make sim-key-asm` measures the sustained rate of each group of 64 rows in
the key assembler's unit testbench, with `key_ready` held high. The baseline
runs are on the RTL of commit `210ad27`, which has two row buffers in both
variants, and the runs of the section "Three row buffers in A" on the RTL of
commit `5ad7963`, which has three in A. Both were run in Verilator 5.046, and
`make sim-key-asm-icarus` (Icarus 13.0) gave the same figures to the last
digit.

## How the rows are written

At the top level a freed row buffer is refilled three cycles late, because
the lane registers `row_ready` and the dispatcher's first write lands two
cycles after its grant. The testbench therefore writes rows as the
dispatcher does. The grant waits for a registered copy of `row_ready`, the
first write follows two cycles later, and a grant returns to the lane after
four starts at the soonest, which keeps a one-unit row from taking a stale
`row_ready`. The testbench fails if `row_ready` is low at that first write.

The unit bound, in which a row is written in the cycle its buffer frees, is
three cycles lower on the write and on every buffer's hold. A group that
meets its budget that way can miss it at the top level. B's 24-byte row with
an INT8 key and seven strings (u 3, s 8, o 6) takes 11.50 cycles with unit
writes and 13.00 with dispatcher writes, against 12.34. Every group now runs
with dispatcher writes. `gen_vectors.py --unit-writes` writes the old way,
which was used once for the last column of the tables below.

## Figures and checks

The generator works out `u`, `s` and `o` of every row of a group from the
schema and the row, with the rules of the key assembler note and the
specification's key format, and gives the group the mean of the rows'
bounds:

    cycles per row = max(u + 3, s, o + 2, (u + s + o + 9) / N, (u + s + 6) / 2)

with N the specification's buffer count, 3 in A and 2 in B. The last term,
for the walker's two slots, applies only where N is 3. It came with the
three-buffer run, and none of the baseline groups depends on it. The
testbench prints the figures and the bound beside the measured rate and
applies two checks.

| Check | Groups | Fails when |
|---|---|---|
| Budget | rows of a design length: A at 64 bytes (16.46 cycles) and 40 bytes (10.29), B at 24 bytes inside its envelope (12.34) | the rate is above the budget |
| Bound | every group whose rows share one `u`, `s` and `o` | the rate differs from the bound by more than 3 %, either way |

The budget is 90 MHz times the lanes times the padded row length over
1.4 GB/s. Three of A's design-row groups hold rows of 54 to 60 bytes and
take the 64-byte budget of the design row. B's 24-byte row outside the
envelope (`review_24_b`) has no budget and is checked against its bound of
13.00 only. Groups built for given figures (the five new ones of the
baseline and the two `slots_` groups) also assert them in the generator.

## Baseline: variant A

The column for two buffers comes from the same generator with N set to 2
for A, since the RTL measured here has two.

| Group | u | s | o | Bound, N = 3 | Bound, N = 2 | Budget | Measured | Unit writes |
|---|---|---|---|---|---|---|---|---|
| design_a_fixed_first | 7-8 | 5 | 5 | 10.59 | 13.30 | 16.46 | 13.28 | 11.78 |
| design_a_strings_first | 7-8 | 5 | 7-8 | 10.66 | 14.63 | 16.46 | 14.67 | 13.17 |
| design_a_row_order | 7-8 | 5 | 6-8 | 10.58 | 14.20 | 16.46 | 14.17 | 12.67 |
| design_a_uuid_first | 8 | 4 | 5-6 | 11.00 | 13.42 | 16.46 | 13.39 | 11.89 |
| design_a_uuid_last | 8 | 4 | 6-8 | 11.00 | 14.29 | 16.46 | 14.33 | 12.83 |
| worst_short_strings_ahead | 6-9 | 15 | 2 | 15.00 | 16.68 | | 16.70 | 15.31 |
| worst_sixteen_strings | 6-9 | 16 | 6-9 | 16.00 | 19.69 | | 19.67 | 18.22 |
| worst_long_strings | 18-31 | 2 | 8 | 27.66 | 27.66 | | 27.30 | 24.30 |
| worst_narrow_then_string | 7 | 5 | 14 | 16.00 | 17.50 | | **17.50** | 16.00 |
| worst_full_rows | 32 | 2 | 5 | 35.00 | 35.00 | | 35.00 | 32.00 |
| sixteen_strings_a (new) | 8 | 16 | 8 | 16.00 | 20.50 | 16.46 | **20.50** | 19.00 |
| worst_64_a (new) | 8 | 16 | 14 | 16.00 | 23.50 | 16.46 | **23.50** | 22.00 |
| int32_40_a (new) | 5 | 4 | 8 | 10.00 | 13.00 | 10.29 | **13.00** | 11.50 |

Four checks fail, all as expected of two buffers. Every group whose rows
share one `u`, `s` and `o` runs exactly at its two-buffer bound, and the
mixed groups are within 0.3 % of their mean two-buffer bound, except the
long strings (1.3 % below it):

    tb: FAIL group worst_narrow_then_string: 17.50 cycles per row over 64 rows (u 7, s 5, o 14, bound 16.00), 9.4% from the bound, tolerance 3% exceeded
    tb: FAIL group sixteen_strings_a: 20.50 cycles per row over 64 rows (u 8, s 16, o 8, bound 16.00), budget 16.46 exceeded, 28.1% from the bound, tolerance 3% exceeded
    tb: FAIL group worst_64_a: 23.50 cycles per row over 64 rows (u 8, s 16, o 14, bound 16.00), budget 16.46 exceeded, 46.9% from the bound, tolerance 3% exceeded
    tb: FAIL group int32_40_a: 13.00 cycles per row over 64 rows (u 5, s 4, o 8, bound 10.00), budget 10.29 exceeded, 30.0% from the bound, tolerance 3% exceeded
    tb: 2324 passed, 4 failed

The new groups are these:

- `sixteen_strings_a`: sixteen STR8 and STR16 columns in 64 bytes, eight of
  them NOT NULL string keys of at most one character, so that seven keys
  stay below 32 bytes and the eighth operation ends the row.
- `worst_64_a`: sixteen STR8 columns in 64 bytes, seven nullable keys that
  are null (one marker byte each), then a NOT NULL key of 14 characters,
  whose seventh operation fills the key.
- `int32_40_a`: eight NOT NULL INT32 keys in 40 bytes, null bits set at
  random.

## Baseline: variant B

| Group | u | s | o | Bound, N = 2 | Budget | Measured | Unit writes |
|---|---|---|---|---|---|---|---|
| design_b | 3 | 2 | 4 | 9.00 | 12.34 | 9.00 | 7.50 |
| design_b_uuid | 3 | 1 | 2 | 7.50 | 12.34 | 7.50 | 6.00 |
| design_b_uuid_nullable | 3 | 1 | 1-2 | 7.45 | 12.34 | 7.44 | 5.94 |
| worst_short_strings_ahead | 6-8 | 15 | 2 | 16.69 | | 16.67 | 15.26 |
| worst_sixteen_strings | 6-8 | 16 | 3-5 | 18.05 | | 18.04 | 16.61 |
| worst_long_strings | 19-30 | 2 | 4 | 28.38 | | 28.20 | 25.20 |
| worst_narrow_then_string | 7 | 3 | 7 | 13.00 | | 13.00 | 11.50 |
| worst_full_rows | 32 | 2 | 2 | 35.00 | | 35.00 | 32.00 |
| edge_24_b (new) | 3 | 8 | 4 | 12.00 | 12.34 | 12.00 | 10.50 |
| review_24_b (new) | 3 | 8 | 6 | 13.00 | | 13.00 | 11.50 |

All 2,037 checks pass. Both new groups have an INT8 key and then seven
STR8 columns, three of them keys. In `edge_24_b` the key strings have up to
two characters, one operation each (s + o = 12). In `review_24_b` they have
five, none and three characters, or three, none and five (s + o = 14).

With unit writes the groups differ from the testbench before this change,
run on the same commit, by at most 0.17 cycles (the long strings), because
the measured span is now a multiple of six rows, not two. The release 1.1
table of the key assembler note agrees with both to 0.05 cycles for the
design rows, but lists 25.05 for A's long strings, where the testbench
before this change gives 24.47 on this commit.

## Three row buffers in A

The RTL of `5ad7963` gives A three row buffers and the walker a copy of the
row in two slots of its own, which rows take in turn. A row may be written
only when the row two places before it has left the walker. That adds a
term to the bound that the generator did not have. The row is checked in the
cycle after its last write and taken by the walker one cycle later, and its
buffer state becomes walked two cycles after its last step (`walk_record`,
then `WALKED`), when `slot_free` lets `row_ready` rise. A slot is therefore
held `u + s + 3` cycles from the row's first write, and `u + s + 6` with the
dispatcher's refill, and two slots give the term `(u + s + 6) / 2`. The
generator's bound now has it for A, as has `model/envelope.py`.

No earlier group is set by the slots alone. The closest is
`worst_short_strings_ahead`, whose rows of 9 units tie with the walker at
15, so its bound is unchanged. Two groups of 40-byte rows were added in A,
with nine or ten STR8 and STR16 columns, two of them keys of up to two
characters (`s` 9 or 10, `o` 2). `slots_40_a` is inside the envelope and
takes the 40-byte budget. `slots_outside_40_a` is outside it and is checked
against its bound only. Both run exactly at the slot term:

    tb: group slots_40_a: 10.00 cycles per row over 64 rows (u 5, s 9, o 2, bound 10.00), budget 10.29, 0.0% from the bound, tolerance 3%
    tb: group slots_outside_40_a: 10.50 cycles per row over 64 rows (u 5, s 10, o 2, bound 10.50), 0.0% from the bound, tolerance 3%
    tb: 2456 passed, 0 failed

B gives `tb: 2037 passed, 0 failed`, and Icarus the same lines in both
variants. Every check passes. With unit writes (`gen_vectors.py
--unit-writes` on the same RTL) A gives 2,454 passed and B 2,035, none
failed.

### Variant A

The two-buffer column repeats the baseline, and the figures of the two new
groups in it were measured on the RTL of `210ad27` with the same vectors.
The bound is that of three buffers.

| Group | u | s | o | Bound | Budget | Two buffers | Three buffers | Unit writes |
|---|---|---|---|---|---|---|---|---|
| design_a_fixed_first | 7-8 | 5 | 5 | 10.59 | 16.46 | 13.28 | 10.59 | 7.94 |
| design_a_strings_first | 7-8 | 5 | 7-8 | 10.66 | 16.46 | 14.67 | 10.67 | 9.67 |
| design_a_row_order | 7-8 | 5 | 6-8 | 10.58 | 16.46 | 14.17 | 10.54 | 8.85 |
| design_a_uuid_first | 8 | 4 | 5-6 | 11.00 | 16.46 | 13.39 | 11.00 | 8.00 |
| design_a_uuid_last | 8 | 4 | 6-8 | 11.00 | 16.46 | 14.33 | 11.00 | 9.63 |
| worst_short_strings_ahead | 6-9 | 15 | 2 | 15.00 | | 16.70 | 15.00 | 15.00 |
| worst_sixteen_strings | 6-9 | 16 | 6-9 | 16.00 | | 19.67 | 15.98 | 15.98 |
| worst_long_strings | 18-31 | 2 | 8 | 27.66 | | 27.30 | 27.30 | 24.30 |
| worst_narrow_then_string | 7 | 5 | 14 | 16.00 | | 17.50 | 16.00 | 16.00 |
| worst_full_rows | 32 | 2 | 5 | 35.00 | | 35.00 | 35.00 | 32.00 |
| sixteen_strings_a | 8 | 16 | 8 | 16.00 | 16.46 | 20.50 | 16.00 | 16.00 |
| worst_64_a | 8 | 16 | 14 | 16.00 | 16.46 | 23.50 | 16.00 | 16.00 |
| int32_40_a | 5 | 4 | 8 | 10.00 | 10.29 | 13.00 | 10.00 | 10.00 |
| slots_40_a (new) | 5 | 9 | 2 | 10.00 | 10.29 | 12.50 | 10.00 | 9.00 |
| slots_outside_40_a (new) | 5 | 10 | 2 | 10.50 | | 13.00 | 10.50 | 9.00 |

The four checks that failed on two buffers pass, and each group whose rows
share one `u`, `s` and `o` runs exactly at its bound. The mixed groups are
within 0.4 % of their mean bound, except the long strings (1.3 % below it,
as before). With unit writes the new groups are set by the walker (9 and 10
cycles), because the slot term drops to `(u + s + 3) / 2`, 8.5 and 9.

The unit term was also run once outside the repository, on 64 rows of 64
bytes with nine strings and two 2-character keys (`u` 8, `s` 9, `o` 2),
where the slots set the rate with either way of writing. It gave 10.00 with
unit writes and 11.50 with dispatcher writes, both exactly at the bound.

### Variant B

B has two buffers, and its figures are those of the baseline to the last
digit, with dispatcher writes and with unit writes.

| Group | Bound | Budget | Measured | Unit writes |
|---|---|---|---|---|
| design_b | 9.00 | 12.34 | 9.00 | 7.50 |
| design_b_uuid | 7.50 | 12.34 | 7.50 | 6.00 |
| design_b_uuid_nullable | 7.45 | 12.34 | 7.44 | 5.94 |
| worst_short_strings_ahead | 16.69 | | 16.67 | 15.26 |
| worst_sixteen_strings | 18.05 | | 18.04 | 16.61 |
| worst_long_strings | 28.38 | | 28.20 | 25.20 |
| worst_narrow_then_string | 13.00 | | 13.00 | 11.50 |
| worst_full_rows | 35.00 | | 35.00 | 32.00 |
| edge_24_b | 12.00 | 12.34 | 12.00 | 10.50 |
| review_24_b | 13.00 | | 13.00 | 11.50 |

## Checks seen failing

| Bad input | Result |
|---|---|
| A's new groups on two buffers (above) | budget and bound fail |
| `edge_24_b`'s budget edited to 11.90 in the vectors | `budget 11.90 exceeded` |
| `review_24_b`'s bound edited to 12.50 | `4.0% from the bound, tolerance 3% exceeded` |
| `review_24_b`'s bound edited to 13.50 | `-3.7% from the bound, tolerance 3% exceeded` |
| `review_24_b`'s bound edited to 13.30 | passes at -2.3 % |
| generator with three buffers for B | the five predicted B groups whose bound depends on the buffers fail, `review_24_b` at 49.9 % with bound 8.67 |
| timing record without its write mode | `tb: FAIL bad timing record`, and the rows are written the unit way, so six predicted groups fail at -8.6 to -20.0 % |
| generator stating (3, 8, 5) for `review_24_b` | `AssertionError: review_24_b: rows are not (3, 8, 5)` |
| walker rule pairing every column | `AssertionError: edge_24_b: rows are not (3, 8, 4)` |
| string terminator left out of `o` | `AssertionError: review_24_b: rows are not (3, 8, 6)` (B only, because no A group's figures depend on it) |
| A's vectors with the slot groups on the two-buffer RTL of `210ad27` | the four groups above fail again, and `slots_40_a` at 25.0 % and `slots_outside_40_a` at 23.8 % from the bound |
| generator without the slot term, on three buffers | `slots_40_a` fails at 11.1 % with bound 9.00, `slots_outside_40_a` at 5.0 % with bound 10.00, `tb: 2454 passed, 2 failed` |
| `model/envelope.py` without the slot term | four model tests fail (`test_unit_bound`, `test_walker_slots`, `test_limits_follow_the_bound[A]`, `test_specification_tables_are_current`), and `--check` reports that the specification differs |
| `model/envelope.py` with the slot term but without its limit on `s` | three model tests fail (`test_limits_follow_the_bound[A]`, `test_envelope_claims`, `test_specification_tables_are_current`) |

## Core resets with the buffers full

`tests/cases/three_buffers_reset_a.json` sends rows of sixteen short
strings with eight string keys (24 to 56 bytes) on all three links. Each
takes 16 walker steps, more than the links' rows leave a lane, so the
lanes set the pace and XOFF holds the rest. Each link asks for one core
reset in mid-traffic. `make sim-top CASE=three_buffers_reset_a` passed on
the RTL of `210ad27` with 1,807 checks and none failed. Every row ended in
one result or under one of the nine loss reports.

The top-level testbench does not read the row buffers. A copy of the
testbench of `210ad27` with a probe, outside the repository, printed every
lane's buffer states (`buf_state`, 0 for empty) in the cycle before each
core reset and failed unless every core reset in traffic found a lane whose
buffers all held a row. It passed here and failed on `resets_a`, whose first
core reset found no such lane:

    [5349.201 us] link 0: domain reset 0 requested
    [5350.650 us] core reset: row buffer states of lanes 0 to 3: 46 45 34 14, 4 lanes full
    [5364.504 us] link 1: domain reset 0 requested
    [5365.862 us] core reset: row buffer states of lanes 0 to 3: 64 64 51 40, 3 lanes full
    [5384.326 us] link 2: domain reset 0 requested
    [5385.684 us] core reset: row buffer states of lanes 0 to 3: 46 46 15 04, 3 lanes full
    [5430.072 us] link 0: 600 rows, 807 sends, 600 results, 207 covered by loss reports, 0 wrong
    buffer probe: 3 of 3 core resets in traffic found a lane with every row buffer holding a row
    tb: 1808 passed, 0 failed

## Not run or not checked

- The slot term at the top level rests on the testbench's dispatcher
  writes. `rp_top` was not run with rows set by the slots.
- An error row that the walker skips frees its slot `u + 2` cycles after its
  first write, one cycle sooner than the term gives with `s` 0. No measured
  group holds error rows, and the term never sets the rate of one, because
  `u + 3` is larger.
- The testbench lets a grant return to the lane after four starts. In B the
  rotation over eight lanes allows one row every eight cycles at most,
  which matters only for rows faster than that, far inside the budget.
- `key_ready` is held high in every measured group, so the search's back
  pressure is not part of these figures.
- Groups of mixed rows are printed against the mean of their bounds but
  not checked against it, since buffers smooth out the row-to-row
  differences (for example 27.30 against 27.66 for A's long strings).
