# rp_key_asm out of context

The key assembler was timed alone at 120 MHz for both variants, with the
Yosys and nextpnr versions of the project:

```
yosys -p "read_slang --allow-lib-module-redef -v <datdir>/lattice/cells_sim_ecp5.v \
  -I <datdir>/lattice [-DRP_VARIANT_B] rtl/rp_pkg.sv rtl/rp_key_rowbuf.sv \
  rtl/rp_key_lane_select.sv rtl/rp_key_coll.sv rtl/rp_key_asm.sv --top rp_key_asm; \
  synth_ecp5 -nowidelut -top rp_key_asm -json netlist.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json netlist.json \
  --freq 120 --placer static --seed 1 --threads 1
```

`make ooc-key-asm` runs the same two commands for each variant. DP16KD is
declared only in Yosys's `cells_sim_ecp5.v`, not in `cells_bb_ecp5.v`, so
that file is read as a library.

## Result

| Variant | LUTs (TRELLIS_COMB) | FFs | LUT RAM (RAMW) | EBR | Fmax, seed 1 |
|---|---|---|---|---|---|
| A | 5,083 | 1,482 | 192 | 4 | 120.29 MHz |
| B | 4,457 | 1,177 | 172 | 4 | 122.13 MHz |

Both variants meet 120 MHz on seed 1, the seed that the flow commits, A by
0.02 ns. In both the critical path is the walker's step loop at its
minimum logic depth: the RAM read, the three-level AND-OR byte select, the
carry chain of the next offset and the two-level decode of the next
select. Everything else on it is routing:

```
clk-to-q  0.40  0.40 Source walk_address ... .Q
routing   1.25  1.64 Net ... -> u_rowbuf.g_walk[0].walk_odd.0.6 (DPR address)
logic     0.18  1.82 ... DPRAM_COMB0.F
logic     0.18  2.51 u_lane_select.low_pair ...
logic     0.18  3.16 prefix_length ... (group of eight)
logic     0.18  4.66 prefix_length ... (all 32 lanes)
logic     0.35  5.87 next_offset_CCU2C_S1 ... FCO
logic     0.29  6.17 next_offset_CCU2C_S1 ... F
logic     0.18  7.24 u_lane_select.lane_match ...
logic     0.18  8.19 u_lane_select.select_next ...
setup     0.00  8.31 Source u_lane_select.select ... .DI     (variant A)
```

## How it got there

Before the unit was written, a loop that walks two strings a cycle (two
dependent row buffer reads, byte selects and additions) was placed alone
and reached 53.46 MHz, with 0.35 to 1.3 ns of routing on every hop. The
walker was therefore built to take one string a cycle.

The first run (r1) had a static-offset table per buffer and timed at 90
MHz with 6,554 LUTs. Its worst path read the static offset of the next
string through a 17:1 multiplexer into two chained adders. The table and
its five read multiplexers cost about 1,100 LUTs, because `-nowidelut`
turns every wide multiplexer into trees of LUT4s. The walker was rewritten
to step over the columns themselves, one column and a following
fixed-width column a cycle, which removed the table (r5, 4,261 LUTs).

From r5 on, the worst path was the walker's loop: RAM read, byte select,
adder. The changes that followed each moved one piece out of it, as the
table shows. Two findings recurred. ABC maps a flattened design by area,
so the 32-lane AND-OR byte select came out five levels deep until its
intermediate levels were kept as wires (r14). And Yosys merges a
three-operand sum into a carry-save level in front of the carry chain even
when the intermediate wire is kept, so the operands that arrive early had
to be added in a register one step ahead (r12, r15). `read_slang` flattens
the design, so a `keep_hierarchy` module attribute has no effect (r10).

