# rp_link_tx out of context

The result link with its result buffer, placed and routed alone with the
transmit side at 167 MHz and the core side at 120 MHz (nextpnr-ecp5 0.11.1,
Yosys 0.69, LFE5U-85F speed 8, `--placer static`, seed 1):

    make ooc UNIT=rp_link_tx CLK=167 CLKS="tx_clk:167 core_clk:120"

| LUT4 equivalents | Flip-flops | DP16KD | tx_clk Fmax | core_clk Fmax |
|---|---|---|---|---|
| 1,082 (860 LUT4, 111 CCU2C) | 1,136 | 2 | 185.91 MHz | 152.23 MHz |

    check_timing: rp_link_tx out of context: 2 clocks, 4 reported paths
      PASS  core_clk                           152.23 MHz  target  120.00 MHz
      PASS  tx_clk                             185.91 MHz  target  167.00 MHz
      hold: the log reports no hold violation
      cross-domain paths: 2
        posedge core_clk -> posedge tx_clk: 1.31 ns (mailbox_seq_TRELLIS_FF_Q_71 -> report_seq_tx_TRELLIS_FF_Q_33)
        posedge tx_clk -> posedge core_clk: 1.38 ns (kept_seq_TRELLIS_FF_Q -> restore_seq_TRELLIS_FF_Q_93)

The same command with `FLOW_SEED=101` and `FLOW_SEED=202`:

| Seed | tx_clk Fmax | core_clk Fmax |
|---|---|---|
| 1 | 185.91 MHz | 152.23 MHz |
| 101 | 173.67 MHz | 154.25 MHz |
| 202 | 172.38 MHz | 149.72 MHz |

The unit is 1,082 LUT4 equivalents against the 900 of the size guide. The
kept and working sequence numbers, the report state and its mailbox account
for most of the flip-flops.

## How it got there

The first run reached 103.61 MHz on the transmit side. Its critical path
rebuilt the full 32-bit kept number of a result word behind a 3-to-1 link
mux, a 20-bit compare and a 32-bit adder, in the same cycle as the word was
output.

| Run | Change | tx_clk | core_clk |
|---|---|---|---|
| 1 | first version | 103.61 MHz | 159.44 MHz |
| 2 | kept numbers updated a stage later, per link, without the mux | 139.02 MHz | 157.88 MHz |
| 3 | CRC step as one flat XOR per bit of a constant matrix | 143.12 MHz | 159.36 MHz |
| 4 | incremented read pointer and both fill tests in registers | 153.94 MHz | 150.35 MHz |
| 5 | high part of the kept number a cycle after the low part | 151.47 MHz | 152.86 MHz |
| 6 | result slot flagged a cycle ahead | 153.49 MHz | 152.77 MHz |
| 7 | buffer word registered straight from the RAM | 146.39 MHz | 158.40 MHz |
| 8 | data part of the CRC step computed a stage early | 185.91 MHz | 152.23 MHz |

Run 6 showed the RAM itself: 4.26 ns from the clock to a data output of a
DP16KD without its output register, which leaves no room for the word
select in the same cycle.

    Info:   clk-to-q  4.26  4.26 Source u_buffer.mem.0.0.DOB16
    Info:    routing  0.77  5.03 Net buffer_q[16] (62,46) -> (62,44)

Run 7 moved that select behind a register, which put it in front of the CRC
loop. Run 8 split the CRC step into the part from the data word, computed a
stage early, and the part from the register, so that the loop holds only
the register part and one XOR. The extra stages move the commit of the kept
numbers, which still happens on the edge where the CRC word enters the
output serializer, and the unit testbench checks the kept numbers at every
restore.

## Stop clear

The RTL of `01fbaf5` clears `line`, `crc_out`, `crc_line` and `crc_sent`
asynchronously from `tx_ddr_rst` through `tx_stop_chain`, and commits a frame
one edge after the serializer takes its CRC word. The working copy now
follows `word_c`, which carries its own bank tag (`bank_c`). The same
command was run on the sources of `165d25f`, whose `rp_link_tx.sv` is that of
`01fbaf5`, with seed 1 and again with `FLOW_SEED=101` and `FLOW_SEED=202`.

