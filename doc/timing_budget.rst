Timing budget
=============

The inbound links are source-synchronous and centre-aligned at the pins. Each
data pair is captured by an IDDRX2F on the edge clock of its link's forwarded
clock, after a fixed input delay (DELAYG) that matches the edge clock's
injection. The outbound link leaves edge-aligned from ODDRX2F, with its
forwarded clock made by one more ODDRX2F, and the bridge centres it. The
register port has no clock of its own. Its pins are sampled in the 50 MHz
register domain, so its budget is counted in register cycles. RESET_N is
asynchronous and IRQ_N is an open-drain output, so their budgets are pulse
widths and release times.

Sources
-------

The grade-8 device figures belong in the External Switching Characteristics
of the ECP5 and ECP5-5G Family Data Sheet, in its section DC and Switching
Characteristics. That section was searched for in the stored reference
material and was not found, so none of its tables has been read. The device
figures below are therefore the examples of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note (sections Receive Centered Interface and Transmit Aligned
Interfaces). The note quotes the data sheet at the maximum GDDRX2 rate, a
400 MHz edge clock, and tells you to take the latest figures from the data
sheet. Every figure taken from it is marked assumed, because it is used here
at 250 MHz and for speed grade 8 without the table that confirms it. The
ECP5 and ECP5-5G sysIO Usage Guide was searched for the buffer delays of
LVDS and LVCMOS33 as well. Only part of its section sysIO Buffer Overview
was found, with no timing figure in it, so the buffer delays below are
assumed.

The board, the host bridge and the QSPI host are not specified yet, so their
figures are assumed too. Each assumed figure is a requirement on the board,
the bridge or the host. Routed figures come from run 6 of
``runs/fullsize/README.md``, the last full-size run of both variants. Each
one is variant A's, which is the longer of the two for every path used here.

Inbound links
-------------

A pair carries 500 Mb/s, so a unit interval (UI) is 2.000 ns and the clock edge
sits 1.000 ns from either data edge. The budget is the same on the setup and
hold sides. The clock and the data pairs use the same kind of LVDS input
buffer and the DELAYG compensates the edge clock injection, so no buffer
delay appears in the budget. The bridge forwards the clock with the data, so
no PLL of the device enters it.

==============================================  =========  =====================================
Item                                            Each side  Source
==============================================  =========  =====================================
half unit interval                              1.000 ns   500 Mb/s
receiver setup or hold, GDDRX2 centred          0.320 ns   assumed (High-Speed I/O Interface,
(``GDDRX2_RX.ECLK.Centered``)                              Receive Centered Interface, example
                                                           at 400 MHz)
bridge clock-to-data skew                       0.200 ns   assumed
bridge jitter not shared by clock and data      0.075 ns   assumed (0.15 ns peak to peak)
board skew between a data pair and the clock    0.100 ns   assumed
pair, less whole bits
intersymbol interference and duty cycle         0.050 ns   assumed
distortion
margin (1.000 - 0.320 - 0.200 - 0.075 - 0.100   0.255 ns
- 0.050)
==============================================  =========  =====================================

The margin still holds if the data sheet's grade-8 setup or hold at 250 MHz
turns out to be up to 0.575 ns on each side.

The receiver selects the four-bit window of each pair separately from the
training pattern, so a static skew of whole bit times between the pairs of a
link is absorbed, up to three bit times. The board skew in the table is the
part left over after whole bits are taken off. It must stay within 0.100 ns of
a whole number of bit times, because a pair skewed by half a bit is sampled on
its transitions.

Link 1 reaches its divider through the left edge clock bridge and uses the
matching delay (``ECLKBRIDGE_CENTERED``). The technical note gives no separate
figure for that case, so the same window is assumed for it.

Outbound link
-------------

The forwarded clock is sent as the pattern 1, 0, 1, 0 through ODDRX2F, so its
edges line up with the data transitions. The bridge delays the clock by half a
UI, or samples with a centred clock of its own, and the budget below follows
the data edge from the FPGA's pins to the bridge's sampling point.

