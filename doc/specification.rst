Range partitioner specification
===============================

The range partitioner receives rows from a host bridge on three inbound LVDS
links, builds a normalized key for each row, finds the row's range among 512
by a walk over 511 splitters, and returns one 4-byte result word per row on a
fourth, outbound link. Both variants are built from one SystemVerilog source
for an LFE5U-85F-8BG381. The define ``RP_VARIANT_B`` selects variant B, and
its absence selects variant A.

========  =========  ===========  =====  ===========  ==========
Variant   Key        Key columns  Lanes  Design row   Rows/s
========  =========  ===========  =====  ===========  ==========
A         256 bits   up to 8      4      64 bytes     21.9 M
B         128 bits   up to 4      8      24 bytes     58.3 M
========  =========  ===========  =====  ===========  ==========

This document defines the formats and the behaviour that the bit-exact model
(``model/``) and the RTL share. The ports and registers are listed in the
Interface document, and the timing of each port is budgeted in the Timing
budget.

Link physical layer
-------------------

A link has eight data pairs and a forwarded clock pair. The clock runs at
250 MHz and data is sent on both edges, so each pair carries 500 Mb/s. The
inbound links are centre-aligned by the bridge. The outbound link is sent
edge-aligned and the bridge centres it.

A 32-bit link word is sent in four bit times. In bit time ``t`` (0 to 3) pair
``p`` carries word bit ``8*t + p``, so byte ``t`` of the word is on the wire
in bit time ``t``. A byte stream is carried little-endian, so stream byte
``4*k + t`` is bits ``[8*t+7:8*t]`` of word ``k``.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

The training word is ``0x000000FF``, so every pair sees the bit sequence
1, 0, 0, 0 in each word. The receiver keeps the last eight bits of each pair
and, for each pair on its own, selects the four-bit window in which the
sequence reads 1, 0, 0, 0. Bit alignment is declared when every pair has kept
the same window for 16 consecutive training words. The training word gives
each pair its bit phase but not its word, so the receiver then tries in turn
which pairs to take one capture later, and keeps the choice under which
training frames arrive with a good CRC. A skew of up to three bit times
between pairs is absorbed this way.

Frames
~~~~~~

A frame is 30 words: one header word, 28 payload words and one CRC word.
Frames are sent back to back. While a link is not aligned, the bridge sends
training frames.

======  =======  ==================================================
Bits    Field    Value
======  =======  ==================================================
7:0     sync     ``0xBC``
9:8     type     0 training, 1 idle, 2 data, 3 reserved
31:10   seq      data frames: bits 21:0 of the sequence number of
                 the next data row to start on the link at the start
                 of this frame; 0 otherwise
======  =======  ==================================================

A training frame carries 28 training words. An idle frame carries 28 words
that the receiver ignores, and the bridge sends zeros. The CRC word is
CRC-32/MPEG-2 over the header and the 28 payload words: polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, no final XOR,
each word fed from bit 31 down to bit 0.

The receiver finds the frame boundary after alignment by looking for a
training frame header, and declares the link framed after two consecutive
training frames with good CRC. It then reports the link as up on the result
link, and the bridge may send idle and data frames.

Rates
~~~~~

A link carries 8 pairs at 500 Mb/s, which is 500 MB/s. A frame carries 28
payload words in 30, so a link delivers 466.7 MB/s of rows and the three links
1.400 GB/s. The result link has the same framing, and six frames of every
eight carry results (see `Blocks and parity frames`_), so 350 MB/s of it is
left for result words. One result word of 4 bytes is returned for each row.

=========================================  ============  ============
Figure                                     A             B
=========================================  ============  ============
design row                                 64 bytes      24 bytes
rows/s on three links (1.400 GB/s / row)   21.9 M        58.3 M
rows/s on one lane                         5.47 M        7.29 M
core cycles per row per lane at 90 MHz     16.46         12.34
result words                               87.5 MB/s     233.3 MB/s
share of the result link's 350 MB/s        25 %          67 %
=========================================  ============  ============

Rows
----

The payload words of data frames form a byte stream of rows. A row starts at
an 8-byte boundary of the stream, and a row may cross frames.

Row header
~~~~~~~~~~

=====  =============  ==================================================
Bytes  Field          Meaning
=====  =============  ==================================================
1:0    length         row length ``L`` in bytes, header included, padding
                      excluded (little-endian)
2      column count   number of columns ``N``
3      flags          bit 0 control row, bit 1 batch-start, others zero
5:4    null bitmap    bit ``i`` set when column ``i`` is null
6      bank           control rows: bank number in bit 0; data rows: zero
7      reserved       zero
=====  =============  ==================================================

A row occupies ``ceil(L/8)*8`` bytes of the stream. A length of zero marks
the end of the rows in this frame, and the rest of the frame's payload is
padding. The next data frame starts with a new row.

A control row is 8 bytes long and has no sequence number and no result. Its
column count and null bitmap are ignored, and the bridge sends them as zero. A
control row with the batch-start flag selects the bank that governs the data
rows after it on that link. A control row without that flag is ignored.

Columns
~~~~~~~

The columns follow the header back to back, in column order, with no
alignment. Every column occupies its full encoding whether or not it is null.

=====  ========  =======  ================================================
Code   Type      Bytes    Encoding in the row
=====  ========  =======  ================================================
0      INT8      1        two's complement
1      INT16     2        two's complement, little-endian
2      INT32     4        two's complement, little-endian
3      INT64     8        two's complement, little-endian
4      FLOAT32   4        IEEE 754 binary32, little-endian
5      FLOAT64   8        IEEE 754 binary64, little-endian
6      DATE      4        signed day count from 1970-01-01, little-endian
7      DEC64     8        scaled decimal, two's complement, little-endian
8      DEC128    16       scaled decimal, two's complement, little-endian
9      STR8      1 + n    1-byte length ``n``, then ``n`` bytes
10     STR16     2 + n    2-byte little-endian length ``n``, then ``n`` bytes
11     UUID      16       RFC 4122 byte order (``time_low`` first, most
                          significant byte first), as in the text form
=====  ========  =======  ================================================

Codes 12 to 15 are reserved. The scale of a decimal column is fixed for the
column, so it does not enter the key. A UUID is sent as its 16 bytes in the
order of its text form, so ``00112233-4455-6677-8899-aabbccddeeff`` is sent as
bytes ``0x00`` to ``0xFF`` in that order, and it is never byte-swapped.

The UUID type is known to images whose ID register reads version 2 or later
(see the Interface document). Release 1.0 images read version 1 and treat code 11 as
reserved, so every row of a schema with a UUID column returns an error result
there. A driver must read the version before it loads such a schema.

Sequence numbers
~~~~~~~~~~~~~~~~

Every data row, error rows included, takes the next 32-bit sequence number of
its link. Control rows and padding take none. After RESET_N the first row of
each link is number 0. The receiver counts the data rows that start on its
link and checks the header of every data frame against that count. After a
loss the count restarts at the first lost number (see `Link loss`_).

Error rows
~~~~~~~~~~

A data row returns a result with the error flag set and range 0 when any of
these holds:

- ``L`` is more than 256. The receiver discards the row's bytes as they
  arrive and passes on its header only.
- ``L`` is between 1 and 7.
- ``N`` is more than 16, or ``N`` differs from the schema's column count.
- A column, its length prefix included, extends past byte ``L``.
- The schema of its bank has a reserved type code in one of its ``N``
  columns, or a key column index not below ``N``.
- Its link has no valid bank (see `Banks`_).
- A splitter read during its search had an uncorrectable error.
- A collation entry that it read failed its parity check (see `Block RAM
  parity`_).

Bytes between the end of the last column and ``L`` are ignored. A row with
several of these faults returns one error result, and only the error flag is
seen outside. Error rows found before the search are not searched, so they
never touch the splitter error counters.

Dispatch
~~~~~~~~

The dispatcher starts a row only when its ingest buffer holds all of the row.
It then copies the row into a lane over a 64-bit path that belongs to the row's
link, one 8-byte unit a core cycle. One row start, control rows included, is
granted a cycle among the three links, and data rows go to the lanes in a fixed
rotation.

A copy path moves 720 MB/s (8 bytes at 90 MHz) against the 466.7 MB/s of rows
of its link, a load of 65 %. The start grant is needed 21.9 M times a second
for A and 58.3 M times for B, out of 90 M, a load of 24 % and 65 %. A single
path shared by the links would move 720 MB/s against 1.400 GB/s and would limit
A to 11.25 M rows/s and B to 30 M rows/s, which is why each link has its own.

Keys
----

