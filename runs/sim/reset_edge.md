# Accesses on the first cycle after a reset

These runs place a transfer on the first edge of a port's clock at which
the logic behind the port samples its reset low, and on the edge before it,
and check the outcome that the Interface gives. They also widen the
four-state run to every output pin of `rp_top`. The test cases and the
placement rule are described in `doc/verification.rst` (Accesses at the end
of a reset). The first two sections are the present state, and the release 1.0
runs (RTL of commit `5f72664`, unchanged at `7c41a95`, variant A only)
follow it.

## RESET_N, variant B and the top level with traffic

`make sim-reset-edge` now builds both variants and runs, for each, the
domain resets and, with `+reset_n`, the RESET_N tests, four simulations at
once. The run below is on the RTL of release 1.0 (unchanged up to commit
`140064b`), in Icarus 13.0, with other simulations sharing the machine.

| Run | Checks | Failed | Wall time |
|---|---|---|---|
| A, domains | 44 | 0 | 306 s |
| B, domains | 44 | 0 | 331 s |
| A, RESET_N | 63 | 0 | 356 s |
| B, RESET_N | 63 | 0 | 365 s |
| A, RESET_N, `tx_d` zero checks (`reset-edge-tx-zero`) | 4 | 4 | same run |
| B, RESET_N, `tx_d` zero checks (`reset-edge-tx-zero`) | 4 | 4 | same run |

    A/reset_n: [44.625 us]   pass: CS_N seen on edge 2158 (release edge 2158 +0), register reset released there
    A/reset_n: [65.096 us]   pass: link 0: header sampled on link edge 5249 (release edge 5249 +0), receiver reset released there
    A/reset_n: [69.256 us]   pass: link 0: row 0 taken after training, the edge frame not counted (ROWS 1, LOSSES 0)
    A/reset_n: [69.256 us]   pass: link 1: header sampled on link edge 5248 (release edge 5249  -1), receiver reset asserted there
    A/reset_n: [140.416 us]   FAIL (tx-zero): tx_d carries zeros until the framer's first edge (1 other words)
    A/reset_n: [140.416 us]   FAIL (tx-zero): the tx_d pins carry zeros from the clock's start to the framer's first edge (1 bit times not)

The zero checks fail in both variants and are the listed miss
`reset-edge-tx-zero`. After a second RESET_N the first transmit edge
carries `c0000000`, 29 edges before the framer's release, because the
framer's output register (`line` in `rp_link_tx`) is cleared only by the
synchronous framer reset, while RESET_N stops the transmit edge clock at
once and the ODDRX2F registers are out of reset when it starts again. At
power-up the same slot holds an unknown word in simulation; on the device
the configuration clears it. A scratch copy of the RTL that also clears
`line` with `tx_hard_rst` passed all 67 checks. The fix was not made
because this release holds the shell's RTL unchanged.

Each placement check was seen to fail with `+misplace=1`, `-1` and `300`,
which move every placed transfer, and the outcome checks with scratch
copies of the RTL or testbench (ECLKSYNCB ignoring STOP, training count
63, the core PLL not held, the not-taken monitor widened to the row-0
frame).

`make sim-first-cycle-A` and `-B` run `first_cycle_a` and `first_cycle_b`
with `+first_cycle` in Verilator 5.046: each link's own soft reset with a
header on its first edge and on the edge before while the other two links
carry rows, a row at the dispatcher on the first core edge after RESET[0],
and a result waiting for the framer on the first transmit edge after
RESET[1]. On the RTL of release 1.0 each variant passed 4,807 checks with
none failed, in 42 s (A) and 30 s (B) on a built testbench. Every link probe
was placed once on each edge, the core reset on 4 of 4 attempts and the
transmit reset on 3 of 3. `make sim-first-cycle-plants` runs the A case
with every header one edge late (all six placement checks fail) and with
wrong expected first lost numbers (the report checks fail).

