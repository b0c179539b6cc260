# Planted bugs

`make planted-bugs` plants each fault of `tests/mutation/table.txt` in its own
copy of the tree (`build/mutation/<id>`, without `build/` and `.git`), runs
the row's check there with `BUILD` inside the copy, and requires the check to
fail. The copies are removed when a row ends, and its log stays in
`build/mutation/<id>.log`. Set `MUTANTS="M01 M03"` to run some rows only.

A row counts as caught only when the check reports its own failure, which is
a testbench result line with failures (`N passed, M failed` with M above
zero) or a checker's `FAIL` line. A build error, a crash without a result
line, a check that cannot start and a time-out (420 s) are reported as
could not run. Each check also runs once on an unchanged copy, and a
failure there turns every caught row of that check into could not run.
Four rows run at a time, pinned to four processors.

You add rows with `python3 tests/mutation/draw.py --group design --count 1`
(or `--group constraints`). The draw uses seed 1 and skips lines that
already have a row, so a later draw only appends. The fault operators are
listed in `tests/mutation/operators`.

## Command and tools

```
python3 tests/run_checks.py --only planted-bugs
```

| Tool | Version |
|---|---|
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| GNU Make | 4.4.1 |
| Python | 3.11.7 |

## First run

The table was drawn before the run: six rows from the RTL of the units
that have unit testbenches and two from the constraints (`flow/rp_pins.lpf`
and `flow/regions.txt`). The run took 275 s of wall time and 16 min of
processor time, and ended in `6 passed, 2 failed`. Every reference run
passed on the unchanged copy. A second run gave the same outcomes in 349 s
while two full-size place and route runs shared the machine.