The schema of a bank gives the column count, the type of each column, and up
to 8 (A) or 4 (B) key columns. Each key column has a column index, an order
(ascending or descending), a nullable flag, a null placement (first or last)
and a collation number from 0 to 15.

A key column count above 8 (A) or 4 (B) is taken as that maximum.

The key is the concatenation of the key columns' fields in key-column order,
truncated to 32 bytes (A) or 16 bytes (B) and padded with zero bytes to that
length. Keys and splitters are compared as unsigned big-endian integers, so
key byte 0 is the most significant.

Field of one column
~~~~~~~~~~~~~~~~~~~

The value of the column is first normalized into a byte string ``v``:

=================  ========================================================
Type               ``v``
=================  ========================================================
INT8 to INT64      big-endian with the sign bit inverted
DATE               as INT32
DEC64, DEC128      as an integer of 8 or 16 bytes
FLOAT32, FLOAT64   big-endian bits ``b``; a NaN becomes ``0xFF800001`` or
                   ``0xFFF0000000000001``; otherwise -0 is taken as +0,
                   then ``b`` is inverted if its sign bit is set, else only
                   the sign bit is inverted
STR8, STR16        the 16-bit weight ``W[c][x]`` of each byte ``x``
                   (big-endian), then ``0x0000``
UUID               the 16 bytes as sent, unchanged
=================  ========================================================

``c`` is the key column's collation number. Positive infinity normalizes to
``0xFF800000`` (binary32) and ``0xFFF0000000000000`` (binary64), so every NaN
normalizes to one value above it.

