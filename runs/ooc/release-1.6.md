# Release 1.6 units out of context

Release 1.6 changes one unit, the bank control. It was timed alone with
nextpnr `--out-of-context`, the static placer and seed 1, against 120 MHz for
core_clk, a third above its full-size target of 90 MHz, in the release run on
a clean export of `9440dac` (`runs/release/README.md`, Release 1.6).

    make ooc UNIT=rp_bank_ctl CLK=120 VARIANT=A|B

| Unit | Commit | Variant | LUT4 equivalents | Flip-flops | DP16KD | core_clk (MHz) |
|---|---|---|---|---|---|---|
| `rp_bank_ctl` | `aa96db3` (release 1.5) | A, B | 452 | 271 | 0 | 203.38 |
| `rp_bank_ctl`, 12-bit places | `a20183b` | A, B | 701 | 361 | 0 | 150.90 |
| `rp_bank_ctl`, 4-bit places | `9440dac` (release 1.6) | A, B | 557 | 289 | 0 | 162.36 |

The unit has no code that depends on the variant, and both variants gave the
same figures. The growth over release 1.5 comes from the hold at a loss, the
end of a hold at a numbered row and the wider places. The 12-bit form met
120 MHz as well, but B no longer placed at full size with it
(`runs/fullsize/README.md`, Release 1.6).