==============================================  =========  =====================================
Item                                            Each side  Source
==============================================  =========  =====================================
half unit interval                              1.000 ns   500 Mb/s
data invalid before or after the clock edge,    0.160 ns   assumed (High-Speed I/O Interface,
GDDRX2 aligned (tDIB, tDIA,                                Transmit Aligned Interfaces,
``GDDRX2_TX.Aligned``)                                     example at 400 MHz)
clock in bank 3 and data in bank 2, edge clock  0.150 ns   assumed
through the right bridge
board skew between a data pair and the clock    0.100 ns   assumed
pair
bridge's centring error                         0.100 ns   assumed
bridge receiver setup or hold                   0.250 ns   assumed
margin (1.000 - 0.160 - 0.150 - 0.100 - 0.100   0.240 ns
- 0.250)
==============================================  =========  =====================================

The margin still holds if tDIA and tDIB for grade 8 turn out to be up to
0.400 ns. The technical note's figure covers pairs and clock in one bank. The
forwarded clock sits in bank 3 because edge clock 0 of bank 2 and of bank 3
are both driven through the bridge, so the skew between the two banks' edge
clocks is added as an assumed figure. The transmit PLL's jitter is shared by
the clock and the data, which leave on one edge clock, so it is not counted
here. The bridge must follow it.

Register port
-------------

SCK runs at 12.5 MHz (80 ns) with high and low times of at least 40 ns. The
port samples SCK, CS_N and IO through a two-flop synchronizer at 50 MHz
(20 ns). On a write, IO is taken in the register cycle in which SCK is first
seen high. On a read, the port loads the next nibble into its output register
one register cycle after its first flip-flop sees SCK fall, and the host
samples it on the following falling edge.

Every pin of the port is LVCMOS33 in bank 1, so the input buffer delay is
common to SCK and IO and only the routing differs. The crossing check of
every place-and-route run (Clock crossings) bounds the path from a pin cell
to the first register-domain flip-flop at 3.50 ns, the skew between those
paths at 2.00 ns and the path from a register-domain flip-flop to an IO pin
cell at 4.50 ns. The tables below use these bounds, so a run that passes the
check meets them. In the seven placed runs of release 1.5 the longest paths
were 2.31 ns in and 3.65 ns out (``runs/release/README.md``, Release 1.5),
which would leave 3.04 ns in the late case below. Figures marked assumed were not read from a data
sheet or measured.

Host to port
~~~~~~~~~~~~

==============================================  ========  ===================================
Item                                            Time      Source
==============================================  ========  ===================================
SCK low or high                                 40 ns     Interface, Register port
host changes IO after SCK falls                 0-10 ns   assumed
board skew between SCK and IO                   1 ns      assumed
routing skew from the pins to the first         2.00 ns   crossing bound (buffers of one
flip-flops                                                standard in one bank assumed equal)
latest sample of IO after SCK rises             20 ns     one register cycle
setup margin (40 - 10 - 1 - 2.00)               27.00 ns
hold margin (40 - 20 - 1 - 2.00)                17.00 ns
==============================================  ========  ===================================

A sample that goes metastable on the SCK edge resolves to the old or the new
level. If old, the edge is seen one register cycle later, and IO is still
steady then, which is what the hold margin covers. CS_N is sampled in the same
way, so it must fall at least 40 ns before the first rising edge of SCK and
stay high for at least 40 ns after a write, which two register cycles always
see. After a read it must stay high for at least 100 ns, because the port
drops its output enable on the third register edge after CS_N reaches the
first flip-flop, and the host may drive IO as soon as CS_N falls.

==============================================  ========  ===================================
CS_N rise to IO released                        Time      Source
==============================================  ========  ===================================
LVCMOS33 input buffer                           1 ns      assumed
pin cell to the first flip-flop                 3.50 ns   crossing bound
wait for the register clock edge                20 ns     50 MHz
first flip-flop resolves late                   20 ns     one register cycle
second flip-flop and output enable register     40 ns     RTL, two register cycles
output enable register to the pin cell          4.50 ns   crossing bound
LVCMOS33 output buffer disable                  3 ns      assumed
total, IO released at the pin                   92.00 ns
margin against 100 ns                           8.00 ns
==============================================  ========  ===================================

Port to host
~~~~~~~~~~~~

