Key assembler
=============

The key assembler (``rp_key_asm``) turns one row at a time into the
normalized key of the specification's "Keys" section, or into an error
result for the rows of its "Error rows" section that the lane checks. It
sits in ``rp_lane`` between the dispatcher's row port and the key queue,
with exactly the row-side ports of ``rp_lane`` and the key interface of
``doc/microarchitecture.rst``. One source serves both variants: the key width
(``KEY_BYTES``), the number of key columns (``KEY_COLS``) and the number of
row buffers (``ROW_BUFFERS``, 3 in A and 2 in B) come from ``rp_pkg``.

A row passes five stages in order. Each stage holds one row, so rows
overlap between stages but never pass each other. Every stage takes the
buffers in the same rotation (0, 1, ... ``ROW_BUFFERS - 1``), and each buffer
keeps its own header, ``row_info`` and walker results.

==============  =============================================================
Stage           Work
==============  =============================================================
Row buffer      Takes the dispatcher's 8-byte units into the next of its
                256-byte buffers and keeps the header and ``row_info`` with
                it.
Row check       Checks the column count, the row length, reserved type codes
                and key column indices against the bank's schema.
Offset walker   Walks the columns in order, reads each string's length
                prefix and records, for every key column, its first data
                byte, string length and type.
Sequencer       Issues one operation a cycle for the key columns in key
                order, until the key is full.
Extraction      A pipeline of five stages that reads the bytes of an
                operation, normalizes them or looks them up in the
                collation table, and places them in the key.
==============  =============================================================

Row buffers
-----------

A buffer holds 32 units in LUT RAM (``rp_key_rowbuf``), in an even and an
odd bank, so that any two adjacent units can be read in one cycle. A read
returns a 16-byte window in which stream byte ``p`` is at byte ``p[3:0]``,
so no reader needs to swap the banks. No EBR is used for rows.

The walker reads two slots, each with its own address register per bank
(``even_address``, ``odd_address``). Byte 0 of every even unit is kept once
more in a slot, one pair lower, for a 2-byte length prefix that starts on
the last byte of the walker's window. How the slots relate to the buffers
depends on ``ROW_BUFFERS``:

=======  ===================================================================
Buffers  Layout
=======  ===================================================================
2 (B)    The slots are the buffers. The walker and the extraction never hold
         the same buffer at once, so they read the same RAMs, and each
         address register follows the walker while its buffer is walked
         and the extraction otherwise. The extraction's window is the one
         of its buffer (``read_buf``), taken through a 2:1 select.
3 (A)    The walker has a copy of the row of its own, written together with
         the buffer. Rows take the two slots in turn. The extraction reads
         three buffers without head bytes, through one pair of address
         registers (``read_even``, ``read_odd``) and a 3:1 select.
=======  ===================================================================

The copy keeps the walker's step loop as short as with two buffers, because
its prefix select still covers 32 lanes (see "Offset walker"). It costs
LUT RAM: A's rows take 164 DPR16X4 (34 for each slot and 32 for each
buffer), where three shared buffers would take 102.

``row_ready`` is high while the buffer for the next row is empty, and is low
during reset. It falls in the cycle after the first write of a row. With
three buffers it is also low until the row two places before the next one
has left the walker, because that row holds the next row's slot. When no
stage waits, a slot is free again ``u + s + 3`` cycles after its row's
first write, where ``u`` is the row's units and ``s`` the walker's steps,
or ``u + 2`` cycles for a row that the walker skips (an error row or a row
with no columns). ``row_done`` must come with or after the last write, and
every row, error rows included, has at least its header unit. ``row_ready``
never falls except after a write to the lane, so a registered copy of it, as
in ``rp_lane``, is safe.

Row check
---------

