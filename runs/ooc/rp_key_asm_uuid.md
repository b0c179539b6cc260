# rp_key_asm out of context: UUID column type

The UUID column type is held to a size bar against the key assembler of
release 1.0 (commit 9813ed4): at most 10 % more LUTs and at most 10 % more
flip-flops out of context, no added block RAM, and 120 MHz met on at least
two of seeds 1 to 3. The flow and its settings are those of `make
ooc-key-asm` at that commit (Yosys 0.69+post, nextpnr-0.11.1, `synth_ecp5
-nowidelut`, `--placer static`, 120 MHz) and stay fixed for the comparison.

## Baseline, release 1.0

`make ooc-key-asm` was run on a clean export of commit 9813ed4. It places
and routes seed 1. Seeds 2 and 3 were run on the same netlists with the
same nextpnr command line and only `--seed` changed.

| Variant | LUTs (TRELLIS_COMB) | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| A | 4,235 | 1,121 | 132 | 4 | 121.85 MHz | 125.61 MHz | 122.50 MHz |
| B | 3,683 | 946 | 108 | 4 | 122.28 MHz | 120.31 MHz | 122.12 MHz |

The bar is therefore 4,658 LUTs and 1,233 FFs in A, and 4,051 LUTs and
1,040 FFs in B. Yosys's own count of the same netlists is 3,113 LUT4, 104
CCU2C and 132 DPR16X4 in A, and 2,715 LUT4, 101 CCU2C and 108 DPR16X4 in B.
