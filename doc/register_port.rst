Register port
=============

The host reaches every register through one QSPI port. ``rp_regs`` runs the
port in the 50 MHz register domain, holds the registers below ``0x000100``
and carries every other access to the core domain through a queue.
``rp_core_regs`` takes those accesses in the core domain, holds the core
registers, counters and schemas, and runs the splitter and collation loaders.
The register map and the transaction format are in ``doc/interface.rst``.

QSPI sampling
-------------

The port has no clock of its own. SCK, CS_N and IO pass through a two-flop
synchronizer in the register domain, and a third flop keeps the last SCK and
CS_N levels, so an edge is seen in the cycle in which the synchronized level
changes. On a write, the nibble on IO is taken from the same sampling edge
that first saw SCK high, so IO is read at most one register cycle (20 ns)
after the rising edge at the pins.

On a read, the output register must load the next nibble early enough for
the host's next falling edge, 80 ns later. Two synchronizer flops and an
output register take up to 60 ns, which leaves too little for the pins and
the host. The port therefore also takes the falling edge from the first
synchronizer flop (``sck_fall_early``) and loads the output register one
cycle earlier. The fully synchronized edge loads the same nibble again a
cycle later, so a late or split resolution of the first flop only delays the
output by one cycle and never changes what the host samples. The nibble then
changes at most 40 ns after SCK falls at the synchronizer input.

Budget
~~~~~~

The figures marked as assumed are requirements on the host and the board.
The FPGA figures are estimates until the routed report is read.

==============================================  ========  ===================================
Host to port                                    Time      Source
==============================================  ========  ===================================
SCK low or high                                 40 ns     ``doc/interface.rst``
host changes IO after SCK falls                 0-10 ns   assumed
board skew between SCK and IO                   1 ns      assumed
input buffer and routing skew to the first      2 ns      estimate
flip-flops
latest sample of IO after SCK rises             20 ns     one register cycle
setup margin (40 - 10 - 1 - 2)                  27 ns
hold margin (40 - 20 - 1 - 2)                   17 ns
==============================================  ========  ===================================

==============================================  ========  ===================================
Port to host                                    Time      Source
==============================================  ========  ===================================
SCK from the host to the FPGA pin               1 ns      assumed
input buffer and routing to the first flop      2 ns      estimate
SCK fall to the output register                 40 ns     RTL, testbench measures 40.0 ns
clock to pin, LVCMOS33 at 8 mA                  6 ns      estimate
FPGA pin to the host                            1 ns      assumed
host setup                                      5 ns      assumed
total                                           55 ns
host samples on the next falling edge           80 ns     12.5 MHz
margin                                          25 ns
==============================================  ========  ===================================

The 40 ns already holds the metastable case. An edge that makes the first flop
metastable arrives at that flop's sampling edge, and the next register edge
sees it cleanly 20 ns later. The nibble never changes sooner than one register
cycle after the falling edge on which the host samples it, so the host has at
least 20 ns of hold against an assumed requirement of 2 ns.

CS_N must fall at least 40 ns before the first rising edge of SCK, must rise
no sooner than the falling edge after the last rising edge, and must stay high
for at least 40 ns after a write and 100 ns after a read (assumed host
figures). The port drops ``qspi_io_oe`` on the third register edge after CS_N
reaches the first synchronizer flop, so IO is released about 70 ns after CS_N
rises at the pin, or 90 ns when that flop resolves late, which the 100 ns
keeps clear of the host driving the next command.

Transactions
------------

The command and address are decoded as they arrive. A write takes effect for
each complete word. A word below ``0x000100`` is written at once in the
register domain, and any other word is pushed into the queue. The burst
address rises by one per word and may cross from one region to another.

A read fetches its first word as soon as the last address nibble is taken.
Each later word is fetched when the first nibble of the word before it is
driven, so one word is always in flight ahead of the host. The table shows the
time a fetch has at 12.5 MHz.

==========================================  ==========  ==========
Fetch                                       Available   Measured
==========================================  ==========  ==========
first word, address to the end of dummy 8   640 ns      260 ns
next word, one word time                    640 ns      280 ns
==========================================  ==========  ==========

