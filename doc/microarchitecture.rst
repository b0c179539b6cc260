Microarchitecture
=================

The design is a shell and a core. The shell is the same RTL, the same
hierarchy and the same placement regions in both variants. The core is the
lanes, whose count and key width come from ``rp_pkg``. Each lane and its
result sender have a placement region of their own (``flow/lanes_A.txt``,
``flow/lanes_B.txt``), and synthesis keeps every lane and every result sender
as its own level of hierarchy, so that no cell is shared between two lanes'
regions.

==================  ===============  ==========================================
Instance            Module           Contents
==================  ===============  ==========================================
``u_io``            rp_io_ring       pins, PLLs, ECLKSYNCB, CLKDIVF, IDDRX2F,
                                     ODDRX2F
``u_reset``         rp_reset_ctl     reset synchronizers, lock gating
``u_link_rx0..2``   rp_link_rx       alignment, deframing, CRC, ingest buffer,
                                     clock monitor, loss sequencing
``u_link_tx``       rp_link_tx       result buffer, loss reports, framer,
                                     kept sequence numbers
``u_dispatch``      rp_dispatch      row starts, copy paths, sequence counters
``u_bank``          rp_bank_ctl      claims, valid flags, in-flight and settle
                                     counters, batch-start marks, replay
                                     holds, loading flags, write checks
``u_merge``         rp_merge         dispatch-order FIFO, in-order merge
``u_histogram``     rp_histogram     range counts per bank
``u_regs``          rp_regs          QSPI port, register-domain registers,
                                     queue to the core
``u_core_regs``     rp_core_regs     core registers, loader, schema, counters
``u_lane[i]``       rp_lane          rp_key_asm, key FIFO, rp_search
``u_send[i]``       rp_result_send   result register and credits of lane ``i``
==================  ===============  ==========================================

Signals are active high unless named ``_n``. A pulse is one cycle of its
domain. Every interface below is in ``core_clk``'s domain unless it says
otherwise. Sizes come from ``rp_pkg``.

Link receiver to dispatcher
---------------------------

The receiver presents its ingest buffer as a queue of 8-byte units. It
publishes a frame's units only after the frame's CRC is good, and marks the
first and last unit of each row. A row longer than 256 bytes is passed on as
its header unit alone, flagged oversize, which is also its last unit.

.. code-block:: systemverilog

   module rp_link_rx #(parameter int LINK = 0) (
     input  logic            rx_clk,
     input  logic            rx_hard_rst,
     input  logic [7:0][3:0] rx_nib,
     input  logic            core_clk,
     input  logic            core_hard_rst,
     input  logic            core_rst,
     input  logic            soft_rst,       // pulse, loses the link
     input  logic            seq_ready,      // restart_seq valid
     input  logic [31:0]     restart_seq,
     input  logic            copy_busy,      // dispatcher is inside a row
     output logic            link_up,        // aligned and framed
     output logic            link_ok,        // rows may be started
     output logic            loss,           // pulse, buffer emptied
     output logic [3:0]      loss_cause,
     output logic            resumed,        // pulse, first data frame accepted
     output logic            xoff,
     output logic            head_valid,
     output logic [63:0]     head_data,      // byte 0 in [7:0]
     output logic [2:0]      head_flags,     // [0] first, [1] last, [2] oversize
     output logic [10:0]     head_avail,     // published units, head included
     input  logic            head_pop,
     output logic [1:0]      head_parity,    // {odd word, even word} as stored
     output logic [8:0]      head_addr,      // buffer address of the head unit
     input  logic            parity_loss,    // pulse, loses the link, cause 9
     input  logic            inject_arm,     // level until inject_done
     input  logic [6:0]      inject_bit,
     output logic            inject_done     // pulse
   );

``link_ok`` is a register and falls in the cycle after a loss is detected. The receiver then waits
for ``copy_busy`` to be low, empties the buffer, pulses ``loss`` and holds the
link domain in reset. While ``core_rst`` is high, and afterwards until
``seq_ready`` is high, the link stays down. It then retrains with its row
count loaded from ``restart_seq``, which the dispatcher holds steady while the
link is down. ``resumed`` is pulsed when the first data frame after a start
or restart is accepted.

Loss causes: 1 clock stop, 2 sync, 3 reserved type, 4 CRC, 5 sequence, 6
overflow, 7 soft reset, 8 core reset, 9 ingest buffer parity.

Dispatcher to lanes
-------------------

