Links
=====

Each inbound link has a receiver (``rp_link_rx``) that aligns the eight
pairs, checks every frame, writes the rows of good data frames into its
ingest buffer and shows them to the dispatcher one 8-byte unit at a time.
The result link (``rp_link_tx``) takes result words from the merge into its
result buffer and sends them in frames, together with the loss reports and
the state of each inbound link. Both units have two clock domains: the link
side runs on its 125 MHz link clock and the other side on ``core_clk``. The
ports are listed in ``doc/microarchitecture.rst``, and the formats in
``doc/specification.rst``.

Receiver
--------

Alignment
~~~~~~~~~

The receiver keeps the last eight bits of each pair (two nibbles of
``rx_nib``) and looks for the training pattern 1, 0, 0, 0 in the four
windows that start at bits 0 to 3. While it aligns, each pair follows the
window in which the pattern appears. Once every pair has held its window for
16 words in a row, alignment is declared.

The training word gives each pair its bit phase, but not which word a pair is
on: with skew, the pairs whose delay crosses a nibble edge deliver the
previous word in each capture. The receiver therefore tries four cuts. A
pair whose window is below the cut is taken from the newer capture and the
others from the older one. For each cut the receiver looks for two training
frames in a row with a good CRC, and moves to the next cut after 128 cycles.
After all four cuts fail it aligns again. A skew of up to three bit times
always has one right cut. A wrong one cannot frame, because no split of the
pairs between two words gives a training header followed by a good CRC
(``check_training.py`` in the unit testbench tries all 254 splits).

Frames
~~~~~~

Once framed, the receiver checks the header of every frame and the CRC of
every frame. Header faults are taken in the header slot. The CRC verdict on a
frame is taken in the next frame's header slot, so the CRC compare and the
header checks are registered before they steer anything. The sequence check
compares header bits 31:10 with bits 21:0 of the row count. The count is
loaded from the captured ``restart_seq`` while the link is not framed and
rises for every data row that starts, oversize rows and rows shorter than 8
bytes included.

Rows and the ingest buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 28 payload words of a data frame are 14 units, so units never cross a
frame. A unit whose row has no bytes left is a row header. A header with
length 0 ends the rows of the frame. A header with a length above 256 bytes
is written alone, flagged oversize and last, and the rest of its row is
skipped as it arrives, across frames if need be. Idle and training frames do
not move the row state, so a row can continue after them.

The buffer holds 512 units in two 512 x 36 block RAMs, one for the even and
one for the odd word of each unit, so the core side reads a whole unit in
one cycle. The flags go with the even word, and each word carries an even
parity bit:

=====  =====  ==========  ==============================================
Word   Bit    Field       Value
=====  =====  ==========  ==============================================
even   31:0   word        payload word 1, 3, ... of the frame
even   32     first       set on the header unit of a row
even   33     last        set on the last unit of a row, or an oversize
                          header
even   34     oversize    set on the header unit of a row longer than 256
                          bytes
even   35     parity      XOR of bits 34:0
odd    31:0   word        payload word 2, 4, ... of the frame
odd    32     parity      XOR of bits 31:0
=====  =====  ==========  ==============================================

The link side keeps a write pointer, a published target and a published
pointer. A good data frame moves the target to the write pointer in the next
header slot. The published pointer then steps towards the target one unit a
cycle, so its Gray code changes one bit at a time. A frame that fails is
never published, so the core side never sees a partial or corrupt frame.

The core side shows the unit at its read pointer from a queue of registers.
A fetch pointer reads the RAM ahead of the read pointer and appends each unit
to the queue, which holds up to three units, so the block RAM's output starts
no path into the dispatcher. ``head_data``, ``head_flags``, ``head_parity``
(the stored parity bits, odd word in bit 1) and ``head_addr`` (the unit's
buffer address, which is the read pointer) belong to the unit that
``head_valid`` and ``head_avail`` describe, and you can pop one unit every
cycle. ``head_avail`` counts the published units from the head on.