The measured times are the worst core round trips in the testbench, with the
histogram answering 9 core cycles after its request. A word that has no answer
when its first nibble is due is sent as ``0xFFFFFFFF`` and sets the
dropped-access bit once the host samples it, and its late answer is thrown
away. Because the port cannot know where the host stops, a read of ``n``
words makes ``n + 2`` fetches. Reads have no side effects, so the extra
fetches are harmless.

Queue to the core
-----------------

Every access to an address at or above ``0x000100`` is an entry of 57 bits
(write flag, 24-bit address, 32-bit data) in an asynchronous FIFO of 16
entries. The entries sit in LUT RAM, written by the register domain and read
by the core domain. The two pointers are five-bit Gray codes, each passed to
the other side through two flops. A pointer is kept only in Gray code, so a
reset asserted at a clock edge leaves it old or new and never torn. The
pointers are cleared only by the hard resets, which RESET_N asserts in both
domains at once.

The core side moves the oldest entry into a head register and offers it on
``req_valid``. A request is taken when ``req_valid`` and ``req_ready`` are
both high. Reads are taken one at a time. A read is offered only when no read
is in flight and the response mailbox is empty, and a write behind a read
waits for that read's ``rsp_valid``. The response is held in a core-domain
register and crosses with a four-phase handshake (``rsp_req``, ``rsp_ack``).

A write that finds the queue full is dropped and sets the dropped-access bit.
In normal use the queue never fills, because the core takes an entry in two
cycles and the host delivers one in 640 ns.

Session handshake
~~~~~~~~~~~~~~~~~

The register side may push only while a session is open. It asks with
``session_req``, and the core grants with ``session_ack``. The core grants
only when the queue is drained, the head register is empty, no read is in
flight and the mailbox is idle. While it does not grant, the core side
discards every entry that arrives. A third signal, ``core_armed``, tells the
register side that the core has seen ``session_req`` low for two core cycles
since the core's own last reset. The register side raises ``session_req``
again only after it sees ``session_ack`` low and ``core_armed`` high.

The two-cycle rule makes every entry pushed before the register side closed
its session visible to the core, and drained, before the next grant, because
the last write pointer crosses with the falling request. After the end of a
reset of either domain, the queue was open again within 230 ns in the
testbench. A transaction needs at least 640 ns from CS_N to its first push,
so every transaction whose CS_N falls after a reset ends is served.

Crossings
~~~~~~~~~

The write pointer is sampled every core cycle and the read pointer can step
once a core cycle, so both are bounded by the 11.1 ns of ``core_clk``. The
queue entries are not timed by nextpnr, which has no path through the
contents of a LUT RAM, so their 22 ns is met by design and not by a routed
figure. The bounds, the routed
figures and the check that reads them are in ``doc/crossings.rst``.

=====================================  ==============  ================================  ===================
Signal                                 Direction       Mechanism                         Bound
=====================================  ==============  ================================  ===================
``write_gray``                         reg to core     Gray code, two flops              skew below 11.1 ns
``read_gray``                          core to reg     Gray code, two flops              skew below 11.1 ns
``session_req``                        reg to core     level, two flops
``session_ack``, ``core_armed``        core to reg     levels, two flops
queue entry, LUT RAM to head register  reg to core     read two core cycles after the    below 22 ns
                                                       pointer that announces it
``rsp_req``, ``rsp_ack``               both            four-phase handshake, two flops
``rsp_hold`` to ``rsp_word``           core to reg     taken two register cycles after   below 40 ns
                                                       ``rsp_req`` is seen
``irq_event`` requests and acks        both            four-phase handshake per bit
dropped loader write                   reg to core     four-phase handshake
``core_rst``, ``tx_rst``, PLL locks    to reg          levels, two flops
=====================================  ==============  ================================  ===================

An interrupt event that arrives while the previous one of the same bit is
still crossing is kept and crosses after it, so a burst of events gives at
least one register-domain event and never none. A dropped core-domain write
crosses the other way in the same cell (``rp_regs_event``) and reaches the
core as ``load_dropped`` about 0.1 us later, well before any later word of
the host can be run.

Core registers and loaders
--------------------------