The check runs in the cycle after ``row_done``. A row is an error row when
``row_info.error`` is set, or when its column count ``N`` is above 16 or
differs from the schema's, its length ``L`` is below 8 or above 256, one of
its ``N`` columns has a reserved type code (12 to 15), or a key column
index is not below ``N``. The header-only parts are evaluated when the
header unit is written. An error row skips the walker and the sequencer
and gives one operation, so its result follows after a few cycles. A row
that the dispatcher cuts to its header unit (a row longer than 256 bytes or
shorter than 8) is an error row by its length, and it releases its buffer
like any other error row.

The check always runs in the cycle after ``row_done``, and the next row's
header cannot be written before that cycle ends. The check therefore reads
the last row's header and ``row_info`` from registers of their own
(``last_columns``, ``last_in_row``, ``last_bad``, ``last_bank``,
``last_error``), with no select by buffer.

The schema is read from ``schema[bank]`` of the row through ordinary
single-cycle paths, in the row check and when the walker takes the row, and
nothing derived from it is held from one row to the next. It must therefore
be stable from the first unit of a row until that row's key has been
delivered, which the loader guarantees for every row of the bank. A key
count above ``KEY_COLS`` is taken as ``KEY_COLS``.

Offset walker
-------------

The walker keeps the offset of the current column. Each cycle it takes one
step over that column, and over the next column as well when the next one
has a fixed width. A fixed column adds its width and a string adds its
prefix width and the length read from its prefix. A row whose columns run
past ``L``, or that has a 16-bit string length of 256 or more, becomes an
error row. Bytes between the last column and ``L`` are ignored. Offsets
carry two bits above the row, so the comparison with ``L`` is made on the
registered offsets one cycle after each step. Fixed-width columns are not
folded into per-bank offsets. The walker adds them as it goes, which costs
nothing when a fixed column follows another column and needs no table of
offsets, whose multiplexers cost about 1,100 LUTs in a first version.

The length prefix is read through a one-hot select over the sixteen lanes of
both walker slots, which is all zero for a fixed-width column. Only the low
byte of a 16-bit prefix is added. Its high byte matters only when it is not
zero, so every window byte is reduced to one bit before a separate 32-input
AND-OR. Its lane terms and groups of four are kept as nets, because ABC
otherwise maps that AND-OR as a chain of up to nine LUTs behind the RAM
read. The step loop holds the RAM read, three LUT levels of AND-OR select
and one adder. Behind the adder are one level of the next select's decode,
which is registered in two halves (``lane_match`` for the slot and the low
two lane bits, ``lane_high`` for the high two), and with two buffers the 2:1
select of the address registers. The AND of the halves is formed in front of
the byte select, in parallel with the RAM read, so every path around the
loop crosses at most five LUTs and one carry chain. A select over the 48
lanes of three buffers would take a fourth AND-OR level, one more LUT in the
loop, and placed at 103 to 112 MHz. The decode of the next step is held in
registers one step ahead, and the first two steps of a row are decoded in
the row check. That decode compares the step's column with ``N - 1`` and
``N - 2``, which are registered when the row is taken, so no adder sits in
front of the compare. A walker that steps over two strings a cycle was not built:
a first version with two dependent length reads and additions in one cycle
placed at 53 MHz before any other logic was added.

A registered one-hot ``walk_on`` picks the walker's next pair for the slot
being walked. With two buffers, Yosys moves the address registers into the
RAM read ports, so they are built with no enable and no reset, and every
other address register takes the extraction's next address, or its held
copy in ``read_even`` and ``read_odd`` while the extraction stalls, or zero
for the buffer that the walker takes in that cycle. With three buffers a
slot's address registers take the walker's next pair while the slot is
walked and are cleared by a synchronous reset otherwise, so no LUT sits
between the adder and these registers. The first step's offset is
selected in front of the last adder of ``walk_far``, so taking a row adds no
LUT behind that carry chain.

A string's length is recorded saturated at ``KEY_BYTES/2`` (16 in A, 8 in
B, which takes 5 or 4 bits), because every string byte gives two key bytes
and a longer string fills the key with the same bytes and the same
operations. The walker's own offsets add the whole 8-bit length, and its
check of 16-bit lengths sees the whole prefix. Null bits are not recorded.
The sequencer reads a key column's null bit from the row header when it
loads that column.

