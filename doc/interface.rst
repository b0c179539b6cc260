Interface
=========

The device has three inbound LVDS links, one outbound LVDS link, a QSPI
register port, a board reset input, an interrupt output and four status LEDs.
The link formats and the behaviour behind the registers are defined in the
Specification, and the timing of every port is budgeted in the Timing budget.
This document gives what you see at the pins and registers.

Pins
----

The links use banks 2, 3, 6 and 7 on the left and right sides at 2.5 V, and
everything else uses banks 0 and 1 on the top at 3.3 V. Bank 8 is used for
configuration only. The pin plan is kept in ``flow/pinplan.csv``, and
``flow/pinplan.py`` writes the pin section of ``flow/rp_pins.lpf`` from it.

Each inbound link has eight data pairs and a forwarded clock pair on a PCLK
pin of its bank. The outbound data pairs are true LVDS outputs (A/B pairs) in
bank 2. Its forwarded clock is on the first A/B pair of bank 3, next to bank 2,
because the transmit edge clock reaches edge clock 0 of both banks through the
right edge clock bridge. The LVDS inputs are terminated on chip with
``DIFFRESISTOR=100``. The outbound pairs are terminated at the bridge's
receiver. The IRQ_N pin is open drain and needs a pull-up on the board.

==============  ============  ====  ========  ======  ======================  ==================
Port            Pins (P / N)  Bank  Standard  Dir     Clock                   Termination, drive
==============  ============  ====  ========  ======  ======================  ==================
``clk_ref_25``  A19           1     LVCMOS33  in      PLL reference           none
``reset_n``     C16           1     LVCMOS33  in      asynchronous            none
``qspi_sck``    A18           1     LVCMOS33  in      reg_clk                 none
``qspi_cs_n``   B19           1     LVCMOS33  in      reg_clk                 none
``qspi_io[0]``  A17           1     LVCMOS33  in/out  reg_clk                 8 mA
``qspi_io[1]``  B18           1     LVCMOS33  in/out  reg_clk                 8 mA
``qspi_io[2]``  B17           1     LVCMOS33  in/out  reg_clk                 8 mA
``qspi_io[3]``  C17           1     LVCMOS33  in/out  reg_clk                 8 mA
``irq_n``       D16           1     LVCMOS33  out     reg_clk                 open drain, 8 mA
``led[0]``      B9            0     LVCMOS33  out     core_clk                8 mA
``led[1]``      C10           0     LVCMOS33  out     core_clk                8 mA
``led[2]``      D10           0     LVCMOS33  out     core_clk                8 mA
``led[3]``      E10           0     LVCMOS33  out     reg_clk                 8 mA
``rx0_ck``      F2 / E2       7     LVDS      in      forwarded clock         100 ohm on chip
``rx0_d[0]``    F4 / E3       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[1]``    E5 / F5       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[2]``    A2 / B1       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[3]``    C1 / D1       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[4]``    D2 / E1       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[5]``    H4 / G5       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[6]``    H5 / H3       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx0_d[7]``    G3 / F3       7     LVDS      in      ``rx0_ck``, both edges  100 ohm on chip
``rx1_ck``      H2 / G1       6     LVDS      in      forwarded clock         100 ohm on chip
``rx1_d[0]``    G2 / F1       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[1]``    J4 / J5       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[2]``    J3 / K3       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[3]``    K2 / J1       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[4]``    H1 / K1       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[5]``    L4 / L5       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[6]``    M4 / N5       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx1_d[7]``    N4 / P5       6     LVDS      in      ``rx1_ck``, both edges  100 ohm on chip
``rx2_ck``      L19 / M19     3     LVDS      in      forwarded clock         100 ohm on chip
``rx2_d[0]``    L16 / L17     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[1]``    L18 / M18     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[2]``    N16 / M17     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[3]``    N18 / P17     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[4]``    R16 / R17     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[5]``    N19 / N20     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[6]``    P19 / P18     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``rx2_d[7]``    P20 / R20     3     LVDS      in      ``rx2_ck``, both edges  100 ohm on chip
``tx_ck``       L20 / M20     3     LVDS      out     forwarded clock         at the bridge
``tx_d[0]``     D18 / E17     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[1]``     F17 / G18     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[2]``     H18 / H17     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[3]``     K16 / K17     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[4]``     C20 / D19     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[5]``     E20 / F19     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[6]``     G19 / H20     2     LVDS      out     ``tx_ck``, both edges   at the bridge
``tx_d[7]``     J19 / K19     2     LVDS      out     ``tx_ck``, both edges   at the bridge
==============  ============  ====  ========  ======  ======================  ==================