``rp_core_regs`` takes one request at a time. A request is decoded in the
cycle after it is taken. A read answers in the next cycle, except a histogram
read, which answers when ``read_valid`` returns. Schema writes, splitter
stores and collation writes hold ``write_check`` or ``collation_check`` high
for one cycle, and the result is taken from ``write_accept`` or
``collation_accept`` in that cycle and registered. The write itself (a
schema register, the splitter broadcast or the collation broadcast) happens
in the following cycle, so the bank controller's answer ends at a flop.

Splitter words are kept by word index ``w`` as they arrive. Only the last
word of a splitter (``w = KEY_BYTES/4 - 1``) is checked, so a refused
splitter counts one refusal. When it is accepted, ``spl_we`` is pulsed two
cycles after the check with the whole encoded splitter on ``spl_data``. That
delay is safe because the accepted write opens the bank at the check, and the
dispatcher holds any batch-start for an open bank. The bank ownership model
checks a write delay of two cycles. The splitter of sorted index ``i`` goes to the
node of the specification, ``2**(8-z) + (j >> (z+1))`` with ``j = i + 1``.
Indices above 510 are ignored.

The check bits are computed with ``rp_secded_pkg::secded_check``. Because
the code is linear, each 32-bit word adds its own share of the check bits as
it arrives, and the shares of a codeword are summed in one cycle when the
splitter is encoded. INJECT flips its data bits in the words as they arrive,
after their shares are taken, and flips its check bits when the splitter is
encoded. Write INJECT before the first word of the splitter it is meant for.
It is cleared when a splitter is stored and kept when a store is refused.

A collation write with weight 0 is refused without a check. A histogram clear
is sent only for a bank whose ``bank_free`` bit is set, and a clear of a bank
in use is refused. Every refusal raises REFUSED, sets the refused bit and
raises interrupt event 3. Writes to unmapped addresses, to a splitter index
above 510 or to a schema word other than 0 to 2 and the key column words are
ignored without a check.

The ECC counters add the pulses of all lanes in a cycle. When several lanes
report an uncorrectable error in one cycle, ECC_FATAL_ADDR keeps the address
of the lowest lane. The counters, the refused bit, INJECT and both schemas are
kept through a core reset and cleared by RESET_N and, except the schemas and
INJECT, by CONTROL bit 7.

Parity registers
~~~~~~~~~~~~~~~~

A PARITY_INJECT write is decoded once, into the shared ``inject_bit`` and one
arm level for its target. A queue or histogram target flips that bit of the
next word it writes and answers with its ``*_inject_done`` pulse, which clears
the register. Only the armed target's answer counts, so a late answer from a
target that the host has since replaced cannot clear the new injection. The
collation table has no answer of its own: the register applies to the next
accepted collation write and clears itself in the cycle that write starts. A
code that names no RAM of the image, or a bit beyond the RAM's word, is
stored as zero, so that the collation flip, which uses ``inject_bit[4:0]``,
never aliases a higher bit.

The loader forms the stored collation word ``col_word`` once for all lanes,
as ``{parity of weight[15:8], parity of weight[7:0], weight}``, and each lane
writes it unchanged when its bit of ``col_we`` is set. An accepted write is
sent as follows:

==================  ======  ==================================================
Injection armed     Cycles  Lanes written
==================  ======  ==================================================
none                1       every lane, clean word
code 1              1       every lane, ``inject_bit`` inverted
code 16 + n         2       lane ``n`` with ``inject_bit`` inverted, then every
                            other lane with the clean word
==================  ======  ==================================================

The loader takes no request in the second cycle, and the collation check
with the bank controller is made once, before the first.

The error counters and status are held in ``rp_parity_regs`` (instance
``u_parity`` of ``rp_top``), beside ``rp_core_regs`` and outside its
placement region, because the core register region had no room left for
them. ``rp_core_regs`` passes it the CONTROL bit 7 pulse, the accepted
histogram clears and the registered offset of a control block read.
``u_parity`` answers with ``parity_word``, which is zero for every offset
other than PARITY_STATUS, PARITY_LAST and PARITY_COUNT, and ``rp_core_regs``
ORs it into the read data in the same cycle, so a read takes as long as
before.