UUIDs are therefore ordered by their 16 bytes compared as unsigned bytes from
the first, which is the order of their text form and of engines that compare
UUIDs bytewise (PostgreSQL's ``uuid``). An engine whose UUID order differs
needs the host bridge to permute the 16 bytes into that engine's order before
it sends the row, and the splitters must be built from the permuted values. SQL
Server's ``uniqueidentifier`` is such a type, because it compares its last six
bytes first.

If the key column is descending, every byte of ``v`` is inverted.

If the key column is nullable, the field is a marker byte followed by the
value. A present value has the marker ``0x01`` followed by ``v``. A null has
the marker ``0x00`` (nulls first) or ``0xFF`` (nulls last), followed by zero
bytes of the fixed width of the type, or by nothing for a string. Neither the
marker nor those zero bytes are inverted, so null placement holds in both
orders.

If the key column is not nullable, the field is ``v`` and the null bit of the
column is ignored. Four NOT NULL INT32 key columns fill B's key exactly, and
eight fill A's. A nullable DEC128 or UUID field takes 17 bytes, so as B's first
key column it loses its last value byte to the truncation, and two values that
differ only in that byte give the same key.

Collation table
~~~~~~~~~~~~~~~

The collation table has 4,096 entries of 16-bit weights. Entry
``256*c + x`` is the weight of byte ``x`` in collation ``c``. The loader
refuses a weight of zero, so the table never holds one, the terminator sorts
below every byte, and a string that is a prefix of another sorts below it. After configuration every
entry holds ``x + 1``, which is byte order in all 16 collations.

Splitter search
---------------

The 511 splitters of a bank are stored in an implicit tree. Node ``n`` (1 to
511) has children ``2n`` and ``2n+1``. The search starts at node 1 and takes
nine steps of ``n = 2n + (key >= S[n])``. The range is ``n - 512`` after the
ninth step, which is the number of splitters less than or equal to the key
when the splitters are sorted. Range ``i`` therefore holds keys from splitter
``i-1`` up to, but not including, splitter ``i``, and a key equal to splitter
``i`` lands in range ``i+1``.

The host writes splitters by sorted index ``i`` (0 to 510). The loader stores
splitter ``i`` at the node of in-order rank ``j = i + 1``. With ``z`` the
number of trailing zero bits of ``j``, that node is
``2**(8-z) + (j >> (z+1))``. The search result for splitters that are not
sorted is whatever the walk gives, and the model gives the same.

SECDED code
~~~~~~~~~~~

A splitter is stored as 4 (A) or 2 (B) codewords of a (72,64) odd-weight-column
(Hsiao) code. Codeword ``k`` protects splitter bytes ``8k`` to ``8k+7``, with
byte ``8k`` in data bits 63:56. A codeword holds the 64 data bits in bits 63:0
and the check bits in bits 71:64.

Column ``d`` of the check matrix (the check bits that data bit ``d`` enters)
is the ``d``-th 8-bit value, in ascending numeric order, among the 56 values of
weight 3 for ``d`` from 0 to 55, and the ``(d-56)``-th value of weight 5 for
``d`` from 56 to 63. Check bit ``j`` is the XOR of the data bits whose column
has bit ``j`` set.

The syndrome is the stored check bits XOR the check bits recomputed from the
stored data. A zero syndrome is no error. A syndrome equal to the column of
data bit ``d`` is a single error in that bit, which is corrected. A syndrome
of weight 1 is a single error in a check bit, and the data is used as read.
Any other syndrome is an uncorrectable error.

A search step that corrects one or more codewords of its node, data or check
bits alike, raises the corrected-error counter by one. A step whose node has
both a corrected and an uncorrectable codeword raises both counters. A step with an uncorrectable codeword raises
the uncorrectable-error counter by one, records the bank and node, and sets
the row's error flag. The walk of that row goes on with the data as read, and
its range is reported as 0.

After configuration every splitter word is zero with zero check bits, which
is a valid codeword.

Lane budget
~~~~~~~~~~~

Each lane receives every fourth (A) or eighth (B) row, so at the design rate
it must finish a row in the core cycles per row per lane given under `Rates`_.
The key assembler and the search of a lane work as a pipeline, so each of them
must meet that figure on its own.

.. BEGIN lane budget table, generated by model/envelope.py; do not edit by hand

=======================================  =====  =====
Cycles per row                           A      B
=======================================  =====  =====
budget at the design rate                16.46  12.34
key assembler, design row                11.00  9.00
key assembler, worst row of that length  16.00  16.00
search, every row                        9      9
=======================================  =====  =====

.. END lane budget table

The search takes nine steps for every row and starts one step a cycle in each
of its six loop slots, as the Splitter search note derives. The key
assembler's figures come from the bound under `Rate envelope`_, and the
design rows are the first two of the table under `Rows outside the
envelope`_. The worst row of B's 24-byte length, sixteen string columns, is
outside B's envelope.

Rate envelope
-------------

The lanes keep up with three full links for the row lengths and schemas given
here, which form the envelope of each variant. Outside it a lane takes rows
at the rate of its bound, and the ingest buffers fill until XOFF holds back
the bridge (see `Flow control`_).

Offered rows
~~~~~~~~~~~~

A full link delivers 466.7 MB/s of row stream and three links 1.400 GB/s (see
`Rates`_). Rows are packed back to back and cross frames, and a row of ``L``
bytes takes ``u = ceil(L/8)`` units of 8 bytes of the stream, so three full
links offer ``175 M / u`` rows/s. Each lane takes every ``LANES``-th row,
which gives it a budget of ``LANES * 90 MHz * u / 175 M`` core cycles a row:

=======  =====  ================  ==================  ========================
Variant  Lanes  Budget            L a multiple of 8   Examples
=======  =====  ================  ==================  ========================
A        4      ``72 u / 35``     ``0.257 L``         16.46 at 64 bytes, 10.29
                                                      at 40 bytes
B        8      ``144 u / 35``    ``0.514 L``         12.34 at 24 bytes
=======  =====  ================  ==================  ========================

A bridge that ends a data frame early with a zero length offers fewer rows,
and a batch-start row takes a unit and a start of its own. Both are left out.
The start grant, the copy paths, the merge and the result link keep up at
every length from 16 bytes (87.5 M rows/s, against one start and one result
a cycle at 90 MHz and 116.7 M result words/s), so the lanes set the
envelope.

Cycles a row
~~~~~~~~~~~~

A lane with ``ROW_BUFFERS`` row buffers in its key assembler (3 in A, 2 in B,
from ``rp_pkg``) takes a row every

    cycles = max(u + 3, s, o + 2, (u + s + o + 9) / ROW_BUFFERS, (u + s + 6) / 2, 9)

core cycles, where ``s`` is the walker's steps and ``o`` the sequencer's
operations of the row. The first five terms are the key assembler's, as its
unit note derives them: the dispatcher's writes and the refill of a buffer,
the walker, the sequencer, the time for which a row holds its buffer, and the
time for which it holds one of the walker's two slots. The slot term applies
only with more than two buffers. A's walker reads a copy of the row in two
slots of its own, which rows take in turn, while B's walker reads its two
buffers and the buffer term covers it. The last term is the search. In the
tables below the six terms are called write, walker, sequencer, buffers, slots
and search. A row found in error takes no step and one operation.

The walker takes the columns in row order. Each step covers one column, and
the next one as well when that one has a fixed width, so every string column
starts a step of its own. An INT8 column followed by seven string columns
takes 8 steps, and eight INT32 columns take 4.

The sequencer issues operations for the key columns in key order, one a
cycle. The row ends with the operation whose bytes reach ``KEY_BYTES``, or
with the last operation of the last key column, and later key columns take no
operation. A string counts at most ``KEY_BYTES/2`` characters (``m`` below),
because a longer one gives the same key. Order, null placement and collation
do not change the count.

===========================  ========================  =========================
Key column                   Operations                Key bytes placed
===========================  ========================  =========================
null in a nullable column    1                         1, plus the width of a
                                                       fixed-width type
fixed width up to 8 bytes    1                         the width, plus 1 if
                                                       nullable
DEC128 or UUID               2                         8 (plus 1 if nullable),
                                                       then 8
string of ``n`` characters   ``max(1, ceil(m/2))``,    2 a character, 2 more on
                             ``m = min(n,              the last operation, and
                             KEY_BYTES/2)``            1 on the first if nullable
===========================  ========================  =========================

Every operation before the last places at least one byte, and at least four
unless it ends a column, so ``o`` is at most 14 in A and 7 in B. Seven (A) or
three (B) one-byte key columns followed by a string that fills the key reach
it. B's design row (four NOT NULL INT32 key columns) has ``u`` 3, ``s`` 2 and
``o`` 4, and takes 9 cycles against 12.34.

Envelope of each variant
~~~~~~~~~~~~~~~~~~~~~~~~

A keeps up with every row of 57 to 256 bytes, and B with every row of 33 to
256 bytes. Below those lengths a row keeps up while its ``s`` and ``o`` meet
the limits in the column "Keeps up" of the tables below. A's 40-byte rows of
eight NOT NULL INT32 key columns (``s`` 4, ``o`` 8) are inside its limits and
take 10 cycles against 10.29. At 33 to 40 bytes the walker's slots hold A to
9 steps, because ``(u + s + 6) / 2`` must stay within 10.29 with ``u`` 5.
Nine string columns with two short string keys (``s`` 9, ``o`` 2) keep up at
10 cycles, and ten take 10.5. B's 24-byte rows keep up exactly while
``s + o <= 12``, which holds for its design row and for an INT8 key column
followed by seven string columns of which three are short keys (``s`` 8,
``o`` 4, 12 cycles). No row of 32 bytes or less keeps up in A, and none of 16
bytes or less in B, because the search alone takes 9 cycles.

Each row of the tables gives a range of lengths with one ``u``, the budget,
the rows that keep up, and the worst row of the range's last length with its
cycles, the terms of the bound that set them and the rate of rows over all
lanes. "Worst key" lists that row's key columns in key order: ``M`` is a null
in a nullable string column and ``Sn`` a NOT NULL string of ``n``
characters. The rest of the worst row is empty string columns, up to ``s``
columns. The lengths left out between two rows have the worst key and the
limiting terms of the row above, and only their budget and cycles change
with ``u``.

.. BEGIN envelope A table, generated by model/envelope.py; do not edit by hand

==========  ======  =============================  ==  ==  =========  ======  ==========================  ====
Length      Budget  Keeps up                       s   o   Worst key  Cycles  Limited by                  GB/s
==========  ======  =============================  ==  ==  =========  ======  ==========================  ====
17 to 24    6.17    no row                         16  8   8 M        16.00   walker                      0.54
25 to 32    8.23    no row                         16  11  7 M, S7    16.00   walker                      0.72
33 to 40    10.29   s <= 9, o <= 8, s + o <= 16    16  14  7 M, S13   16.00   walker, sequencer           0.90
41 to 48    12.34   s <= 12, o <= 10, s + o <= 22  16  14  7 M, S13   16.00   walker, sequencer           1.08
49 to 56    14.40   s <= 14, o <= 12, s + o <= 27  16  14  7 M, S13   16.00   walker, sequencer           1.26
57 to 64    16.46   every row                      16  14  7 M, S13   16.00   walker, sequencer           1.40
65 to 72    18.51   every row                      16  14  7 M, S13   16.00   walker, sequencer, buffers  1.40
73 to 80    20.57   every row                      16  14  7 M, S13   16.33   buffers                     1.40
89 to 96    24.69   every row                      16  14  7 M, S13   17.00   buffers, slots              1.40
97 to 104   26.74   every row                      16  14  7 M, S13   17.50   slots                       1.40
121 to 128  32.91   every row                      16  14  7 M, S13   19.00   write, slots                1.40
129 to 136  34.97   every row                      16  14  7 M, S13   20.00   write                       1.40
249 to 256  65.83   every row                      16  14  7 M, S13   35.00   write                       1.40
==========  ======  =============================  ==  ==  =========  ======  ==========================  ====

.. END envelope A table

.. BEGIN envelope B table, generated by model/envelope.py; do not edit by hand

==========  ======  ===========  ==  =  =========  ======  ===============  ====
Length      Budget  Keeps up     s   o  Worst key  Cycles  Limited by       GB/s
==========  ======  ===========  ==  =  =========  ======  ===============  ====
17 to 24    12.34   s + o <= 12  16  4  4 M        16.00   walker, buffers  1.08
25 to 32    16.46   s + o <= 19  16  7  3 M, S7    18.00   buffers          1.28
33 to 40    20.57   every row    16  7  3 M, S7    18.50   buffers          1.40
201 to 208  106.97  every row    16  7  3 M, S7    29.00   write, buffers   1.40
209 to 216  111.09  every row    16  7  3 M, S7    30.00   write            1.40
249 to 256  131.66  every row    16  7  3 M, S7    35.00   write            1.40
==========  ======  ===========  ==  =  =========  ======  ===============  ====

.. END envelope B table

A's worst row from 33 bytes on is sixteen string columns with a key of seven
null markers and a string of 13 or more characters (``s`` 16, ``o`` 14). B's
from 25 bytes on is sixteen string columns with three null markers and a
string of 7 or more characters (``s`` 16, ``o`` 7). From 57 bytes (A) and
33 bytes (B) these rows keep up too. From 89 to 128 bytes the slots set A's
worst row, alone or together with another term, well inside the budget.

Rows outside the envelope
~~~~~~~~~~~~~~~~~~~~~~~~~

The walker takes one string column a cycle, so a row with more string columns
than its budget of cycles cannot reach the link rate with any number of
buffers. Sixteen string columns take 16 cycles, which is 1.08 GB/s at 24
bytes in B and 0.90 GB/s at 40 bytes in A. Other rows outside the envelope
are set by the buffers, such as B's 24-byte row of an INT8 key column followed
by seven string columns, three of them keys, which takes 13 cycles, or by A's
walker slots, such as a 40-byte row of ten string columns, which takes 10.5
cycles. The table gives these rows and others of interest, inside and outside
the envelope.

.. BEGIN named rows table, generated by model/envelope.py; do not edit by hand

=  ===========================================================  =====  =  ==  ==  ======  ======  ====
   Row                                                          Bytes  u  s   o   Cycles  Budget  GB/s
=  ===========================================================  =====  =  ==  ==  ======  ======  ====
A  design row, 8-character strings first in the key             64     8  5   8   11.00   16.46   1.40
B  design row, four NOT NULL INT32 keys                         24     3  2   4   9.00    12.34   1.40
A  eight NOT NULL INT32 keys                                    40     5  4   8   10.00   10.29   1.40
A  sixteen strings, eight 1-character string keys               64     8  16  8   16.00   16.46   1.40
A  INT8, fifteen strings, seven null markers, 14-character key  64     8  16  14  16.00   16.46   1.40
A  nine strings, two 2-character string keys                    40     5  9   2   10.00   10.29   1.40
A  ten strings, two 2-character string keys                     40     5  10  2   10.50   10.29   1.37
B  INT8, seven strings, three string keys                       24     3  8   6   13.00   12.34   1.33
B  INT8, seven strings, three short string keys                 24     3  8   4   12.00   12.34   1.40
=  ===========================================================  =====  =  ==  ==  ======  ======  ====

.. END named rows table

How the worst rows are found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.envelope`` searches every key, in key order, with up to
``KEY_COLS`` key columns. It allows several key columns to name one row
column, as the schema does. The search needs two kinds of key column only, a
null marker and a present string of an odd number of characters, because
every other column can be replaced by one of those in a row that is no
longer and no faster:

- a fixed-width column by an empty string column whose null bit is set,
  named as a nullable key column, which places one byte in one operation,
- a DEC128 or UUID column by a string of 3 characters with its null bit
  set, whose two operations place 4 bytes each instead of 8 and whose null
  marker places 1 byte instead of 17,
- a string whose null bit is clear by the same string with the bit set,
  named as a NOT NULL key column, which reads the value whatever the null
  bit,
- a string of an even number of characters by one character less, and
  STR16 by STR8,
- a column that no key column names by an empty string column, which is a
  step for one byte.

A row of the search is therefore its key's string columns and empty string
columns up to 16 columns or its length, and its ``s`` is its column count.
The model tests compare the search with one that keeps every fixed width,
null bit and string length, for B and for a 32-byte key of three key columns,
and check random rows against it. Naming one row column in several key
columns gives no slower row from 24 bytes on.

The tables of this section are generated by ``model/envelope.py`` (run
``python3 -m model.envelope --write`` after a change, and the model tests fail
while a table differs). Their figures follow from the bound. None of them is
a measurement. The bound holds for a stream of rows of one shape, and for
rows of one schema whose string lengths vary from row to row it is an
estimate.

Banks
-----

A bank holds 511 splitters and a schema. There are two banks. A batch-start
control row selects a bank for the following data rows of its link, and each
row carries its bank through the lane, so the two banks are swapped link by
link without stopping traffic.

Each link has a claim (none, bank 0 or bank 1) and a valid flag. RESET_N
gives every link claim none. An accepted batch-start row sets the claim to its
bank and sets valid. A loss clears valid and keeps the claim until the next
batch-start row of that link is accepted, or until the host sets the link's
release bit, which is honoured only while valid is clear. A core or transmit
reset keeps the claim too, and the restore that follows sets it to the bank of
the link's report (see `Link loss`_), which governs the first row that the
link replays. A data row on a link whose valid flag is clear returns an error
result.

Each bank has an in-flight counter, raised when a row of that bank is
dispatched and lowered when its result is merged, and a settle counter, which
starts at 2,047 core cycles when a result of the bank is merged and counts
down. A bank is free when no link claims it, its in-flight and settle counters
are zero, and no link holds the banks for a replay.

The settle counter keeps a bank busy until the block that holds its last
result has been committed, because a core or transmit reset before that
commit rolls the link back into the bank's rows. A merged result waits behind
at most 1,019 others in the result buffer, the result link sends at least 22
results in each of the six result frames of a block (three loss reports
pending), and the result's block is committed at its end, so the commit comes
within 8 blocks (15.4 us). The 2,047 cycles are 22.7 us at 90 MHz.

A core or transmit reset empties the lanes and clears the in-flight and
settle counters, while the replay that follows can reach rows of either bank.
From the reset to the restore, a bank whose in-flight or settle counter was
not zero when the reset came is not free.

A replay sends again every batch-start that came between its first row and
the row before it, and each one moves the claim, so only the last of them
leaves the claim on the bank that governs the next row. A link therefore holds
both banks while its replay can reach the last batch-start that it took from
the host. The hold starts at the restore if that batch-start lies at or after
the link's restored first lost number, and at a loss reported while the card
runs if no data row followed it. A loss right after a single batch-start holds
the banks too, so a load of the other bank is refused until the replay has
taken that batch-start again.

The batch-start is known by the number of the row after it and its place
among the batch-starts with that number. Places count from 1 after each data
row and again from each loss or restore, and stop at 15, which stands for the
15th batch-start and every later one. The leading batch-start that the
bridge sends after a report does not count. The hold ends when the link takes
that batch-start again at a place below 15, when it numbers the row after
that batch-start or a later one, or when the host releases the link. A loss or
restore during a hold keeps it. Any number of batch-starts may follow one
another on a link. After a run of 15 or more with no data row behind it, a
hold ends only at the next data row, or when you release the link before its
replay has taken a batch-start.

Loading
~~~~~~~

The loader accepts a splitter or schema write to a bank only if the bank is
free, already open for loading or broken (see `Broken loads`_). The first
accepted write opens the bank.
A write of the bank's commit bit closes it. A commit of a bank that is not
open changes nothing and is refused only if the bank's load is broken. A write
to a bank that is neither free nor open is refused: nothing is written, the
refused-write counter is raised and the sticky refused bit is set. In a cycle in which a write to bank
``b`` is checked, a batch-start row for ``b`` is held, so the write is decided
on the claims and counters of that cycle and the batch-start is granted no
earlier than the next cycle. A batch-start row that names a bank open for
loading or broken is held at the head of its link, which stalls, until the
bank is committed. The held row claims nothing, so the load goes on.

A collation write is accepted only while no link claims a bank, both
in-flight and both settle counters are zero and no link holds the banks for a
replay. Otherwise it is refused in the same way. Every
batch-start row is held in a cycle in which a collation write is checked.

A splitter is written by sorted index, one 32-bit word at a time, and is
stored in every lane when its last word arrives. A one-shot error injection
register flips up to two chosen bits of one codeword of the next splitter
stored, so that the SECDED path can be tested in place.

A core reset, or a dropped loader word, while a bank is open for loading
breaks the bank's load. Its commit is refused, and every batch-start for it is
held, until the bank is written again from its first word and committed (see
`Broken loads`_).

Load time
~~~~~~~~~

A write transaction of ``n`` words takes ``2 + 6 + 8n`` SCK periods, and SCK
runs at 12.5 MHz (80 ns). The splitters of a bank have consecutive word
addresses, so one burst writes all ``511 * KEY_BYTES/4`` words of them. The
schema words from offset 0 to ``8 + KEY_COLS - 1`` are another burst, in which
the unused offsets 3 to 7 are written and ignored.

==============================  =======  =============  =======  =============
Transaction                     A words  A SCK periods  B words  B SCK periods
==============================  =======  =============  =======  =============
clear the histogram (CONTROL)   1        16             1        16
schema                          16       136            12       104
splitters                       4,088    32,712         2,044    16,360
commit (CONTROL)                1        16             1        16
total                                    32,880                  16,496
time at 12.5 MHz                         2.630 ms                1.320 ms
==============================  =======  =============  =======  =============

A read of BANK_STATUS before and after the load (24 SCK periods each) and the
CS_N high time between transactions add under 5 us, so a bank loads in about
2.63 ms (A) and 1.32 ms (B). The splitter data alone, 16,352 bytes (A) or 8,176
bytes (B) at the port's raw 6.25 MB/s, would take 2.616 ms and 1.308 ms. The
collation table is one burst of 4,096 words, 32,776 SCK periods or 2.62 ms.

Range histogram
~~~~~~~~~~~~~~~

Each bank has 512 counts, one a range. The merge raises the count of a
result's range in the bank that governed its row. Results with the error flag
and rows without a valid bank are not counted. Counts saturate at
``0xFFFFFFFF``. The host can clear a bank's counts only while the bank is
free, and a clear requested at another time is refused like a write. A core
reset abandons a clear in progress, so ranges that the clear had not reached
keep their counts, and the host clears the bank again. A count that fails
its parity check sets the bank's histogram error bit, which the clear resets
(see `Block RAM parity`_).

The merge counts a row when its result enters the result buffer. After a
core or transmit reset (not RESET_N) the rows whose results were still in
the result buffer or in a block that had not been committed are replayed and
counted a second time. That is up to one block of results (168) and the
results waiting in the buffer, per reset. Read the counts after the traffic
of a batch has finished if they must be exact, and clear the bank again after
a reset.

Result link
-----------

The outbound link uses the same physical layer and frame format. Its header
carries the state of each inbound link in every frame, training, parity and
idle frames included.

======  ============  ===============================================
Bits    Field         Value
======  ============  ===============================================
7:0     sync          ``0xBC``
9:8     type          0 training, 1 idle, 2 result, 3 parity
12:10   xoff          bit ``l`` set while link ``l`` must pause
15:13   up            bit ``l`` set while link ``l`` is aligned and framed
18:16   loss          bit ``l`` set while a loss report of link ``l`` is
                      pending
21:19   position      position of the frame in its block, 0 to 7; 0 in
                      training frames
31:22   reserved      zero
======  ============  ===============================================

After a reset of the transmit domain the link sends 64 training frames
before any other frame, or 4 after a reset that a result buffer parity error
caused (see `Block RAM parity`_). The transmitter takes the pending reports
between frames, so the first two training frames after a reset carry no
loss bits, and the reports of a core or transmit reset show from the third.

The payload of a result frame holds result words, loss reports and pad
words. An idle frame holds pad words only.

Blocks and parity frames
~~~~~~~~~~~~~~~~~~~~~~~~

After the training frames the link sends blocks of eight frames, and the
first frame after training is at position 0. Positions 0 to 5 are result or
idle frames and positions 6 and 7 are parity frames. The frames at positions
0, 2 and 4 form group 0, and the frames at 1, 3 and 5 form group 1. Payload
word ``i`` of the parity frame at position ``6 + g`` is the XOR of payload
word ``i`` of the three frames of group ``g``, idle frames included. A parity
frame carries no result and no loss report, and its CRC covers its own header
and payload like that of any other frame.

The bridge can therefore rebuild the payload of one frame of a group that
fails its CRC from the other two frames and the parity frame. Two adjacent
frames are always in different groups, so two adjacent bad frames are also
rebuilt. The rebuilt frame's header is not known, and the bridge does not
need it. A block that a transmit reset cuts is not finished, and the first
frame after the training frames starts a new block.

Results are committed per block. The transmit domain's kept numbers (see
`Link loss`_) move to the last results of a block one transmit cycle after
the serializer takes the CRC word of the block's parity frame at position 7.
A block's results are sent before that, so after a reset the bridge can hold
results of rows that it must replay, and it drops them as duplicates.