The walker starts the next row in the last step of the current one. Its
result for a row is recorded one cycle after that row's last step.

Sequencer and operations
------------------------

The sequencer fetches the key columns in key order and issues one
operation a cycle. A row ends with the operation that fills the key or that
finishes the last key column, and later key columns are not read.

============================  ==============================================
Column                        Operations
============================  ==============================================
Fixed width up to 8 bytes     1 (marker, if nullable, and value)
DEC128                        2 (marker and upper 8 bytes, then lower 8)
UUID                          2 (marker and bytes 0 to 7, then bytes 8
                              to 15)
Null in a nullable column     1 (marker only; the zero bytes are already
                              in the cleared key)
String of ``n`` bytes         ``max(1, ceil(n/2))`` (two weights each; the
                              first adds the marker, the last the
                              terminator)
============================  ==============================================

Extraction pipeline
-------------------

==========  ================================================================
Stage       Work
==========  ================================================================
Read        Reads the 16-byte window and picks eight adjacent bytes,
            last byte first, so a value comes out big-endian.
Normalize   Inverts the sign bit, folds NaN and -0 of floats, inverts a
            descending value, and presents two string bytes to the
            collation table.
Lookup      Registers the two weights with their parity bits, and
            reverses the eight value bytes of a UUID operation.
Fragment    Builds up to nine key bytes: marker, value or weights, and the
            terminator. Checks the parity of the two weights beside them.
Place       Rotates the fragment to its key position and writes the key
            bytes it covers into ``key_bytes``. The first operation of a
            row clears the rest, and the row's error flags are collected.
==========  ================================================================

Each byte lane of the window holds exactly one of the eight bytes that an
operation reads, either in the even unit (byte ``k``) or in the odd unit
(byte ``k + 8``). The sequencer registers that choice for every lane with
the operation, together with the low three bits of the last byte's
position. The read stage then folds the two units into eight lanes,
reverses them and rotates them in three 2:1 stages. A 16:1 select for each
output bit would cost about twice as many LUT4s.

A 16-byte column takes two operations of eight bytes. A DEC128 is a
little-endian integer, so its first operation reads bytes 8 to 15, which
come out of the read stage most significant byte first, and only that
operation inverts the sign bit. A UUID is compared as its 16 bytes in row
order, with no sign inversion. Its first operation reads bytes 0 to 7 and
its second bytes 8 to 15. The read stage gives both halves last byte
first, like every value, so the lookup stage reverses them again as it
registers the value, and the bytes enter the key in row order. Descending
order, the marker of a nullable column and the truncation at ``KEY_BYTES``
are the same as for every fixed-width type.

The type of a key column is decoded in the column stage, which registers
whether the column takes two operations, whether the next one reads the
upper half, and whether its bytes are reversed. The offset walker sees
only the width of a UUID, 16 bytes, exactly as for a DEC128, so its step
loop has no logic for the type.

The key is delivered with the row's last operation. There is no output
register. ``key`` is driven from ``key_bytes``, which holds while a key
waits because the next row's first write needs the pipeline to advance.
``key`` is therefore steady while ``key_valid`` is high and ``key_ready`` is
low, but it changes while ``key_valid`` is low, as the operations of the
next row are placed. You must sample it only in a cycle with ``key_valid``
high. ``rp_lane`` loads its key queue entry in every cycle that
``key_ready`` is high, and takes the entry's valid bit from ``key_valid`` in
the same cycle, so a key loaded while ``key_valid`` is low is never used.

The key of a row that the row check or ``row_info`` marks in error is all
zero. A row with a collation parity error keeps the bytes placed before and
after the failed operation, which only ``key_error`` makes harmless. While a
key waits, every register of the sequencer and the extraction pipeline
holds, the collation EBRs included, so nothing is lost. The walker and the
row check keep running.