.. code-block:: systemverilog

   module rp_lane #(parameter int LANE = 0) (
     input  logic                      core_clk,
     input  logic                      core_rst,
     output logic                      row_ready,
     input  logic                      row_we,
     input  logic [4:0]                row_waddr,
     input  logic [63:0]               row_wdata,
     input  logic                      row_done,
     input  rp_pkg::row_info_t         row_info,
     input  rp_pkg::schema_t [1:0]     schema,
     input  logic                      col_we,        // this lane's enable
     input  logic [11:0]               col_addr,
     input  logic [17:0]               col_word,      // weight and its parity
     input  logic                      spl_we,
     input  logic                      spl_bank,
     input  logic [8:0]                spl_node,
     input  logic [rp_pkg::SPLITTER_BITS-1:0] spl_data,
     output logic                      res_valid,
     input  logic                      res_pop,
     output logic [8:0]                res_range,
     output logic                      res_error,
     output logic                      ecc_corrected,
     output logic                      ecc_fatal,
     output logic [9:0]                ecc_fatal_addr,  // {bank, node}
     output logic                      coll_error,      // collation parity
     output logic [11:0]               coll_error_addr
   );

The dispatcher starts a row into a lane only while ``row_ready`` is high, and
then writes all of the row's units, one a cycle at most, at unit addresses 0
upwards. ``row_done`` comes with or after the last write, with ``row_info``
(the bank, and ``error`` for a row that the dispatcher already knows to be an
error row: oversize, length below 8, or no valid bank). An error row is
written as its header unit only. ``row_ready`` may fall in the cycle after the
first write. Rows go to lanes in a fixed rotation, so lane ``k`` receives rows
``k``, ``k + LANES``, and so on in dispatch order, and returns one result per
row in the same order. ``res_valid`` and the result fields show the oldest
result, and ``res_pop`` removes it. ``res_pop`` comes from the lane's own
result sender (see Lanes to merge below), never from the merge.

Inside the lane the key assembler and the search meet at this interface:

.. code-block:: systemverilog

   // rp_key_asm outputs, rp_search inputs
   logic                       key_valid;
   logic                       key_ready;
   logic [rp_pkg::KEY_BITS-1:0] key;        // key byte 0 in the top byte
   logic                       key_bank;
   logic                       key_error;

``key``, ``key_bank`` and ``key_error`` are valid only while ``key_valid`` is
high. They hold from then until ``key_ready`` is high, but ``key`` is driven
from the key assembler's assembly register and changes while ``key_valid`` is
low, so you must not sample it in that time.

The loader writes a whole encoded splitter in one cycle (``spl_data`` holds
codeword ``k`` in bits ``72k+71 : 72k``, check bits on top). A collation
write is one entry a cycle, with the weight's parity bits already added.
Splitters are broadcast to every lane, and a collation write goes to the
lanes that its per-lane enable names, which is every lane unless an injection
into one lane splits the write over two cycles. Collation
writes arrive only while no rows are in the lanes.

Dispatcher and merge
--------------------

The dispatcher writes one entry per dispatched data row into the
dispatch-order FIFO in ``rp_merge``. Control rows are consumed by the
dispatcher and produce no entry.

.. code-block:: systemverilog

   // order_data[23:0] from rp_dispatch to rp_merge
   //   [19:0] sequence bits 19:0, [21:20] link, [22] bank, [23] bank valid
   // the merge adds the parity bit in [24] as it writes the FIFO

The merge pops the lanes' result queues in the dispatch rotation, builds the
result word, writes it with the row's bank tag into the result buffer,
reports the result to the histogram and lowers the bank's in-flight counter.

Lanes to merge
--------------

Every lane passes its results to the merge over a credit link with a
register at each end, so no combinational path runs between a lane and the
merge. The sender (``rp_result_send``) sits beside its lane in ``rp_top``. It
pops the lane whenever the lane shows a result and the sender holds a credit,
and registers the result onto ``push`` and ``push_data`` in the next cycle.
The merge keeps a queue of ``RESULT_CREDITS`` (4) entries for each lane and
returns a registered one-cycle ``credit`` pulse for each pop from it. The
sender starts with four credits, so a push always finds a free entry. Both
ends are cleared by ``core_rst``.

.. code-block:: systemverilog

   module rp_result_send #(parameter int CREDITS = rp_pkg::RESULT_CREDITS) (
     input  logic       core_clk,
     input  logic       core_rst,
     input  logic       lane_valid,   // lane res_valid
     output logic       lane_pop,     // lane res_pop
     input  logic [8:0] lane_range,
     input  logic       lane_error,
     output logic       push,         // to the merge's res_push
     output logic [9:0] push_data,    // {error, range}
     input  logic       credit        // from the merge's res_credit
   );

