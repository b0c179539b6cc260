Clock and reset plan
====================

The design runs on one 25 MHz board oscillator and the three forwarded link
clocks. Two PLLs make the transmit, register and core clocks from the
oscillator. Each link clock and the transmit clock drive an edge clock for
the x2 I/O registers, and a clock divider beside it makes the system clock of
that link. Seven clocks reach the fabric on global networks, and each of them
is a clock domain. Both variants use the same clocking and reset logic (``rtl/rp_io_ring.sv`` and ``rtl/rp_reset_ctl.sv``), so this
plan holds for A and B alike. The frequency that each clock must meet is
given in the Specification, section Clock targets, and the constraints that
apply it are the ``FREQUENCY`` lines of ``flow/rp_pins.lpf``.

Clocks
------

================  =======================================  ======================================
Clock             Source                                   Logic
================  =======================================  ======================================
``ref_clk``       ``clk_ref_25`` on A19, input buffer      reset controller, PLL lock filters,
                                                           PLL reference
``rx_clk[l]``     forwarded clock (``rx0_ck`` to           IDDRX2F outputs, alignment, deframing,
                  ``rx2_ck``), ECLKSYNCB, CLKDIVF /2       ingest buffer write side
``tx_clk``        PLL 1 CLKOP, right bridge, ECLKSYNCB,    ODDRX2F inputs, result framer, result
                  CLKDIVF /2                               buffer read side
``core_clk``      PLL 2 CLKOP                              dispatch, lanes, merge, histogram,
                                                           core registers, loader core side
``reg_clk``       PLL 1 CLKOS                              QSPI port, register file, loader
                                                           front end
================  =======================================  ======================================

nextpnr promotes these seven nets, and no others, to global networks, using 7
of the 56 DCCA. The 250 MHz PLL output (``u_io.pll_tx_fast``) drives only the
right edge clock bridge and the feedback input of PLL 1, and reaches no
fabric logic. Both facts are from the log of ``make ioring`` (I/O ring
sources of commit ``5f72664``) and from run 6 of ``runs/fullsize/README.md``.

PLLs
----

Both PLLs take ``ref_clk`` and feed back from their CLKOP output
(``FEEDBK_PATH = "CLKOP"``). With feedback from CLKOP, CLKOP runs at
25 MHz x CLKFB_DIV / CLKI_DIV, the VCO at CLKOP x CLKOP_DIV, and CLKOS at the
VCO divided by CLKOS_DIV.

================  =========================  ==================================
Setting           PLL 1 (``u_pll_tx``)       PLL 2 (``u_pll_core``)
================  =========================  ==================================
placed at         ``EHXPLL_UR``, next to     ``EHXPLL_LR``
                  its input pin A19
CLKI_DIV          1 (25 MHz at the phase     5 (5 MHz at the phase detector)
                  detector)
CLKFB_DIV         10                         18
CLKOP_DIV         2                          5
VCO               500 MHz                    450 MHz
CLKOP             250 MHz, ``pll_tx_fast``   90 MHz, ``core_clk``
CLKOS_DIV         10                         disabled
CLKOS             50 MHz, ``reg_clk``        disabled
phase             CPHASE = DIV - 1,          CPHASE = DIV - 1, FPHASE = 0
                  FPHASE = 0, both outputs
RST, STDBY        tied low                   tied low
================  =========================  ==================================

Both outputs of PLL 1 have the same phase setting relative to their
dividers, and no logic relies on the phase between CLKOP and CLKOS, because
every transfer between ``tx_clk`` and ``reg_clk`` is synchronized. Both VCOs
are inside the 400 to 800 MHz range, the input inside 8 to 400 MHz and the
outputs inside 3.125 to 400 MHz, as the I/O ring record
(``runs/ioring/README.md``) quotes the ECP5 and ECP5-5G Family Data Sheet,
section sysCLOCK PLL Timing. That table was not read here, and its minimum
phase detector frequency is not known, so the 5 MHz of PLL 2 is not checked
against it.

The PLL reset inputs are tied low, so neither RESET_N nor any logic restarts a
PLL. A PLL that loses lock recovers by itself, and the reset controller holds
the domains it feeds until the lock is steady again (see `Lock handling`_).

Edge clocks and dividers
------------------------