The forwarded clocks run at 250 MHz and each data pair carries 500 Mb/s. The
clock column names the clock that samples or drives each pin: ``reg_clk`` is
the 50 MHz register domain, ``core_clk`` the 90 MHz core and the PLL reference
is the 25 MHz board oscillator. RESET_N is asserted asynchronously and released
through a synchronizer on the reference clock. LEDs 0 to 2 are driven high
while link 0 to 2 is aligned and framed, and LED 3 while both PLLs have held
lock for 1,024 reference cycles.

Register port
-------------

The host port is QSPI at 3.3 V: SCK, CS_N and IO0 to IO3. SCK runs at up to
12.5 MHz with high and low times of at least 40 ns. The port samples SCK in
the 50 MHz register domain, so it has no clock domain of its own. CS_N must
fall at least 40 ns before the first rising edge of SCK. Between transactions
it must stay high for at least 40 ns after a write and 100 ns after a read, so
that the port sees every edge of it and has released IO.

Transactions
~~~~~~~~~~~~

A transaction starts when CS_N falls and ends when it rises. SCK idles low.
Every phase uses all four IO lines, most significant nibble first, IO3
carrying the most significant bit of each nibble. The host changes IO on the
falling edge of SCK and the port samples it on the rising edge.

=========  =========  =====================================================
Phase      SCK edges  Content
=========  =========  =====================================================
command    2          ``0x02`` write or ``0x0B`` read
address    6          24-bit word address
dummy      8          read only; the port turns IO around in this phase
data       8 a word   32-bit words, the address rising by one per word
=========  =========  =====================================================

A write takes effect for each complete word. A partial word at the end of a
transaction is discarded. On a read, the port drives each nibble after the
falling edge of SCK that ends the previous nibble, and the host samples it on
the next falling edge. The port releases IO within 100 ns of CS_N rising.
Any other command is ignored until CS_N rises.

The port fetches the words of a read one word ahead. A word in the register
domain is ready at once. A word in the core domain travels through the loader
queue and is answered in about 0.2 us, and the port gives it 8 SCK periods
(640 ns at 12.5 MHz). A word that is not answered in time, or that the queue
cannot take, is sent as ``0xFFFFFFFF`` and sets PORT_STATUS[8]. A core-domain
write that the queue cannot take is discarded and also sets PORT_STATUS[8].
The queue is closed while the core domain is in reset and until it has been
opened again after the reset (PORT_STATUS[2] reads 1 for that whole time).
It holds 16 words, which never fill at 12.5 MHz because the core takes a word
in at most four core cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Registers below ``0x000100`` are in the register
domain. The others are in the core domain and are reached through the loader
queue. Reads of unmapped or write-only addresses return zero. Writes to
read-only or unmapped addresses are ignored and are not counted as refused.
The reset column gives the value after configuration. RESET_N restores it for
every register, but not for the splitters, the collation table and the
histogram counts (see `What each reset clears`_).

==========  ===============  ======  ==========  ==============================================
Address     Name             Access  Reset       Fields
==========  ===============  ======  ==========  ==============================================
0x000000    ID               RO      see fields  [31:16] ``0x5250``, [15:8] version 6
                                                 (1 release 1.0, 2 releases 1.1
                                                 and 1.2, 3 release 1.3), [7:0]
                                                 ``0x0A`` (A) or ``0x0B`` (B)