Images whose ID register reads version 3 or later send blocks and parity
frames. Earlier images send no parity frames, leave bits 21:19 zero and
commit after every result frame.

Result word
~~~~~~~~~~~

======  =========  ==============================================
Bits    Field      Value
======  =========  ==============================================
31:30   link       inbound link 0 to 2
29      error      error flag
28:20   range      range 0 to 511, 0 when error is set
19:0    seq        bits 19:0 of the row's sequence number
======  =========  ==============================================

Results of one link are sent in the order of its rows.

Other words
~~~~~~~~~~~

A word with link field 3 is not a result.

======  =================================================================
Word    Layout
======  =================================================================
pad     bits 31:30 = 3, bits 29:26 = 0, the rest zero
loss    bits 31:30 = 3, bits 29:26 = 1, bits 25:24 link, bits 23:16
        loss-event count of that link, bit 9 bank valid, bit 8 bank; the
        next word is the full 32-bit first lost sequence number. The count
        is 1 for the first loss after RESET_N and rises by one for every
        later loss of the link, a core or transmit reset counting as one
        loss of each link, modulo 256
======  =================================================================

A loss report is two words and is placed at the start of a frame's payload.
Every frame carries the report of each link whose loss is pending, so a
report lost to a bit error is repeated. A report stays pending until a data
frame whose header carries the first lost number has been accepted on that
link.