The dispatcher's ``head_pop`` arrives late in the cycle, after a round trip
across the die, so it only selects. Both outcomes of a pop are computed from
registers in every cycle: the next read pointer, the published units left and
the XOFF set and clear compares. The pop then picks one of each pair, and
no adder or compare follows it.

A unit that finds the buffer full (512 units written and not read) is not
written, and the link is lost with cause overflow one word later. ``xoff``
follows the published units: it rises at 256 units (512 words) and falls
below 192 units (384 words).

Parity and injection
~~~~~~~~~~~~~~~~~~~~

The link side registers the parity of each received word beside the word
itself, a cycle before the word is written, and adds the parity of the flags
to the even word's bit. No parity logic is in a loop of the receive state
machine. The receiver does not check the parity. The dispatcher checks each
unit as it takes it and pulses ``parity_loss`` when a bad unit reaches its
head slot (see the Dispatch and merge document). The receiver registers the
pulse and takes the link down like a bad CRC, with loss cause 9. The core
side ignores the pulse while the link is already down.

While ``inject_arm`` is high, the receiver flips bit ``inject_bit`` of the
next unit that it writes into the buffer. Bits 0 to 35 are the even word and
36 to 68 the odd word, parity bits included, as in the table above. The arm
and the bit must be held until ``inject_done`` pulses. Another unit is
flipped only after the arm has fallen and risen again.

The request is a four-phase handshake. The core side raises a request flop
one cycle after ``inject_arm``, and the request and ``inject_bit`` cross in
the same synchronizer as the run request, so the bit is never later than the
request. The link side decodes the bit into flip masks one cycle after the
request arrives, flips the unit whose even word is written next, and raises
its acknowledge with that write. The odd word follows in the next cycle. The
acknowledge crosses back with the link state, and ``inject_done`` pulses in
the cycle after it is seen. The request and the acknowledge are cleared only
by the hard resets, so a loss or a core reset during a request neither
cancels it nor makes it flip a second unit. The flipped unit is the next one
written, which need not be the next one published. If its frame then fails,
the unit is never read.

Loss sequence
~~~~~~~~~~~~~

A loss is detected in the core domain: a link-side fault arrives through a
synchronizer, and soft reset, core reset, the clock monitor and
``parity_loss`` are core-side inputs. The loss causes are 1 clock stop, 2
sync, 3 reserved type, 4 CRC, 5 sequence, 6 overflow, 7 soft reset, 8 core
reset and 9 ingest parity. The sequence is:

#. ``link_ok`` falls in the cycle of detection, and the core side drops its
   run request to the link side.
#. The link side sees the request fall, holds its pointers and answers with
   a stopped flag.
#. The core side waits until ``copy_busy`` is low and the stopped flag is
   seen, or the link clock is dead, and then four more cycles so that the
   published pointer's synchronized copy is final.
#. The read pointer is set to the published pointer, which empties the
   buffer, the link domain is put into reset, and ``loss`` pulses with
   ``loss_cause``.
#. The link domain is released after at least 64 core cycles, once
   ``core_rst`` is low, ``seq_ready`` is high, the clock is running and the
   stopped flag is seen. ``restart_seq`` is captured at the release and the
   link retrains.

The ``loss`` pulse comes at most 12 core cycles after ``copy_busy`` falls:
about six for the stop handshake, the four settle cycles and the empty. With
a row copy of up to 32 units, detection to pulse is at most 44 core cycles
(0.5 us). A clock stop adds the 1 us of the clock monitor before detection.

A soft reset while the link is already down restarts the minimum hold time
and gives no second ``loss`` pulse. ``link_up`` is high while the link is
framed and the core side is running. ``resumed`` pulses when the first data
frame after a start or restart has passed its CRC check, which also means
its header carried the restart number.

Pointer reset handshake
~~~~~~~~~~~~~~~~~~~~~~~

Neither side clears a buffer pointer on a loss. Only ``rx_hard_rst`` and
``core_hard_rst`` clear them, and both come from RESET_N. While the run
request is low, the link side holds its published pointer and sets its write
pointer and target to it, so all three are equal before the link side is
released. The core side sets its read pointer to the same value before it
releases the link. The hold is a synchronized level, so the pointer
registers are already frozen when the asynchronous reset of the link domain
arrives. If the link clock is dead, the reset arrives with no clock edge at
all, and the reset term of the hold covers the first edges of a returning
clock.