| Run | Change | A LUTs | A MHz | B LUTs | B MHz |
|---|---|---|---|---|---|
| r1 | first version, static-offset table | 6,554 | 89.98 | | |
| r3 | enables from shifts, read alignment merged with byte reversal | 6,163 | 96.96 | 5,578 | 95.69 |
| r5 | column walker, no table, one RAM read port per buffer | 4,261 | 83.53 | 3,699 | 85.26 |
| r6 | end-of-row compare moved to the next cycle | 4,259 | 85.51 | 3,714 | 83.10 |
| r7 | walker copy of the row buffers, captures registered | 4,628 | 97.46 | 4,068 | 94.19 |
| r8 | next step's column index registered | 4,659 | 107.14 | 4,107 | 105.93 |
| r9 | one-hot byte select over both buffers | 4,789 | 101.69 | 4,204 | 104.53 |
| r10 | byte select in its own module | 4,769 | 106.15 | 4,199 | 107.08 |
| r11 | row check as parallel reductions | 4,809 | 109.54 | 4,232 | 110.40 |
| r12 | header checks at capture, far offset registered | 4,863 | 98.66 | 4,255 | 90.93 |
| r13 | next step's decode registered, sequencer takes rows when idle | 4,974 | 107.85 | 4,363 | 103.17 |
| r14 | row types registered, column load without row end, AND-OR levels kept | 4,939 | 106.10 | 4,360 | 109.31 |
| r15 | registered sizes subtracted before the length | 5,011 | 116.37 | 4,383 | 113.35 |
| r16 | 10-bit offsets with a registered limit compare, first steps decoded in the row check | 5,087 | 116.05 | 4,483 | 120.44 |
| r17 | select enables kept | 5,064 | 119.13 | 4,470 | 123.99 |
| r18 | select decode as shared lane matches | 5,077 | 117.72 | 4,495 | 121.76 |
| r19 | an address register for each buffer's walker RAM | 5,096 | 123.61 | 4,488 | 125.99 |
| r20 | buffer states renumbered, no change in the loop | 5,106 | 124.13 | 4,489 | 123.52 |
| final | struct fields read through plain signals, for Icarus | 5,083 | 120.29 | 4,457 | 122.13 |

Two runs gave no figure. In r2 the static placer had not converged after
12 minutes and was stopped. In r4 the row buffers had been written from two
generate blocks into one array, Yosys built them from 4,096 flip-flops, and
the run was stopped after synthesis.

## Other seeds

The loop leaves little slack, so placement decides the last few percent.

| Netlist | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| r18 A | 117.72 | 125.20 | 122.29 |
| r19 A | 123.61 | 119.25 | 117.50 |
| r19 B | 125.99 | 122.09 | 113.12 |
| r20 A | 124.13 | 126.95 | 118.15 |
| r20 B | 123.52 | 125.79 | 121.23 |
| final A | 120.29 | 120.82 | 124.07 |
| final B | 122.13 | 125.25 | 119.57 |

On the seeds that fail, the worst path is the same loop, in some of them
ending at `walk_far`, where Yosys adds the next step's sizes and the length
through a carry-save LUT ahead of the carry chain. The last change made no
difference to the logic of the loop and still moved A from 124.13 to
120.29 MHz on seed 1, which is the size of the placement noise.

## Not met or not checked

120 MHz holds for the final netlists on seeds 1 to 3 in A and on seeds 1
and 2 in B. B misses it on seed 3 by 0.03 ns (119.57 MHz). A further gain
needs a shorter loop, for example a third row buffer and a second walker,
or a placement that keeps the loop together.

The runs time only paths inside the unit. `key_ready` and the row port
come from ports, whose paths are not timed out of context; `key_ready`
feeds the stall of the whole extraction pipeline and must be checked in
the lane.

## Cutting B to its 128-bit key

B's assembler was 4,457 LUTs against a requirements estimate of 2,600.
Before any change, every LUT4 and CCU2C of the seed-1 netlist was charged
to the registers that its output cone reaches, which gives a breakdown
that survives the flattening by `read_slang`. The largest items in B were
these (Yosys LUT4 equivalents, 3,303 in all):