Each x2 interface has an ECLKSYNCB, whose STOP input is driven by the reset
controller, and a CLKDIVF with ``DIV = "2.0"``. The IDDRX2F and ODDRX2F take
the edge clock as ECLK and the divided clock as SCLK. Each side of the die
has two CLKDIVF, one reached only from edge clock 0 of its two banks and one
only from edge clock 1, so two interfaces on one side must use different edge
clock indices. nextpnr gives a bank's first edge clock index 0, unless the
clock comes through an ECLKBRIDGECS, which takes index 1 on the left and
index 0 on the right. The plan uses this as follows:

=========  ==================================  =========================  ==========  =========
Interface  Edge clock source                   Edge clock                 Divider     DELAYG
=========  ==================================  =========================  ==========  =========
rx0        ``rx0_ck`` on PCLKT7_0              bank 7 ECLK0               W0          ECLK_CENTERED
rx1        ``rx1_ck`` on PCLKT6_0, left        bank 6 ECLK1               W1          ECLKBRIDGE_CENTERED
           ECLKBRIDGECS
rx2        ``rx2_ck`` on PCLKT3_0              bank 3 ECLK1               E1          ECLK_CENTERED
tx         PLL 1 CLKOP, right ECLKBRIDGECS     ECLK0 of banks 2 and 3     E0          none
=========  ==================================  =========================  ==========  =========

The design uses all four CLKDIVF and both ECLKBRIDGECS, so no further x2
interface fits. The CLK1 input of each bridge is left unconnected, because a
constant on it cannot be routed, and SEL is tied low.

Note that link 2 lands on edge clock 1 of bank 3 only because nextpnr
promotes the transmit edge clock in bank 3 first, for the ODDRX2F of
``tx_ck``. It has done so in all runs so far, and if it ever does not, packing
stops with a routing error on the divider input rather than building a wrong
design. ``flow/check_ioring.py`` checks the edge clocks and dividers of the
routed design.

Start of the edge clocks
~~~~~~~~~~~~~~~~~~~~~~~~

The reset controller starts each group of edge clocks with the same sequence,
counted in reference cycles. The edge clock is stopped and the divider and
the x2 registers are held in reset (``tx_ddr_rst``, ``rx_ddr_rst``). The
reset is released in cycle 4 while the edge clock is still stopped, the edge
clock is started in cycle 8, and the clock is declared ready in cycle 12. The
divided clock therefore starts in phase with the edge clock, and no clock
edge meets the release of the x2 register resets. nextpnr still reports the
paths from ``rx_ddr_rst`` into the IDDRX2F reset pins as cross-domain paths,
up to 6.60 ns in variant A and 9.26 ns in variant B in run 6, which is longer
than the 8 ns link period. They need no bound, because the release never
meets a running edge clock.

The receive sequence runs once after RESET_N, whether or not the bridge is
sending clocks, and one stop signal serves all three links. It is not
repeated after a link loss. A link clock that stops and restarts drives its
divider from whatever edges arrive, and the receiver's word alignment absorbs
any phase of the divided clock. The transmit sequence runs after RESET_N and
again after each lock loss of PLL 1, and it waits for the lock filter.

Resets
------

Every domain except the reference domain has two resets, both asserted
asynchronously and released through a two-stage synchronizer on the domain's
clock (``rp_reset_sync``, and a chain of the same kind inside
``rp_link_rx`` for the link reset). The hard reset (``*_hard_rst``) follows RESET_N
only and clears the state that a domain reset must keep, such as the
pointers of the asynchronous buffers and the sequence numbers that the
transmit domain keeps for each link. The domain reset (``*_rst``) clears the
rest and also has the causes below. Every cause is registered in the reset
controller, so no glitch of the decoding logic reaches a reset. The core
and register domains are the exceptions to the asynchronous assertion: their
domain resets assert on an edge of their own clock, as described under
`Core side`_. The effect of
a reset of each domain alone is given in the Specification, section Resets,
and what you see at the ports in the Interface, section Ports during and
after a reset.

==========  =====================  =========================================  ==============================
Domain      Reset signals          Asserted by                                Released when
==========  =====================  =========================================  ==============================
reference   ``ref_rst``            RESET_N                                    2 or 3 reference cycles
                                                                              after RESET_N rises
link ``l``  ``rx_hard_rst[l]``,    hard: RESET_N. Domain: every loss of the   hard: receive edge clocks
            ``rx_rst`` in          link (clock stop, framing fault),          ready. Domain: ingest buffer
            ``rp_link_rx``         CONTROL[8+l], every core reset             emptied, 64 core cycles
                                                                              passed, link clock running
                                                                              and sequence numbers restored