| Row | File | Fault | Check | Unchanged copy | With the fault |
|---|---|---|---|---|---|
| M01 | rp_dispatch.sv | `order_data <= entry;` kept at its old value | `make sim-core` | 15 passed, 0 failed | 1 passed, 14 failed (A, seed 1) |
| M02 | rp_dispatch.sv | `restore_req <= 1'b1;` kept at its old value | `make sim-core` | 15 passed, 0 failed | 0 passed, 5 failed (A, seed 1, ended by the testbench's time-out) |
| M03 | rp_secded_pkg.sv | `syndrome != '0` in `secded_fatal` becomes `==` | `make sim-search` | 13823 passed, 0 failed | 4586 passed, 9237 failed |
| M04 | rp_histogram.sv | `clear_busy <= '0;` in reset kept at its old value | `make sim-core` | 15 passed, 0 failed | 15 passed, 0 failed (**not caught**) |
| M05 | rp_core_regs.sv | `fatal_count <= '0;` in the counter clear kept at its old value | `make sim-regs` | 219 passed, 0 failed | 217 passed, 2 failed |
| M06 | rp_key_asm.sv | `found_error[walk_ptr] <= prep_error[walk_ptr];` kept at its old value | `make sim-key-asm` | 1773 passed, 0 failed | 1741 passed, 32 failed |
| M07 | regions.txt | the `u_bank` region line removed | none | | **not caught** |
| M08 | rp_pins.lpf | `rx1_d[0]` moved from G2 to J4 | `make pinplan-check` | passes | fails |

Some lines from the logs:

```
M03: tb_search: FAIL at cycle 0: decode 6e4a6d4bfd63c5b89c gave 4a6d4bfd63c5b89c 0 1, model 4a6d4bfd63c5b89c 0 0
M05: regs: FAIL at 137883 ns: ECC_FATAL sums the lanes
M05: regs: FAIL at 147794 ns: CONTROL bit 7 clears the counters
M08: pinplan: FAIL, flow/rp_pins.lpf differs from the generated pin plan
```

## Rows not caught

M04 is not equivalent. The fault matters only when a core reset comes while
a histogram clear is sweeping its bank. The design as written abandons the
sweep, so the ranges not yet swept keep their counts. With the fault,
`clear_busy` stays set through the reset, the sweep starts again from range
0 once the reset ends, and the counts of that bank are dropped for another
512 cycles. A histogram read after the reset therefore returns zero where
the design returns the old count. `tb_core` never resets the core during a
clear, and the specification's table of one-domain resets does not say what
a core reset does to a clear in progress. Both need a case before the row
can be caught.

M07 has no check. No CI check short of the full synthesis reads
`flow/regions.txt`, and the full-size `check_regions.py` compares the
placement with the same table, so a removed or moved region passes there
too. A check that compares the region table with the floorplan in the
documents would catch it. `make ioring`, the one short flow that reads the
table, fails at present before placement, because the I/O ring top has no
`u_bank` or `u_core_regs` instance for the table's last two regions:

```
RuntimeError: regions: no unplaced cell under u_bank
ERROR: Error occurred while executing Python script flow/regions.py
```

Both rows stay in the table, so the `planted-bugs` check fails until they
are caught.

## Checks seen to fail

These rows were run by hand from a table outside the repository.

| Row | Change | Outcome |
|---|---|---|
| no-op | `order_data <= entry;` becomes `order_data <= (entry);` | NOT CAUGHT, the check passed, exit 1 |
| missing anchor | an anchor text that is not in `rp_dispatch.sv` | could not run, `anchor found 0 times` |
| no build | the semicolon dropped from a line of `rp_search.sv` | could not run, Verilator's syntax error is not counted as caught |
| no tool | check command `no-such-checker` | could not run, and its reference run fails |
| time-out | M06 with `--timeout 8` | could not run, `time-out after 8 s`, and its reference run likewise |

## Not checked

The check was timed on four processors, not beside the rest of the CI
set. The reference runs take about 40 % of its processor time. No row is
marked equivalent yet, so that path has only been read, not run.

## Second run: both misses closed

The two gaps were closed in the checks, and no row was changed except M07's
check, which had none:

- M04: `tb_core` now resets the core in the middle of a histogram clear and
  requires that a range the sweep had not reached keeps its count and that a
  count right after the reset is kept. The specification states that a core
  reset abandons a clear in progress.
- M07: `flow/check_region_table.py` (`make region-table-check`, also a CI
  check) requires a region on the die for every shell instance of the top
  level, and M07 runs it.

| Row | Result |
|---|---|
| M04 | caught, `sim-core` 15 passed, 1 failed |
| M07 | caught, `check_region_table: FAIL` (u_bank has no region) |

## Third run: a clock constraint

Until the clock targets had their own table and check, a lowered FREQUENCY
line in `flow/rp_pins.lpf` passed every check, because the timing check took
its targets from the LPF. Once `make clock-targets-check` existed,
`tests/mutation/draw.py --group constraints --operator clock-frequency
--count 1` drew M09 on the transmit clock's FREQUENCY line, and the row was
committed (`3f6cfca`) before its first run.

| Row | Fault | Result |
|---|---|---|
| M09 | `FREQUENCY NET "u_io.tx_clk" 125 MHz;` becomes `112.5 MHz` | caught, `make clock-targets-check`, 10 passed, 1 failed (3 s) |

The routed timing check (`flow/check_timing.py`) now also judges every
clock against the table, so the same fault fails a full-size run; no row
plants a fault in the timing check itself.

## Fourth run: the reference run of `sim-core` under load

CI failed once on `5d291dc` (1,101 s, exit 2) with only the planted-bug
check red. Every row was caught, but the unchanged reference run of `make
sim-core` failed, so rows M01, M02 and M04 could not count. The log of that
reference run did not survive the clean checkout. The runner kills a check
after 420 s, and the reference runs on four processors shared with the nine
other CI checks. On the same machine alone it took 267 s (three seeds in each
variant) and the mutant rows ran about 1.7 times slower in CI than alone, so
the reference most likely ran out of time. The testbench itself gives the
same result on every Verilator seed (30 tried with `+verilator+seed+N`).

The three rows now run `make sim-core CORE_SEEDS=1`. Every row was caught by
seed 1 before, and `tests/mutation/draw.py` gives the same command to new
rows on these files.

| Run | Reference `sim-core` | Rows caught | Wall time |
|---|---|---|---|
| CI on `5d291dc` | failed (three seeds) | 9, three not counted | 665 s |
| alone, one seed | passes, 181 s | 9 of 9 | 321 s |