| Item | LUTs |
|---|---|
| Read stage, 8 of 16 window bytes per output byte | 576 |
| Key placement into `key_bytes` and the output register `key` | 490 |
| LUT RAM write data (row check decode, offsets, header masks) | 186 |
| Fragment stage | 162 |
| Normalize stage | 151 |
| Length prefix high byte, through its own 32-lane select | 171 |
| Collation output select over the four EBRs | 96 |

The row buffers were held twice, once for the walker and once for the
extraction, and every DPR16X4 costs about six `TRELLIS_COMB` in nextpnr's
count. Little of the excess is sized by A's key. `key_bytes`, the placement
mask and the per-key-column tables were already sized by `KEY_BYTES` and
`KEY_COLS`. Most of the cost comes from structures that do not shrink with
the key, and the changes below cut those in both variants.

### What was removed

- The second copy of the row buffers (64 DPR16X4). The walker and the
  extraction never hold the same buffer, so each bank of each buffer now
  has its own address register, which follows the walker while the buffer
  is walked and the extraction otherwise.
- The 16:1 byte select of the read stage. The eight bytes wanted are
  adjacent, so each of the eight byte lanes holds exactly one of them, in
  the even or the odd unit. The stage folds the two units into one lane
  each and rotates the lanes in three 2:1 stages.
- The output register `key`. `key_bytes` holds while a key waits, because
  the next row's first write needs `advance`, so the key is driven from it.
- The high-byte select of a 16-bit length prefix. Only a nonzero high byte
  matters, so every window byte is reduced to one bit before a 32-input
  AND-OR.
- Full-width string lengths and key positions. A string is held saturated
  at `KEY_BYTES/2` characters (4 bits in B, 5 in A), because a longer one
  gives the same key bytes and the same operations, and the key position is
  `$clog2(KEY_BYTES)` bits. The walker's own 8-bit length and the check for
  lengths of 256 or more are unchanged.
- The walker's tracking of null bits (two registers per step, a 16:1 select
  of `head_nulls` per buffer and the `found_null` table). The sequencer
  reads the null bit of a key column from the header in the column stage,
  through a registered column index.

No column type, order or null rule, and no limit of the specification, was
removed. The unit testbench passes in both variants, in Verilator and
Icarus, together with the lane testbench.

### Timing

Three of the cuts first lengthened the step loop, and each was repaired
before the next step:

- With the shared buffers, Yosys moved the address registers into the RAM
  read ports and rebuilt their enable and reset as a second LUT behind the
  adder (108.54 MHz in B). The registers now have no enable or reset, the
  walker selects them with a registered `walk_on`, and the extraction keeps
  its address in `read_even` and `read_odd`. One 2:1 LUT is left behind the
  adder, as before.
- Saturating the string length in the hold register put a compare on the
  `prefix_length` net. The saturation was moved to the table write.
- A null lookup at the fetch, which had two sources, went through a merged
  RAM read port from `advance` (115.15 MHz in A). The lookup moved to the
  column stage.

The last change shortens B's other loop path, into `walk_far`. The first
step's offset is selected in front of the last adder, so a take adds no
LUT behind its carry chain. Worst B path on seed 1 after the change:

```
clk-to-q  0.40  0.40 Source ... address register .Q
logic     0.18  1.51 u_rowbuf.g_walk[0].walk_even.0.7$DPRAM_COMB2.F
logic     0.18  2.54 u_lane_select.low_pair ...
logic     0.18  4.66 prefix_length ...
logic     0.29  6.63 next_offset_CCU2C_S1_3$CCU2_COMB1.F
logic     0.18  8.15 address select LUT
setup     0.00  8.27 ... address register .DI
```

### Steps

Yosys LUT4 counts come from `synth_ecp5 -nowidelut` alone, and LUTs and
MHz from nextpnr (seed 1 unless noted) where that step was placed.