With the lane showing a result in cycle ``t`` and the merge popping it in
cycle ``p``, the link takes these cycles:

=======================================================  ===========
Event                                                    Cycle
=======================================================  ===========
lane shows ``res_valid``, sender has a credit, pops it    ``t``
``push`` and ``push_data``                               ``t + 1``
entry in the merge's queue, earliest pop                 ``t + 2``
``credit`` pulse                                         ``p + 1``
credit counted, usable for the next pop of the lane      ``p + 2``
=======================================================  ===========

A result is therefore ready for the merge two cycles after the lane shows
it, and a pop's credit can be used two cycles after the pop. A credit goes
round in four cycles at the least (taken at ``t``, popped at ``t + 2``,
usable at ``t + 4``), so four credits would let a lane send a result every
cycle. The merge takes a result from each lane only once every ``LANES``
cycles, so the link adds two cycles of latency but never limits the rate.
The sender's register and the merge's queue together hold at most four
results of a lane, one for each credit.

Result link
-----------

.. code-block:: systemverilog

   module rp_link_tx (
     input  logic                       core_clk,
     input  logic                       core_hard_rst,
     input  logic                       core_rst,
     input  logic                       res_we,
     input  logic [31:0]                res_word,
     input  rp_pkg::bank_tag_t          res_bank,
     output logic                       res_full,   // no write while high
     input  logic [2:0]                 loss_valid, // pulses from the dispatcher
     input  logic [2:0][31:0]           loss_seq,
     input  rp_pkg::bank_tag_t [2:0]    loss_bank,
     input  logic [2:0]                 resumed,
     input  logic [2:0]                 xoff,
     input  logic [2:0]                 link_up,
     input  logic                       restore_req,
     output logic                       restore_ack,
     output logic [2:0][31:0]           restore_seq,
     output rp_pkg::bank_tag_t [2:0]    restore_bank,
     output logic [2:0]                 loss_pending,
     input  logic                       tx_clk,
     input  logic                       tx_hard_rst,
     input  logic                       tx_rst,
     output logic [7:0][3:0]            tx_nib
   );

After every core reset the dispatcher raises ``restore_req`` and keeps it
high until ``restore_ack``. The transmit side then empties the result buffer,
queues a loss report for every link from its kept numbers (except after
RESET_N, when nothing was lost), and returns the kept numbers and banks on
``restore_seq`` and ``restore_bank``, steady while ``restore_ack`` is high.
The dispatcher loads its sequence counters from the numbers and raises
``seq_ready`` to the receivers, and the bank control sets the claims from the
banks.

Loader and banks
----------------

.. code-block:: systemverilog

   module rp_bank_ctl #(
     parameter int IN_FLIGHT_BITS = 10,
     parameter int SETTLE_BITS    = 11,   // settle count from 2,047
     parameter int MARK_BITS      = 16,   // row number bits of a mark
     parameter int RECENT_BITS    = 12    // rows since a mark, saturating
   ) (
     input  logic                  core_clk,
     input  logic                  core_hard_rst,    // claims, marks, holds
     input  logic                  core_rst,
     input  logic                  batch_start,      // from the dispatcher
     input  logic [1:0]            batch_link,
     input  logic                  batch_bank,
     input  logic                  dispatch_inc,     // a data row with a valid bank
     input  logic                  dispatch_bank,
     input  logic                  merge_dec,
     input  logic                  merge_bank,
     input  logic [2:0]            link_lost,        // pulses, clear valid
     input  logic [2:0]            rows_dispatched,  // pulse per data row
     input  logic                  seq_ready,
     input  logic [2:0][31:0]      batch_seq,        // number of each link's next row
     input  logic                  restore_req,      // restore handshake
     input  logic                  restore_ack,
     input  logic [2:0][31:0]      restore_seq,      // from rp_link_tx
     input  logic [2:0][1:0]       restore_bank,     // coded as claim
     input  logic [1:0]            bank_broken,      // from rp_core_regs
     input  logic                  write_check,      // from the loader
     input  logic                  write_bank,
     output logic                  write_accept,     // same cycle, registered state only
     input  logic                  collation_check,
     output logic                  collation_accept,
     input  logic [1:0]            commit,
     input  logic [2:0]            link_release,
     output logic [2:0]            link_valid,
     output logic [2:0]            link_bank,
     output logic [1:0]            bank_free,
     output logic [1:0]            bank_loading,
     output logic [2:0][1:0]       claim             // 0 none, 2 bank 0, 3 bank 1
   );