0x000001    RESET            WO      0           [0] core, [1] transmit, [2] register;
                                                 writing 1 resets that domain
0x000002    PORT_STATUS      RO      0           [0] core PLL locked, [1] transmit PLL
                                                 locked, [2] core in reset or loader queue
                                                 not yet open, [3] transmit in reset, [8]
                                                 dropped access (sticky, cleared by
                                                 writing 1)
0x000003    IRQ_ENABLE       RW      0           one bit a source, as in IRQ_STATUS
0x000004    IRQ_STATUS       RW1C    0           [2:0] loss on link 0 to 2, [3] refused
                                                 write, [4] uncorrectable splitter error,
                                                 [5] PLL lock lost, [6] block RAM parity
                                                 error
0x000005    SCRATCH          RW      0           32 bits
0x000100    CONTROL          WO      0           [0] commit bank 0, [1] commit bank 1,
                                                 [4:2] release link 0 to 2, [6:5] clear
                                                 histogram and its error bit of bank 0, 1,
                                                 [7] clear counters, the refused bit,
                                                 PARITY_LAST and PARITY_STATUS[4:0],
                                                 [10:8] soft reset of link 0 to 2
0x000101    BANK_STATUS      RO      0x00000003  [1:0] bank free, [3:2] bank open for
                                                 loading, [9:4] claim of links 0 to 2, two
                                                 bits each (0 none, 2 bank 0, 3 bank 1),
                                                 [12:10] valid of links 0 to 2, [16]
                                                 refused (sticky), [18:17] load of bank
                                                 0, 1 broken
0x000102    LINK_STATUS      RO      0           [2:0] up, [5:3] dispatching, [8:6] xoff,
                                                 [11:9] loss pending. Dispatching is set
                                                 from the release of the link's receiver
                                                 after a reset or a loss until its next
                                                 loss, whether or not the link is framed
0x000103    INJECT           RW      0           [6:0] bit A, [7] enable A, [14:8] bit B,
                                                 [15] enable B, [17:16] codeword; applied
                                                 to the next splitter stored, then cleared.
                                                 A bit named as both A and B is flipped
                                                 once. Bits 72 to 127, and codewords 2 and
                                                 3 in B, flip nothing
0x000104    PARITY_INJECT    RW      0           [6:0] bit, [12:8] RAM code; applied to
                                                 the next word written to that RAM, then
                                                 cleared
0x000105    PARITY_STATUS    RO      0           [2:0] ingest buffer of link 0 to 2
                                                 failed, [3] dispatch-order FIFO failed,
                                                 [4] result buffer failed, [9:8]
                                                 histogram error of bank 0, 1
0x000106    PARITY_LAST      RO      0           [15:0] address, [20:16] RAM code, [31]
                                                 set once an error has been recorded
0x000110    ROWS_0..2        RO      0           data rows dispatched on link 0 to 2, error
                                                 rows and replayed rows included, control
                                                 rows not (3 words)
0x000113    ERROR_ROWS       RO      0           results with the error flag
0x000114    ECC_CORRECTED    RO      0           search steps with a corrected codeword
0x000115    ECC_FATAL        RO      0           search steps with an uncorrectable one
0x000116    ECC_FATAL_ADDR   RO      0           [8:0] node, [9] bank of the last one
0x000117    LOSSES_0..2      RO      0           loss events of link 0 to 2 (3 words)
0x00011A    REFUSED          RO      0           refused writes
0x000120    PARITY_COUNT     RO      0           parity errors, 7 words: collation table
                                                 (all lanes), ingest buffer of link 0 to
                                                 2, dispatch-order FIFO, result buffer,
                                                 histogram
0x000200    SCHEMA           RW      0           bank ``b`` at ``0x000200 + 0x20*b``;
                                                 see below