| Step | Change | A LUT4 | B LUT4 | A LUTs, MHz | B LUTs, MHz |
|---|---|---|---|---|---|
| before | | 3,595 | 3,110 | 5,083, 120.29 | 4,457, 122.13 |
| c1 | read stage folds units and rotates in three stages | 3,401 | 2,887 | | |
| c2 | key driven from `key_bytes` | 3,207 | 2,774 | | |
| c3 | one copy of the row buffers | 3,240 | 2,817 | 4,344, 111.36 | 3,801, 108.54 |
| c4 | high prefix byte reduced before the select | 3,144 | 2,725 | | |
| c5 | `walk_on` selects the address source | 3,146 | 2,744 | 4,250, 115.57 | 3,728, 114.14 |
| c6 | saturated string lengths, narrower key position | 3,111 | 2,717 | | |
| c7 | address registers without enable or reset | 3,122 | 2,735 | 4,206, 118.05 | 3,665, 115.82 |
| c8 | saturation at the table write | | 2,739 | | 3,669, 122.03 |
| c9 | null bits read from the header at fetch | 3,112 | 2,683 | 4,220, 115.15 | 3,637, 120.73 |
| c10 | null lookup in the column stage | 3,105 | 2,713 | 4,213, 123.38 | 3,667, 117.62 |
| c11 | take selected ahead of the `walk_far` adder | 3,120 | 2,660 | 4,242, 114.80 | 3,628, 120.90 |

Mapping `head_nulls` to flip-flops with `ram_style` instead of LUT RAM was
tried after c9 and cost 71 more LUT4s in B, so it was dropped.

### Result

| Variant | | LUTs | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| A | before | 5,083 | 1,482 | 192 | 4 | 120.29 | 120.82 | 124.07 |
| A | after | 4,242 | 1,141 | 132 | 4 | **114.80** | 121.55 | 123.99 |
| B | before | 4,457 | 1,177 | 172 | 4 | 122.13 | 125.25 | 119.57 |
| B | after | 3,628 | 966 | 108 | 4 | 120.90 | 120.31 | 124.55 |

B is 829 LUTs (19%) smaller and A 841 LUTs (17%) smaller. The seed-1
figures before were rerun with the commands above, and seeds 2 and 3 before
are those of the final netlist in the table of other seeds.

In the whole of variant B (`make synth-B`, then nextpnr with `--pack-only`
on the pin constraints), the eight lanes take 6,350 LUTs less:

| Variant B, whole design | LUTs | FFs | RAMW | EBR |
|---|---|---|---|---|
| before | 53,470 | 29,649 | 1,415 | 107 |
| after | 47,120 | 27,961 | 903 | 107 |

The design was not placed and routed for this record, so its core clock
after the cut is not known.

## Not met or not checked after the cut

A misses 120 MHz on seed 1 (114.80 MHz) and meets it on seeds 2 and 3. Its
worst path is the step loop into `u_lane_select.select` at its minimum
logic depth, with 6.59 ns of its 8.71 ns in routing. The netlist of c10,
which lacks only the `walk_far` change, met 120 MHz on seed 1 in A (123.38
MHz) and missed it in B (117.62 MHz). The loop is at the mercy of placement
in both variants.

B is still above its estimate of 2,600 LUTs. The remaining large items
are the key placement, the read stage, the fragment and normalize stages
and the row checks, none of which is sized by A's key. One more candidate
was not tried: the collation output select (96 LUTs) could become an OR of
the four EBR outputs if the EBRs that are not looked up were held in
output reset, which depends on the DP16KD reset behaviour in NOREG mode.

## One LUT level out of the step loop

### Cause

After the cut, A missed 120 MHz on seed 1. Its worst path ran from a
walker address register through the RAM read, the three AND-OR levels and
the carry chain of `next_offset`, and then through both levels of the
select decode (`lane_match`, `select_next`) into the register `select`:

```
clk-to-q  0.40  0.40 Source ... address register .Q
logic     0.18  1.62 u_rowbuf.g_walk[1].walk_odd.0.8$DPRAM_COMB0.F
logic     0.18  2.47 u_lane_select.low_pair_LUT4_Z_25.F
logic     0.18  3.63 prefix_length_LUT4_Z_D_LUT4_Z_1.F
logic     0.18  4.75 prefix_length_LUT4_Z.F
logic     0.29  6.51 next_offset_CCU2C_S1$CCU2_COMB1.F
logic     0.18  7.41 u_lane_select.lane_match_LUT4_Z_5.F
logic     0.18  8.59 u_lane_select.select_next_LUT4_Z.F
setup     0.00  8.71 Source u_lane_select.select_TRELLIS_FF_Q_24.DI
2.12 ns logic, 6.59 ns routing
```

The loop through the address registers has one LUT behind the adder, the
2:1 address select. The loop through `select` had two, so any path that
left an address register and ended at `select` crossed six LUTs, one carry
chain and eight routes. At about 0.8 ns a route, that does not fit in 8.33
ns unless the placement is favourable.

### Change

The select register is split into two registered halves
(`rp_key_lane_select`). `lane_match` (buffer and lane bits 1:0, eight
bits) is one LUT4 behind the adder, with the step and load enables kept
as wires so that each bit stays at four inputs. `lane_high` is the one-hot
decode of lane bits 3:2. Their AND, `select`, is formed in front of the
byte select, in parallel with the DPRAM read LUT. Every path around the
loop now crosses five LUTs and one carry chain. The select is the same in
the same cycle as before, so the walker is cycle-exact with the previous
netlist, and the unit testbench measures the same rates. The 32 select
flip-flops become 12.

Yosys builds two of the `lane_high` bits with a synchronous reset from
`walk_take` and `next_offset[3]`, so that LUT drives the LSR pin, which
has 0.29 ns of setup. This is B's worst path on seed 3 (8.19 ns).

### Tries

Each try was placed on seeds 1 to 3 with the commands above and
`--seed N`. The MHz are listed as seed 1, seed 2, seed 3.

| Try | Change | A LUTs | A MHz | B LUTs | B MHz |
|---|---|---|---|---|---|
| t1 | lane and buffer registered, the whole decode in front of the byte select | 4,209 | 115.70, 118.71, 112.49 | 3,685 | 119.96, not run, not run |
| t2 | decode split, one level on each side (taken) | 4,235 | 121.85, 125.61, 122.50 | 3,683 | 122.28, 120.31, 122.12 |
| t3 | t2 with `lane_high` written as AND-OR, no LSR | 4,217 | 120.32, 116.58, 124.19 | 3,665 | 110.89, 116.80, not run |
| t4 | t3 with the `prefix_high_set` levels kept | 4,236 | 120.42, 123.67, 118.04 | 3,664 | 120.13, 121.20, 120.73 |
| t5 | t2 with the `prefix_high_set` levels kept | 4,240 | 118.96, 118.55, 122.26 | 3,646 | 125.08, 121.21, not run |

