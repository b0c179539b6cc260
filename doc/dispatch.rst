Dispatch and merge
==================

The dispatcher (``rp_dispatch``) takes rows from the three link receivers,
gives each data row its link's next sequence number, and copies it into the
next lane of a fixed rotation. It records every data row in the
dispatch-order FIFO of the merge (``rp_merge``), which pops the lanes in the
same rotation and so returns each link's results in row order. Bank control
(``rp_bank_ctl``) keeps the claims, valid flags, in-flight counts and loading
flags of the two splitter banks, and the histogram (``rp_histogram``) counts
the merged rows per bank and range. All four blocks are in ``core_clk``.

Row starts
----------

Each link has a prefetch of two units between its receiver and the
dispatcher. A unit is popped whenever the receiver shows one, the prefetch
has room and the link is up or a row of it is being copied. The pop then
depends on registers only, so the receiver's buffer read and the arbiter
below never form one combinational path. The prefetch keeps the copy rate
at one unit a cycle.

Each unit is sized as a row header when it is popped, and its parity is
checked (see `Ingest parity`_). A flag kept with it records that every unit
of that row has been published. The flag is set from ``head_avail`` at the
pop and then from the units held plus ``head_avail`` in every later cycle,
so it is a register when the arbiter reads it. When a frame completes a row
that is already at the head, the flag rises one cycle after the units are
published.

A link asks for a start when all of these hold:

- the sequence counters have been restored (``seq_ready``) and ``link_ok``
  is high,
- its copy path is idle and its first prefetched unit is a row header that
  passed its parity check,
- it is not halted by a parity error and has no drop outstanding,
- every unit of the row has been published, which is ``ceil(L/8)`` units, or
  one unit for an oversize row or a row shorter than 8 bytes,
- for a data row, the next lane in the rotation has ``row_ready`` high and
  is not being written, and the dispatch-order FIFO is not full,
- for a batch-start row, its bank is not open for loading and its load is
  not broken (``bank_broken`` from the register block).

One start is granted a cycle, round robin. Priority begins at the link after
the one granted last, so a link that always has a row waits at most two
starts. A control row uses its start slot but takes no sequence number, no
lane and no FIFO entry. A batch-start is shown to bank control in the cycle
it is granted (``batch_start``, ``batch_link``, ``batch_bank``).

A unit that reaches the head of the prefetch without the first-unit flag,
outside a row, is dropped. The receiver never sends one, so this only
resynchronizes after a fault.

Copy paths
----------

Each link has its own 64-bit copy path, so up to three rows are copied at
once into three different lanes. A path writes one unit a cycle at unit
addresses 0 upwards, with ``row_done`` and ``row_info`` on the last write.
The next row of a link can start in the cycle after the last unit of its
previous row, so a row of ``n`` units holds its path for ``n`` cycles.
``copy_busy`` is high while a path is inside a row.

An error row that the dispatcher knows (oversize, ``L`` from 1 to 7, or no
valid bank on its link) is written as its header unit alone with
``row_info.error`` set. The remaining units of a row without a bank are
popped and dropped, and its lane is free again in the next cycle.

A write reaches its lane two cycles after the start, because the link's
write and the lane's inputs are both registered. The lane lowers
``row_ready`` at the latest in the cycle after that first write, and the next
start into the same lane comes ``LANES`` starts later, so the dispatcher
never sees a stale ``row_ready``. This holds for ``LANES`` of 4 or more,
which both variants have.

Lane rotation
-------------

The lane pointer advances on every data row start, error rows included, and
never on a control row. Lane ``k`` therefore receives rows ``k``,
``k + LANES`` and so on in dispatch order, and the merge pops the lanes in
the same order. The dispatcher waits while the next lane is not ready,
even if another lane is idle.

Rates
-----

At 90 MHz and the design rows, with three links always full, the dispatcher
alone allows these rates:

=======  ============  =================  ===============  ==============
Variant  Units a row   Copy path, a link  Three links      Required
=======  ============  =================  ===============  ==============
A        8             11.25 M rows/s     33.75 M rows/s   21.9 M rows/s
B        3             30 M rows/s        90 M rows/s      58.3 M rows/s
=======  ============  =================  ===============  ==============