Every error pulse is registered first. In the next cycle the collation pulses
of all lanes are summed, and PARITY_LAST takes the error with the lowest RAM
code, which for the collation table is the lowest lane. The counters,
PARITY_LAST and the failed bits are updated a cycle later. A FIFO or result
buffer error arrives together with its request for a core or transmit reset,
which asserts one cycle later. These stages, the ``irq_event`` registers and
the core side of the event crossing therefore take only the hard reset, so
that the error is counted and its interrupt raised through the reset it
causes. ``irq_event[6]`` is the summed event register of ``u_parity``
(``parity_event``), so it rises in the same cycle as the other event bits
would for an input of the same cycle. Each queue keeps
the address of its own previous error for the failed-bit compare, and
CONTROL bit 7 forgets it. The histogram bits are set by ``hist_error`` and
reset by the ``hist_clear`` pulse of the bank, and a set in the cycle of the
clear wins.

Broken loads
~~~~~~~~~~~~

The bank controller clears its loading flags as soon as a core reset
asserts, so ``rp_core_regs`` keeps its own copy of them on the hard reset.
The copy follows ``bank_loading`` and ``commit``, and a two-flop synchronized
view of ``core_rst`` clears it. When that view rises, or ``load_dropped``
arrives, every bank in the copy is marked broken. A commit is sent only for
banks without the mark, and each bank refused counts one refusal. An accepted
schema word 0 removes the mark. The marks are kept through core resets.

Bank load time
--------------

A burst costs two SCK cycles of command, six of address and eight per word.
The table is for one burst of a whole bank at 12.5 MHz, without the CS_N
times of the host.

=======  ===============  =======  ==========  ==========  ==========
Variant  Words            Cycles   Derived     Measured    Schema
=======  ===============  =======  ==========  ==========  ==========
A        511 x 8 = 4,088  32,712   2.617 ms    2.617 ms    16 words
B        511 x 4 = 2,044  16,360   1.309 ms    1.309 ms    12 words
=======  ===============  =======  ==========  ==========  ==========

The measured time runs from CS_N low to CS_N high in the testbench. The last
splitter is broadcast 130 ns after the last rising edge of SCK. The schema
burst (10.9 us for A, 8.3 us for B), a histogram clear and the commit
(1.3 us each) add about 14 us (A) or 11 us (B), so a whole bank loads in
2.63 ms (A) or 1.32 ms (B).

Resets
------

========================  ===============================================================
Reset                     Effect on the port
========================  ===============================================================
RESET_N                   Everything is cleared, the queue pointers included.
register domain           The transaction in progress is aborted and ignored until CS_N
                          rises. The rest of the queue is dropped. SCRATCH, IRQ_ENABLE,
                          IRQ_STATUS and the dropped-access bit are kept.
core domain               The queue closes. Accesses to core addresses are dropped, and
                          reads return ``0xFFFFFFFF``. The dropped-access bit is set, also
                          when entries were still queued. PORT_STATUS bit 2 stays set
                          until the queue is open again.
transmit domain           The core is reset as well, with the same effect.
========================  ===============================================================

The register-domain registers keep their values through a reset of their own
domain, because a lost PLL lock resets that domain, and its event must still
be shown in IRQ_STATUS afterwards. After you write RESET bit 2, wait 1 us
before the next transaction, because the reset is stretched to 16 register
cycles and a transaction that starts inside it is ignored.

Ports
-----

``rp_regs``
~~~~~~~~~~~