The read pointer jumps at the empty, so its Gray code changes in several bits
at once. The link side is stopped then and stays in reset for at least 64
core cycles, so its copy has settled long before it uses it.

Clock monitor
~~~~~~~~~~~~~

The link side divides its clock by eight into a toggle, which the core side
synchronizes. If the toggle does not change for 90 core cycles (1 us), the
clock is declared dead, which is a loss while the link runs and holds the
link down until the toggle moves again.

Result link
-----------

Result buffer
~~~~~~~~~~~~~

The result buffer holds 1,024 entries in two block RAMs. An entry is the
32-bit result word in bits 31:0, its 2-bit bank tag in bits 33:32 and even
parity over both in bit 34, which is computed as the word is written.
``res_full`` is registered and rises when four
or fewer entries are free. A write is taken whenever the port is open, also
with ``res_full`` high, so a writer that acts on ``res_full`` up to three
cycles late never overflows and loses nothing. The merge acts on it in the
same cycle, so it fills the buffer to 1,020 entries. The port is closed, and
``res_full`` high, from a core reset until the restore handshake has emptied
the buffer, and a write is refused while it is closed.

Framer
~~~~~~

After a transmit reset the framer sends 64 training frames, or 4 after a
reset that a result buffer parity error caused (see `Result buffer
parity`_). After that it sends blocks of eight frames. At
positions 0 to 5 a frame is a result frame if a result is waiting or a loss
report is pending, and an idle frame otherwise. Positions 6 and 7 are parity
frames. Every header, training frames included, carries the synchronized
``xoff`` and ``link_up`` inputs, the pending bits of the frame's own reports
and the frame's position, which is 0 in training frames. The framer's reset
empties its copy of the pending reports, which it takes again between
frames, so the first training frames after a reset can carry no loss bits.
The bridge therefore finds a training header by its sync byte, its type and
its zero position and reserved bits, and trusts it only with a good CRC.

A result frame carries the pending reports first, in link order, then one
result a word while the buffer has one, and pad words after that. New report
state is taken only between frames, so a frame's header bits and reports
always agree.

The framer resets synchronously, from a two-flop copy of ``tx_rst``, because
its flops steer the kept numbers and the read pointer, which live through a
transmit reset.

Parity accumulators
~~~~~~~~~~~~~~~~~~~

Each group has a 28-word accumulator, and both are held in one 64 x 32
distributed RAM addressed by group and payload word. Every payload word of a
frame at positions 0 to 5 is written into its group's accumulator at the
stage where the word is final (``word_c``, after the result buffer's word has
been selected). The group's first frame (position 0 or 1) writes the word
itself and the other two write the XOR of the word and the accumulator. A
block cut by a reset therefore leaves nothing that the next block reads, and
the RAM needs no reset. A parity frame reads its group's words in the cycle
in which each word is chosen, in place of a pad word. The accumulator of a
group is last written two cycles before the parity frame's header is chosen,
and the next block's first write comes two cycles after the last parity word
is read, so the one read port is never needed twice in a cycle.

Pop and commit pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The framer chooses word ``w`` of a frame in the cycle in which
``word_index`` is ``w``. Counted from the cycle ``n`` in which a result is
popped:

=====  ==============================================================
Cycle  Event
=====  ==============================================================
n      pop: the result slot is open, no report is left to send, a
       result is ready and no flush is in progress
n+1    ``kind_a`` marks the word as a result and ``result_a`` holds it
n+2    ``word_c`` holds the result
n+3    ``result_sent`` and the low 20 bits of the number are registered
n+4    the low part of the working copy holds the number after it
n+5    the high part of the working copy holds it as well
=====  ==============================================================

Counted from the cycle ``m`` in which the CRC word of the parity frame at
position 7 is chosen (``word_index`` 29):