## Transmit PLL lock loss with results in flight

`make sim-tx-lock` drops the lock of PLL 1 once in a top-level run while
three links stream rows into one bank (`tests/cases/tx_lock_a.json` and
`tx_lock_b.json`, run with `+tx_lock=<position>`). The drop is placed so
that the result link stops inside a data frame that carries results, and
the testbench then checks, at the pins:

- where the frame in flight was cut, against the position asked for,
- that `tx_d` carries zeros from the first edge after the relock up to the
  first training header, then 64 training frames and a data frame with the
  loss bits of all three links,
- that each link's report names the row after its last result received in
  a complete frame, as the Specification (Link loss) requires after a
  transmit reset.

The result receiver now drops a frame in which `tx_ck` paused for more than
100 ns, as a bridge would, so a frame whose tail leaves after the relock
counts as lost. The scoreboard then fails every row of it that no report
covers. A run whose missing rows can never come back ends 20 us after every
stream has been sent, with the row accounting, instead of at the time-out.

### Where the stop can land

The stop is taken on a reference edge. Raised 1 ns after a reference edge,
`sim_unlock` reaches `tx_eclk_stop` on the fourth one (the lock filter's
two synchronizer flops and its output, then the stop flop), 20 transmit
edges later. The reference edge also resets the DDR cells 4 ns after the
last transmit edge, so the word that they load on that edge never leaves,
and the last word to leave whole is the framer's word index on the
reference edge plus 14. The one byte of the next word that the runs
report is a pulse of `tx_ck` of no width as the DDR cells are reset. A
frame lasts exactly six reference cycles, so after RESET_N the framer is
on word 1 mod 5 at every reference edge, and a drop can cut a frame only
after word 0, 5, 10, 15, 20 or 25. For word 28 the test first writes
RESET[1] with the reset released on the register edge halfway between two
reference edges, which starts the frames two words later (word 4 mod 5).
A header is placed only behind an idle frame in which a result already
waits, so that its frame is certain to be a data frame.

| `+tx_lock=` | Frame cut after | State at the stop (release 1.1) |
|---|---|---|
| `header` | the header | word 1 in the DDR cells, words 2 to 4 in the line register and the two stages before it |
| `payload` | payload word 15 | word 16 in the DDR cells, words 17 to 19 in the stages |
| `crc` | payload word 25 | word 26 in the DDR cells, words 27, 28 and the CRC word in the stages |
| `crc-cut` | payload word 28 | the CRC word in the DDR cells, already committed to the kept numbers |

`make sim-tx-lock-<position>` runs one position in both variants, and
`make sim-tx-lock` runs the four positions of A and then those of B. Two
options serve an RTL that cuts the frame at another time:
`+tx_lock_lead=<n>` replaces the 14 above, and `+tx_lock_word=<n>` sets
the word to cut after.

### Release 1.1

The run below is `make sim-tx-lock` on the RTL of release 1.1 (commit
`8f510c3`, `rtl/` unchanged up to `fb245e0`), Verilator 5.046, with other
simulations sharing the machine. It took 1 min 34 s for the eight runs,
four at a time, on built testbenches. Every placement check passed, and
every run fails.

| Run | Checks passed | Failed | Wall time |
|---|---|---|---|
| A, header | 1,512 | 1 | 36 s |
| A, payload | 1,512 | 1 | 39 s |
| A, crc | 318 | 1,201 | 31 s |
| A, crc-cut | 317 | 1,193 | 37 s |
| B, header | 1,512 | 1 | 22 s |
| B, payload | 1,512 | 1 | 20 s |
| B, crc | 316 | 1,195 | 22 s |
| B, crc-cut | 306 | 1,205 | 20 s |