==================  =========  ======  ===========================================
Port                Direction  Width   Meaning
==================  =========  ======  ===========================================
``reg_clk``         in         1       50 MHz register clock
``reg_hard_rst``    in         1       RESET_N only; registers and queue pointers
``reg_rst``         in         1       every register-domain reset
``qspi_sck``        in         1       pin, any phase
``qspi_cs_n``       in         1       pin, any phase
``qspi_io_in``      in         4       pins, any phase
``qspi_io_out``     out        4       IO data, register output
``qspi_io_oe``      out        1       drive IO, one bit for all four
``irq_n``           out        1       low while an enabled IRQ_STATUS bit is set
``soft_rst_core``   out        1       pulse, RESET bit 0
``soft_rst_tx``     out        1       pulse, RESET bit 1
``soft_rst_reg``    out        1       pulse, RESET bit 2
``core_locked``     in         1       any domain, synchronized here
``tx_locked``       in         1       any domain, synchronized here
``tx_rst``          in         1       transmit-domain reset level
``core_clk``        in         1       core clock
``core_hard_rst``   in         1       RESET_N only; queue pointers
``core_rst``        in         1       every core-domain reset, also shown as a level
``irq_event``       in         7       core-domain pulses, bits of IRQ_STATUS
``load_dropped``    out        1       core-domain pulse, a core-domain write or
                                       queued word was dropped
``req_valid``       out        1       core domain, request offered
``req_ready``       in         1       core domain, request taken
``req_write``       out        1       core domain
``req_addr``        out        24      core domain, word address
``req_wdata``       out        32      core domain
``rsp_valid``       in         1       core domain, one pulse per read request
``rsp_data``        in         32      core domain
==================  =========  ======  ===========================================

The I/O ring's ``qspi_io_oe_n[3:0]`` is connected as ``{4{~qspi_io_oe}}``.

``rp_core_regs``
~~~~~~~~~~~~~~~~

All ports are in the core domain. Pulses last one cycle. The bank controller
and histogram ports carry the names of ``rp_bank_ctl`` and ``rp_histogram``
in ``doc/microarchitecture.rst``, except ``hist_clear``, which drives the
histogram's ``clear``.

======================  =========  ===================  =====================================
Port                    Direction  Width                Meaning
======================  =========  ===================  =====================================
``core_clk``            in         1
``core_hard_rst``       in         1                    RESET_N only; schemas, counters,
                                                        INJECT, taken synchronously
``core_rst``            in         1                    every core reset
``req_valid``           in         1                    from ``rp_regs``
``req_ready``           out        1
``req_write``           in         1
``req_addr``            in         24
``req_wdata``           in         32
``rsp_valid``           out        1                    one pulse per read
``rsp_data``            out        32
``write_check``         out        1                    schema write or splitter store
``write_bank``          out        1
``write_accept``        in         1                    same cycle
``collation_check``     out        1
``collation_accept``    in         1                    same cycle
``commit``              out        2                    pulses, CONTROL bits 1:0
``link_release``        out        3                    pulses, CONTROL bits 4:2
``link_valid``          in         3                    BANK_STATUS
``bank_free``           in         2                    BANK_STATUS, histogram clear check
``bank_loading``        in         2                    BANK_STATUS
``claim``               in         3 x 2                BANK_STATUS
``hist_clear``          out        2                    pulses to the histogram's ``clear``
``read_req``            out        1                    pulse
``read_bank``           out        1
``read_range``          out        9
``read_valid``          in         1
``read_data``           in         32
``link_soft_rst``       out        3                    pulses, CONTROL bits 10:8
``link_up``             in         3                    LINK_STATUS
``dispatching``         in         3                    LINK_STATUS
``xoff``                in         3                    LINK_STATUS
``loss_pending``        in         3                    LINK_STATUS
``link_lost``           in         3                    pulses, LOSSES and events 2:0
``rows_dispatched``     in         3                    pulses, ROWS
``error_row``           in         1                    pulse, ERROR_ROWS
``ecc_corrected``       in         LANES                pulses, ECC_CORRECTED
``ecc_fatal``           in         LANES                pulses, ECC_FATAL and event 4
``ecc_fatal_addr``      in         LANES x 10           ``{bank, node}`` per lane
``schema``              out        ``schema_t`` x 2     to every lane
``spl_we``              out        1                    pulse, to every lane
``spl_bank``            out        1
``spl_node``            out        9
``spl_data``            out        ``SPLITTER_BITS``    codeword ``k`` in bits ``72k+71:72k``
``col_we``              out        LANES                pulse, one bit to each lane
``col_addr``            out        12                   to every lane
``col_word``            out        18                   to every lane, parity bits included
``load_dropped``        in         1                    pulse from ``rp_regs``, marks open
                                                        banks broken
