# rp_key_asm out of context: three row buffers in A

Release 1.2 gives A's key assembler three row buffers (`ROW_BUFFERS` in
`rp_pkg`), while B keeps two. The bar is 120 MHz on at least two of seeds
1 to 3 for each variant, with no added block RAM. The flow and its settings
are those of the release 1.1 record `rp_key_asm_uuid.md` (Yosys 0.69+post,
nextpnr-0.11.1, `synth_ecp5 -nowidelut`, `--placer static`, 120 MHz), run
with `make ooc-key-asm-seeds`, which synthesizes both variants and places
seeds 1 to 3 of each at once.

## Baseline

The RTL of release 1.1 (commit 8f510c3, which later commits leave
unchanged) was synthesized and placed again with the same commands. The
figures are those of the release 1.1 record to the last digit:

| Variant | LUTs (TRELLIS_COMB) | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| A | 4,279 | 1,135 | 132 | 4 | 121.92 MHz | 125.55 MHz | 120.38 MHz |
| B | 3,711 | 960 | 108 | 4 | 123.84 MHz | 121.86 MHz | 121.42 MHz |

## Attempt 1: three shared buffers

The first netlist extended the release 1.1 structure to three buffers. The
walker and the extraction share each buffer's RAMs through one address
register per bank, and the length prefix is selected one-hot over the 48
lanes of the three windows. The rest of the change (pointers in rotation,
records per buffer) was already in.

| Variant | LUTs | FFs | RAMW | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| A | 4,915 | 1,148 | 171 | 103.50 MHz | 111.53 MHz | 104.66 MHz |

All three seeds miss by 0.6 to 1.3 ns, on the step loop. The 48-lane
AND-OR takes four LUT levels where 32 lanes take three, and the address
2:1 select stays behind the adder, so the loop crosses six LUTs and the
carry chain of `next_offset`. Seed 1:

    clk-to-q  0.40  0.40 Source walk_active_..._TRELLIS_FF_Q_1.Q
       logic  0.18  1.75 Source u_rowbuf.g_walk[2].walk_odd.0.13$DPRAM_COMB2.F
       logic  0.18  2.54 Source u_lane_select.low_pair_LUT4_Z_115.F
       logic  0.18  3.47 Source u_lane_select.low_group_LUT4_Z_29.F
       logic  0.18  5.00 Source prefix_length_LUT4_Z_7_D_LUT4_Z.F
       logic  0.18  5.78 Source prefix_length_LUT4_Z_7.F
       logic  0.29  8.00 Source next_offset_CCU2C_S1_2$CCU2_COMB1.F
       logic  0.18  9.54 Source walk_active_..._LUT4_B.F
       setup  0.00  9.66 Source walk_active_..._TRELLIS_FF_Q.DI

A one-hot window select in front of a 16-lane select is the same AND-OR of
48 terms, so it cannot keep three levels with LUT4s either.

## Attempt 2: a walker copy of the row

The walker now reads a copy of the row in two slots of its own, the two
windows of release 1.1, which rows take in turn. The copy is written with
the extraction's buffer, and the extraction reads three buffers of its own.
With its own read ports, a slot's address register takes `next_offset`
while that slot is walked and is cleared by a synchronous reset otherwise,
so the 2:1 select behind the adder is gone and the loop crosses the RAM,
three select levels and the carry chain. A row may be written only when the
row two places before it has left the walker, which frees its slot. Without
that condition the unit testbench fails 76 of A's 2,128 keys.

| Variant | LUTs | FFs | RAMW | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| A | 5,067 | 1,138 | 233 | 113.51 MHz | 124.41 MHz | 122.38 MHz |
| B | 3,738 | 960 | 108 | 118.93 MHz | 124.02 MHz | 120.79 MHz |

Both variants meet the bar, but A's seed 1 misses on a new path, the row
check: `prep_ptr`, the 3:1 select of the row's bank, the schema select and
eight levels to `check_error` (8.81 ns). B has the same logic as release
1.1 before LUT mapping (the same cell counts out of `synth_ecp5 -run
begin:map_luts`), but ABC maps it to 27 more LUTs, and seed 1 misses on the
release 1.1 step loop.

## Attempt 3: the row check reads the last row