A uses 0.375 row starts a cycle. B would use 1.125, so one start a cycle is
its limit. Behind these limits the lanes decide. Four lanes at 9 cycles a
row give 40 M rows/s for A, and eight give 80 M rows/s for B.

Sequence numbers and restore
----------------------------

Every data row, error rows included, takes its link's next 32-bit sequence
number. The row is numbered from its link's counter in the cycle after its
start, which keeps the grant off the counters, and the counter steps at the
end of that cycle, so a start of the same link in the next cycle reads the
stepped value. After every core reset the dispatcher raises
``restore_req`` and holds it until ``restore_ack``. It then loads its three
counters from ``restore_seq`` and raises ``seq_ready``, which stays high
until the next core reset. ``restart_seq`` shows the counters, and a link
that is down starts no row, so its number is steady while it is down.

Loss
----

A ``loss`` pulse from a receiver comes after its ``link_ok`` has fallen and
``copy_busy`` is low. It must come at least two cycles after ``link_ok``
falls, and the counter then holds the first row that was not dispatched, or
the row that a parity drop named (see `Ingest parity`_). The dispatcher
passes the pulse to bank control as ``link_lost`` in the same cycle, which
clears the link's valid flag, and sends ``loss_valid`` with ``loss_seq``
(the counter) and ``loss_bank`` (the link's claim and valid flag before the
pulse) to the result link one cycle later. A pulse that comes before
``seq_ready`` is not sent on, because after a core reset the result link
reports every link from its own kept numbers. Prefetched units of a link are
dropped while ``link_ok`` is low and no row of the link is being copied.

Ingest parity
-------------

The receiver shows each unit with the two parity bits stored in its ingest
buffer (``head_parity``) and its buffer address (``head_addr``). As a unit
is popped into a prefetch slot, the dispatcher checks even parity over the
even word with its flags and over the odd word, and keeps both verdicts and
the address in the slot. A bad unit is never marked as a row header, so the
arbiter reads the verdict from a slot register and no parity logic sits in
front of the request and the grant.

The verdict is taken when the bad unit becomes the link's head unit, whether
or not its row is complete. In the next cycle ``parity_loss`` and
``ingest_error`` pulse once for the unit, ``ingest_error_addr`` holds its
address with bit 9 set for a bad even word and bit 10 for a bad odd word,
and the link is halted. A halted link starts no row until its prefetch has
been flushed, which the loss started by ``parity_loss`` does, and until any
drop named below has been answered. The receiver takes the link down with
loss cause 9.

The first lost number depends on where the bad unit is:

- If the unit is to be written into a lane by a row copy that has started,
  the copy finishes and the row's result is dropped. The first bad unit of
  the row waits one cycle in the head slot before it is copied. In the
  cycle after it reaches the head, ``drop_valid`` rises with ``drop_seq``
  (bits 19:0 of the row's number), and in the cycle after that the link's
  counter is set back to the row's number, so the loss report names the row
  and the receiver restarts from it. ``drop_valid`` is cleared by
  ``drop_done`` from the merge or by ``core_rst``.
- Anywhere else the counter is left as it is, so the first lost number is
  the first row whose copy has not started. This covers a row header and a
  unit that a copy path discards (the rest of a control row or of a row
  without a valid bank). A discarded unit changes no result, and the error
  result of a row without a bank can reach the merge before its last unit
  reaches the head, so such a row is not dropped.

For a row ``F`` granted in cycle ``g`` whose unit is bad, the cycles are:

=====  ==================================================================
Cycle  Event
=====  ==================================================================
g      ``F`` granted; its header reaches the lane in ``g+2``
g+1    ``F`` numbered; its first continuation unit can be the head unit
h      the bad unit is the head unit (``h`` is ``g+1`` or later); it is
       not copied in this cycle
h+1    ``drop_valid``, ``parity_loss``, ``ingest_error`` and the halt are
       set; the bad unit is copied
h+2    the counter holds ``F`` again
h+3    the bad unit reaches its lane, the row's remaining units after it
=====  ==================================================================

A bad row header that reaches the head in cycle ``h`` is not granted in
``h`` because its slot does not mark it as a header, and the halt stops
every later start of the link from ``h+1``. ``link_ok`` falls two cycles
after ``parity_loss``, but the halt does not wait for it.

The verdict can be neither late nor early. It is in the slot register from
the cycle after the unit is popped, which is no later than the first cycle in
which the unit is the head unit, so a batch-start waiting behind the last
unit of a bad row can never be granted. It is acted on only at the head, so
every row ahead of the bad unit, including one that waits for a lane, is
started first and the counter then holds exactly the first row not started.
A flipped length bit in a row header cannot hold the link, because the loss
does not wait for the row to look complete. The drop is seen by the merge two
cycles before the bad unit reaches the lane, and so before the row's last
unit does, which the lane needs before it can return the row's result.

The hold until ``drop_done`` keeps ``drop_seq`` steady and lets the
replayed row, which carries the same number, into the dispatch-order FIFO
only after the merge has dropped the first one. Every bad unit that reaches
the head is reported once, and a second bad unit in the same row reports
again without changing the drop.

Dispatch-order FIFO
-------------------

Each entry is ``{bank tag, link, seq}``, 24 bits, written two cycles after
its row's start. ``seq`` holds bits 19:0 of the row's number, which is all
that the merge uses. The depth follows from the rows that can be dispatched and not
yet merged:

==================================  =========
Place                               Rows
==================================  =========
lane row buffers                    2
key assembler after the buffers     5
key queue                           2
search loop and result queue        8
result sender and merge queue       4
one lane                            21
all lanes, A                        84
all lanes, B                        168
==================================  =========

The key assembler figure counts the four extraction stages after a row
buffer is released and the finished key in ``key_bytes``, each holding a
different row at most. The key has no output register of its own. The
sender's register and the lane's queue in the merge share the lane's four
credits, so together they hold four rows at most. The FIFO is one block RAM
of 512 words of 36 bits, which holds an entry with its parity bit and gives
B more than three times the rows above (512 against 168).
``order_full`` is registered and rises when the stored entries and the
cycle's write reach ``ORDER_DEPTH - 3``. Three more writes can then be on their way from the
dispatcher's stages, so a deeper lane can slow dispatch but never overrun the
FIFO.

FIFO parity and pointers
------------------------

The merge writes each entry with an even parity bit above it, so the RAM word
is ``{parity, bank tag, link, seq}`` (25 bits). An entry takes three cycles
from its read to its place in ``ahead``: the RAM read, a copy of the RAM
output into fabric registers, where the parity is checked, and the write into
``ahead``. The copy is there because the EBR's clock-to-output time (4.1 ns)
leaves too little of a 120 MHz cycle for a 25-bit parity tree. The verdict is
kept in ``ahead`` with the entry, and an entry fires only with a good verdict.
A bad entry therefore never fires, and nothing behind it fires either,
because the merge fires in order. The entries ahead of it are merged as
usual.

The first bad entry pulses ``order_error`` with its RAM address in
``order_error_addr``, and ``parity_core_req`` in the same cycle. The reset
controller stretches the request into a core reset, after which every link
replays from its last committed block. Further bad entries read before that
reset are not reported.

``core_hard_rst`` clears both pointers. A core reset keeps the write pointer
and sets the read pointer to it, so the FIFO is empty after the reset and the
next entries are written past the bad one. A stuck bit in one word then
costs a core reset only when the write pointer comes back to that word, 512
entries later. The read pointer is loaded from the write pointer in every
cycle of the reset and in the first cycle after it. Because the reset is
asserted asynchronously, the load at its first edge can catch ``order_we``
and the load enable as they change, but the last load is made after the
synchronous release, from a settled write pointer.

While ``order_inject_arm`` is high, the next entry written has bit
``inject_bit`` flipped (0 to 24, the parity bit being 24), and
``order_inject_done`` pulses in the next cycle. One entry is flipped each time
the arm rises, however long it stays high. A bit number above 24 flips
nothing, but the injection is still answered.

Merge
-----

The merge reads up to four entries ahead of use, so it can pop one result
every cycle. Each lane's results arrive from its sender (``rp_result_send``)
as ``res_push`` with ``res_data`` (``{error, range}``) and wait in a queue of
``RESULT_CREDITS`` (4) entries for that lane. The merge pops lane ``k``'s
queue when the head entry is there with a good verdict, the queue holds a
result and the output queue has room. The popped row is registered in a pick
stage, and its result word then goes to a three-entry output queue. The room
counts the word in the pick stage as taken. For every pop the merge returns a
registered ``res_credit`` pulse to the sender in the next cycle. A result
can be popped two cycles after its lane shows it to a sender that holds a
credit, and the credit can be used again two cycles after the pop. The timing of the link is given in
the Microarchitecture document, section Lanes to merge. ``res_we`` is high
while the output queue holds a word and ``res_full`` is low, so ``res_full``
reaches no lane.

The result word is built as the specification gives it: link, error flag,
range and bits 19:0 of the sequence number. The error flag is the lane's
``res_error`` or a clear valid bit in the entry's bank tag, and the range is
0 when the flag is set. The word goes to the result link with the entry's
bank tag. One cycle after the pick stage, two after the pop, the merge pulses
``merge_dec`` for a row with a valid bank, ``count_valid`` for a row without
an error, and ``error_row`` for a row with one.

The dispatcher names a row to drop with ``drop_valid[l]`` and ``drop_seq[l]``
(see `Ingest parity`_). A row whose link is ``l`` and whose sequence bits 19:0
equal ``drop_seq[l]`` while ``drop_valid[l]`` is high is popped from its lane
and gives ``merge_dec`` like any other, so its bank's in-flight count falls.
It writes no result word, no histogram count and no ``error_row``, and
``drop_done[l]`` pulses in the cycle of its ``merge_dec``. The compare is made
in the pick stage from registers, so it stays off the pop decision, and a
dropped word gives its place in the output queue back one cycle later.

Histogram
---------

Each bank has its own block RAM of 512 counts. A count goes through a
read-modify-write pipeline:

=====  ===============================================================
Stage  Work
=====  ===============================================================
1      count or host read taken, RAM address
2      RAM output
3      RAM output register, parity check, newest value chosen, plus one,
       saturating
4      RAM write, host read data, ``hist_error``
5, 6   copies of the last two writes, for the choice in stage 3
=====  ===============================================================

A count reads its range two cycles before it adds, and a write to the same
address in the cycle of that read may not be seen. Stage 3 therefore takes
the value from stage 4, 5 or 6 when one of them holds a write to the same
bank and range, newest first, and back-to-back counts of one range are
exact. The matches are found a cycle early, so stage 3 only selects.

A host read (``read_req``) waits for a cycle without a count and then goes
through the pipeline like a count that writes nothing, so it sees every
count taken before it. ``read_valid`` and ``read_data`` come in stage 4, five
cycles after the request at the earliest. The register block must wait for
``read_valid`` before it asks again.

A ``clear`` pulse sweeps its bank, one address a cycle for 512 cycles, once
no count of that bank is left in the pipeline. From the cycle after the
pulse until the sweep ends, counts of that bank are dropped. The register
block clears only a free bank, so none arrive. A read during the sweep gives
whatever the RAM holds. The counts are kept through a core reset, except up
to four that are inside the pipeline when it comes. ``RESET_N`` does not
clear them, and the block RAMs are zero only after configuration.

Each count is stored with an even parity bit in bit 32. The configuration
image and the clear sweep write zero, which has good parity, and every other
write takes its parity from the value written. Stage 3 checks a count that
comes from the RAM, for a count or a host read, and not one taken from stage
4, 5 or 6. A bad count is used as read: a count adds one to it and a host
read returns it unchanged, and either writes it back with good parity. Each
bad count read
gives one ``hist_error`` pulse in stage 4 with ``hist_error_bank`` and the
range in ``hist_error_addr``.

The write-back of a host read is a write for the matches of stage 3, so a
count right behind the read takes the rewritten value and is not checked
against the bad word again. A host read writes nothing back if a clear of
its bank was pending in the cycle in which it read the RAM, because the sweep
may then zero the range before the write-back. A sweep that starts later
drops the write-back at the write port or zeroes the range after it.

While ``hist_inject_arm[b]`` is high, the next count update written to bank
``b`` has bit ``inject_bit`` flipped (0 to 32, the parity bit being 32), and
``hist_inject_done[b]`` pulses in the next cycle. The sweep and the
write-back of a host read are never flipped.

Banks
-----

Bank control applies the rules of the specification's Banks and Loading
sections. Claims, batch-start marks and replay holds are cleared only by
``core_hard_rst``, and the restore (``restore_req`` and ``restore_ack``) sets
each claim to ``restore_bank``. Valid flags, in-flight counts, settle counts
and loading flags are cleared by ``core_rst``. A bank is free when no link
claims it, its in-flight and settle counts are zero, no replay hold is set
and, until the restore, it was not busy when the reset came. A write to a
broken bank is accepted whatever its claims. The checks of loader writes use
the state at the start of the cycle.

A batch-start's mark (16 bits of the number of the row after it, its place
and its bank) is taken in the cycle of its grant, with the claim, from
``batch_seq``, which the dispatcher forms from its registered counters and
the row being numbered in that cycle, so the grant adds only the enable. The
first batch-start after a loss or restore whose report named a bank is the
bridge's lead and is not marked. The place is 4 bits wide and stops at 15.
A hold is set at the restore, or at a loss while ``seq_ready`` is high, from
the mark and the link's number at that moment (``batch_seq`` at the loss,
which the drain before ``loss`` has left steady). It ends in the cycle after
the batch-start that passes it, or after ``rows_dispatched`` names a row at or
past the mark's number, from registers. A count of the rows since the
mark, which saturates at 4,095, tells a mark older than any replay, because
fewer than 2,000 rows of a link lie between its kept number and its next
row (the dispatch-order FIFO, the result buffer and two blocks). Where two events meet
in one cycle, the outcome is this:

==================================================  ====================================
Events in one cycle                                 Outcome
==================================================  ====================================
batch-start for bank ``b``, write check of ``b``    batch-start held, write checked
write check of ``b``, ``b`` open for loading        write accepted
write check of ``b``, commit of ``b``               write checked as above, bank closed
                                                    after the cycle
batch-start naming a bank open for loading          not granted, the link holds it
release of a link, its valid flag set               release ignored
release and batch-start of one link                 batch-start wins
loss and batch-start of one link                    valid clear, claim set; cannot
                                                    occur, a lost link starts no row
release that frees ``b``, write check of ``b``      write refused
collation check, batch-start                        batch-start held, collation checked
dispatch and merge of one bank                      in-flight count unchanged
==================================================  ====================================

The port list of ``rp_bank_ctl`` is the one in the Microarchitecture
document, section Loader and banks, except that the release input is named
``link_release``, because ``release`` is a SystemVerilog keyword, and that it
also takes ``rows_dispatched``, ``seq_ready``, ``batch_seq``, the restore
handshake with ``restore_seq`` and ``restore_bank``, and ``bank_broken``. The
in-flight counters are 10 bits wide. They count at most the 512 FIFO
entries, four entries read ahead, the merge's pick stage and two rows in
the dispatcher's stages.