transmit    ``tx_hard_rst``,       hard: RESET_N. Domain: PLL 1 lock loss,    transmit edge clock ready
            ``tx_rst``             RESET[1]. The output word also has a
                                   clear of its own (`Transmit side`_)
core        ``core_hard_rst``,     hard: RESET_N. Domain: PLL 2 lock loss,    PLL 2 lock steady and the
            ``core_rst``           RESET[0], every transmit reset             transmit domain released
register    ``reg_hard_rst``,      hard: RESET_N. Domain: PLL 1 lock loss,    PLL 1 lock steady
            ``reg_rst``            RESET[2]
==========  =====================  =========================================  ==============================

A RESET word is stretched to 16 register cycles (0.32 us) in the register
domain and then released through the synchronizer of the target domain. The
stretcher runs on the hard register reset, so a register soft reset times
itself out. The link reset is requested from the core domain
(``rx_reset_req``) and released on the link clock, so a link whose clock has
stopped stays in reset until its clock runs again.

Release order after RESET_N
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both PLLs already locked, the domains leave reset in this order:

#. The reference domain, 2 or 3 reference cycles after RESET_N rises.
#. The receive edge clocks, 12 reference cycles later (0.5 us). Each link's
   hard reset is then released on its link clock, once that clock runs.
#. The register domain, once PLL 1 has held lock for 1,024 reference cycles
   (41 us).
#. The transmit domain, about 12 reference cycles after that, when its edge
   clock sequence ends.
#. The core domain, once PLL 2 has held lock for 1,024 reference cycles and
   the transmit domain has been released.
#. Each link domain, after the core has restored the link's sequence number
   from the transmit domain and held the link for 64 core cycles. The link
   then trains.

A PLL that locks later moves its domains, and the ones behind them, later by
the same time. The core is never released before the transmit domain, because
a transmit reset is also a core reset.

Lock handling
~~~~~~~~~~~~~

Each LOCK output is synchronized to ``ref_clk`` and filtered by
``rp_lock_filter``: the lock counts as steady after 1,024 consecutive
reference cycles high, and any low sample clears it at once. A loss of lock
does this:

==============  ========================================================
Lock lost       Effect
==============  ========================================================
PLL 1           stops the transmit edge clock, resets the transmit
                divider and ODDRX2F, clears the framer's output word,
                and resets the transmit, core and register domains,
                which lose all three links
PLL 2           resets the core domain, which loses all three links
==============  ========================================================

The hard resets are not asserted again, so the state that only RESET_N
clears survives a lock loss. A lock loss of PLL 2 reaches the core reset
through its synchronizer only (`Core side`_). When the lock is steady again, the domains are
released in the order above. IRQ_STATUS[5] is set by either loss. The
filtered locks read in PORT_STATUS[1:0] and light LED 3.

Core side
~~~~~~~~~

The core keeps state through a core reset that flops cleared by that reset
write: the result buffer's write pointer, the splitter and collation RAMs,
the histogram counts, the counters and the interrupt events. A clear that
lands inside the setup window of a write edge could leave such state torn,
for example a write pointer with some bits stepped, or a splitter codeword
written to a node whose address was half cleared. Both core resets are
therefore asserted on a core clock edge, and the flops that steer kept state
take them as synchronous clears.

``u_core_hard_sync`` and ``u_core_sync`` (``rp_edge_reset_sync``) take the
hard cause and the core cause through a flop named ``meta`` and assert and
release ``core_hard_rst`` and ``core_rst`` on the second core edge after the
cause changes. ``core_rst`` also takes the first stage of the hard reset, so
it never asserts later than ``core_hard_rst``. RESET_N sets both at once, two
reference cycles after ``core_hard_cause`` rises (``core_board_wait``), which
only acts if the core clock has not done so already, that is while it is
stopped. A lock loss of PLL 2 has no such path. If the core clock stops, no
state changes until it runs again, and the reset then asserts on its second
edge and holds until the lock has been steady for 1,024 reference cycles. If
it keeps running out of lock, the reset asserts on its edges as for a soft
reset, and only the clock's own irregular edges can disturb kept state.