| RTL | LUT4 equivalents | Flip-flops | tx_clk Fmax, seeds 1, 101, 202 | core_clk Fmax, seeds 1, 101, 202 |
|---|---|---|---|---|
| `8b54ddf`, the table above | 1,082 (860 LUT4, 111 CCU2C) | 1,136 | 185.91, 173.67, 172.38 MHz | 152.23, 154.25, 149.72 MHz |
| `f1d2e63`, precomputed write outcomes | 1,109 (867 LUT4, 121 CCU2C) | 1,137 | not placed | not placed |
| `01fbaf5`, stop clear | 1,147 (905 LUT4, 121 CCU2C) | 1,143 | 189.61, 183.28, 188.79 MHz | 166.11, 173.64, 171.64 MHz |

    check_timing: rp_link_tx out of context: 2 clocks, 4 reported paths
      PASS  core_clk                           166.11 MHz  target  120.00 MHz
      PASS  tx_clk                             189.61 MHz  target  167.00 MHz
      hold: the log reports no hold violation
      cross-domain paths: 2
        posedge core_clk -> posedge tx_clk: 1.37 ns (mailbox_bank_TRELLIS_FF_Q_1 -> report_bank_tx_TRELLIS_FF_Q_1)
        posedge tx_clk -> posedge core_clk: 1.49 ns (kept_seq_TRELLIS_FF_Q_68 -> restore_seq_TRELLIS_FF_Q_94)

The `f1d2e63` row was synthesized only, with the other sources of `165d25f`,
to split the growth between the two changes. The same synthesis of the
`8b54ddf` file gives the 1,082 LUT4 equivalents and 1,136 flip-flops of the
first table again.

The stop clear adds 38 LUT4s and 6 flip-flops. Of the LUT4s, 34 sit in front
of `line`, `crc_out` and `crc_line`. An ECP5 flip-flop takes its LSR either
synchronously or asynchronously, so once `tx_stop_rst` holds these flops
asynchronously, the framer reset is built as a LUT on each data input. The
flip-flops are the three of `tx_stop_chain`, `crc_line` and the two of
`bank_c`. The new cells are on no worst path. On seeds 1 and 202 the
transmit side's worst path is still the RAM's clock-to-output into
`result_a` (4.26 ns of 5.27 ns on seed 1), and on seed 101 it is the data
part of the CRC step. On all three seeds the core side's worst path starts at
the write pointer's increment, and both clocks are faster than in the record
above. The unit is now 1,147 LUT4 equivalents against the 900 of the size
guide.

Note that the commit has moved since run 8 of the table above, from the edge
on which the serializer takes the CRC word to the edge after it.

## Parity frames and per-block commit

The RTL of `9464ec0` adds the two 28-word parity accumulators in a 64 x 32
distributed RAM, the block position, the per-block commit and the flush that
waits for the open flags. The same command, seeds 1, 101 and 202:

| RTL | LUT4 equivalents | Flip-flops | DPR16X4 | tx_clk Fmax, seeds 1, 101, 202 | core_clk Fmax, seeds 1, 101, 202 |
|---|---|---|---|---|---|
| `01fbaf5`, stop clear (above) | 1,147 | 1,143 | 0 | 189.61, 183.28, 188.79 MHz | 166.11, 173.64, 171.64 MHz |
| `d3b51b3`, read-modify-write in one cycle | 1,335 | 1,173 | 32 | 158.88, 162.73, 166.72 MHz | 169.78, 176.93, 179.44 MHz |
| `6deac92`, registered read address and word, `ram_style` distributed | 1,342 | 1,211 | 32 | 175.99, 162.13, 170.77 MHz | 177.59, 171.20, 169.41 MHz |
| `9464ec0`, open slot precomputed | 1,348 (1,102 LUT4, 123 CCU2C) | 1,211 | 32 | 184.20, 186.57, 175.72 MHz | 166.03, 172.06, 181.26 MHz |

    check_timing: rp_link_tx out of context: 2 clocks, 4 reported paths
      PASS  core_clk                           166.03 MHz  target  120.00 MHz
      PASS  tx_clk                             184.20 MHz  target  167.00 MHz
      hold: the log reports no hold violation
      cross-domain paths: 2
        posedge core_clk -> posedge tx_clk: 1.25 ns (write_gray_TRELLIS_FF_Q -> u_write_sync.meta_TRELLIS_FF_Q_5)
        posedge tx_clk -> posedge core_clk: 1.27 ns (kept_seq_TRELLIS_FF_Q_5 -> restore_seq_TRELLIS_FF_Q_20)