A row is always checked in the cycle after its `row_done`, and the next
row's header cannot land before that cycle ends. The check therefore reads
the last row's header and `row_info` from registers of their own, with no
select by buffer. The per-buffer copies of the reserved-column mask, the
header error and `row_info.error`, which only the check read, are gone.

| Variant | LUTs | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| A | 4,984 (+16.5 %) | 1,158 (+2.0 %) | 227 (+95) | 4 | 128.21 MHz | 127.31 MHz | 123.93 MHz |
| B | 3,694 (-0.5 %) | 966 (+0.6 %) | 106 (-2) | 4 | 121.94 MHz | 122.41 MHz | 120.28 MHz |

A meets 120 MHz on all three seeds with 0.26 ns of slack on the worst,
seed 3, which is the step loop with no LUT behind the adder:

    clk-to-q  0.40  0.40 Source walk_active_..._TRELLIS_FF_LSR_Q_TRELLIS_FF_Q_1.Q
     routing  0.85  1.24 Net walk_active_..._TRELLIS_FF_LSR_Q[3]
       logic  0.18  1.42 Source u_rowbuf.g_walk[0].walk_even.0.10$DPRAM_COMB3.F
       logic  0.18  2.67 Source u_lane_select.low_pair_LUT4_Z_48.F
       logic  0.18  3.68 Source prefix_length_LUT4_Z_5_D_LUT4_Z_2.F
       logic  0.18  5.08 Source prefix_length_LUT4_Z_5.F
       logic  0.29  6.90 Source next_offset_CCU2C_S1_3$CCU2_COMB1.F
     routing  1.17  8.07 Net next_offset[7]
       setup  0.00  8.07 Source walk_active_..._TRELLIS_FF_LSR_Q_TRELLIS_FF_Q_1.M

Seed 1's worst path is the normalize stage (`norm_bytes` to the ordered
value, nine LUTs), and seed 2's is the step loop again. B meets the clock
on all three seeds, but seed 3 has only 0.02 ns of slack, on the step loop
of release 1.1 (the address 2:1 select is still there, because B's walker
and extraction share their RAMs).

Yosys's own count (`stat` after `synth_ecp5`) against release 1.1. B has
the same logic as before in a smaller check, and no cell count grew except
the flip-flops of the last row's header:

| Variant | Release | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| A | 1.1 | 3,157 | 104 | 132 | 1,135 | 4 |
| A | 1.2 | 3,292 | 104 | 227 | 1,158 | 4 |
| B | 1.1 | 2,743 | 101 | 108 | 960 | 4 |
| B | 1.2 | 2,738 | 101 | 106 | 966 | 4 |

The row buffers now take 164 of A's LUT RAMs: 34 DPR16X4 for each walker
slot (16 for each bank and two for the copied prefix bytes) and 32 for
each of the three extraction buffers. A three-buffer version without the
copy would take 102. No EBR was added.

## Seeds 4 to 6

Seeds 4 to 6 were placed as well, for both netlists of release 1.1 and of
attempt 3 (`make ooc-key-asm-seeds KEY_ASM_SEEDS="4 5 6"`), to see how far
the margin on seeds 1 to 3 holds. They are not part of the bar.

| Variant | Netlist | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|
| A | release 1.1 | 121.18 MHz | 121.24 MHz | 116.16 MHz |
| A | release 1.2 | 119.43 MHz | 121.36 MHz | 124.44 MHz |
| B | release 1.1 | 121.52 MHz | 125.57 MHz | 124.52 MHz |
| B | release 1.2 | 124.55 MHz | 123.37 MHz | 119.75 MHz |

A misses on seed 4 by 0.04 ns, in the sequencer's column stage (`col_left`
through the operation's byte count and `issue_done` to the synchronous
reset of `col_kind`, ten LUTs), logic that this change leaves as it was.
Seed 5's worst path is the step loop through the decode of `lane_high`. B
misses on seed 6 on its step loop. Over six seeds each variant meets the
clock on five, as A did in release 1.1.

## Checks of the flow

`make ooc-key-asm-seeds KEY_ASM_CLK=160` was run once to see the target
fail. Every run reports `FAIL at 160.00 MHz`, the target lists all six as
missed, reports 0 of 3 seeds for each variant and exits with an error.

## Not run

The key assembler was not placed in the full-size flow. B's netlist is not
the one of release 1.1, so its timing moved by up to 4.8 MHz on a seed
(seed 6), as it did for earlier unrelated edits.