The register reset ``reg_rst`` is built the same way (``u_reg_sync``), with
its own ``reg_board_wait`` for RESET_N. A lock loss of PLL 1, which makes
``reg_clk``, would otherwise clear the QSPI decode between two register
edges and could tear SCRATCH, IRQ_ENABLE, IRQ_STATUS, the event requests and
the soft-reset stretchers, which only the hard reset clears.

==========================================  ===================================  ==========================
Flops that steer kept state                 Kept state                           Reset
==========================================  ===================================  ==========================
``u_merge``: ``out_count``, ``out_head``,   result buffer write pointer and      ``core_rst``, synchronous
``out_entry``                               words
``u_link_tx``: ``res_full``,                result buffer write pointer, loss    ``core_rst`` or
``write_open``, ``restore_state`` and the   reports, restored numbers            ``core_hard_rst``,
restore flags                                                                    synchronous
``u_merge``: ``count_valid``,               histogram counts, ERROR_ROWS         ``core_hard_rst``,
``count_bank``, ``count_range``,                                                 synchronous
``error_row``
``u_histogram``: stages 1 to 6, the error   histogram counts                     ``core_hard_rst``,
report and the injection flags                                                   synchronous
``u_histogram``: ``clear_busy``,            histogram counts                     ``core_rst``, synchronous
``sweep_active``, ``sweep_addr``,
``read_pending``
``u_core_regs`` request sequencer,          splitter and collation RAMs,         ``core_rst``, synchronous
``spl_we``, ``spl_bank``, ``spl_node``,     schemas, claims, parity injection,
``col_we``, ``col_addr``, ``col_word``,     INJECT, broken-load marks
``commit``, ``link_release``,
``hist_clear``, ``link_soft_rst``
``u_core_regs``: ``rows_q``, ``lost_q``,    ROWS, LOSSES, ECC counters,          ``core_rst``, synchronous
``corrected_q``, ``fatal_q``,               IRQ_STATUS
``fatal_addr_q``
``u_core_regs``: ``error_q``,               counters, REFUSED, IRQ_STATUS        ``core_hard_rst``,
``corrected_sum``, ``fatal_sum``,                                                synchronous
``fatal_seen``, ``fatal_pick``,
``refuse_q``, ``clear_counters``,
``irq_low``
``u_merge``: ``inject_taken``,              PARITY_INJECT, parity counters       ``core_rst``, synchronous
``order_inject_done``, ``order_error``,
``order_error_addr``, ``parity_core_req``
==========================================  ===================================  ==========================

The merge counts a result in the edge that writes it to the result buffer,
and only the hard reset clears the count on its way to the histogram and the
counters, so a result in the buffer is counted whatever core or transmit
reset follows. LOSSES and IRQ_STATUS[2:0] both take ``lost_q``, which the
core reset holds clear, so the losses that a core reset causes raise
neither.

Transmit side
~~~~~~~~~~~~~

The result link has six reset nets. ``tx_eclk_stop`` and ``tx_ddr_rst``
come from the edge clock sequence on ``ref_clk``, and the other four are
released on ``tx_clk``. The framer's own reset (``tx_sync_rst``) is
synchronous, because its flops steer the kept numbers and the read pointer,
which must keep their values through a transmit reset, so it needs transmit
edges to land. A lock loss of PLL 1 stops the edge clock first and raises
``tx_ddr_rst`` one reference cycle later, and ``tx_ddr_rst`` clears the output
word and the CRC flags through ``tx_stop_rst``. That clear is asynchronous,
but it lands a reference cycle (40 ns) after the stop, with no transmit edge
near, so it never tears the commit of the kept numbers that the CRC flags
enable. Nothing that was in flight
when the clock stopped is sent or committed after it starts again. RESET_N
raises both nets at once, because its hard reset clears the kept numbers.

=================  ====================================  ==============================  ==============================
Net                Registers                             Asserted                        Released
=================  ====================================  ==============================  ==============================
``tx_eclk_stop``   ECLKSYNCB ``u_tx_eclk_sync``, which   from a ``ref_clk`` flop, at     in step 8 of the start
                   stops ``tx_eclk`` and ``tx_clk``      once by RESET_N, otherwise on   sequence, on ``ref_clk``
                                                         the reference edge after the
                                                         lock filter drops
``tx_ddr_rst``     CLKDIVF ``u_tx_clk_div``, the nine    from a ``ref_clk`` flop, at     in step 4, on ``ref_clk``,
                   ODDRX2F, ``tx_stop_chain`` in         once by RESET_N, otherwise on   with the edge clock stopped
                   ``rp_link_tx``                        the reference edge after
                                                         ``tx_eclk_stop``