The first version read the accumulator with an address selected in the same
cycle, between the parity frame's word index and the data word's stage, so
the worst path ran from `frame_type` through the address select, the RAM and
its 4:1 read select to the write data (6.29 ns on seed 1). The read address
is now a register chosen a cycle early, and the RAM's word is registered
(`acc_word`): a data word reads its accumulator word one stage after its
choice and writes the sum at `word_c`, and a parity word is read a cycle
before its choice. With the read registered, Yosys put the array into a
DP16KD, whose 4.26 ns clock-to-output into the word select missed again
(148.52 MHz); `ram_style = "distributed"` keeps it in 32 DPR16X4.

The worst path of `6deac92` on seeds 1 and 101 was the existing pop into
the result buffer's read address: three LUT levels for `report_mask == 0`
and `pop` ahead of the read pointer select, 4.70 ns of it routing in the
larger unit. `slot_open` now holds `result_slot`, the next report mask and
the flush request a cycle early, so `pop` is one gate. Yosys `equiv_make`,
`equiv_simple -seq 3` and `equiv_induct -seq 3` prove the framer of
`9464ec0` equivalent to that of `6deac92` (39,052 equivalence cells, all
proven, with both RAMs mapped to flip-flops). The worst transmit paths are
now the CRC data term (seeds 1 and 202) and the result buffer's
clock-to-output (seed 101), as in release 1.2.

The accumulators add 201 LUT4 equivalents and 68 flip-flops against the
stop-clear row, and 32 DPR16X4 (each a slice pair for the RAM and its
write port).

## Release 1.3 RTL

The RTL of release 1.3 (`ef420e7`, the transmitter as at `ec995ef`, where the
result buffer takes every write while its port is open) was run with the
same command on seeds 1, 101 and 202, on a `git archive` of that commit
beside the release's other runs (`runs/release/README.md`):

| RTL | LUT4 equivalents | Flip-flops | DPR16X4 | tx_clk Fmax, seeds 1, 101, 202 | core_clk Fmax, seeds 1, 101, 202 |
|---|---|---|---|---|---|
| `ef420e7`, release 1.3 | 1,349 (1,103 LUT4, 123 CCU2C) | 1,211 | 32 | 168.78, 174.92, 179.50 MHz | 168.46, 168.07, 164.39 MHz |

Every seed meets 167 MHz, a third faster than the 125 MHz transmit clock,
and hold. Seed 1 keeps only 0.06 ns (168.78 MHz against 184.20 MHz at
`9464ec0`): the change of `ec995ef` is on the core side, but it moves the
placement of the whole unit. The worst transmit path on seed 202 runs from
`report_mask` through six LUT levels of the output word select
(`word_next`) into `word_a`, 1.48 ns of logic and 4.10 ns of routing; the
log of seeds 1 and 101 was overwritten by the next seed and was not read.
At full size the transmit clock reaches 171.64 to 187.58 MHz (run 12 of
`runs/fullsize/README.md`).

## Release 1.4: result buffer parity

The result buffer's entries grow to 35 bits, with even parity over the
result word and bank tag written in bit 34. The injection flips one bit of
the next word accepted, through a gate per bit in front of the RAM's write
data. The framer checks the popped word beside the data path (`result_bad`,
from `result_a`, `bank_a` and `parity_a`), inverts every CRC word from then
on (`crc_invert`), clears the block-end flag beside the inverted CRC word,
and raises `parity_tx_req`, the error toggle and the short-training flag.
The same command was run on seeds 1, 101 and 202. `RTL_SOURCES` was set to
the five files that the unit reads (`rp_pkg`, `rp_cdc`, `rp_crc32`,
`rp_link_ram`, `rp_link_tx`), because other units of the same checkout were
being changed at the time. The netlist of `rp_link_tx` does not depend on
any other file.

    make ooc UNIT=rp_link_tx CLK=167 CLKS="tx_clk:167 core_clk:120" FLOW_SEED=1 \
      RTL_SOURCES="rtl/rp_pkg.sv rtl/rp_cdc.sv rtl/rp_crc32.sv rtl/rp_link_ram.sv rtl/rp_link_tx.sv"