=====  ==============================================================
Cycle  Event
=====  ==============================================================
m+1    header of the next block's frame 0 chosen
m+2    ``kind_c`` holds the CRC word; the first result of the next
       block can be popped
m+3    the CRC word is in ``out_word``
m+4    the CRC word is in ``line``, which the serializer takes
m+5    ``crc_sent`` and the block-end flag are set
m+6    the kept numbers hold the working copy of cycle m+5
=====  ==============================================================

A result popped in cycle ``m+2`` reaches the working copy in cycle ``m+6``,
so the commit takes exactly the block's results and none of the next
block's.

The framer keeps two flags. ``open_current`` is set by a pop and moves into
``open_previous`` when the header of a block's frame 0 is chosen.
``open_previous`` is cleared by the commit in cycle ``m+6``. A transmit reset
clears both, because it drops every result that was not committed and
reloads the working copy.

Result buffer parity
~~~~~~~~~~~~~~~~~~~~

The framer checks every word that it pops in the register stage beside the
data path, after ``result_a`` and ``bank_a`` have been registered from the
RAM and before the word reaches ``out_word``. Counted from the cycle ``n`` in
which the word is popped:

=====  ==============================================================
Cycle  Event
=====  ==============================================================
n+1    ``result_a`` holds the word, and its parity is computed
n+2    ``result_bad`` holds the verdict. For payload word 28 this is
       the cycle of the next header decision.
n+3    ``crc_invert`` is set and ``parity_tx_req`` pulses. For payload
       word 28 this is the cycle in which ``kind_c`` holds the frame's
       CRC word, which enters ``out_word`` inverted at the next edge.
=====  ==============================================================

Payload word 28, the last one, is therefore the latest word whose error
still inverts its own frame's CRC, with no cycle to spare. From a bad word
on, every CRC word that the framer ends a frame with is inverted until the
framer's reset, so the bad frame and every later frame of its block, the
parity frames included, reach the bridge with a bad CRC. The block-end flag
of the commit pipeline is cleared at the same stage (``end_out`` takes
``end_c`` only while ``crc_invert`` is low), so a block whose CRC word at
position 7 left inverted is never committed. The block before commits as
usual. Its last CRC word is in ``kind_c`` in cycle ``m+2`` of the commit
table above, and the earliest pop of the next block, in the same cycle, sets
``crc_invert`` only in ``m+5``.

``parity_tx_req`` pulses once for each framer reset. The reset controller
stretches it into a transmit reset, which also resets the core, while the
serializer and the edge clock keep running. The flag that shortens the
training to 4 frames is set with the request. Only ``tx_hard_rst`` and the
first cycle after the framer's reset clear it, so it shortens exactly one
training. The buffer pointers live through the transmit and core resets, and
the restore's flush sets the read pointer to the write pointer, so the next
pass starts after the bad entry. A bit stuck in the RAM fails again only
when the write pointer comes back to its address, 1,024 results later.

The core side gets a ``result_error`` pulse with the entry's address in
``result_error_addr``. The pulse can come while ``core_rst`` is high,
because the same request resets the core. While ``result_inject_arm`` is
high, the next word accepted has bit ``inject_bit`` (0 to 34) of its entry
flipped, and ``result_inject_done`` pulses. Another word is flipped only
after the arm has fallen and risen again.

Loss reports
~~~~~~~~~~~~

The core side keeps, per link, a pending flag, an 8-bit event count, the
first lost number and the bank tag. A ``loss_valid`` pulse (ignored while
``core_rst`` is high) or a restore sets the flag, raises the count and loads
the number and bank. ``resumed`` clears the flag. The state reaches the
framer through a mailbox: the framer requests, the core side copies its state
into the mailbox and acknowledges, and the framer takes the copy at the next
frame end. The exchange repeats about once a frame.

Kept sequence numbers
~~~~~~~~~~~~~~~~~~~~~