``tx_stop_rst``    ``line``, ``crc_out``, ``crc_line``,  asynchronously by               after the third ``tx_clk``
                   ``crc_sent`` and the block-end flags  ``tx_ddr_rst``, with no         edge once the edge clock
                                                         transmit edge                   runs
``tx_hard_rst``    ``kept_seq``, ``kept_bank``, the      asynchronously by               after the second ``tx_clk``
                   read pointer, the copy of the write   ``tx_hard_cause``, a            edge once the transmit edge
                   pointer, the synchronizers of the     ``ref_clk`` flop that only      clock is declared ready
                   core side's state, and it sets        RESET_N sets
                   ``tx_rst_chain``
``tx_rst``         the input of ``tx_rst_chain``         asynchronously by the           after the second ``tx_clk``
                                                         transmit cause (flops on        edge once the cause clears
                                                         ``ref_clk`` and ``reg_clk``)
``tx_sync_rst``    the framer, ``crc``, ``out_word``,    synchronously, on the second    on the second ``tx_clk`` edge
                   ``line``, ``crc_out``, ``crc_line``,  ``tx_clk`` edge after           after ``tx_rst`` falls
                   the result count and the flush        ``tx_rst`` rises, or at once
                   state, and an edge later it reloads   with ``tx_hard_rst``
                   the working copy of the kept
                   numbers
=================  ====================================  ==============================  ==============================

``tx_sync_rst`` leaves ``crc_sent`` and ``end_sent`` alone. A CRC word that
the serializer has taken goes out whole while the clock runs, so a block that
ends with it must still be committed. The core side of ``rp_link_tx`` has
``core_hard_rst`` and ``core_rst`` as described under Resets above.

Each cause asserts these nets as follows. The lock loss times are counted in
reference edges from the fall of PLL 1's LOCK output: its synchronizer takes
two edges, the filter drops on the third, and the stop comes on the fourth.

===============  =======================  ===============  =====================  =========================
Cause            ``tx_eclk_stop``,        ``tx_hard_rst``  ``tx_rst``             ``tx_sync_rst``
                 ``tx_ddr_rst``,
                 ``tx_stop_rst``
===============  =======================  ===============  =====================  =========================
RESET_N          at once                  at once          at once                at once, the chain is set
                                                                                  by ``tx_hard_rst``
PLL 1 lock loss  ``tx_eclk_stop`` on the  no               on the fifth           on the second transmit
                 fourth reference edge,                    reference edge         edge after the restart
                 the others on the fifth
PLL 2 lock loss  no                       no               no                     no
RESET[1]         no                       no               for the 16 register    on the second transmit
                                                           cycles of the stretch  edge after ``tx_rst``
RESET[0]         no                       no               no                     no
===============  =======================  ===============  =====================  =========================

A lock loss of PLL 2 and a core soft reset leave the transmit side running.
The core reset that they cause makes the framer flush the result buffer: it
stops reading, waits for the commit of the block that holds the last result
it read, moves its read pointer to the write pointer, reloads its working
copy of the numbers and answers, and the core side then takes the kept
numbers and queues a loss report for each link.

A block is committed, which copies the working numbers into ``kept_seq`` and
``kept_bank``, on the transmit edge after the one on which the serializer
takes the CRC word of the block's parity frame at position 7. The working
copy takes the number of each result a cycle after the result leaves
``word_c``, and the high part of the number a cycle later, so the commit
holds exactly the block's results and none of the next block's. This is
where the CRC word has
been on the pins for two of its four bit times, because an ODDRX2F drives a
word in the four bit times that start half a transmit cycle after it takes
the word (simulation models of ``tb/ecp5``).

Order of events at a stop
~~~~~~~~~~~~~~~~~~~~~~~~~

A lock loss of PLL 1 runs as follows. RESET_N is the same, except that every
reset asserts at once and ``tx_hard_rst`` also clears the kept numbers, so
no loss report follows.

#. ``tx_eclk_stop`` rises. ECLKSYNCB stops ``tx_eclk`` on its next low
   phase, so ``tx_clk`` and ``tx_ck`` stop within one edge clock cycle.