Ports
-----

``rp_dispatch``:

=====================  =====  ==============================  ===================================
Port                   Dir    Width                           Use
=====================  =====  ==============================  ===================================
``core_clk``           in     1
``core_rst``           in     1                               clears all state, starts a restore
``link_ok``            in     ``[2:0]``                       from each receiver
``loss``               in     ``[2:0]``                       pulses from each receiver
``head_valid``         in     ``[2:0]``                       receiver queue head
``head_data``          in     ``[2:0][63:0]``                 byte 0 in ``[7:0]``
``head_flags``         in     ``[2:0][2:0]``                  first, last, oversize
``head_avail``         in     ``[2:0][10:0]``                 published units, head included
``head_parity``        in     ``[2:0][1:0]``                  {odd, even} stored parity
``head_addr``          in     ``[2:0][8:0]``                  buffer address of the head unit
``head_pop``           out    ``[2:0]``                       from registers only
``copy_busy``          out    ``[2:0]``                       inside a row
``seq_ready``          out    1                               to all receivers
``restart_seq``        out    ``[2:0][31:0]``                 next sequence number per link
``row_ready``          in     ``[LANES-1:0]``                 from each lane
``row_we``             out    ``[LANES-1:0]``
``row_waddr``          out    ``[LANES-1:0][4:0]``
``row_wdata``          out    ``[LANES-1:0][63:0]``
``row_done``           out    ``[LANES-1:0]``                 with the last write
``row_info``           out    ``row_info_t [LANES-1:0]``      with ``row_done``
``order_we``           out    1                               to the merge
``order_data``         out    ``[23:0]``                      [19:0] seq, [21:20] link, [22] bank,
                                                              [23] bank valid