For each link the transmit side keeps the number after its last result in a
committed block, with that result's bank tag. Only ``tx_hard_rst`` clears
these registers. A working copy follows every result word sent, and the kept
registers take it one transmit cycle after the CRC word of the block's
parity frame at position 7 enters the output serializer. A transmit reset
before that word leaves the output register, or a stop of the edge clock
before the commit, drops the block, and the working copy is reloaded from the
kept registers. The Clock and reset plan, section Order of events at a stop,
gives the outcome of a stop at each point of a frame.

A result word holds only bits 19:0 of its number. The full number is rebuilt
from the working copy: the high 12 bits rise when the low part wraps, which is
when the result's low part is below the expected one or equals ``0xFFFFF``.
A working copy that runs ahead of the kept numbers would take a replayed
result for a wrap, which is why the flush reloads it.

Restore
~~~~~~~

After every core reset the dispatcher raises ``restore_req``. The core side
of the result link then:

#. waits four cycles for its last write to reach the transmit side and asks
   for a flush,
#. lets the transmit side stop reading (``flushing``), wait until neither
   ``open_current`` nor ``open_previous`` is set, which is the commit of the
   block that holds the last result read before the flush, set its read
   pointer to the synchronized write pointer, reload the working copy from
   the kept numbers and answer (the flush load),
#. waits four cycles for the read pointer's copy to settle, captures the kept
   numbers into ``restore_seq`` and queues a loss report for every link from
   them, except after RESET_N,
#. raises ``restore_ack``, opens the write port, and drops ``restore_ack``
   after ``restore_req`` falls.

``restore_seq`` is steady from before ``restore_ack`` rises until the next
restore. The wait in step 2 lasts until the end of the block in progress, at
most eight frames and the commit pipeline (244 transmit cycles, 1.95 us).
While the flush is held, frames at positions 0 to 5 are result frames only
if a report is pending, and idle otherwise. The load is decided from the
cycle after the request is seen, because a pop in the request's own cycle
sets ``open_current`` only on the next edge. Waiting instead
for the next commit after the flush request returns numbers that lag the
working copy when the request comes between a pop in a block's frame 0 and
the commit of the block before it (cycles ``m+2`` to ``m+5`` above).

Crossings
---------

Every signal that crosses between the two domains of a unit is listed below.
A Gray bus is bounded in the routed design by the shorter of its two clock
periods, which is the 8 ns of the link or transmit clock, in delay and in
skew. The data of a handshake is bounded by two periods of the destination
clock, and a steady value by the cycles that pass before it is sampled. The
bounds, the routed figures and the check that reads them are in
``doc/crossings.rst``.

==========================  ============  ==========================================
Signal                      Direction     Mechanism
==========================  ============  ==========================================
``pub_gray``                rx to core    Gray pointer, one step a link cycle
``read_gray``               core to rx    Gray pointer, one step a core cycle; the
                                          jump at the empty lands while the link
                                          side is held
``core_run``, stopped       both          level handshake, two-flop synchronizers
injection request and bit   core to rx    with ``core_run`` in one synchronizer; the
                                          bit is steady while the request is high
toggle, framed, failed,     rx to core    two-flop synchronizers; the cause is set
data seen, cause and                      a cycle before the failed flag
injection acknowledge
``seq_start``               core to rx    steady from the release until the next
                                          loss; the link side loads it until it
                                          is framed, two frames later at least
``rx_reset_req``            core to rx    asynchronous reset, released through a
                                          two-flop chain in the link domain
``write_gray``              core to tx    Gray pointer, one step a core cycle
``read_gray``               tx to core    Gray pointer, one step a link cycle; the
                                          jump at the flush lands while writes
                                          are blocked
flush request and done      both          four-phase handshake
mailbox request and ack     both          four-phase handshake; the mailbox is
                                          steady while the acknowledge is high
kept numbers                tx to core    steady while the flush is held
result error toggle and     tx to core    toggle through a two-flop synchronizer;
address                                   the address is steady from the toggle
                                          until the framer has restarted
``xoff``, ``link_up``       core to tx    two-flop synchronizers
``tx_rst``                  into tx       two-flop chain to a synchronous reset
==========================  ============  ==========================================

Verification
------------

