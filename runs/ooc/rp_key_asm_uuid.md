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

## With the UUID type

The same two steps were run on a clean export of commit 1928a29, which has
the UUID type in the key assembler.

| Variant | LUTs | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| A | 4,279 (+1.0 %) | 1,135 (+1.2 %) | 132 | 4 | 121.92 MHz | 125.55 MHz | 120.38 MHz |
| B | 3,711 (+0.8 %) | 960 (+1.5 %) | 108 | 4 | 123.84 MHz | 121.86 MHz | 121.42 MHz |

Both variants stay inside the bar and meet 120 MHz on all three seeds. A's
seed 3 has 0.03 ns of slack, on the step loop (address register, RAM read,
prefix select, the carry chain of `next_offset`).

The first netlist had only the UUID change and missed 120 MHz on three of
the six runs, although no UUID logic sits in the walker:

| Variant | LUTs | FFs | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| A | 4,282 | 1,126 | 119.76 MHz | 122.35 MHz | 120.67 MHz |
| B | 3,732 | 951 | 121.98 MHz | 112.66 MHz | 114.80 MHz |

In A the worst path was the decode of the step after next, from
`walk_step_column` through a `+1` adder and the compare with the column
count into the sizes adder. `N - 1` and `N - 2` are now registered when the
walker takes a row, which removes the adder. In B it was the RAM read and a
chain of nine LUTs that ABC had built from the 32-input AND-OR of the
length prefix's high byte, in `rp_key_lane_select.sv`, which had not
changed. Its lane terms and groups of four are now kept as nets, which
leaves about five levels. ABC remaps that AND-OR whenever other logic
around it changes, which the first record of this unit saw too.

The type itself is decoded in the column stage. The lookup stage reverses
the eight value bytes of a UUID operation, 64 2:1 selects between two
registers, because the read stage gives every value last byte first.
