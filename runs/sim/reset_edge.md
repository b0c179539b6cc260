# Accesses on the first cycle after a reset

These runs place a transfer on the first edge of a port's clock at which
the logic behind the port samples its reset low, and on the edge before it,
and check the outcome that the Interface gives. They also widen the
four-state run to every output pin of `rp_top`. The test cases and the
placement rule are described in `doc/verification.rst` (Accesses at the end
of a reset). The first section is the present state, and the release 1.0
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