``make sim-link`` runs the training-frame check and both unit testbenches
in Verilator, and ``make sim-link-icarus`` runs the testbenches again in
Icarus with four-state values. ``make ooc-link`` times each unit alone, and
the figures are kept in ``runs/ooc``.

The receiver testbench drives ``rx_nib`` from a bit-level bridge model with a
per-pair delay. It trains with skews of up to three bit times, one
configuration for each of the four cuts, carries rows across frames with pad,
control rows, short rows and oversize rows, and checks every unit and flag
against the row stream. It then takes the link through each loss cause, including a link
clock stop, a soft reset in the middle of a stalled row copy and an overflow,
and through XOFF rising and falling, checks the first lost number and the
emptied buffer after each loss, the 12-cycle bound from the end of the copy
to the ``loss`` pulse, and follows the bridge's resend rule. In every cycle
the units published may not exceed those of the frames sent without a fault,
and a pop in the first cycle after a core reset must be ignored.

Every unit popped is compared with the row stream as stored, parity bits
included, and must equal the RAM word at ``head_addr``, which must follow the
address of the unit before. The testbench's dispatcher checks the parity of
the head unit as the dispatcher does. At a bad unit it stops starting rows
and pulses ``parity_loss``. A bad unit inside a row is popped a cycle later
with the rest of the row, and the row's number becomes the first lost one.
Four injections are made, each with the bridge paused so that the flipped
unit is the first one written after the request: bit 20 of the even word and
the odd word's parity bit (68) in a row header, and bit 46 of the odd word
and the even word's parity bit (35) in a continuation unit. Each must flip
that bit and no other, in the first unit written after the request and
before ``inject_done``, give one ``inject_done`` pulse, a loss with cause 9
and a link that comes up again and carries the replayed rows in order. For
bit 46 the arm is held high until the link has carried 40 rows again, and no
other unit may be flipped.

The transmitter testbench decodes ``tx_nib`` back into frames and checks the
CRC and header of every frame. After each training run it expects positions
0 to 7 in order in bits 21:19, result or idle frames at positions 0 to 5,
parity frames at 6 and 7, and zero in bits 31:22. A training header must
carry the ``xoff`` and ``up`` inputs and the pending reports' loss bits like
any other header (none allowed in the first two frames of a run), and the
last training frame after a transmit reset or a stop must carry all three,
from the reports that the restore queued. Every payload word of a
parity frame must equal the XOR of the same word of its group's three frames
as decoded, and the loss bits of a parity frame must follow the pending
reports. In the result frames it checks the results in order per link, the
loss reports in every frame while pending, and their clearing.

From the frames it decodes, the testbench keeps each link's number after its
last result in the last block whose parity frame at position 7 was taken by
the serializer and followed by one more transmit edge. Every restore must
return these numbers. After a core reset alone every result sent must lie in
a committed block. After a transmit reset or a stop at most one block of
results (168) may have been sent beyond them, and the replayed results must
follow on. After every transmit reset and lock loss it expects exactly one cut
frame, 64 training frames and a first block whose two parity frames are
right.

For a result buffer parity error the testbench empties the buffer, holds the
transmit clock at word 24 of the frame before the target frame and writes the
results for that frame with the injected one at the chosen payload word, so
that the framer pops it there. It checks the stored entries (good parity on
each, and the one flipped bit), then follows the frames at the framer's
alignment through the bad ones, as the bridge counts them. The frame with the
bad word and every later frame up to the reset must end with the inverse of
their CRC, no frame may pass its CRC before the training, ``parity_tx_req``
must pulse once and ``result_error`` once with the entry's address. The
testbench stands in for the reset controller and resets the transmit domain
after the request. The restore must then return the numbers of the blocks
decoded, which the block before the bad one has moved, and exactly 4
training frames must follow.

The merge model writes only while ``res_full`` is low as it saw it
``merge_lag`` cycles earlier. A write that arrives while ``res_full`` is high
is still taken, by the port's rule, and counted. A write that a reset refuses
is sent again after the restore. A lost or overwritten entry shows as a wrong
result at the pins.