t1 only moved the two decode LUTs from behind the adder to the front of
the byte select, so the path from `lane_on` to the address registers had
six LUTs again. t3 removed the LSR path, and t4 and t5 kept four levels in
the `prefix_high_set` reduction, which ABC otherwise maps as a chain of up
to seven LUTs behind the RAM read (B's worst path in t1 and t3). None of
them changed the loop depth of t2, and each lost 120 MHz on some seed
through placement. A seed 3 of t4 failed on the row check into the LUT RAM
write of `prep_far` (8.47 ns), and A seed 1 of t5 on the address loop
(8.41 ns).

### Result

| Variant | | LUTs | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| A | before (c11) | 4,242 | 1,141 | 132 | 4 | 114.80 | 121.55 | 123.99 |
| A | after (t2) | 4,235 | 1,121 | 132 | 4 | 121.85 | 125.61 | 122.50 |
| B | before (c11) | 3,628 | 966 | 108 | 4 | 120.90 | 120.31 | 124.55 |
| B | after (t2) | 3,683 | 946 | 108 | 4 | 122.28 | 120.31 | 122.12 |

The worst paths after the change are these:

| Netlist | Seed | Path | Delay |
|---|---|---|---|
| A | 1 | address register, RAM, AND-OR, `next_offset` carry, address select | 8.21 ns |
| A | 2 | extraction address hold into an address register | 7.96 ns |
| A | 3 | address register, RAM, AND-OR, `next_offset` carry, address select | 8.16 ns |
| B | 1 | `walk_step_column` through the next step's decode into `walk_next` | 8.18 ns |
| B | 2 | `walk_step_column` through the next step's decode into `walk_next` | 8.31 ns |
| B | 3 | `next_offset[3]` into the LSR of `lane_high` | 8.19 ns |

B grew by 55 LUTs (1.5%) and A shrank by 7, although the changed module
is the same in both. Yosys counts 2,715 LUT4s in B against 2,660 before.
The difference is spread over ABC's mapping of unrelated stages and was
not traced further.

### Not met or not checked

All six figures hold 120 MHz, but B holds it on seed 2 by 0.02 ns, on the
next step's decode (`walk_step_column` to `walk_next`), which is outside
the step loop. The tries show that a change anywhere in the unit moves a
seed by up to 11 MHz, so the margin depends on placement. Seeds above 3
were not run, and the full device was not placed and routed with this
netlist. The unit testbench (Verilator and Icarus, both variants), lint,
the lane testbench and the short top-level cases (`make sim-ci-A
sim-ci-B`) pass.

## Release 1.4: collation parity

The collation table now stores an 18-bit word per entry, the weight and
the even parity of each of its bytes, and the configuration image carries
the same parity. The two words leave `rp_key_coll` whole. Their parity
bits, and the two bytes looked up, are registered beside the weights into
the fragment stage, where the check runs in parallel with the fragment
logic. Its verdict enters the place stage with the operation's error flag,
a register in the place stage ORs the flags of a row's operations, and the
`coll_error` pulse is registered on `advance`. Nothing of the check feeds
`advance` or the walker.

The netlists were placed out of context at 120 MHz on seeds 1 to 3, four
placements at a time, in a build folder of their own:

```
make ooc-key-asm-seeds
```

The target now starts at most `KEY_ASM_JOBS` placements at once (4 unless
given). The release 1.2 netlist was placed again the same way from the
unchanged sources (in a separate build folder) and gave the figures of its own
record to the hundredth, so the comparison below is on the same tools.

| Variant | Netlist | LUTs | FFs | RAMW | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| A | release 1.2 | 4,984 | 1,158 | 227 | 4 | 128.21 | 127.31 | 123.93 |
| A | release 1.4 | 5,078 | 1,216 | 227 | 4 | 125.50 | 120.55 | 128.21 |
| B | release 1.2 | 3,694 | 966 | 106 | 4 | 121.94 | 122.41 | 120.28 |
| B | release 1.4 | 3,763 | 1,024 | 106 | 4 | 121.80 | 122.85 | 128.32 |

Clock figures are in MHz, LUTs are `TRELLIS_COMB`. Yosys counts 3,386 LUT4s
in A (3,292 before) and 2,807 in B (2,738), with the same 104 and 101 CCU2C.
The 58 new flip-flops are the two looked-up bytes in the lookup and
fragment stages (32), the collation number that those stages now keep (8),
the four parity bits, the event address (12), the event and the row's
error OR.

```
key_asm: variant A seed 1: 125.50 MHz, met
key_asm: variant A seed 2: 120.55 MHz, met
key_asm: variant A seed 3: 128.21 MHz, met
key_asm: variant A meets 120 MHz on 3 of 3 seeds
key_asm: variant B seed 1: 121.80 MHz, met
key_asm: variant B seed 2: 122.85 MHz, met
key_asm: variant B seed 3: 128.32 MHz, met
key_asm: variant B meets 120 MHz on 3 of 3 seeds
```

Every worst path is in the walker, as before the change. A's seed 2 keeps
0.04 ns on the step loop into `walk_far`, with 6.24 of its 8.30 ns in
routing:

```
clk-to-q  0.40  0.40 Source walk address register .Q
logic     0.18  1.80 u_rowbuf.g_walk[0].walk_odd.0.11$DPRAM_COMB0.F
logic     0.18  2.65 u_lane_select.low_pair_LUT4_Z_68.F
logic     0.18  3.86 prefix_length_LUT4_Z_6_D_LUT4_Z.F
logic     0.18  5.14 prefix_length_LUT4_Z_6.F
logic     0.18  6.57 far_next_CCU2C_S1_1_A0_LUT4_Z.F
logic     0.29  8.18 far_next_CCU2C_S1_2$CCU2_COMB1.F
setup     0.00  8.30 walk_far_TRELLIS_FF_Q_9.DI
```

| Netlist | Seed | Worst path | Delay |
|---|---|---|---|
| A | 1 | walk address register into a walk address register | 7.97 ns |
| A | 2 | walk address register, RAM, AND-OR, `walk_far` carry | 8.30 ns |
| A | 3 | walk address register into the LSR of `lane_high` | 7.80 ns |
| B | 1 | `lane_high` through the step loop into the row check's `prep_skip` | 8.21 ns |
| B | 2 | row check into the LSR of `lane_high` | 8.14 ns |
| B | 3 | row check into the row check's LUT RAM write data | 7.79 ns |

The moves of up to 6.8 MHz on a seed, up and down, are the placement noise
that the earlier records describe. No change was needed for timing. On the
same sources the unit testbench passes in both variants in Verilator and
Icarus, with the lane testbench and lint, and each of the five planted
parity faults of `make sim-key-asm-parity-plant` fails it.

### Not met or not checked

The check's own paths (four LUT levels from the fragment registers to the
place stage) are never the worst path, but their slack was not listed
separately. `col_flip`, `col_flip_bit` and the event outputs are ports,
whose paths are not timed out of context. Seeds above 3 and the full
device were not placed with this netlist.