Collation table
---------------

The table is four DP16KD in 18-bit mode (``rp_key_coll``). EBR ``e`` holds
collations ``4e`` to ``4e+3``, so both lookups of an operation use one EBR:
port A looks up the first byte and port B the second, each at address
``256*(c mod 4) + x``. The INITVAL parameters give every entry ``x + 1``
after configuration. A write with ``col_we`` stores ``col_word`` unchanged
through port A of the EBR that ``col_addr[11:10]`` selects. Writes must arrive only while the lane
holds no row, since port A then serves the lookups of that row.

Collation parity
----------------

Each entry is stored as an 18-bit word, with the weight in bits 15:0, the
even parity of weight bits 7:0 in bit 16 and that of bits 15:8 in bit 17.
The loader in ``rp_core_regs`` forms the whole word once for every lane, so
the lane holds no parity or injection logic on its write side.
``rp_key_coll`` computes the same bits for the INITVAL image, so the table
reads as good straight after configuration. Without them the image would
fail on every entry whose weight has an odd byte, ``0x0001`` for a start.

The two words are checked in the fragment stage, from registered copies of
their parity bits, beside the fragment logic. Nothing of the check feeds
``advance`` or the walker. A read counts only in a string operation and
only for a character within the operation's count: port A when the
operation has one or two characters, port B when it has two. The ports also
read during value operations, idle cycles and past the end of a string of
odd length, and those reads are never checked. A character whose weights
fall past ``KEY_BYTES`` still counts when its operation reads it, which
happens for the second character of the operation that fills the key.

A failed read sets the operation's error flag as it enters the place
stage. The place stage keeps an OR of the flags of the row's operations
(``row_failed``), so an entry read by the first, a middle or the last
operation of a row sets ``key_error`` with the row's key. ``rp_search``
then returns an error result without a search, and the row is never
merged with a range.

``coll_error`` is a pulse in the cycle after a failed operation leaves the
fragment stage. An operation leaves that stage once, however long
``key_ready`` holds it, so each failed operation gives exactly one pulse.
When both of its reads fail, the pulse carries port A's entry. You therefore
see one event for an operation that reads one bad entry twice (a string such
as ``"aa"``), and the count of events is the count of failed operations,
not of failed reads.

Note that a stall always finds the fragment stage empty, because the
operations of two rows are at least two cycles apart and a stall begins
when a row's last operation has been placed. The next row's first
operation can wait in the lookup stage, which is why the check is not
taken from the EBR outputs there.

=========================  =========  ========================================================
Port                       Direction  Use
=========================  =========  ========================================================
``col_we``                 in         write ``col_word`` at ``col_addr``, this lane's bit of
                                      the loader's vector
``col_addr[11:0]``         in         entry ``256*c + x``
``col_word[17:0]``         in         stored word, parity bits included
``coll_error``             out        one-cycle pulse for each failed operation
``coll_error_addr[11:0]``  out        entry ``256*c + x`` of the first failed read, valid
                                      with ``coll_error``
=========================  =========  ========================================================

An injected error reaches the lane as a ``col_word`` with one bit inverted,
where bits 0 to 15 are weight bits and 16 and 17 the parity bits. The entry
fails its check until the next ordinary write to it. ``rp_lane`` passes the
five ports through.

Cycles per row
--------------

Let ``u`` be the units of a row (``ceil(L/8)``), ``s`` the walker's steps and
``o`` the sequencer's operations. These are the worst cases of each stage:

==============  ==============================================  ============
Stage           Cycles a row                                    Worst case
==============  ==============================================  ============
Row buffer      ``u``, written by the dispatcher                32
Row check       1                                               1
Offset walker   ``s``, which is ``N`` less the fixed columns     16
                taken as the second column of a step
Sequencer       ``o + 2``                                       16 (A), 9 (B)
Extraction      1 per operation, 6 cycles from issue to key     
==============  ==============================================  ============