The dispatcher holds a batch-start for a bank whose ``bank_loading`` or
``bank_broken`` bit is set, for the bank of an active ``write_check`` and,
while ``collation_check`` is high, for every bank. The restore sets each claim
to ``restore_bank``, and ``batch_seq`` and ``rows_dispatched`` feed the
batch-start marks behind the replay holds. ``write_accept`` and
``collation_accept`` depend on registered state only (claims, replay holds,
in-flight and settle counters, loading flags and broken marks).

Register domain to core
-----------------------

``rp_regs`` owns the QSPI port, the registers below ``0x000100`` and the
queue to the core. It offers the core one request at a time:

.. code-block:: systemverilog

   // rp_regs outputs in the core domain, consumed by rp_core_regs
   logic        req_valid;
   logic        req_ready;
   logic        req_write;
   logic [23:0] req_addr;
   logic [31:0] req_wdata;
   logic        rsp_valid;   // one per read request, in order
   logic [31:0] rsp_data;

``rp_core_regs`` decodes the core registers, runs the loader and holds the
schema registers, the counters and the error injection register. It drives
``schema``, the splitter and collation broadcast, the write checks and the
control pulses, and reads the histogram through this port:

.. code-block:: systemverilog

   module rp_histogram (
     input  logic        core_clk,
     input  logic        core_rst,
     input  logic        count_valid,
     input  logic        count_bank,
     input  logic [8:0]  count_range,
     input  logic [1:0]  clear,          // pulse per bank
     input  logic        read_req,
     input  logic        read_bank,
     input  logic [8:0]  read_range,
     output logic        read_valid,
     output logic [31:0] read_data
   );

Core events that can raise an interrupt cross to the register domain as
pulses on ``irq_event[6:0]`` (same bits as IRQ_STATUS; bit 5 is raised in
the register domain).

Block RAM parity
----------------

Each checker reports an error as a one-cycle pulse in the core domain with
the address of the bad word, and ``rp_parity_regs`` (instance ``u_parity``)
counts it, records it in PARITY_LAST, sets the failed and histogram bits and
raises ``irq_event[6]`` through ``rp_core_regs``. ``u_parity`` has no
placement region, so synthesis flattens it into ``rp_top`` and the placer
puts its cells wherever there is room, outside the full region of
``u_core_regs``.
The transmit side's errors are crossed into the core domain inside
``rp_link_tx``.

=======================  ======================  ===============================  =====================
Checker                  Error pulse             Address                          Response request
=======================  ======================  ===============================  =====================
key assembler, per lane  ``coll_error``          ``coll_error_addr[11:0]``        none (error result)
dispatcher, per link     ``ingest_error[l]``     ``ingest_error_addr[l][10:0]``   ``parity_loss[l]``
merge                    ``order_error``         ``order_error_addr[8:0]``        ``parity_core_req``
transmitter              ``result_error``        ``result_error_addr[9:0]``       ``parity_tx_req``
histogram                ``hist_error``          ``hist_error_bank``,             none
                                                 ``hist_error_addr[8:0]``
=======================  ======================  ===============================  =====================

``parity_core_req`` and ``parity_tx_req`` are pulses in the core and
transmit domains. ``rp_reset_ctl`` holds each for 32 cycles of its clock in a
flop that only that domain's hard reset clears, and adds it to the cause of
the core or transmit reset.

The injection register in ``rp_core_regs`` drives one arm level for each
target with the shared ``inject_bit[6:0]``. The target flips that bit of the
next word that it writes and answers with a one-cycle ``*_inject_done``
pulse, and the register then reads zero. The collation table has no answer
port, because ``rp_core_regs`` writes it and applies the flip itself.

The ingest buffer's check is made as a unit enters the dispatcher's slots,
and the dispatcher acts on it when the unit becomes the link's head. When the
bad unit belongs to a row that is being written into a lane, the dispatcher
asks the merge to drop that row's result with ``drop_valid[l]`` and
``drop_seq[l][19:0]``, and the merge answers with ``drop_done[l]``.

Storage without a check
~~~~~~~~~~~~~~~~~~~~~~~

The synthesized netlists of release 1.3 hold 979 (A) and 943 (B) LUT RAM
cells of 16 x 4 bits, 62,656 and 60,352 bit cells. Most of them are the key
assemblers' row buffers (40,960 bits in A, 34,816 in B). The rest are the
transmitter's parity accumulators (2,048 bits), the loader queue (912), the
search result queues (320 in A, 640 in B), the merge's result slots (160 and
320) and the key assemblers' small tables. None of them carries a check, and
neither do the flip-flops. The configuration memory of the LFE5U-85F holds
13,294 frames of 1,136 bits (15,101,984 bits, from the Project Trellis
device database), which this image does not scrub or check.