``order_full``         in     1                               from the merge
``drop_valid``         out    ``[2:0]``                       drop link ``l``'s result ``drop_seq``
``drop_seq``           out    ``[2:0][19:0]``                 bits 19:0 of the row's number
``drop_done``          in     ``[2:0]``                       from the merge, clears ``drop_valid``
``batch_start``        out    1                               in the cycle of the grant
``batch_link``         out    ``[1:0]``
``batch_bank``         out    1
``dispatch_inc``       out    1                               data row with a valid bank
``dispatch_bank``      out    1
``link_lost``          out    ``[2:0]``                       the ``loss`` pulses
``link_valid``         in     ``[2:0]``                       from bank control
``link_bank``          in     ``[2:0]``
``bank_loading``       in     ``[1:0]``
``loss_valid``         out    ``[2:0]``                       pulses to the result link
``loss_seq``           out    ``[2:0][31:0]``                 first lost row
``loss_bank``          out    ``bank_tag_t [2:0]``            bank when the loss was taken
``restore_req``        out    1                               held until ``restore_ack``
``restore_ack``        in     1
``restore_seq``        in     ``[2:0][31:0]``                 loaded on ``restore_ack``
``rows_dispatched``    out    ``[2:0]``                       pulse per data row, for ROWS_0..2
``dispatching``        out    ``[2:0]``                       ``link_ok`` and ``seq_ready``
``parity_loss``        out    ``[2:0]``                       pulse to each receiver
``ingest_error``       out    ``[2:0]``                       pulse per bad unit at the head
``ingest_error_addr``  out    ``[2:0][10:0]``                 [8:0] address, [9] even bad, [10]
                                                              odd bad
=====================  =====  ==============================  ===================================

``rp_merge`` (parameter ``ORDER_DEPTH``, 512):

=====================  =====  ==============================  ===================================
Port                   Dir    Width                           Use
=====================  =====  ==============================  ===================================
``core_clk``           in     1
``core_hard_rst``      in     1                               clears the FIFO pointers
``core_rst``           in     1                               empties the FIFO and queues, keeps
                                                              the write pointer
``order_we``           in     1                               from the dispatcher
``order_data``         in     ``[23:0]``                      [19:0] seq, [21:20] link, [22] bank,
                                                              [23] bank valid
``order_full``         out    1
``order_inject_arm``   in     1                               level, until ``order_inject_done``
``inject_bit``         in     ``[6:0]``                       0 to 24
``order_inject_done``  out    1                               pulse, the entry has been flipped
``order_error``        out    1                               pulse, first bad entry read
``order_error_addr``   out    ``[8:0]``                       its RAM address
``parity_core_req``    out    1                               pulse with ``order_error``
``res_push``           in     ``[LANES-1:0]``                 from each lane's sender
``res_data``           in     ``[LANES-1:0][9:0]``            ``{error, range}``
``res_credit``         out    ``[LANES-1:0]``                 pulse per pop, registered
``drop_valid``         in     ``[2:0]``                       from the dispatcher
``drop_seq``           in     ``[2:0][19:0]``
``drop_done``          out    ``[2:0]``                       pulse, the named row was dropped
``res_we``             out    1                               to the result link
``res_word``           out    ``[31:0]``                      result word
``res_bank``           out    ``bank_tag_t``
``res_full``           in     1                               no write while high
``merge_dec``          out    1                               to bank control
``merge_bank``         out    1
``count_valid``        out    1                               to the histogram
``count_bank``         out    1
``count_range``        out    ``[8:0]``
``error_row``          out    1                               pulse, for ERROR_ROWS
=====================  =====  ==============================  ===================================