``inject_bit``          out        7                    PARITY_INJECT bits 6:0, to every
                                                        target
``ingest_inject_arm``   out        3                    level, codes 8 to 10
``ingest_inject_done``  in         3                    pulse, clears PARITY_INJECT
``order_inject_arm``    out        1                    level, code 2
``order_inject_done``   in         1                    pulse, clears PARITY_INJECT
``result_inject_arm``   out        1                    level, code 3
``result_inject_done``  in         1                    pulse, clears PARITY_INJECT
``hist_inject_arm``     out        2                    level, codes 4 and 5
``hist_inject_done``    in         2                    pulse, clears PARITY_INJECT
``clear_counters``      out        1                    pulse, CONTROL bit 7, to ``u_parity``
``control_offset``      out        8                    registered offset of the control block
                                                        access, to ``u_parity``
``parity_word``         in         32                   from ``u_parity``, ORed into a control
                                                        block read
``parity_event``        in         1                    from ``u_parity``, driven out as
                                                        ``irq_event[6]``
``irq_event``           out        7                    to ``rp_regs``; bit 5 is always 0
======================  =========  ===================  =====================================

``rp_parity_regs``
~~~~~~~~~~~~~~~~~~

All ports are in the core domain, and every register takes only
``core_hard_rst``. The error ports carry the names of the checkers in
``doc/microarchitecture.rst``.

======================  =========  ===================  =====================================
Port                    Direction  Width                Meaning
======================  =========  ===================  =====================================
``core_clk``            in         1
``core_hard_rst``       in         1                    RESET_N only, taken synchronously
``clear_counters``      in         1                    pulse, clears PARITY_COUNT,
                                                        PARITY_LAST and the failed bits
``hist_clear``          in         2                    accepted histogram clear per bank,
                                                        clears its PARITY_STATUS bit
``control_offset``      in         8                    offset of the control block read
``parity_word``         out        32                   read data, zero for offsets other
                                                        than 0x05, 0x06 and 0x20 to 0x26
``coll_error``          in         LANES                pulses, PARITY_COUNT word 0
``coll_error_addr``     in         LANES x 12           entry ``256*c + x`` per lane
``ingest_error``        in         3                    pulses, PARITY_COUNT words 1 to 3
``ingest_error_addr``   in         3 x 11               unit, even word bad, odd word bad
``order_error``         in         1                    pulse, PARITY_COUNT word 4
``order_error_addr``    in         9
``result_error``        in         1                    pulse, PARITY_COUNT word 5
``result_error_addr``   in         10
``hist_error``          in         1                    pulse, PARITY_COUNT word 6
``hist_error_bank``     in         1
``hist_error_addr``     in         9
``parity_event``        out        1                    registered pulse, ``irq_event[6]``
======================  =========  ===================  =====================================

Verification
------------

``make sim-regs`` runs the unit testbench (``tb/unit/regs``) in Verilator for
both variants, and ``make sim-regs-icarus`` runs the same testbench in Icarus.
The host model drives SCK at 12.5 MHz from its own time base, with
``reg_clk`` 100 ppm fast and a random phase for every transaction. A model of
the bank controller accepts or refuses per bank, and a model of the histogram
answers after a set number of cycles. The testbench checks every
register-domain register in single and burst transfers, a whole bank load
against its own SECDED reference and node mapping, INJECT, refusals,
collation weight 0, interrupts, a late read and a full queue, a
register-domain reset and a core reset in mid-burst, accesses during a core
reset and in the first cycle after each reset ends, and 60 bursts cut by
random resets of either domain or both. For the parity registers it arms
and clears every RAM code, checks that codes and bits outside the image are
stored as zero, counts every checker, checks PARITY_LAST when several RAMs
or lanes fail in one cycle, sets each failed bit on a repeated address and
not on another one, sets and clears the histogram bits, and checks
CONTROL bit 7 and interrupt bit 6. A bank load is broken by a core reset and
by writes dropped at a full queue, its commit is refused and counted, and
schema word 0 clears the mark, while a late read or a write dropped with no
bank open marks nothing. Throughout, it checks that each Gray
pointer moves one bit at a time and that the read data holds the host's
setup time.