0x010000    SPLITTER         WO      0           bank ``b``, sorted index ``i``, word ``w``
                                                 at ``0x010000 + 0x1000*b +
                                                 (KEY_BYTES/4)*i + w``
0x020000    COLLATION        WO      ``x + 1``   entry ``e`` at ``0x020000 + e``, weight in
                                                 [15:0]
0x030000    HISTOGRAM        RO      0           bank ``b``, range ``r`` at
                                                 ``0x030000 + 0x200*b + r``
==========  ===============  ======  ==========  ==============================================

Counters are 32 bits and wrap. Histogram counts saturate at ``0xFFFFFFFF``.
IRQ_N is driven low one register cycle after a bit is set in both IRQ_STATUS
and IRQ_ENABLE, and is released when no such bit remains. PORT_STATUS[1:0]
rise only after the PLL's lock has been steady for 1,024 reference cycles.

Schema words, at offset ``n`` in the bank's block:

======  ==================================================================
``n``   Fields
======  ==================================================================
0       [4:0] column count, [11:8] key column count
1       types of columns 0 to 7, four bits each, column 0 in [3:0]
2       types of columns 8 to 15
8+k     key column ``k``: [3:0] column index, [4] descending, [5] nullable,
        [6] nulls last, [11:8] collation
======  ==================================================================

Splitter word ``w`` holds key bytes ``4w`` to ``4w+3``, with byte ``4w`` in
bits [31:24]. A splitter is stored when its last word, ``w = KEY_BYTES/4 - 1``,
is written.

Regions
~~~~~~~

==========  ===========================  =====================================
Region      A read returns               A write
==========  ===========================  =====================================
RESET       0                            resets the domains whose bits are 1
CONTROL     0                            pulses the actions whose bits are 1
SCHEMA      the stored fields of the     is checked against the bank as a
            schema table, with every     loader write, but offsets 3 to 7
            other bit 0, or 0 at         and from ``8 + KEY_COLS`` on are
            offsets 3 to 7 and from      ignored
            ``8 + KEY_COLS`` on
SPLITTER    0                            is held in the loader, and the last
                                         word of a splitter is checked against
                                         the bank (index 511 is ignored)
COLLATION   0                            is checked as a collation write, and
                                         a weight of zero is refused
HISTOGRAM   the count                    is ignored
==========  ===========================  =====================================

A refused write raises REFUSED, sets BANK_STATUS[16] and IRQ_STATUS[3], and
writes nothing. A histogram clear of a bank that is not free is refused in the
same way, once for each bank named, and so is a commit of a bank whose load is
broken (BANK_STATUS[18:17]). A refused commit leaves the bank open or
closed, as it was.

Parity registers
~~~~~~~~~~~~~~~~

PARITY_INJECT reads back its bit in [6:0] and its RAM code in [12:8], with
the other bits zero, until the RAM named takes the injection, and reads zero
from then on. A write whose code names no RAM of the image, or whose bit lies
beyond that RAM's word as the Specification numbers it under Block RAM
parity, is stored as zero and injects nothing. A new write replaces an
injection that has not been taken.

The seven PARITY_COUNT words count the collation table of every lane
(``0x000120``), the ingest buffers of links 0 to 2 (``0x000121`` to
``0x000123``), the dispatch-order FIFO (``0x000124``), the result buffer
(``0x000125``) and both histogram banks (``0x000126``). PARITY_LAST gives a
collation error the code of its lane (16 + ``n``), never code 1. When several
RAMs or lanes report an error in one core cycle, each error is counted and
PARITY_LAST keeps the one with the lowest code.

A failed bit in PARITY_STATUS[4:0] is set by an error at the same address as
the previous error of the same queue. For an ingest buffer the address is the
unit, and at least one of the two words must be bad both times, because the
even and the odd words are in different EBRs. After CONTROL[7] the next error
of a queue has no previous error. Every parity error sets IRQ_STATUS[6].

A bank's load is marked broken (BANK_STATUS[18:17]) when a core reset starts
while the bank is open for loading, or when a core-domain write is dropped
(PORT_STATUS[8]) while it is open. A dropped read marks nothing.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