Lines from the logs:

    A/crc: [2692.140 us] tx lock: transmit edge clock stopped 159 ns after the drop; framer word 1, out_word c0000000, line c0000000, crc_out 0, crc_sent 0, transmit reset 0
    A/crc: [2744.348 us] tx lock: the stop cut the frame after word 25, header 0000e2bc, 8 results in it, the next word after 1 of its 4 bytes
    A/crc: [2744.348 us] tx lock: placed after payload word 25 of a result data frame
    A/crc: [2744.364 us] tx lock: kept numbers committed on transmit edge 3 after the restart (105, 104, 104 to 108, 107, 106)
    A/crc: [2744.619 us] FAIL tx_d carried 3 other words among 30 zero words after the restart, the first (c0000000) on word 0 after the restart
    A/crc: [2760.212 us] FAIL link 0: rows 105 to 107 neither returned nor covered by the report, which names row 108
    A/crc: [2760.212 us] FAIL link 1: rows 104 to 106 neither returned nor covered by the report, which names row 107
    A/crc: [2760.212 us] FAIL link 2: rows 104 to 105 neither returned nor covered by the report, which names row 106
    A/header: [2745.139 us] FAIL tx_d carried 3 other words among 30 zero words after the restart, the first (0d90006f) on word 0 after the restart
    B/crc-cut: [1471.492 us] FAIL link 0: rows 101 to 105 neither returned nor covered by the report, which names row 106

The synchronous framer reset lands only on the third edge after the
relock, so every position sends three stale words first: the line
register, `out_word` and the word behind it. In `header` and `payload`
that is the only failure, because the frame was cut before its CRC word
and its rows are covered by the reports. In `crc` the CRC word leaves
52 us after the frame's body and `kept_seq` commits on the third edge after
the relock, so the reports start after rows that the bridge dropped with
the frame. In `crc-cut` the commit comes on the last edge before the stop,
on the edge that hands the CRC word to the DDR cells, and the stop resets
them before its first bit leaves. The other failures of the `crc` and
`crc-cut` runs are the scoreboard's, one for each later result that
arrives out of order.

With `+tx_lock_shift=1` (`make sim-tx-lock-plants`) the drop comes one
reference cycle late and the placement check fails:

    [2744.548 us] FAIL the frame was cut after word 20 of a frame of type 2 with 6 results, wanted after payload word 15 of a data frame with results

The checks that pass on release 1.1 were each seen to fail once. A scratch
copy of `rp_link_tx` with 63 training frames and the loss bits left out of
the header fails both training checks (`63 good training frames after the
restart, expected 64`, `the first frame after the training frames
(000002bc) does not carry the loss bits of all three links`). With
`+tx_lock_lead=10` on release 1.1 the header cannot be reached in either
frame phase, and the run fails with `no frame phase reaches word 0`. The
existing cases `lock_a`, `resets_a`, `first_cycle_a` (with
`+first_cycle`), `short_b` and `resets_b` pass with the new receiver rule,
`lock_a` and `first_cycle_a` with the same counts as before (1,417 and
4,807 checks).

### With the stop clear, release 1.2

The stop clear (`tx_stop_rst`, set by `tx_ddr_rst` on the reference edge
that stops the clock) and the commit an edge after the serializer takes the
CRC word are in the RTL of release 1.2 (commit `896790b`). Its `make test`
on a clean clone (`runs/release/README.md`) ran the five checks of this
test beside the full-size runs, and every one passed:

| Run | Cut after word | Results in the cut frame | Checks passed | Failed |
|---|---|---|---|---|
| A, header | 0 | 0 | 1,513 | 0 |
| A, payload | 15 | 5 | 1,513 | 0 |
| A, crc | 25 | 8 | 1,513 | 0 |
| A, crc-cut | 28 | 16 | 1,513 | 0 |
| B, header | 0 | 0 | 1,513 | 0 |
| B, payload | 15 | 14 | 1,513 | 0 |
| B, crc | 25 | 15 | 1,513 | 0 |
| B, crc-cut | 28 | 16 | 1,513 | 0 |