Buffer depths
~~~~~~~~~~~~~

Every data row has an entry in the dispatch-order FIFO from its dispatch until
the merge takes it, and every result waits in the result buffer until it is
sent. A lane and its link to the merge hold at most 21 rows, counted from
their stages: two row buffers, four extraction stages after a row buffer is
released, the finished key, the two-entry key queue, eight search places
reserved at admission and the four credits of the link to the merge. At most
84 rows (A) or 168 rows (B) are therefore between dispatch and merge.

===================  ===========================  =====  ======  =====  =====
Buffer               Entry                        Depth  Usable  A      B
===================  ===========================  =====  ======  =====  =====
dispatch-order FIFO  25 bits: link, sequence      512    510     84     168
                     bits 19:0, bank tag, parity
result buffer        35 bits: result word, bank   1,024  1,020   84     168
                     tag, parity
===================  ===========================  =====  ======  =====  =====

The last two columns give the rows in flight. The dispatch-order FIFO is one
EBR of 512 x 36 and holds three times B's rows in flight, so it never
holds back dispatch.

Six frames of every eight carry results, so the result link sends at most
87.5 M result words/s (28 a frame), 81.25 M with one loss report in each
frame and 75 M with two. Results come at most as fast as rows are searched,
which is 80 M rows/s in B (eight lanes, nine core cycles a row at 90 MHz)
and 40 M rows/s in A. A pending report means that its link is down, and one
link alone carries at most 58.3 M rows/s (466.7 MB/s of 8-byte rows). The
result buffer therefore does not grow in operation. At B's design row
(58.3 M rows/s) about 28 results arrive at the mean rate while the two parity
frames are sent. The lanes return results in bursts of up to one a core
cycle, so a parity window can take more, and up to 47 results were seen
waiting with all three links at B's design row (``runs/sim/report_runs.md``),
of the buffer's 1,020 usable entries.
The buffer fills only while the framer sends training frames or flushes, and
both happen only with the core in reset. Its depth is what two
EBRs give, six times B's rows in flight.

Link loss
---------

A link is lost when:

- its clock has not toggled for 1 us (a monitor in the core domain),
- a frame has a bad sync byte, a reserved type or a bad CRC,
- a data frame header does not match the link's row count,
- a frame does not fit into the ingest buffer,
- a unit of its ingest buffer fails its parity check (see `Block RAM
  parity`_),
- its domain is reset by its soft reset bit, or
- the core or transmit domain is reset, which loses all three links.

On a loss of one link the dispatcher stops taking rows from that link at
once. A row whose copy into a lane has started is completed. The ingest
buffer is then emptied, so the first lost number is the first row of the link
that was not dispatched. Rows already in the lanes are returned normally. The
loss report names the first lost number and the bank that the link claims
when the loss is taken, or none. The claim is used rather than the valid flag,
so a second loss before the resent batch-start still names the bank. After a
core or transmit reset the claim is the reported bank until the replay's first
batch-start, so every later loss names the bank that governs its first lost
row. The report overtakes the results that are queued, so results of rows
before the first lost one can follow it.

When the core or transmit domain is reset, the first lost number of each link
is the number after its last result in a committed block (see `Blocks and
parity frames`_), and the bank is the one that governed that result. The
transmit domain keeps both in registers that only RESET_N clears and updates
them when a block is committed. The result buffer, the lanes and the ingest
buffers are emptied and every link retrains. The rows of a block that was not
committed are replayed, even where the bridge has received their results.

The bridge keeps every row and control row after the last row whose result it
has received in a committed block. On a loss report it retrains the link,
sends the batch-start row for the reported bank (nothing if none), and then
replays, in their original order, every row and control row that followed
row ``F-1``, where ``F`` is the first lost number. Its first data frame after
retraining carries ``F`` in its header. The reported bank is the one that
governed row ``F-1`` or a later one set by control rows between ``F-1`` and
``F``, which the replay repeats, so every replayed row is searched in the
bank that governed it.

Result link at the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge must follow these rules on the result link:

#. It counts frames from the training frames and keeps that count through a
   frame with a bad CRC, bad sync byte or bad header, because the result link
   retrains only after a transmit reset. A frame's position is the count
   modulo 8 from the first frame after training, and a good header's
   position field must match it.
#. It trusts a training header only in a frame with a good CRC. Training
   frames with a good CRC after a block has started mean that the transmit
   domain was reset, and the count starts again after them. Because the last
   training frame can itself arrive with a bad CRC, the bridge takes its
   count from the position field of the first good data header after
   training, not from the end of the good training frames.