=========================================  ====================================
State                                      Cleared by
=========================================  ====================================
SCRATCH, IRQ_ENABLE, IRQ_STATUS,           RESET_N only
PORT_STATUS[8]
SCHEMA                                     RESET_N only
link claims (BANK_STATUS[9:4])             RESET_N, and a link's release bit
                                           while its valid flag is clear. The
                                           restore after a core or transmit
                                           reset sets each claim to the bank of
                                           the link's report
counters, REFUSED, BANK_STATUS[16],        RESET_N and CONTROL[7]
ECC_FATAL_ADDR, PARITY_COUNT,
PARITY_LAST, PARITY_STATUS[4:0]
PARITY_STATUS[9:8]                         RESET_N, and CONTROL[6:5] for the
                                           bank cleared
BANK_STATUS[18:17]                         RESET_N, and an accepted write of
                                           the bank's schema word 0
PARITY_INJECT                              RESET_N, and the write that applies
                                           it
INJECT                                     RESET_N, and the splitter store that
                                           applies it
valid flags, in-flight counters, open      RESET_N and every core or transmit
for loading (BANK_STATUS[3:2])             reset, and a valid flag also by a
                                           loss of its link
splitters, collation table, histogram      configuration only, and CONTROL[6:5]
counts                                     clears a free bank's counts
=========================================  ====================================

A reset of the register domain alone clears only the QSPI transaction in
progress and the loader queue.

Concurrent requests
-------------------