An error row takes no step and one operation. The bound on ``o`` follows
from the key width. Every operation before the last one adds at least one
key byte if it ends a column and at least four if it does not, and at most
``KEY_COLS - 1`` columns end before the last operation. The bytes before
the last operation stay below ``KEY_BYTES``, so ``o`` is at most 14 for A
(7 columns, then 6 operations of four bytes and the last one) and 7 for B.

A buffer is held from the first write of a row until the read stage has
taken the row's last operation, which is ``u + s + o + 6`` cycles when no
stage waits. With three buffers a row also holds a walker slot, from its first
write until its buffer is walked. The row is checked in the cycle after its
last write and taken by the walker one cycle later, and its buffer is marked
walked two cycles after its last step, so the slot is held ``u + s + 3``
cycles. The ``ROW_BUFFERS`` buffers of ``rp_pkg`` (3 in A, 2 in B) are used
in rotation and the slots in turn, so with ``key_ready`` high, and a row
written in the cycle its buffer and slot free, the sustained rate is

    cycles per row = max(u, s, o + 2, (u + s + o + 6) / ROW_BUFFERS, (u + s + 3) / 2)

The slot term applies only with three buffers. With two, the slots are the
buffers, and the buffer term covers them.

In ``rp_top`` a freed buffer or slot is written again three cycles later at
the earliest, because the lane registers ``row_ready`` and the dispatcher's
first write lands two cycles after its grant. For the same reason the next
row into a lane is written three cycles after the last write of the row
before. A buffer is therefore taken again ``u + s + o + 9`` cycles after the
first write of its row, and a slot ``u + s + 6`` cycles after it, and a lane's
key assembler takes a row every

    cycles per row = max(u + 3, s, o + 2, (u + s + o + 9) / ROW_BUFFERS, (u + s + 6) / 2)

again with the slot term in A only. It sets the rate when a short row has
almost as many steps as its budget allows. A 40-byte row with ``s`` 9 takes
10 cycles, one more than its steps, and one with ``s`` 10 takes 10.5.

The specification's "Rate envelope" section applies this bound to every row
length and schema, and gives the rows at which the lanes keep up with three
full links in tables that ``model/envelope.py`` generates.

A's design row is at most 64 bytes with eight key columns (INT32, STR8 of 5
to 8 bytes, INT64, DATE, STR8, FLOAT64, DEC64 and INT16, some nullable and
some descending), so ``u`` is 7 or 8, ``s`` is 5 and ``o`` is at most 8. It
takes at most 11 cycles against 16.46. B's design row is 24 bytes with four
NOT NULL INT32 key columns (``u`` 3, ``s`` 2, ``o`` 4), and takes 9 cycles
against 12.34, set by its two buffers.

The table gives the ranges of ``u``, ``s`` and ``o`` in each group of 64 rows
of the unit test, the bound averaged over the group, the lane budget where
the group has a design length, and the rate that ``make sim-key-asm``
measures with ``key_ready`` high and rows written as the dispatcher writes
them. The figures are of release 1.2, with three buffers in A, from the run
record ``runs/sim/key_asm_rates.md``. Icarus gives the same figures.