#. One reference cycle later ``tx_ddr_rst`` rises. It holds the divider in
   reset, resets the ODDRX2F, so ``tx_d`` and ``tx_ck`` go low, and sets
   ``tx_stop_chain``, which clears ``line`` and the CRC flags with no
   transmit edge near. The transmit cause rises on the same edge and
   ``tx_rst`` asserts. ``tx_rst_chain`` cannot take it while the clock is
   stopped.
#. When the lock is steady again, ``tx_ddr_rst`` falls in step 4 and the
   edge clock starts in step 8.
#. On the first two transmit edges the framer runs from its old state, but
   ``tx_stop_rst`` holds ``line`` at zero, so the serializer takes only zeros,
   and holds the CRC and block-end flags low, so no block is committed. A pop in these two
   edges moves the read pointer, and a result word in the pipeline moves the
   working copy. Neither matters, because the core restore that follows
   flushes the buffer and the working copy is reloaded from the kept numbers.
#. The second edge sets ``tx_sync_rst``, and on the third edge both resets
   act. From the fourth edge ``tx_sync_rst`` alone holds the framer, until
   two transmit edges after ``tx_rst`` falls. The framer's first edge out of
   reset is the 30th after the start, and it sends training frames.

Where the stop lands decides whether the block counts. A stop in any frame
but the parity frame at position 7 cuts a block that is not committed, and
its rows are replayed. In the parity frame at position 7:

==============================================  ================================================
Stop                                            Outcome
==============================================  ================================================
the CRC word is in ``out_word`` or ``line``     it is never sent, the block is not committed,
(``crc_out`` or ``crc_line`` high)              and the loss reports cover its rows
the serializer has taken the CRC word, and the  ``crc_sent`` is cleared a reference cycle later,
commit edge has not come                        the CRC word is cut in the serializer, and the
                                                block is not committed
the commit edge has passed                      the block is committed, and the CRC word is
                                                still on the pins for about 4 ns
a header or payload word is in flight           the parity frame is cut and the block is not
                                                committed
==============================================  ================================================

The third row is a window that no transmit edge can close, because the stop
is asynchronous to ``tx_clk``. In the simulation models the CRC word's last
bit time starts 2 ns after the commit edge and is sampled by the
testbench's receiver 1 ns later, so a stop in these 3 ns of every block cuts
the parity frame of a committed block. The bridge then has every data frame
of the block, and only the group 1 parity is missing, so no result is lost
unless a bit error hit the same block.

A transmit soft reset runs with the clock. ``tx_sync_rst`` lands on the
second transmit edge after ``tx_rst`` and zeros ``line`` from that edge. A
CRC word that is still in ``out_word`` or ``line`` is dropped with its frame,
and one that the serializer has already taken goes out whole and is
committed an edge later, because ``crc_sent`` is not on ``tx_sync_rst``.

A stop during a flush resets the flush state with ``tx_sync_rst``, which
also clears the flags of results read and not committed, because the working
copy is reloaded. The core reset that the stop causes starts a new restore
after the release, which finds nothing read and loads at once.

Clock crossings
---------------

Every transfer between the domains, with its synchronizer and its routed
bound, is listed in the section Clock crossings of ``doc/crossings.rst``. The
resets above add only asynchronous assertions with a synchronized release, so
their paths into the reset synchronizers need no bound.

What was checked
----------------

``make ioring`` (I/O ring sources of commit ``5f72664``) placed and routed the
I/O ring with the reset controller and passed its checks: all clocks met
their targets, no hold violation was reported, and the edge clocks and
dividers were as planned. The start sequences, the soft resets, a reset of
each domain alone and the loss of lock of each PLL are run by the top-level
testbench (cases ``resets_a``, ``resets_b`` and ``lock_a`` in
``runs/sim/README.md``) with simulation models of the ECP5 primitives, not
with the silicon behaviour of ECLKSYNCB, CLKDIVF and EHXPLLL. The PLL
settings were not run through the vendor's tools.

The transmitter's unit testbench (``make sim-link``) stops the transmit
clock and raises ``tx_ddr_rst`` a reference cycle later, as a lock loss of
PLL 1 does, after each of the
30 words of a data frame, once with the clock stopped high and once low. It
requires zeros from the restart to the framer's release and kept numbers that
match the frames it received whole, counting a frame only if an edge followed
the one that took its CRC word. The zeros after RESET_N at the pins are
checked by ``make sim-reset-edge-tx-zero``. No test places a stop in the
last bit times of a CRC word at the pins, so the 3 ns window above is derived
from the models, not run.