==============================================  ========  ===================================
Item                                            Time      Source
==============================================  ========  ===================================
SCK from the host to the FPGA pin               1 ns      assumed
LVCMOS33 input buffer                           1 ns      assumed
pin cell to the first flip-flop                 3.50 ns   crossing bound
wait for the register clock edge                20 ns     50 MHz
output register loads a cycle later             20 ns     RTL (``sck_fall_early``)
output register to the pin cell                 4.50 ns   crossing bound
clock insertion and LVCMOS33 output buffer at   3 ns      assumed
8 mA
FPGA pin to the host                            1 ns      assumed
host setup                                      5 ns      assumed
total                                           59.00 ns
host samples on the next falling edge           80 ns     12.5 MHz
margin (80 - 59.00)                             21.00 ns
==============================================  ========  ===================================

If the first flip-flop resolves late, the synchronized edge loads the same
nibble one register cycle later, at 79.00 ns, which leaves 1.00 ns. This is
the tightest margin of the port. It rests on the assumed buffer, board and
host figures, and on the sum of the two routing bounds, which must stay below
9 ns. The nibble is never changed sooner than one register cycle after the
falling edge on which the host samples it, so the host has at least 20 ns of
hold against an assumed hold requirement of 2 ns.

RESET_N
-------

RESET_N asserts the reset of the reference domain asynchronously through
``rp_reset_sync`` and is released on the reference clock, so it has no setup
or hold requirement against any clock. Every low pulse that the flip-flops
take as a reset resets the whole device, because the pin has no glitch
filter.

==============================================  ==========  ===================================
Item                                            Time        Source
==============================================  ==========  ===================================
RESET_N low time at the pin                     1 us min    assumed, requirement on the board
shortest pulse that an asynchronous reset of a  not read    data sheet not found
flip-flop takes
pin cell to the reset synchronizer              2.53 ns     run 6 (2.71 ns in B)
reference domain released after RESET_N rises   40-120 ns   two stages at 25 MHz, one more
                                                            cycle if the first resolves late
==============================================  ==========  ===================================

The 1 us low time is expected to be far above the minimum pulse of a
flip-flop, but that figure was not read. What each domain does after the
release is in the Clock and reset plan.

IRQ_N
-----

IRQ_N is driven low one register cycle after a bit is set in both IRQ_STATUS
and IRQ_ENABLE, and the 8 mA driver pulls it low within a few nanoseconds. The
host synchronizes IRQ_N to its clock, so the falling edge has no budget.
The release after the host clears the last enabled bit depends on the board
pull-up, and you must not sample IRQ_N as released sooner than the total
below.

==============================================  ========  ===================================
Item                                            Time      Source
==============================================  ========  ===================================
last rising SCK edge of the IRQ_STATUS word,    1 ns      assumed
host to the FPGA pin
LVCMOS33 input buffer                           1 ns      assumed, data sheet not read
pin cell to the first flip-flop                 3.50 ns   crossing bound
wait for the register clock edge, resolving     40 ns     two register cycles
late
second synchronizer stage                       20 ns     RTL
IRQ_STATUS cleared                              20 ns     RTL
IRQ_N register released                         20 ns     RTL
register to the pin cell                        4.15 ns   run 6, longest path
output buffer turns off                         3 ns      assumed, data sheet not read
pull-up charges the pin to 2.0 V (4.7 kohm,     131 ns    assumed board and host
30 pF, 3.3 V)
total                                           244 ns
==============================================  ========  ===================================

Wait at least 0.25 us after the last rising SCK edge of the word that clears
IRQ_STATUS before you take IRQ_N as released. A stronger pull-up or a smaller
load shortens the last line.

Figures still to read
---------------------

These figures replace assumed ones once the data sheet's tables are read:

- GDDRX2 centred receive setup and hold, speed grade 8, at 250 MHz.
- GDDRX2 aligned transmit tDIA and tDIB, speed grade 8, at 250 MHz.
- The skew between the edge clocks of two banks driven through one edge clock
  bridge.
- The LVCMOS33 input buffer delay and the output buffer delay at 8 mA.
- The minimum pulse width of an asynchronous reset.

What was checked
----------------

Nothing in this budget was measured or simulated. The figures are arithmetic
on the technical note's examples, on routed path delays of run 6, on the
register port's crossing bounds and on assumed figures. nextpnr times the IDDRX2F and ODDRX2F outputs like
flip-flops inside the device but does not check a window at the pins, and the
vendor's I/O timing analysis is not used. The routed paths of run 6 are the
longest of each clock pair as nextpnr reports them, so the shortest paths,
and with them the true skews, were not read.