In every run the pins stop 0.159 us after the drop and stay still for
52.208 us, and the serializer then takes 33 zero words and no other word
before the first training header, followed by 64 training frames. The
placement of the drop is unchanged by the fix, because the clear asserts on
the same reference edge as the stop. `tx-lock-plants` failed its placement
check as it must (`the frame was cut after word 20`), and
`reset-edge-tx-zero` passed in A and B (4 checks each), so it left
`tests/known_misses.txt`.

### Scratch copies of the RTL

Two fixes were tried on scratch copies of the RTL, variant A only, to see
that the test passes a correct result link and to find where a fix must
clear the framer. Neither copy is in the repository.

| Scratch RTL | header | payload | crc | crc-cut |
|---|---|---|---|---|
| `line`, `crc_out` and `crc_sent` cleared asynchronously by `tx_ddr_rst`, released through two `tx_clk` flops | pass | pass | pass | fails, rows 106 to 110 of link 0 neither returned nor reported |
| the same clear raised by the lock filter's output, one reference cycle before the stop, placed with `+tx_lock_lead=10` after words 1, 16, 26 and 29 | pass | pass | pass | pass |

The first fix asserts its clear with the stop, which cannot undo a commit
made on the edge before it. The commit is taken on the edge that hands the
CRC word to the DDR cells, 4 ns before its first bit leaves the pins and
12 ns before its last, so the clear must come at least that long before
the DDR cells are reset and the edge clock stops. The second fix gives
them a whole reference cycle (40 ns). A clear that cuts the frame one
reference cycle earlier moves the reachable words to 1 mod 5, which is why
its runs were placed after words 1, 16 and 26, and after word 29 with the
phase moved, the case in which the last committed frame must leave whole.

The receiver's pause rule was seen to decide with a scratch copy of the
ECP5 models in which ODDRX2F ignores RST. The `crc` frame then arrives
whole and with a good CRC, its last four words 52.2 us after the rest.
The receiver drops it (`frame cut by a 52.202 us pause of tx_ck,
dropped`), and the report checks fail on all three links. With the rule
taken out of a scratch testbench the same frame was accepted and the
reports agreed with the results received.

### Not checked

- The scratch fixes in variant B.
- Positions other than the four above without `+tx_lock_word`, and a drop
  on the transmit PLL while a transmit or core reset is already in progress.
- The netlist testbench, which has none of the framer's nets that place the
  drop.

## Release 1.0 runs

### What ran

| Run | Tool | Testbench | Checks | Failed | Simulated | Wall time |
|---|---|---|---|---|---|---|
| `make sim-reset-edge` | Icarus 13.0 | `tb/top/tb_reset_edge.sv` | 42 | 0 | 217.1 us | 3 min 47 s |
| `make sim-four-state` | Icarus 13.0 | `tb/top/tb_four_state.sv` | 22,002 | 0 | 88.0 us | about 1 min 40 s |
| `make sim-link` (receiver part) | Verilator 5.046 | `tb/unit/link/tb_link_rx.sv` | 1,124 | 0 | 316 us | under 1 s |

The four-state figures are from the working tree (see the end of this
record). On `5f72664` alone the four-state testbench ran in an earlier form
that checked the LEDs in two parts, with 24,002 checks and none failed.

Lines from the top-level run:

    [68.376 us] transmit reset from edge 967, framer reset from edge 968, first edge out of reset 1010
    [68.376 us] first word after the reset at edge 1014, 4 cycles after the release
    [68.376 us]   pass: 64 training frames follow the reset (64)
    [68.376 us]   pass: the next frame is a data frame with the loss bits of all three links (000702bc)
    [73.640 us] register reset: released 19 edges after the request
    [76.745 us]   pass: CS_N seen on edge 3764 (release edge 3764 +0), register reset released there
    [81.925 us]   pass: CS_N seen on edge 4023 (release edge 4024  -1), register reset asserted there
    [149.785 us]   pass: word pushed on edge 7480 (release edge 7480 +0), core reset released there
    [203.725 us]   pass: word pushed on edge 10177 (release edge 10178  -1), core reset asserted there
    tb: 42 passed, 0 failed