Each phase reports its own failure count:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - Stimulus and checks
   * - reset
     - RESET_N release and the first restore
   * - results
     - results at 60 % and 95 % of the core cycles, link 2 from just below a
       20-bit wrap
   * - loss reports
     - reports of one and two links, repeated until resumed
   * - core and transmit reset
     - one of each in mid-traffic, and a write in the first cycle after each
   * - buffer full
     - transmit clock stopped with the buffer empty. The buffer must take
       exactly 1,020 results before ``res_full`` holds the merge off.
   * - late merge
     - the same with ``merge_lag`` 3, in which no write may be refused or lost
   * - drain
     - every result sent, in order
   * - restores in a block
     - a core reset behind a backlog of about 450 results, with the restore
       requested after word 10 of every position, after every word of
       position 7 and after words 0 to 9 of position 0
   * - transmit resets in a block
     - RESET[1] after word 14 of every position, words 25 to 29 of position 7
       and words 0 and 1 of position 0
   * - lock losses in data frames
     - a PLL 1 lock loss after every word of a result frame, 1 ns and 5 ns
       after its edge
   * - lock losses in a block
     - a lock loss after word 14 of every position, and after words 27 to 29
       of position 7 and word 0 of position 0 at both phases
   * - result buffer parity
     - an error in payload words 1 and 28 of position 0 and 14 and 28 of
       position 5 with the reset after the bad frame, in word 28 of position 5
       with the reset three frames later (both parity frames end inverted),
       in word 28 of position 3 with the reset four cycles after the request,
       at the same address on the write pointer's next pass, and a later
       RESET[1], which must train for 64 frames again

The restore requests are placed by the words seen at the pins, which the
framer sees about ten transmit cycles later. The sweep over position 7 is
therefore what puts a flush request between a pop of frame 0 and the
previous block's commit. The testbench counts such requests from
``flushing``, ``open_current`` and ``open_previous`` and fails if there are
none.

The late-merge phase checks that a writer that acts on ``res_full`` three
cycles late loses nothing. The port takes every write while it is open, and
the four entries left free when ``res_full`` rises hold the late writes. The
margin itself is checked by the count of 1,020 in the buffer-full phase.

``make mutate-link`` plants each fault of a fixed list in a copy of the RTL
and fails unless a testbench catches it. It first runs both testbenches on
the unmutated RTL. A mutant of the transmitter is caught when it fails a
phase that passes unmutated, and a mutant of the receiver when its run fails
while the unmutated one passes. A mutant that does not build, or whose fault
text is not found exactly once, counts as a miss. You can run single mutants
by name, for example ``python3 tb/unit/link/mutate.py --build
build/link/mutants tx-flush-next-commit``; a name that is not in the list
fails the run. The full list takes about 15 minutes and runs outside CI.
``make mutate-link-ci`` runs three of them in CI: ``tx-parity-first-xors``
(a group's first frame XORs into the stale accumulator),
``tx-flush-next-commit`` and ``tx-commit-every-frame``.

Eight of the transmitter's mutants break the result buffer's parity
response:

=================================  =============================================
Mutant                             Fault
=================================  =============================================
``tx-parity-verdict-ignored``      the popped word is never judged bad
``tx-parity-crc-not-inverted``     the CRC words leave unchanged after the error
``tx-parity-commit-not-gated``     a block whose last CRC left inverted commits
``tx-parity-long-training``        64 training frames after a parity reset
``tx-parity-address-late``         the address of the next word is reported
``tx-parity-short-training-kept``  the short training is never cleared
``tx-parity-gate-at-commit``       the commit is gated at its own edge, which
                                   drops the block before the bad one
``tx-parity-inject-repeats``       a held arm flips more than one word
=================================  =============================================

Not covered: a result sequence with a gap across the 20-bit wrap (the
low-part compare), variant B (the units do not depend on the variant), a
link clock that restarts within nanoseconds of the reset assertion in the
clock-loss path, a stop in the last bit time of a committed frame (the
transmitter testbench samples whole words), an injected unit in a frame that
then fails its CRC, the reset controller's own delay after ``parity_tx_req``
(the transmitter testbench stands in for it), and both units next to the rest
of the design.
