Splitter search
===============

Each lane ends in ``rp_search``, which walks the splitter tree of the
specification for one row at a time per loop slot and returns the rows'
ranges in the order it took their keys. ``rp_lane`` places a two-entry key
queue between ``rp_key_asm`` and the search and passes the search's result
queue out as ``res_valid``, ``res_pop``, ``res_range`` and ``res_error``. The
lane's result sender (``rp_result_send``) pops it and forwards the results to
the merge over a credit link.

The search loop
---------------

One step of the walk reads the node's splitter, corrects it and compares the
key with it. That takes six cycles, so the loop has six positions and a row
occupies one slot that travels round them. A new step starts in every cycle,
each from a different slot.

========  ===========================================================
Position  Work
========  ===========================================================
0         issue: node address ``{bank, node}`` to the RAM
1         RAM read
2         RAM output register
3         syndrome of each codeword
4         corrected splitter, step error flags, 16-bit chunk compares
5         merge of the chunk compares into ``key >= splitter``, next node
========  ===========================================================

When a slot comes back to position 0 it carries node ``2n + (key >=
splitter)``. After its ninth step the slot's row is finished, its range is
the low nine bits of that value, and the slot is free for the next key in
the same cycle. The key travels round the loop with its slot, so no key
store or read multiplexer is needed.

Six slots each finish a row every 54 cycles, so a full lane completes one
row every 9 cycles. The budget is 16.4 cycles per row for A and 12.3 for B,
so the search is never the lane's bottleneck. Because every row takes
exactly nine steps, rows finish in the order in which they entered, and no
reorder buffer is needed.

A key is taken only when a slot is free at position 0 and the result queue
(8 entries) has a place reserved for it. The reservation counts rows in the
loop and results not yet popped, so a finishing row always finds a place and
the loop never stalls. The six loop slots plus two waiting results fill the
queue. The sender also moves results out of the queue while it holds one of
its four credits, so up to six finished results can wait for the merge
before the lane slows.

The 256-bit (A) or 128-bit (B) compare is split into 16-bit chunks at
position 4. Each chunk gives ``>=`` and ``==``, and position 5 merges them
pairwise, the upper chunk deciding unless it is equal.

Splitter storage
----------------

Each lane holds both banks in block RAMs of 1,024 words of 18 bits, with
the bank in the top address bit and the node (1 to 511) below it. A 72-bit
codeword takes four RAMs side by side, so a lane has 16 RAMs for A and 8 for
B. Node 0 of each bank is never read.

The loader's ``spl_we`` writes a whole splitter (``spl_data``, codeword ``k``
in bits ``72k+71:72k``) at ``{spl_bank, spl_node}`` in one cycle. A bank is
written only while it is free, and a free bank has no row in any lane, so a
write never meets a read of the same address. The RAM is therefore built
without collision logic. A row that bypasses the search (see below) still
reads its bank, but its data is ignored. After configuration every word is
zero, which is a valid codeword.

Error handling
--------------

Every codeword is decoded on its own. A single error in a data bit is
corrected, a single error in a check bit leaves the data as read, and any
other non-zero syndrome is uncorrectable and also leaves that codeword as
read. A step with at least one corrected codeword pulses ``ecc_corrected``
once, and a step with at least one uncorrectable codeword pulses
``ecc_fatal`` once and sets ``ecc_fatal_addr`` to its ``{bank, node}``. Both
can pulse for the same step.

An uncorrectable step marks the row. Its walk goes on to the ninth step,
counting any further errors, and the row returns error 1 with range 0.

A row whose ``key_error`` is set takes a slot and goes round the loop like
any other, which keeps its place in the order. Its steps are not counted,
and it returns error 1 with range 0.

``core_rst`` empties the loop and both queues. Rows in flight are lost and
the splitters are kept. The search takes nothing during reset because the
key queue and the loader are held in the same reset.

Ports
-----

==================  ======  ================================================
Port                Dir     Use
==================  ======  ================================================
``key_valid``       in      key queue has a key
``key_ready``       out     key taken in this cycle if ``key_valid`` is high
``key``             in      ``KEY_BITS``, key byte 0 in the top byte
``key_bank``        in      bank to search
``key_error``       in      row is an error row, bypass the search
``spl_we``          in      splitter write
``spl_bank``        in      bank written
``spl_node``        in      node written, 1 to 511
``spl_data``        in      ``SPLITTER_BITS``, encoded splitter
``res_valid``       out     oldest result available
``res_pop``         in      remove the oldest result, from the sender
``res_range``       out     range, 0 when ``res_error`` is set
``res_error``       out     error flag
``ecc_corrected``   out     pulse, step with a corrected codeword
``ecc_fatal``       out     pulse, step with an uncorrectable codeword
``ecc_fatal_addr``  out     ``{bank, node}`` of the last uncorrectable step
==================  ======  ================================================

Timing and size
---------------

Out of context, with its RAMs, the search runs above 190 MHz in both
variants against the 120 MHz target. A takes about 1,510 LUTs, 2,510
flip-flops and 16 RAMs. B takes about 770 LUTs, 1,310 flip-flops and 8 RAMs.
The figures come from the out-of-context run record of ``rp_search``.

Running the tests
-----------------

=====================  ====================================================
Target                 What it does
=====================  ====================================================
``make lint-search``   Verilator lint of the search, both variants
``make sim-search``    unit test of the search and the SECDED package
``make sim-lane``       lane test, rows through key assembly and search
``make ooc-search``    out-of-context timing at 120 MHz, both variants
=====================  ====================================================

``sim-search`` writes its vectors with ``tb/unit/search/gen_vectors.py``
from the bit-exact model. The test loads both banks through the write port
(a sorted bank with repeated splitters and an unsorted one), then runs keys
for range 0, range 511, keys equal to and next to splitters, both banks
interleaved with error rows, gaps and stalls, every single-bit error of two
codewords at the root, double errors in data and check bits, one node with a
corrected and an uncorrectable codeword, and a reset in mid-traffic. It
checks every result, the error counts and the last uncorrectable address,
and it reports cycles per row. Back to back, 2,000 rows take 9.02 cycles per
row. The same run also checks the SECDED functions against the model on
7,000 random words and on all 256 syndromes.

``sim-lane`` sends rows through a whole lane, from the key assembler to the
search, with vectors from ``tb/unit/lane/gen_vectors.py``. Its phases are
mixed types with gaps and stalls, a corrected root codeword, design rows
back to back, and two UUID key columns behind a string after bank 0 is
loaded again. Every result is checked against the model.