``rp_histogram`` adds these ports to its count, clear and read ports:

=====================  =====  ==============================  ===================================
Port                   Dir    Width                           Use
=====================  =====  ==============================  ===================================
``hist_inject_arm``    in     ``[1:0]``                       level per bank, until
                                                              ``hist_inject_done``
``inject_bit``         in     ``[6:0]``                       0 to 32
``hist_inject_done``   out    ``[1:0]``                       pulse per bank
``hist_error``         out    1                               pulse per bad count read
``hist_error_bank``    out    1
``hist_error_addr``    out    ``[8:0]``                       range
=====================  =====  ==============================  ===================================

Verification
------------

``make sim-core`` builds ``tb/unit/core/tb_core.sv`` in Verilator for both
variants and runs it with seeds 1 to 3, then runs the four-state reset check
``tb_core_reset.sv`` in Icarus. The testbench drives the four blocks with
models of three receivers and of ``LANES`` in-order lanes with random
latency, each lane model behind its own ``rp_result_send`` as in ``rp_top``.
It checks every result against its row, and checks bank control against a
model of its rules in every cycle. Every core reset is checked to leave the
FIFO's write pointer where it was and the read pointer equal to it, and a
hard reset to clear both. The receiver models give every unit good parity,
and the testbench fails on any ingest parity error or drop that the
dispatcher raises, so the dispatcher's ingest checks are not exercised here.
Its tests are listed in its output. ``make lint-core`` lints the four blocks
and the sender, and ``make mutants-core`` plants thirty-three bugs in copies
of the blocks (variant A, seed 1) and fails unless the testbench catches
each. A thirty-fourth cannot change what the testbench sees, because a row
header never reaches the head inside a row, and is kept in the list as
equivalent.

The parity and drop tests check these cases:

===============================  ==========================================================
Test                             Cases
===============================  ==========================================================
histogram parity                 A flipped count bit is reported once, with its bank and
                                 range, by the next count, which adds one to the count as
                                 read. A flipped parity bit is found by a host read and
                                 written back. Four counts in a row on a bad count give
                                 one error. Every range of a bank reads zero without an
                                 error after a clear. A host read 0 to 7 cycles ahead of
                                 the sweep at ranges 511 and 509 writes no old count back.
                                 Each arm flips one write although it is held longer.
dispatch-order FIFO parity       Bits 21 (link), 24 (parity) and one random bit are
                                 injected in full-rate traffic, lanes at 1 cycle a row,
                                 which is one merge a cycle in B. The arm is held three
                                 cycles past ``order_inject_done`` and one entry is
                                 flipped. One ``order_error`` comes with the entry's
                                 address and ``parity_core_req``, the entry waits at the
                                 head with its lane's result ready (in B from its first
                                 cycle in ``ahead``), and no row dispatched at or after it
                                 is merged. Traffic resumes after the core reset.
stuck bit in FIFO word 0         Bit 23 of word 0 is held at 0 from a hard reset. At
                                 least 3,000 results are delivered, with a core reset
                                 from an error at address 0 on every pass.
drop of a named result           At least 30 rows are dropped, some of them error rows.
                                 Each gives one ``drop_done``, no result, no count and no
                                 ``error_row``, and its ``merge_dec`` brings the in-flight
                                 counts back to zero. Six rows of links 1 and 2 are merged
                                 while link 0 holds a drop that names their number.
===============================  ==========================================================

The rate tests feed the design rows on three links that are always full,
with no result stall:

=======  ===============  ====================  ===============  ===============
Variant  Lane, cycles     Row starts a cycle    Rows/s in all    Rows/s a link
=======  ===============  ====================  ===============  ===============
A        9                0.375                 33.75 M          11.25 M
A        16               0.250                 22.50 M          7.50 M
A        1                0.375                 33.75 M          11.25 M
B        9                0.889                 80.00 M          26.67 M
B        12               0.667                 60.01 M          20.00 M
B        1                1.000                 90.00 M          30.00 M
=======  ===============  ====================  ===============  ===============

The test at 9 cycles a row, the search's figure, must reach the required
rate. The others are reported only. The lanes in these tests are models, and
the rates of the real lanes are measured by the top-level runs.