A register reset lasts 19 register cycles from the soft reset pulse to the
first edge out of reset (0.38 us). The framer restarts 4 transmit cycles
after its own reset is released, with a training header, so the first
frame slot after the reset is a training frame. Every outcome matched the
Interface: a transaction whose CS_N edge is taken on the first register
edge out of reset is served with its core-domain word, one taken an edge
earlier is ignored, and a core-domain word pushed on the first register
edge after a core reset ends, or on the edge before, is dropped and sets
PORT_STATUS[8].

## Testbench fault found on the way

The first version counted register edges in one process and waited on the
count in another, both woken by the same clock edge. When the waiting task
ran first it saw the old count and waited one edge more, so both
"edge before" trials landed on the first edge out of reset and the writes
were served. The placement check caught it (`CS_N seen on edge 4024
(release edge 4024 -1)`). The wait now reads the count 1 ns after the edge,
and the monitors take same-domain signals at the falling edge.

| Trial | Before the fix | After |
|---|---|---|
| SCRATCH, edge before | placed on the first edge, served | placed, ignored |
| SCHEMA, edge before | placed on the first edge, served | placed, ignored |
| core word, edge before | placed on the first edge, dropped | placed, dropped |

## Planted faults

Each check was run once on a scratch copy of the RTL or testbench with a
fault that it must catch.

| Fault | Check that failed |
|---|---|
| `rp_regs`: a chip-select edge taken while the port is in reset starts the transaction | `the write is ignored (SCRATCH 5a5a0002)`, `the core-domain write is ignored (SCHEMA 00000302)` |
| `rp_regs`: `select_last` forced high during reset, so the first edge is lost | `the write is served (SCRATCH 11111111)` |
| `rp_regs`: PORT_STATUS[8] set only for a full queue | `PORT_STATUS[8] is set`, in both core trials |
| testbench: core-domain word pushed 600 register edges late | `the write is discarded (SCHEMA 00000302)`, `PORT_STATUS[8] is set`, and the placement check |
| `rp_link_tx`: 63 training frames | `64 training frames follow the reset (63)` |
| `rp_link_rx`: framing state kept through a link reset (case moved first) | `the frame is not taken (0 cycles with units, link up 1)` |
| `irq_n_out` forced to X | `irq_n is x`, `irq_n driver is x` |
| `qspi_io_oe` forced to 1 | `qspi_io is 0000, expected zzzz`, `qspi_io enable is 1` |
| `tx_nib[3]` forced to X | `tx_d has an unknown bit` |
| `led_status[1]` forced to Z | `led is 10z0, expected 1000` |

Two faults were not caught, and both are the same as the design at this
edge. Setting PORT_STATUS[8] only while the register side sees the core in
reset changes nothing, because that copy of the core reset is two flops
late and still reads 1 on the first edge after the release. Letting the
register side push into a closed queue does not land the write either,
because the reopening handshake sets both pointers to one value before the
core reads. The discard check was therefore shown to fail with a
testbench fault instead, a word pushed long after the queue has reopened.

## Not checked at release 1.0

- The first cycle after a soft core reset (RESET[0]) at the QSPI port,
  which no QSPI word can reach. The core case uses a core PLL lock drop.
- Links 1 and 2 at the top level, and any link at the top level, because
  the bridge model could not align a word to a link edge (run since, see
  the first section).
- RESET_N at its first cycle, and variant B (run since).

The three runs were repeated on the working tree with the changes to
`rp_key_asm`, `rp_link_rx`, `rp_merge` and `rp_top` that were in progress
at the time, with the same counts (42, 22,002 and 1,124 checks, none
failed) and the same edges.