=======  ==========================  =====  ==  =====  =====  ======  ========
Variant  Group                       u      s   o      Bound  Budget  Measured
=======  ==========================  =====  ==  =====  =====  ======  ========
A        design_a_fixed_first        7-8    5   5      10.59  16.46   10.59
A        design_a_strings_first      7-8    5   7-8    10.66  16.46   10.67
A        design_a_row_order          7-8    5   6-8    10.58  16.46   10.54
A        design_a_uuid_first         8      4   5-6    11.00  16.46   11.00
A        design_a_uuid_last          8      4   6-8    11.00  16.46   11.00
A        worst_short_strings_ahead   6-9    15  2      15.00          15.00
A        worst_sixteen_strings       6-9    16  6-9    16.00          15.98
A        worst_long_strings          18-31  2   8      27.66          27.30
A        worst_narrow_then_string    7      5   14     16.00          16.00
A        worst_full_rows             32     2   5      35.00          35.00
A        sixteen_strings_a           8      16  8      16.00  16.46   16.00
A        worst_64_a                  8      16  14     16.00  16.46   16.00
A        int32_40_a                  5      4   8      10.00  10.29   10.00
A        slots_40_a                  5      9   2      10.00  10.29   10.00
A        slots_outside_40_a          5      10  2      10.50          10.50
B        design_b                    3      2   4      9.00   12.34   9.00
B        design_b_uuid               3      1   2      7.50   12.34   7.50
B        design_b_uuid_nullable      3      1   1-2    7.45   12.34   7.44
B        worst_short_strings_ahead   6-8    15  2      16.69          16.67
B        worst_sixteen_strings       6-8    16  3-5    18.05          18.04
B        worst_long_strings          19-30  2   4      28.38          28.20
B        worst_narrow_then_string    7      3   7      13.00          13.00
B        worst_full_rows             32     2   2      35.00          35.00
B        edge_24_b                   3      8   4      12.00  12.34   12.00
B        review_24_b                 3      8   6      13.00          13.00
=======  ==========================  =====  ==  =====  =====  ======  ========

The ``design_`` groups hold the design rows, with a UUID key column in those
named ``uuid``. The ``worst_`` groups have 14 short
strings ahead of two keys, 16 short strings with the first key columns among
them, two strings of 60 to 120 bytes, narrow columns ahead of a 40-byte
string, and rows of 256 bytes. ``sixteen_strings_a`` has eight string keys of
at most one character, ``worst_64_a`` seven null key markers and a
14-character key, and ``int32_40_a`` eight INT32 keys. The two ``slots_``
groups have nine or ten strings in 40 bytes with two keys of up to two
characters. B's ``edge_24_b`` and ``review_24_b`` have an INT8 key and seven
strings, three of them keys, at ``s + o`` 12 and 14.

B's rows of sixteen strings are set by its two buffers. With three buffers
A's are set by the walker, which takes one string a cycle, at 16 cycles. Rows
whose key is built from many narrow columns and a string are set by the
sequencer's two weights a cycle (``o + 2``), long rows by the dispatcher's
write, and A's 40-byte rows of nine or ten strings by the walker's slots.

Resources
---------

The figures are out of context at 120 MHz with the commands of the run
record ``runs/ooc/rp_key_asm.md``. Those with the UUID type come from
``runs/ooc/rp_key_asm_uuid.md``, which also holds the release 1.0 baseline
against which the type was allowed to add a tenth at most. Those of release
1.2, with three row buffers in A, come from
``runs/ooc/rp_key_asm_buffers.md`` (``make ooc-key-asm-seeds``), and those
of release 1.4, with the collation parity check, from the section "Release
1.4" of ``runs/ooc/rp_key_asm.md``.

=======  =========  ======  =====  ========  ====  ======  ======  ======
Variant  Version    LUTs    FFs    LUT RAMs  EBRs  Seed 1  Seed 2  Seed 3
=======  =========  ======  =====  ========  ====  ======  ======  ======
A        1.0        4,235   1,121  132       4     121.85  125.61  122.50
A        UUID       4,279   1,135  132       4     121.92  125.55  120.38
B        1.0        3,683   946    108       4     122.28  120.31  122.12
B        UUID       3,711   960    108       4     123.84  121.86  121.42
A        1.2        4,984   1,158  227       4     128.21  127.31  123.93
B        1.2        3,694   966    106       4     121.94  122.41  120.28
A        1.4        5,078   1,216  227       4     125.50  120.55  128.21
B        1.4        3,763   1,024  106       4     121.80  122.85  128.32
=======  =========  ======  =====  ========  ====  ======  ======  ======