### Release run

`make ooc-key-asm-seeds` on a clean export of the release commit `1f06ab7`
(empty `build/`, `env -i`, beside the release's other runs): A meets 120
MHz on seeds 1 to 3, B on seeds 1 and 3, which is the target of two of
three.

```
key_asm: variant A seed 1: 129.27 MHz, met
key_asm: variant A seed 2: 125.08 MHz, met
key_asm: variant A seed 3: 124.27 MHz, met
key_asm: variant A meets 120 MHz on 3 of 3 seeds
key_asm: variant B seed 1: 123.96 MHz, met
key_asm: variant B seed 2: 119.76 MHz, missed
key_asm: variant B seed 3: 124.15 MHz, met
key_asm: variant B meets 120 MHz on 2 of 3 seeds
```

These differ from the table above because the netlist does: nextpnr counts
5,053 `TRELLIS_COMB` in A and 3,719 in B (above: 5,078 and 3,763), Yosys
3,361 LUT4s in A (above: 3,386), with the same 1,216 and 1,024 flip-flops.
Synthesis of the unit from a clean export of `b4b00b7`, the commit that
added the table, gives 3,361 LUT4s as well, and no source of the unit has
changed since, so the table above was made from a netlist that the
committed sources do not give again; which one was not found. The release
figures are the ones that stand. B's seed 2 misses by 0.02 ns.