| RTL | LUT4 equivalents | Flip-flops | DPR16X4 | tx_clk Fmax, seeds 1, 101, 202 | core_clk Fmax, seeds 1, 101, 202 |
|---|---|---|---|---|---|
| `ef420e7`, release 1.3 (above) | 1,349 (1,103 LUT4, 123 CCU2C) | 1,211 | 32 | 168.78, 174.92, 179.50 MHz | 168.46, 168.07, 164.39 MHz |
| parity, word select decoded from `kind_a` | 1,421 (1,175 LUT4, 123 CCU2C) | 1,278 | 32 | 167.20, 183.79, 179.92 MHz | 170.04, 179.76, 168.10 MHz |
| parity, word select by its own flag (`pick_a`) | 1,426 (1,180 LUT4, 123 CCU2C) | 1,279 | 32 | 177.49, 189.90, 180.73 MHz | 170.79, 175.25, 177.84 MHz |

    check_timing: rp_link_tx out of context: 2 clocks, 4 reported paths
      PASS  core_clk                           170.79 MHz  target  120.00 MHz
      PASS  tx_clk                             177.49 MHz  target  167.00 MHz
      hold: the log reports no hold violation
      cross-domain paths: 2
        posedge core_clk -> posedge tx_clk: 1.25 ns (mailbox_seq_TRELLIS_FF_Q_91 -> report_seq_tx_TRELLIS_FF_Q_7)
        posedge tx_clk -> posedge core_clk: 1.40 ns (kept_seq_TRELLIS_FF_Q_14 -> restore_seq_TRELLIS_FF_Q_21)

Every seed met 167 MHz and hold in both versions, but the first kept only
0.01 ns on seed 1. Its worst path was the existing one into the CRC data
term: `kind_a` through a decode LUT into the word select (`word_b`) and three
levels of the data term, 1.48 ns of logic and 4.51 ns of routing. The check
added a load to the `kind_a` decode.

    Info:   clk-to-q  0.40  0.40 Source kind_a_TRELLIS_FF_Q_1.Q
    Info:    routing  0.12  5.98 Net data_step[3] (58,41) -> (58,41)

The word select now reads a flag registered with `kind_a` (`pick_a`, the
result kind decoded a cycle early), which takes the decode LUT off that
path, and the check reads the same flag. All three seeds are faster on the
transmit side than release 1.3. The worst transmit paths are those of
release 1.3: `report_mask` through the output word select into `word_a`
(seeds 1 and 202, 1.48 ns of logic and about 4.1 ns of routing) and the
RAM's 4.26 ns clock-to-output into `result_a` (seed 101). On the core side
the worst path is still the write pointer into `res_full`. No new cell is
on a worst path.

Parity adds 77 LUT4 equivalents and 68 flip-flops to release 1.3 (5.7 % and
5.6 %). A synthesis of the same file without the injection gates gives 1,376
LUT4 equivalents and 1,266 flip-flops, so the injection costs 50 LUTs (one
gate per bit and the registered decode of `inject_bit`) and 13 flip-flops,
and the parity bit, the check, the CRC inversion, the request and the error
crossing cost 27 LUTs and 55 flip-flops, most of them the 10-bit address
registers. At the 1,535 to 1,544 LUT4 cells and 32 RAM write ports of run 12
of `runs/fullsize/README.md`, the transmitter region's 4,352 LUT sites would
be about 38 % full instead of 36 %. That is an estimate; the full design has
not been placed with this RTL.

## Not checked

Only variant A was run (the variant does not enter this unit). The unit is not yet timed in the full design
beside bank 2, where its output register meets the ODDRX2F inputs.