Clock figures are in MHz. LUTs are nextpnr's ``TRELLIS_COMB`` count, which
includes the LUTs of the LUT RAMs. In release 1.1 the row buffers take 68
of the LUT RAMs in both variants: 16 DPR16X4 for each bank of a buffer and
two for its copied prefix bytes. In release 1.2 they take 164 in A (the
walker's two slots and three buffers) and still 68 in B. Before the cut
described in the record's section "Cutting B to its 128-bit key", A had
5,083 LUTs and B 4,457. The UUID type
adds 1.0 % of LUTs and 1.2 % of flip-flops in A, and 0.8 % and 1.5 % in B.

Both variants meet 120 MHz on all three seeds. In release 1.2, A's worst
seed keeps 0.26 ns, on the step loop, which no longer has a LUT behind its
adder. B's step loop is that of release 1.1, and its worst seed keeps only
0.02 ns, with most of the path in routing. Seeds 4 to 6, which the record
also lists, miss the clock once in each variant, by 0.04 ns in A and
0.02 ns in B. Timing therefore still depends on placement.

In release 1.4 the parity check adds 94 LUTs and 58 flip-flops in A, 69
LUTs and 58 flip-flops in B, and no EBR. Every seed still meets 120 MHz, A's
seed 2 by 0.04 ns on the walker's step loop, which the check does not touch.

A is within its guide of 5,500 LUTs with three buffers. B is still above its
estimate of 2,600 LUTs. Its largest remaining parts do not shrink with the
key: the key placement rotation, the read stage, the fragment and normalize
stages and the row checks.

Testing
-------

You run the unit testbench for both variants with ``make sim-key-asm``. The
vectors come from the bit-exact model through
``tb/unit/key_asm/gen_vectors.py``, and the testbench compares every key and
error flag and measures the rate of the groups of rows in the table above.
Rows are written as the dispatcher writes them, with the first write three
cycles after ``row_ready`` rises. A group of a design length fails if its rate is
above the lane budget (16.46 cycles at 64 bytes and 10.29 at 40 bytes in A,
12.34 at 24 bytes in B). A group whose rows share one ``u``, ``s`` and ``o``
fails if its rate differs from the top-level bound by more than 3 %, either
way. ``gen_vectors.py --unit-writes`` writes each row in the cycle its buffer
frees instead, against the unit bound. ``make sim-key-asm-icarus`` runs the
same vectors in Icarus.

The collation parity cases come first and last. Before any entry is
written, every entry of all 16 collations is read through both ports in
string keys, and no row may fail. At the end, one entry at a time is written
with a bit inverted (weight bits, both parity bits and every EBR) and rows
are sent that read it at every place of a string, in the first, a middle and
the last operation of a row, and in the operation that fills the key.
Other rows pass the entry without reading it: integer, UUID and DEC128
values made of the entry's byte in its collation, the byte after an odd,
empty or null string, a string that is not a key column, and a character
past the filled key. The testbench compares every row's error flag with the
model's key and the rows that read the entry, and after each case the list
of ``coll_error`` events, count and addresses, with the one that
``gen_vectors.py`` predicts. The cases run with ``key_ready`` low 0, 50 and
90 % of the time, and without stalls again after the entry is written back.
Two bad entries read by one operation, and entry 0, which idle cycles and
zero values read, are tested the same way.

``make sim-key-asm-parity-plant`` builds the testbench on copies of the key
assembler with one fault planted in each and requires each to fail with its
own FAIL line:

=======================  =========================================================
Plant                    Fault
=======================  =========================================================
``any-operation``        every operation's first read counts, values included
``second-past-end``      port B counts past the end of an odd string
``last-operation-only``  only the row's last operation sets ``key_error``
``check-at-lookup``      the check is taken from the EBR outputs in the lookup
                         stage in every cycle, so it repeats while a stall holds
                         an operation there
``no-image-parity``      the configuration image has no parity bits
=======================  =========================================================
