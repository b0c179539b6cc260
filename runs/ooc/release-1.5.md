# Release 1.5 units out of context

The units that release 1.5 changes were timed alone with nextpnr
`--out-of-context`, the static placer and seed 1 unless given, each against
120 MHz for core_clk (167 MHz for the transmitter's tx_clk), a third above
their full-size targets.

    make ooc UNIT=<module> CLK=120 VARIANT=A|B
    make ooc UNIT=rp_link_tx CLK=167 CLKS="tx_clk:167 core_clk:120" FLOW_SEED=1|101|202

| Unit | Variant | LUT4 equivalents | Flip-flops | DP16KD | core_clk (MHz) | tx_clk (MHz) |
|---|---|---|---|---|---|---|
| `rp_bank_ctl` | A, B | 452 | 271 | 0 | 203.38 | |
| `rp_core_regs` | A | 1,743 | 1,301 | 0 | 150.44 | |
| `rp_core_regs` | B | 1,582 | 1,095 | 0 | 149.48 | |
| `rp_dispatch` | A | 1,895 | 1,472 | 0 | 137.89 | |
| `rp_dispatch` | B | 2,495 | 1,768 | 0 | 134.50 | |
| `rp_histogram` | A | 506 | 429 | 2 | 165.40 | |
| `rp_merge` | A | 507 | 455 | 1 | 175.19 | |
| `rp_merge` | B | 572 | 488 | 1 | 178.92 | |
| `rp_link_tx`, seed 1 | A | 1,428 | 1,277 | 0 | 168.21 | 179.18 |
| `rp_link_tx`, seed 101 | A | 1,428 | 1,277 | 0 | 168.12 | 172.59 |
| `rp_link_tx`, seed 202 | A | 1,428 | 1,277 | 0 | 180.18 | 171.88 |

The transmitter's rows come from the release run on a clean export of
`aa96db3` (`runs/release/README.md`, Release 1.5). The other rows were run on
the working tree before that commit, whose files of these units are the
commit's. The bank control grows from 102 LUT4 equivalents and 31
flip-flops to 452 and 271 with the restored claims, the batch-start marks,
the replay holds and the settle counters, and still meets 120 MHz by a wide
margin; its accept outputs now depend on registered state only.

## The transmitter's header slot

With the training header built from the links' state, the transmitter
missed 167 MHz on seed 202 (163.59 MHz, seeds 1 and 101 at 170.68 and
188.54). The worst path ran from `result_ready` through the frame-type
decode and the report mask into `slot_open`, seven LUTs deep:

    1.65 ns logic, 4.46 ns routing (6.11 ns against 5.99)

`slot_open` now decodes the header case from the frame type's inputs
directly (training count, block position, `result_ready`, `flushing` and the
pending reports), which is the same function without the type multiplexer
in front. Before and after, tx_clk in MHz:

| Seed | Before | After |
|---|---|---|
| 1 | 170.68 | 179.18 |
| 101 | 188.54 | 172.59 |
| 202 | 163.59 | 171.88 |

The core clock figures of the "before" runs were taken at 167 MHz by a
quoting slip in the run script and are not given.