#. It rebuilds one bad frame of a group from the group's other two frames
   and its parity frame. A bad frame that cannot be rebuilt (two bad frames
   in one group, or a bad frame and its group's bad parity frame) loses its
   results, which the bridge sees by the CRC and by the gap in the result
   words' sequence field. Rerunning those rows is left to the host.
#. It delivers the results of a block in frame order, a rebuilt frame in its
   place. Results that follow a bad frame wait until that frame has been
   rebuilt or declared lost, so the results of each link stay in the order
   of its rows.
#. It frees a block's rows, and declares the rows of a frame that cannot be
   rebuilt lost, only when the block's commit is certain: when the parity
   frame at position 7 arrives with a good CRC, or when a frame of the next
   block arrives with a good CRC. A bad frame is not enough, because it can
   be the first training frame. If training frames follow instead, the block
   may not have been committed. The bridge then delivers the block's results
   up to the first frame that it lacks, drops the rest and keeps the rows.
   The first lost number ``F`` that each link reports after the training
   decides the rest: the rows from ``F`` on are replayed, and the rows below
   ``F`` that the bridge has no result for were in a committed frame that
   could not be rebuilt, and are declared lost.
#. It drops a result as a duplicate when ``(seq - next) mod 2^20 >= 2^19``,
   where ``seq`` is the result's sequence field and ``next`` is the low 20
   bits of the bridge's own 32-bit count of the next result it expects on
   that link. B wraps the 20-bit field every 54 ms on each link, so a plain
   compare would fail.
#. After a training run in which no frame carries loss bits, the transmit
   domain was reset by RESET_N, which clears the kept numbers and sends no
   reports. The bridge then drops the rows that it holds and starts its
   counts again, as after a power-up.

The bridge holds the results of a block until its last frame has arrived or
been rebuilt, so results reach the host up to one block (1.92 us) later than
they reach the pins.

A result frame that cannot be rebuilt is the only way left to lose a result.
At a bit error ratio of 1e-12 the result link's 4 Gb/s carry a bit error
about every 250 s, and two independent errors fall in one group far less
often than once in a thousand years. A burst longer than one frame is such a
case. A stop of the transmit edge clock in the last bit time of a frame cuts
either a frame of a block that is not committed, whose rows are then
replayed, or the parity frame at position 7 of a block whose data frames
have all arrived, so it loses a result only when a bit error hits the same
block.

The other links are not affected by a loss.

Time to report
~~~~~~~~~~~~~~

A loss of clock or framing must be reported at the pins within 10 us. The
worst case of each step, with the figures of the RTL, is:

=================================  ========  =========================================
Step                               Time      Figure
=================================  ========  =========================================
clock monitor                      1.000 us  no toggle seen for 90 core cycles
toggle period and synchronizer     0.07 us   the link domain toggles every 4 link
                                             cycles (32 ns), then 3 core cycles
current row finishes its copy      0.36 us   a 256-byte row is 32 units, one a cycle
buffer emptied, loss taken         0.09 us   4 settle cycles and the registers of the
                                             receiver, dispatcher and result link
report reaches a frame             0.96 us   the transmit side takes the pending
                                             reports once a frame and sends them in
                                             the next result frame, which
                                             is two parity frames later when the
                                             reports are taken at the end of
                                             position 5
report leaves the pins             0.05 us   payload words 1 and 2, output registers
total                              2.53 us
=================================  ========  =========================================

A framing fault is found at the header after the faulty frame, at most one
frame (0.24 us) and a synchronizer after it, so its total is 1.73 us. The stop
of the link domain (about 0.06 us) runs alongside the row copy. Every frame at
positions 0 to 5 is a result frame while a report is pending and repeats the
report until the link resumes, and parity frames do not carry it. When ``k`` frames in a row are lost to bit errors from the
first frame that carries the report, the next copy leaves at most ``k + 2``
frames later, if the run ends just before a pair of parity frames. The report
therefore still arrives within the limit when 29 frames in a row are lost
(2.53 us + 31 x 0.24 us = 9.97 us). A lost frame that the bridge rebuilds
from its group is not counted, but the bridge has its report only at the end
of the group's parity frame, so the count above does not rely on it. The limit applies to a loss of clock or framing. After a core
reset the reports follow the restore, and after a transmit reset they follow
its training frames (15.4 us).

A parity error can restart the image while a report is due. A restart by the
dispatch-order FIFO resets the core only. The core side keeps its pending
reports through a core reset and the framer keeps sending them, so the report
is not delayed. A restart by the result buffer resets the transmit domain,
which drops the reports that the framer holds, and they leave again after the
short training:

=================================  ========  =========================================
Step after the restart starts      Time      Figure
=================================  ========  =========================================
verdict and request                0.02 us   the check register and the request flop
framer reset                       0.05 us   6 transmit cycles: the stretch flop, the
                                             reset synchronizer and the framer's own
                                             two-flop chain
request held, core and transmit    0.26 us   32 transmit cycles, then the domains'
domains in reset                             synchronizers
restore                            0.21 us   runs during the training, which no longer
                                             waits for a commit
training                           0.96 us   4 frames
report leaves the pins             0.05 us   payload words 1 and 2, output registers
total                              1.34 us
=================================  ========  =========================================

The restore ends within the training, so the report is in the first frame
after it. A restart just before the report would have left (2.53 us) gives
3.87 us, within the 10 us limit.

Flow control
~~~~~~~~~~~~

Each ingest buffer holds 1,024 words. Its XOFF bit is set when it holds 512
or more words and cleared when it holds fewer than 384. The bridge must stop
sending data frames on that link within 2 us of the first result frame header
that carries XOFF (assumed bridge figure), and sends idle frames instead.

A frame is published whole, so the buffer holds at most 538 words when XOFF is
raised. That leaves 486 words (1,944 bytes), which last 3.89 us at 500 MB/s.
The worst case has the dispatcher take nothing from the buffer meanwhile, as
when a batch-start row is held for a bank being loaded.

==============================================  =======
Step                                            Time
==============================================  =======
XOFF register and synchronizer to the framer    0.07 us
wait for the next result frame header           0.24 us
header leaves the pins                          0.03 us
bridge stops starting data frames (assumed)     2.00 us
data frame that the bridge has started          0.24 us
wire, receiver and publish at the CRC           0.05 us
total                                           2.63 us
room above the XOFF threshold                   3.89 us
margin                                          1.26 us
==============================================  =======

The bridge can therefore take up to 3.26 us to react before the buffer
overflows, which is a loss of the link. XOFF clears below 384 words, a
hysteresis of 128 words.

Block RAM parity
----------------

Every block RAM that holds rows, results, table entries or counts carries
parity in spare bits of its word, so the check costs no EBR. The splitters
keep their SECDED code. Parity is even: each parity bit is the XOR of the
data bits that it covers, so an all-zero word is a good word. It is written
with every word, the collation table's configuration image and the
histogram's clear sweep included, and it is checked where the word is read.

The response to an error depends on the kind of RAM. The collation table
holds entries that stay wrong until the host reloads them, so a row that
reads a bad entry returns an error result, as a row whose splitter search
meets an uncorrectable word does. The queues hold each word once, so they
never return a wrong result or an error result: the rows concerned are
replayed through the existing loss, core-reset and transmit-reset paths, and
the bridge drops the duplicates. A histogram count is updated as read and
the bank's error bit is set.

=====================  =====  =====  ====================================  =========================================
RAM                    EBRs   EBRs   Word (bit numbers as for injection)    On an error
                       A      B
=====================  =====  =====  ====================================  =========================================
collation table, one   16     32     [15:0] weight, [16] parity of bits    the row returns an error result
copy a lane                          7:0, [17] parity of bits 15:8
ingest buffer, even    3      3      [31:0] word, [34:32] flags, [35]      loss of the link
words, one a link                    parity
ingest buffer, odd     3      3      [67:36] word, [68] parity             loss of the link
words, one a link
dispatch-order FIFO    1      1      [19:0] sequence bits 19:0, [21:20]    core reset
                                     link, [22] bank, [23] bank valid,
                                     [24] parity
result buffer          2      2      [31:0] result word, [32] bank, [33]   transmit reset
                                     bank valid, [34] parity
range histogram, one   1      1      [31:0] count, [32] parity             count kept as read, bank error bit set
a bank
=====================  =====  =====  ====================================  =========================================

Collation table
~~~~~~~~~~~~~~~

A lane reads two entries a cycle, and it also reads them during numeric
operations, idle cycles and past the end of a string with an odd length. An
entry counts as read by a row only for a string operation and only for a
character within the operation's count: the first entry when the count is 1
or 2, the second when it is 2. A failed check on an entry so read sets the
row's error flag before the row's key leaves the key assembler, so the search
result is never merged. Reads that do not count are not checked. With an
entry injected in one lane, only the rows that go to that lane and read it
return error results. With the entry injected in every lane, every row whose
string operations read it returns an error result, which the bit-exact model
predicts.

Ingest buffers
~~~~~~~~~~~~~~

A unit is checked as it enters the dispatcher's head slot of its link, and a
bad unit takes the link down as a bad CRC would. The unit is never granted,
nor is any later unit of the link, whether or not its row is complete, so a
flipped length bit cannot stall the link. The first lost number is:

- the bad unit's row, if its units are being written into a lane. The copy
  completes, and the merge drops that row's result.
- otherwise the first row of the link whose copy has not started. This
  includes a bad unit of a row whose units are discarded (a control row, or a
  row that returns an error result without being searched), which changes no
  result.

The receiver restarts from the first lost number and the bridge replays from
it, in the bank that the link claims.

Dispatch-order FIFO
~~~~~~~~~~~~~~~~~~~

An entry holds the row's link, sequence bits 19:0 and bank tag, which is all
that the merge uses. It is checked as it leaves the RAM, and the verdict is
kept with the entry. A bad entry never fires, so the merge writes no result
for it or for any later entry. The core-reset path then runs as for RESET[0],
and every link replays from its last committed block.

Result buffer
~~~~~~~~~~~~~

A result word is checked before it reaches the output register. From a bad
word on, the framer inverts the CRC word of every frame it ends, so that
frame and the parity frames of its block reach the bridge with a bad CRC.
The block is never committed, and the transmit-reset path runs as for
RESET[1], which resets the core as well. The serializer and the edge clock
keep running, and the link sends 4 training frames (0.96 us) instead of 64
before its next block. The bridge therefore sees a block that training ends,
and keeps and replays its rows as after any transmit reset.

Range histogram
~~~~~~~~~~~~~~~

A count is checked when it is read, for an update or by the host. A bad count
is used as read, written back with good parity, and sets the error bit of its
bank in PARITY_STATUS. Clearing the bank clears the bit. Counts of a bank
whose bit is set are not trustworthy until the bank has been cleared.

Pointers and failed RAMs
~~~~~~~~~~~~~~~~~~~~~~~~

A reset caused by a queue error leaves that queue's pointers where they were.
The dispatch-order FIFO, whose pointers a core reset used to clear, sets its
read pointer to its write pointer instead. Each pass therefore moves past a
bad word, and a bit stuck in a queue's EBR costs a restart each time the
write pointer comes back to it (512 entries in the FIFO, 1,024 in the result
buffer, 512 units in an ingest buffer): traffic continues, slower. An error
at the same address as the previous error of the same queue sets the queue's
failed bit in PARITY_STATUS, which tells the host that the EBR has failed.

Broken loads
~~~~~~~~~~~~

A core reset, or a loader word dropped, while a bank is open for loading
marks the bank's load as broken. The reset can otherwise leave the bank with
old or half-written splitters, and the next write would reopen it so that a
commit accepted them. A commit of a bank whose load is broken is refused
(REFUSED, BANK_STATUS[16], IRQ_STATUS[3]) and leaves the bank as it was,
open after a dropped word and closed after a core reset. The mark
is cleared by an accepted write of the bank's schema word 0, which is the
first word of a load, so the host must write the bank again from its first
word. A core reset clears the open flag, so the mark holds every batch-start
for the bank until the bank has been written again and committed, also one
that was held before the reset or arrives after it. A broken bank takes
loader writes whatever claims it, because no batch-start for it is granted and
its contents are lost already. A link's claim on it after a restore therefore
does not block the reload. The hazard exists without parity errors, on
RESET[0] and on a core PLL lock loss.

Counters, last error and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each RAM kind has an error counter (the collation table's counts every
lane), and PARITY_LAST keeps the RAM code and address of the last error. The
collation counter counts one for each key operation with a failed counted
read, so a row can count more than once, and when both of an operation's
reads fail the address is the first character's entry. Any
parity error sets IRQ_STATUS[6]. PARITY_INJECT names one RAM by its code and
one bit of its word, flips that bit in the next word written there, and then
reads zero again, as INJECT does for the splitters. The collation table's
next word is the host's next accepted collation write, an ingest buffer's is
the next unit that its receiver writes, and a histogram bank's is the next
count written to it.

========  ==================================================================
Code      RAM
========  ==================================================================
0         none
1         collation table, every lane
2         dispatch-order FIFO
3         result buffer
4, 5      range histogram of bank 0, 1
8 + l     ingest buffer of link ``l`` (bits 0 to 35 even word, 36 to 68 odd)
16 + n    collation table of lane ``n``, 0 to 3 (A) or 0 to 7 (B)
========  ==================================================================

The address in PARITY_LAST is the collation entry ``256*c + x``, the ingest
unit's address with bit 9 set for an even-word error and bit 10 for an
odd-word error, the FIFO entry's address, the result buffer address, or the
histogram range.

What parity does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~

Parity finds one flipped bit in a word, and any odd number. Two flipped bits
in one word pass unseen. The LUT RAMs carry no check: the key assembler's
row buffers, the transmitter's parity accumulators, the merge's result slots,
the search queues and the loader queue. Upsets of the device's configuration
memory are not checked by this image. The bit counts of each are given in
the microarchitecture document.

Clock targets
-------------

The 25 MHz board oscillator feeds two PLLs. One gives the 250 MHz transmit
edge clock and the 50 MHz register clock, and the other gives the 90 MHz core
clock. Each inbound link forwards a 250 MHz clock, because its pairs carry
500 Mb/s on both edges. The forwarded clock passes through an ECLKSYNCB to
become the receiver's edge clock, so it is constrained at its pin, and a
CLKDIVF divides it by two to the link's 125 MHz clock. The transmitter divides
its edge clock by two in the same way to the 125 MHz transmit clock. The
result link's forwarded clock (``tx_ck``) is an output and has no constraint.

At full size every clock must meet the frequency in this table. The LPF
column gives the kind of FREQUENCY line, the net is the name that the line
constrains, and the report clock is the name under which nextpnr lists the
clock (without its ``$glbnet$`` prefix).

===================  ====  ===  ====================  =============  ===============================
Clock                LPF   MHz  Net                   Report clock   Origin of the figure
===================  ====  ===  ====================  =============  ===============================
board reference      PORT  25   ``clk_ref_25``        ``ref_clk``    board oscillator
link 0 edge clock    PORT  250  ``rx0_ck``            none           500 Mb/s pairs, both edges
link 1 edge clock    PORT  250  ``rx1_ck``            none           500 Mb/s pairs, both edges
link 2 edge clock    PORT  250  ``rx2_ck``            none           500 Mb/s pairs, both edges
link 0 clock         NET   125  ``u_io.rx_clk[0]``    ``rx_clk[0]``  link domain, edge clock / 2
link 1 clock         NET   125  ``u_io.rx_clk[1]``    ``rx_clk[1]``  link domain, edge clock / 2
link 2 clock         NET   125  ``u_io.rx_clk[2]``    ``rx_clk[2]``  link domain, edge clock / 2
transmit edge clock  NET   250  ``u_io.pll_tx_fast``  none           500 Mb/s pairs, both edges
transmit clock       NET   125  ``u_io.tx_clk``       ``tx_clk``     transmit domain, edge clock / 2
core clock           NET   90   ``u_io.core_clk``     ``core_clk``   key core
register clock       NET   50   ``u_io.reg_clk``      ``reg_clk``    register domain
===================  ====  ===  ====================  =============  ===============================

The edge clocks reach only the DDR I/O cells, and nextpnr reports no clock
domain for them, so a run checks them only as constraints that were applied.

The table is copied into ``flow/clock_targets.txt``, which the checks read.
When you change a target, edit this table, run ``make clock-targets`` to
rewrite the copy and change the FREQUENCY line of ``flow/rp_pins.lpf`` to
match. ``make clock-targets-check`` fails when the
copy differs from this table, when a FREQUENCY line gives another figure than
its row, when a row has no line, and when the LPF constrains a clock that the
table does not list. The timing check of a place and route run judges each
reported clock against this table and not against the LPF, so a lowered
FREQUENCY line cannot pass there either.

Resets
------

RESET_N clears every register of every domain. The block RAM contents
(splitters, collation table and histogram counts) keep their values, and hold
their initial values only after configuration. The core, transmit and
register domains are also
held in reset until their PLL reports lock, and are reset again if it loses
lock. The transmit edge clock is stopped until its PLL is locked. A reset of
one domain alone does this:

============  =============================================================
Domain        Effect
============  =============================================================
link ``l``    loss of link ``l`` only
core          loss of all three links; the transmit domain reports them
transmit      also resets the core, so loss of all three links
register      aborts the QSPI transaction in progress and empties the
              loader queue; traffic is not affected
============  =============================================================

No one-sided reset clears the pointers of an asynchronous buffer (ingest,
result or loader queue). The side that keeps running freezes at its last
synchronized copy of the other side's pointer, and both pointers are set to
one value through a handshake before either port is released. No port accepts
a transfer while the logic behind it is in reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A soft reset of the core, transmit or register domain is held for 16 register
cycles after its RESET word and then released through a two-flop synchronizer
of the domain. A reset caused by a PLL lasts until the PLL has held lock for
1,024 reference cycles. A link reset starts when its ingest buffer has been
emptied and lasts at least 64 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Domain
     - Caused by
     - Emptied or cleared
     - Kept
   * - link ``l``
     - CONTROL[8+l], every loss of the link
     - ingest buffer, alignment, framing, row count
     - the link's claim, and its row count, which restarts at the first lost
       number
   * - core
     - RESET[0], core PLL lock loss, every transmit reset, a dispatch-order
       FIFO parity error
     - lanes, dispatcher, merge, ingest buffers, result buffer (flushed by the
       transmit side), valid flags, in-flight and settle counters,
       open-for-loading flags, loader queue words not yet run
     - claims (moved at the restore, see `Banks`_), replay holds, schemas, counters, INJECT, PARITY_INJECT, parity status,
       broken-load marks, splitters, collation table, histogram counts, the
       splitter words already written, the dispatch-order FIFO's pointers
       (its read pointer is set to its write pointer)
   * - transmit
     - RESET[1], transmit PLL lock loss, a result buffer parity error
     - framer, the reports it holds and the block in progress (its parity
       accumulators are rewritten by the next block), and the core as above
     - each link's next expected sequence number and bank, the loss event
       counts, the result buffer pointers
   * - register
     - RESET[2], transmit PLL lock loss
     - the QSPI transaction, loader queue words not yet taken by the core
     - register-domain registers

After a core reset the dispatcher asks the transmit side for the kept numbers.
The transmit side stops reading the result buffer and waits for the commit of
the block that holds the last result it read, so that the numbers it returns
cover every result already sent. It then flushes the result buffer, reloads
its working copy of the numbers from the kept ones, queues a loss report for
each link and returns the numbers. The wait is at most one block and the
commit pipeline (1.95 us). The dispatcher loads its sequence counters from
the numbers, and each receiver restarts from its number. After a reset of any
one domain other than RESET_N, every row has been either returned or reported
lost, and the bridge drops the duplicates of replayed rows.

Protocol models
---------------

Three Murphi models in ``model/murphi/`` check the loss and resend rules and
the bank ownership rules, the last in two parts. ``make model`` runs them with
rumur, and ``make model-negative`` runs 34 copies that each break one rule and
must report its error. The run record is ``runs/model/README.md``.

The link loss model has the bridge, one or two inbound links, a two-entry
ingest buffer, the dispatcher with claims and valid flags, one lane, a
two-entry result buffer and the result link. The result link sends blocks of
two data frames of each group followed by one parity frame of each group,
with one group or two interleaved, and each data frame carries one result or
none. The transmit side moves a working copy of the numbers with every result
sent and the kept numbers when the last parity frame is sent. After a core
reset the links stay down until the block that holds the last result sent is
committed, and the reports then carry the kept numbers. A transmit reset
drops the block in progress, reloads the working copy, resets the core and
sends training frames. It can land between two frames or inside one, which the
bridge then sees with a bad CRC, so it reaches every block position, including
the last parity frame after all data frames have arrived and the gap after the
serializer took the last CRC word but before the bridge saw it.

The bridge counts frames through bad ones, rebuilds one bad data frame of a
group from a good parity frame, delivers results in frame order, frees rows
only once a block's commit is certain and drops duplicates against its own
count with a 2-bit field that wraps between the two rows of each link. Faults
come at any time within a budget: inbound link losses (a clock stop or a bad
CRC), core resets, transmit resets and bit errors on any result link frame,
training frames included. It checks that every row ends with exactly one
delivered result or a loss that the bridge declares for a frame that could not
be rebuilt, that results keep their order per link, that every result is
computed in the bank that the bridge's stream gives the row, that no report
names a row the bridge has freed, and that the work can always finish. A
message that a state does not expect is an error.

The bank ownership model takes one rule per core clock cycle. It has two link
heads, the dispatcher, one lane that reads its bank and the collation table in
every cycle of a row, the in-flight counters, the loader with a write delay
of two cycles, commits, release bits and one loss. It checks that no row reads
a bank that is open for loading or that a write reaches in that cycle, that no
write is accepted to a claimed bank, that every refused write is reported, and
that every bank can be loaded again.

The bank reset model (``bank_reset.m``) takes one event per rule. It has one
link with a stream of up to five items (seven in a longer run) or two links of
three, in which the host sends data rows and batch-starts in any order, the
bridge's replay with its leading batch-start, the claims, valid flags, marks
with places up to a top of 3, holds, one lane, merged and committed results, commits of
blocks, loads, broken marks, two losses and two core resets, each followed by
a restore that the host's writes and commits can precede. A bank's contents
change when a load opens it. The model checks that every row is searched in
the bank that the host's stream gives it, that no row is searched in a bank
loaded again after the row's batch-start was first taken, that no row is
searched in a bank that is open or broken, that the dispatcher tells the
bridge's leading batch-start from the host's, and that every stream can be
delivered. It takes the settle counter as ending at the commit, which the
bound under `Banks`_ gives.

The models settled these rules, which the design follows:

- The bridge replays every row and control row after row ``F-1``, not from
  the first lost row. Replaying from the first lost row searched rows in the
  wrong bank after a loss before the first batch-start, after a loss between
  a row and the next batch-start, and after a core reset.
- The loss report names the link's claim even while its valid flag is clear.
- The restore sets each link's claim to its reported bank. Keeping the claim
  named the wrong bank in a second loss before the replay.
- A link whose last batch-start lies at or after its restored number, or
  after its last row at a loss, holds both banks until it takes that
  batch-start again or numbers a later row, and a bank busy at the reset
  stays busy until the restore. Without the hold a load between the loss or
  restore and the replay changed a bank that replayed rows read. With the hold
  set only at the restore, two batch-starts in a row before a plain loss let
  the first replayed one move the claim off the second one's bank.
- A bank stays busy until its last result is committed. Freeing it at the
  merge let a load change it before a reset rolled back into its rows.
- A batch-start for a broken bank is held, and the bank takes writes whatever
  claims it. Holding only on the open flag searched rows in a broken bank
  after a reset, and refusing the writes left a claimed broken bank unloadable.
- The place of a batch-start among those with its row number counts from the
  last loss or restore, and the bridge's leading batch-start is not counted,
  since the replay sends the others again. The model lets the host send
  batch-starts in a row and counts places to a top of 3 (15 in the design).
  A top place that still ended the hold at a batch-start let a later
  replayed batch-start move the claim off the held bank.
- A batch-start is held in a cycle in which a loader write to its bank, or
  any collation write, is checked. An earlier form of the rule, in which the
  batch-start won and the write was refused, made the check depend on the
  dispatcher's grant in the same cycle, and that path limited the core clock
  at full size; the model passes with either form and fails when neither
  holds. With a loader write delay of three cycles or more, batch-starts
  would also have to wait while a collation write is in the loader, and with
  four or more a commit would have to wait for the bank's last write. The
  loader writes two cycles after the check, which is the delay the model
  checks and inside both limits.
- A training frame that arrives while the link is up is ignored. Treating it
  as a framing fault lets two reports in flight raise losses without end.
- A batch-start and a release bit on one link in one cycle leave the link
  valid with the new claim.
- The bridge frees a block's rows when the block's last parity frame arrives
  with a good CRC or when a frame of the next block arrives with a good CRC.
  Freeing the rows of a group once its data frames have arrived good fails
  when a transmit reset cuts the parity frame. A frame with a bad CRC at the
  next block's first position is not enough either, because a stop that cuts
  the last parity frame can be followed by a training frame with a bit error.
- The bridge drops a result as a duplicate by the modular compare against its
  own count. Without the drop a row is returned twice after a transmit reset,
  and a plain compare of the field drops a new result across the wrap.
- Results that follow a frame that cannot be rebuilt are held until the
  block's commit is certain, and the lost frame's rows are declared then. If
  training frames come first, the held results are dropped, the replay sends
  them again, and the first report of each link after the training gives the
  rows below its first lost number that the bridge lacks, which are declared
  lost. Delivering them at the end of the block moves the bridge's count past
  the lost frame, so the replayed rows of that frame are dropped as duplicates
  and never end.

The models leave out timing (the 1 us clock monitor, the 10 us report bound
and the XOFF headroom), frames with more than one row or result, groups of
three data frames, more than one lane, the third link, RESET_N, the restore
handshake cycle by cycle, loss reports that the bridge could take from a
rebuilt frame (it waits for the next copy), resets of the core and register
domains and more than one loss in the cycle-level bank model, release bits,
the settle counter's time and the hold's row count in the bank reset model,
and event counts above eight. No run combines two bit errors with an inbound link loss
and a core reset, which exceeds the state budget. The top-level cases cover
what the models leave out at the cost of not being exhaustive.

A stale loss report can cost extra retrains. When a report reaches the bridge
after the link has moved on to a newer loss, the bridge replays under an old
header number and the link raises another loss. Nothing is lost or returned
twice, but the link retrains more often than needed. The frame header has no
spare bits to carry the event count that the bridge answers, so this stays.