The host reaches the core through one queue, which runs its requests in order
one at a time, so two host requests never meet. They meet the traffic and the
resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A loader write and a search on one bank
     - They never meet. A splitter or schema write is accepted only while its
       bank is free, open for loading or broken, and a batch-start row naming
       a bank open for loading or broken is held at the head of its link until
       the bank is committed. A bank is free when no link claims it, no row of
       it is in flight, 2,047 core cycles (22.7 us) have passed since its last
       result entered the result buffer, and no link holds both banks for a
       replay (next row). A write to any other bank is refused. A broken bank
       takes writes whatever claims it, because its contents are lost
       already, and stays broken until you write its schema word 0.
   * - A loader write and a replay after a loss or a core or transmit reset
     - The write is refused if the replay can reach its bank. From a reset
       to the restore of the sequence numbers, a bank that had rows in flight
       or results less than 2,047 core cycles old is not free. At the restore
       each link's claim moves to the bank of its report. A link whose last
       batch-start from the host lies at or after its restored first lost
       number, or, at a loss, is followed by no data row, holds both banks
       until it has taken that batch-start again or numbered a later row, so
       neither bank is free until then. Releasing the link ends its hold, so
       release a lost link that does not come back. The
       bridge's leading batch-start after a report does not count. Any number
       of batch-starts may follow one another.
   * - A collation write during traffic
     - Accepted only in a cycle in which no link claims a bank, neither bank
       has rows in flight or recent results, no link holds the banks for a
       replay and no batch-start is granted. Otherwise it is
       refused. Claims last past the end of a batch, so after the first
       batch-start a collation write is refused until every claim has been
       released. Rows of a link without a claim may be in the lanes, but they
       are error rows and do not read the collation table.
   * - A batch-start racing a loader write to its bank
     - In the cycle of the check the batch-start is held, and the write is
       decided on the claims of that cycle. A batch-start granted a cycle
       earlier claims the bank, so the write is refused. A write accepted a cycle earlier opens the bank, so the
       batch-start is held and its link stalls until the commit. It is granted
       no earlier than the cycle after the commit.
   * - A histogram read during counting
     - The read waits for a cycle in which the merge reports no count. It
       returns the count of its range including every count that entered the
       pipeline before it and none after it. If it waits past the port's
       deadline, the word reads ``0xFFFFFFFF`` and sets PORT_STATUS[8], and
       you repeat the read.
   * - A histogram read or a count during a clear
     - A clear sweeps the bank's 512 counts one a core cycle, starting once no
       count of the bank is left in the pipeline (about 5.7 us in all). A read
       of that bank during the sweep returns the old count of a range not yet
       swept, and a count of that bank during the sweep is dropped. Read a
       cleared bank no sooner than 6 us after the CONTROL word.
   * - Rows of two or three links ready in one cycle
     - One row start, control rows included, is granted a cycle, in round
       robin from the link after the one granted last. The order between links
       is free. Results of one link always leave in the order of its rows.
   * - A loss report and queued results
     - The report goes at the start of the next result frame's payload, ahead
       of the results already queued, with the reports of several links in
       link order. Results of rows before the first lost number can follow it
       in the same or later frames. No result of a row at or after the first
       lost number is sent before the replay. A second loss of the link before
       it resumes replaces its pending report and raises the report's event
       count.
   * - IRQ_STATUS or PORT_STATUS[8] cleared as a new event arrives
     - The event wins and the bit stays set.
   * - A PARITY_INJECT write as its RAM takes the old injection
     - The old injection is used once, and the register holds the new value
       after the write. If the new value names the same RAM, that RAM's
       answer for the old word can clear it, so read the register back after
       the write. It reads zero once an injection has been used.
   * - CONTROL[6:5] as a histogram parity error of the same bank arrives
     - The error wins, and PARITY_STATUS[9:8] keeps the bank's bit set.
   * - A commit written after a dropped core-domain write
     - The drop reaches the core within 0.1 us, before any later word of the
       host, so the commit of a bank that was open is refused.
   * - CONTROL[7] as counted events arrive
     - The clear wins. Events that reach the counters in the cycle of the
       clear are lost, and so is a refusal caused by the same CONTROL write.
   * - A release bit and a batch-start of the same link in one cycle
     - The batch-start wins and sets the claim to its bank.
   * - A link reset (CONTROL[10:8]) and a register access
     - The access is served. The link's own port accepts no frame until the
       link is aligned and framed again after its reset.
   * - A core reset and a register access
     - Register-domain accesses are served throughout. A core-domain access
       from the moment the reset asserts until PORT_STATUS[2] reads 0 is
       dropped: a write is discarded, a read returns ``0xFFFFFFFF``, and
       PORT_STATUS[8] is set. Words already queued and not yet run are
       dropped in the same way. An access in the first cycle after the reset
       ends is dropped, because the queue reopens about 0.2 us later.
   * - A transmit reset and a register access
     - As for a core reset, which a transmit reset includes. PORT_STATUS[3]
       reads 1 while the transmit domain is in reset.
   * - A register reset and a register access
     - The rest of the transaction that wrote the RESET word is ignored, and
       so is any transaction whose CS_N falls while the reset lasts (about
       0.45 us from the word's last rising SCK edge). A transaction whose CS_N falls
       in the first register cycle after the reset ends is served, its
       core-domain words included, because the queue reopens before the first
       word can complete. Queue words not yet taken by the core are discarded
       without setting PORT_STATUS[8].

Ports during and after a reset
------------------------------

The Specification states what a reset of each domain does inside the device.
The tables below give what you see at the ports. A link reset is requested with
CONTROL[10:8] and is also what every loss of a link does. The soft resets of
the core, transmit and register domains are requested with RESET[2:0].

RESET_N
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During
     - After
   * - Inbound links
     - Every receiver is held in reset and its input is ignored. The receive
       edge clocks stay stopped until about 10 reference cycles after RESET_N
       rises.
     - Each receiver stays in reset until the core domain has restored its
       sequence numbers and has run for at least 64 core cycles. Words that
       reach it up to its last link edge in reset are ignored. From its first
       link edge out of reset it aligns as after a link reset, so a data
       frame that arrives on that edge, or at any time before the link is up,
       is not taken and causes no loss. The first row of each link is number
       0.
   * - Result link
     - The transmit edge clock is stopped and the output registers are held,
       so ``tx_ck`` and ``tx_d`` do not toggle. This lasts until the transmit
       PLL has held lock for 1,024 reference cycles (41 us). The forwarded
       clock then starts, and ``tx_d`` carries zeros for a few reference
       cycles more.
     - The first frame is a training frame and starts within one frame time
       of the framer's first edge out of reset. 64 training frames are sent,
       then idle frames whose up bits are clear until a link is framed. No
       loss report follows RESET_N.
   * - QSPI
     - Ignored, and IO is not driven, until the transmit PLL has held lock for
       1,024 reference cycles.
     - A transaction whose CS_N edge is taken on the port's first register
       edge out of reset is served, and one taken on the edge before is
       ignored until CS_N rises. Core-domain words are dropped until
       PORT_STATUS[2] reads 0, which follows the core PLL's lock. A word
       pushed on the first register edge after the core's reset ends is
       dropped and sets PORT_STATUS[8], because the queue reopens about 0.2 us
       later.
   * - IRQ_N
     - Released.
     - Released, because IRQ_ENABLE is 0.
   * - LEDs
     - Driven low.
     - LED 3 rises when both PLL locks are steady, and LED ``l`` when link
       ``l`` is framed.

Each port leaves RESET_N on its own clock, at the first edge at which the
logic behind it samples its reset low. RESET_N restarts both lock filters, so
every domain counts 1,024 reference cycles of steady lock again even though the
PLLs stay locked, and a PLL that locks later moves its ports later. Each reset
cause clears on the reference edge after its lock filter declares lock, and the
port's first edge is then as follows.

=====================  ==========================  ======================================
Port                   Reset behind it             First edge out of RESET_N
=====================  ==========================  ======================================
QSPI                   ``reg_rst``, with           the third register edge after the
                       ``reg_hard_rst``            cause of PLL 1's lock filter clears,
                                                   because ``reg_rst`` falls on the
                                                   second
QSPI, core-domain      ``core_rst``                the first register edge after
words                                              ``core_rst`` falls, which is on the
                                                   second core edge after the later of
                                                   PLL 2's lock and the release of the
                                                   transmit domain
Result link            ``tx_rst``, then the        the first transmit edge at which
                       framer's own two flops      ``tx_sync_rst`` is low, the fifth
                       (``tx_sync_rst``)           transmit edge after the cause clears,
                                                   which is one reference cycle after the
                                                   transmit edge clock is declared ready
                                                   (12 reference cycles after PLL 1's
                                                   lock)
Inbound link ``l``     ``rx_rst`` of the           the third link edge after the core
                       receiver                    drops the link's reset request, which
                                                   it does on the core edge after both
                                                   conditions above are met
=====================  ==========================  ======================================

The port samples CS_N and SCK through two flops, so a CS_N edge is taken three
register edges after it reaches the pin. A word at the rx pins reaches the
receiver two link edges after its last bit, and the receiver samples it on the
next one.

A PLL that loses lock holds its domains in reset until its lock has been steady
for 1,024 reference cycles again, and sets IRQ_STATUS[5]. The core PLL holds
the core. The transmit PLL, which also gives the register clock, holds the
transmit, core and register domains and stops the transmit edge clock.

When the transmit PLL loses lock, ``tx_ck`` stops and ``tx_d`` goes low on the
fourth reference edge after its LOCK output falls, which cuts the frame in
flight. A frame counts as sent if the edge clock ran to the start of the
third bit time of its CRC word. Otherwise its rows are covered by the loss
reports that follow, as after a transmit reset, and a frame cut in the last
two bit times of its CRC word is lost without a report. When the clock starts
again, ``tx_d`` carries zeros until the framer's first edge out of reset, and
the framer then starts as after a transmit reset.

Link
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During
     - After
   * - The lost link
     - Frames are ignored from the loss on. The link domain is held in reset
       from the moment its ingest buffer has been emptied, for at least 64
       core cycles (0.71 us) and until its clock runs.
     - The receiver needs 16 stable training words and then two good training
       frames before it is up. It tries four word cuts of 128 link cycles
       each, so this takes up to about 4.2 us of training frames. It then
       accepts data frames, the first of which must carry the first lost
       number.
   * - Other inbound links
     - Not affected.
     - Not affected.
   * - Result link
     - The link's up bit clears within about 0.3 us of the loss and its xoff
       bit once the buffer is emptied. From at most 0.5 us after the buffer is
       emptied, every frame carries the link's loss bit and loss report.
     - Results of rows before the first lost number still arrive. The loss
       bit and the report stop after the link accepts a data frame with the
       first lost number.
   * - QSPI
     - Served. LOSSES of the link rises by one and IRQ_STATUS bit ``l`` is
       set. BANK_STATUS shows the link's valid flag clear and its claim kept.
     - Served. LINK_STATUS shows the link up again, and its loss pending bit
       clears as above.
   * - IRQ_N
     - Driven low if IRQ_ENABLE bit ``l`` is set.
     - Unchanged until you clear IRQ_STATUS.
   * - LEDs
     - LED ``l`` is off.
     - LED ``l`` lights when the link is framed.

Core
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During
     - After
   * - Inbound links
     - All three links are lost at once and their frames are ignored.
     - Each receiver is released once the core has restored its sequence
       numbers from the transmit domain, which waits for the commit of the
       block that holds the last result it read (at most about 2 us), and
       no sooner than 64 core cycles after it was emptied. It then
       trains as after a link reset. The first data frame of each link must
       carry its reported first lost number.
   * - Result link
     - Frames and blocks go on. Results already in the result buffer are
       still sent until the transmit side starts to flush it, shortly after
       the reset ends. The rest are discarded. Up and xoff bits clear.
     - Every result frame carries a loss report for each of the three links
       until the link resumes. Its first lost number is the one after the
       link's last result in a committed block, and its bank is the bank of
       that result (none if there was no such result).
   * - QSPI
     - Register-domain registers are served. PORT_STATUS[2] reads 1.
       Core-domain words are dropped and set PORT_STATUS[8].
     - Core-domain words are dropped until PORT_STATUS[2] reads 0, about
       0.2 us after the reset ends. LOSSES and IRQ_STATUS[2:0] are not raised
       by the losses of a core reset.
   * - IRQ_N
     - Unchanged.
     - Unchanged.
   * - LEDs
     - LEDs 0 to 2 are off. LED 3 is unchanged.
     - LED ``l`` lights when link ``l`` is framed.

Transmit
~~~~~~~~

A transmit reset also resets the core, so the inbound links, QSPI, IRQ_N and
the LEDs behave as in the core table, and PORT_STATUS[3] reads 1 while the
transmit domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During
     - After
   * - Result link
     - ``tx_ck`` keeps running and ``tx_d`` carries zeros. The frame being
       sent when the reset asserts is cut, so the bridge sees a bad CRC. The
       block in progress is not committed, and its rows are covered by the
       loss reports that follow.
     - 64 training frames (15.4 us), then a new block at position 0, and
       every result frame carries a loss report for each of the three links,
       as after a core reset.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During
     - After
   * - Inbound links and result link
     - Not affected.
     - Not affected.
   * - QSPI
     - The reset lasts until about 0.45 us after the last rising SCK edge of
       the RESET word. IO is not driven, and the rest of the current
       transaction is ignored.
     - A transaction whose CS_N falls after the reset ends is served, so
       start the next one at least 0.5 us after the RESET word. One whose
       CS_N fell during the reset is ignored until CS_N rises. SCRATCH,
       IRQ_ENABLE, IRQ_STATUS and PORT_STATUS[8] keep their values.
   * - IRQ_N
     - Unchanged. Core events keep reaching IRQ_STATUS.
     - Unchanged.
   * - LEDs
     - Unchanged.
     - Unchanged.
