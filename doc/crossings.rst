Clock crossings
===============

The top level has seven clocks, and every signal that passes from one to
another goes through a synchronizer, a Gray-coded pointer, a handshake or a
reset synchronizer. This document lists each crossing with its mechanism and
the bound that its routed delay must meet. The same list is kept in
``flow/crossings.txt``, one line a crossing, and ``flow/check_crossings.py``
reads it against the timing report of a routed run. When you add or move a
crossing in the RTL, you must add or change its line there and its row here.

Clocks
------

nextpnr names each clock after its global network (``$glbnet$core_clk``),
and the table and the check use the net name alone. Inputs and outputs that
no clock times are shown as ``<async>`` by nextpnr and as ``async`` in the
table.

=================  =========  =========  ==========================================
Clock              Frequency  Period     Source
=================  =========  =========  ==========================================
``ref_clk``        25 MHz     40.00 ns   board oscillator
``rx_clk[0..2]``   125 MHz    8.00 ns    forwarded link clock through its divider
``tx_clk``         125 MHz    8.00 ns    PLL 1 through the transmit divider
``core_clk``       90 MHz     11.11 ns   PLL 2
``reg_clk``        50 MHz     20.00 ns   PLL 1
``async``                                RESET_N, QSPI pins, PLL lock, output pins
=================  =========  =========  ==========================================

``reg_clk``, ``tx_clk`` and ``ref_clk`` are related through PLL 1, but the
design never relies on their phase, so every pair of clocks is treated as
asynchronous.

Mechanisms and bounds
---------------------

A bound is a limit on the data path, from the launching clock edge at the
source flip-flop to the data input of the first flop in the destination
domain. It does not include the clock network delays, because the two clocks
have no fixed phase. The bounds follow from the mechanism:

===========  ==========================================  ==========================================
Mechanism    Cells                                       Bound
===========  ==========================================  ==========================================
gray         ``rp_cdc_bits`` on a Gray-coded pointer     delay and skew within the shorter of the
                                                         two periods
sync         ``rp_cdc_bits`` or ``rp_sync_bit`` on a     one destination period
             level or a handshake flag
handshake    data held by a four-phase handshake         two destination periods
steady       a value that stays still for a known        the cycles the RTL guarantees, given in
             number of cycles before it is sampled       the row
reset        ``rp_reset_sync`` or a local two-flop       one destination period
             reset chain
start        the edge clock start sequence               two reference periods (80 ns)
pins         QSPI pins into their first flop             one register period, skew 2 ns
output       a registered output to its pin              per row
untimed      RAM contents and PLL lock outputs           none, no routed path exists
===========  ==========================================  ==========================================

A Gray pointer can step once in every source cycle. If the bits of two
successive steps arrived mixed, the destination could take a value that is
neither, so every bit must land within one source period. The destination
must also see a settled value one cycle after the change, which gives the
destination period. The bus is bounded by the shorter of the two, both in
delay and in skew between its bits. For the links, the shorter period is
always the 8 ns of the link or transmit clock, and for the loader queue it
is the 11.11 ns of ``core_clk``.

A flag through two flops is taken one destination cycle after it reaches the
first flop, so its path must settle within one destination period. The data
of a handshake is written in the source cycle that raises the flag and is
taken two destination cycles after the flag reaches the first flop, so it
has two destination periods. A steady value has as many cycles as the
protocol waits before it is sampled, which each row states.

The reset synchronizers are asserted at once and released through their own
chain, so their inputs need no bound for the reset to work. The two core
reset synchronizers are the exception: they take their causes through a
first flop on ``core_clk`` and assert on the clock (Clock and reset plan,
section Core side), so those causes are synchronized flags. Only RESET_N
sets them at once, two reference cycles later. The check still
holds them to one destination period, so that a reset routed far out of its
way shows up.

The transmit and receive edge clocks start from a fixed sequence in
``rp_reset_ctl`` on ``ref_clk``: the divider and DDR resets are released at
step 4 and the edge clocks at step 8. Each of these controls must arrive
before the next step, so both are bounded by two reference periods, which
keeps the two releases in order.

The QSPI pins are sampled in the register domain. The register port budget
(Timing budget, section Register port) assumes 2 ns of input buffer and
routing skew between SCK, CS_N and IO at their first flops, and the check
holds the pins to that skew. It also holds the path from a pin cell to the
first flop to 3.50 ns and the path from a register-domain flop to the IO
pin cells to 4.50 ns, the two figures on which the budget's late case
rests. Their sum must stay below 9 ns, or the host's sampling edge is
missed. The figure from nextpnr stops at the I/O cell and does not include
the output buffer, which the budget adds as an assumed figure. The status lights and IRQ_N have no timing of their
own and are held to one period of their clock.

Untimed crossings
~~~~~~~~~~~~~~~~~

The ingest buffers and the result buffer are block RAMs written on one port
clock and read on the other. The loader queue entries sit in LUT RAM,
written on ``reg_clk`` and read through its read address on ``core_clk``.
nextpnr times each port in its own clock and no path through the contents,
so there is no figure to bound. A word is written no later than the source
edge that advances the pointer announcing it, and the destination reads it
two of its own cycles or more after that pointer reaches its first flop. The
pointer is bounded as a Gray bus, and the contents are safe as long as a
write settles in the RAM within those two destination cycles, which is not
checked by the routed figures. The PLL lock outputs are not timing start
points in nextpnr either, and they go into the two-flop synchronizers of the
lock filters. For these rows the check requires that the cells are present
in the report and that no timed path crosses through them.

Crossing table
--------------

The link rows appear once here, with ``l`` for the link, and three times in
``flow/crossings.txt``, once for each of ``u_link_rx0`` to ``u_link_rx2``.
The last column is the bound on the data path (and on the skew of a Gray
bus, which is the same figure).

=================  ===========  ==========================================  ============  ========
Source             Destination  Signal and its first flop                   Mechanism     Bound
=================  ===========  ==========================================  ============  ========
rx_clk[l]          core_clk     ``pub_gray`` to ``u_pub_sync``              gray          8.00 ns
rx_clk[l]          core_clk     toggle, stopped, framed, failed, data       sync          8.00 ns
                                seen, cause and injection acknowledge to
                                ``u_state_sync``
rx_clk[l]          core_clk     ingest buffer ``u_even``, ``u_odd``         untimed
core_clk           rx_clk[l]    ``read_gray`` to ``u_read_sync``            gray          8.00 ns
core_clk           rx_clk[l]    ``core_run``, injection request and bit     sync          8.00 ns
                                to ``u_run_sync``
core_clk           rx_clk[l]    ``rx_reset_req`` to ``rx_reset_chain``      reset         8.00 ns
core_clk           rx_clk[l]    ``seq_start`` to ``row_count``              steady        480 ns
ref_clk            rx_clk[l]    ``rx_hard_cause`` to ``g_rx_hard[l]``       reset         8.00 ns
ref_clk            rx_clk[l]    ``rx_ddr_rst`` to the IDDRX2F resets        start         80 ns
core_clk           tx_clk       ``write_gray`` to ``u_write_sync``          gray          8.00 ns
core_clk           tx_clk       ``flush_req``, ``mailbox_ack``, ``xoff``,   sync          8.00 ns
                                ``link_up`` to ``u_tx_state_sync``
core_clk           tx_clk       mailbox to ``report_*_tx``                  handshake     16.00 ns
core_clk           tx_clk       result buffer ``u_buffer``                  untimed
tx_clk             core_clk     ``read_gray`` to ``u_read_sync``            gray          8.00 ns
tx_clk             core_clk     ``flush_done``, ``mailbox_req`` to          sync          11.11 ns
                                ``u_core_handshake_sync``
tx_clk             core_clk     ``kept_seq``, ``kept_bank`` to              steady        66.67 ns
                                ``restore_seq``, ``restore_bank``
tx_clk             core_clk     result buffer parity error toggle to        sync          11.11 ns
                                ``u_error_sync``
tx_clk             core_clk     ``error_address`` to                        steady        22.22 ns
                                ``result_error_addr``
ref_clk, reg_clk   tx_clk       transmit reset cause to ``u_tx_sync``       reset         8.00 ns
ref_clk            tx_clk       ``tx_hard_cause`` to ``u_tx_hard_sync``     reset         8.00 ns
ref_clk            tx_clk       ``tx_ddr_rst`` to ``tx_stop_chain`` in      reset         8.00 ns
                                ``rp_link_tx``
ref_clk            tx_clk       ``tx_ddr_rst`` to the ODDRX2F resets        start         80 ns
ref_clk, reg_clk,  core_clk     core reset cause to ``u_core_sync``         sync          11.11 ns
tx_clk
ref_clk            core_clk     ``core_hard_cause`` to                      sync          11.11 ns
                                ``u_core_hard_sync``
ref_clk            core_clk     ``core_board_wait`` to both core reset      reset         11.11 ns
                                synchronizers
reg_clk            core_clk     queue ``write_gray`` to                     gray          11.11 ns
                                ``u_write_ptr_sync``
reg_clk            core_clk     queue entries in LUT RAM                    untimed
core_clk           reg_clk      queue ``read_gray`` to ``u_read_ptr_sync``  gray          11.11 ns
reg_clk            core_clk     ``session_req``, ``rsp_ack`` to             sync          11.11 ns
                                ``u_core_sync``
core_clk           reg_clk      ``session_ack``, ``core_armed`` to          sync          20.00 ns
                                ``u_session_sync``
core_clk           reg_clk      ``rsp_req`` to ``u_rsp_sync``               sync          20.00 ns
core_clk           reg_clk      ``rsp_hold`` to ``rsp_word``                handshake     40.00 ns
core_clk           reg_clk      interrupt requests to ``u_request_sync``    sync          20.00 ns
reg_clk            core_clk     interrupt acknowledges to ``u_ack_sync``    sync          11.11 ns
reg_clk            core_clk     dropped loader word requests to             sync          11.11 ns
                                ``u_drop_event.u_request_sync``
core_clk           reg_clk      dropped loader word acknowledges to         sync          20.00 ns
                                ``u_drop_event.u_ack_sync``
core_clk, tx_clk   reg_clk      ``core_rst``, ``tx_rst`` to                 sync          20.00 ns
                                ``u_status_sync``
ref_clk            reg_clk      filtered locks to ``u_lock_status``         sync          20.00 ns
ref_clk, reg_clk   reg_clk      register reset cause to ``u_reg_sync``      sync          20.00 ns
ref_clk            reg_clk      RESET_N into ``u_reg_sync``                 reset         20.00 ns
ref_clk            reg_clk      ``reg_hard_cause`` to ``u_reg_hard_sync``   reset         20.00 ns
async              reg_clk      QSPI SCK, CS_N, IO to ``pin_meta``          pins          3.50 ns
async              ref_clk      RESET_N to ``u_ref_rst_sync``               reset         40.00 ns
async              ref_clk      PLL locks to the lock filters               untimed
ref_clk            async        edge clock stops and divider resets         start         80 ns
reg_clk            async        QSPI IO data and enable                     output        4.50 ns
reg_clk            async        IRQ_N and the lock light                    output        20.00 ns
core_clk           async        link lights                                 output        11.11 ns
=================  ===========  ==========================================  ============  ========

The steady bounds come from the RTL. A link loads ``seq_start`` into its row
count on every cycle until it is framed. The core side sets ``seq_start`` in
the cycle that releases the link, and framing then takes two good training
frames (60 link cycles) at least, which gives 480 ns. The kept numbers are
steady from the time the transmit side raises ``flush_done``. The core side
takes them after two cycles to synchronize ``flush_done`` and four cycles of
``SETTLE_CYCLES``, which gives six core cycles (66.67 ns).
The address of a bad result word is written before its toggle flips and is
held until the framer restarts, which a second error cannot precede. The core
side takes it in the cycle after the synchronized toggle changes, two core
cycles (22.22 ns) after the flip.

A reset cause that combines flops of ``ref_clk`` and ``reg_clk`` (core,
transmit and register resets) has one row with both sources. The core reset
cause also holds the transmit domain's stretched parity request, so its row
adds ``tx_clk``; the core's own parity request is in the core domain.
``tx_rst`` into the framer's own two-flop chain in ``rp_link_tx`` is not a
crossing, because ``tx_rst`` is already synchronized to ``tx_clk``. In the
same way, the PLL locks reach ``u_status_sync`` in ``rp_regs`` already
synchronized to ``reg_clk`` by ``u_lock_status``, so only ``u_lock_status``
is listed.
``tx_ddr_rst`` into ``tx_stop_chain`` is a crossing, because the chain is set
straight from the reference domain to clear the framer's output word as the
edge clock stops.

A reset that is asserted from another clock must not steer state that
survives it, because the clear can land inside the setup window of an edge
and leave the kept value torn. No flop that such a reset clears may reach the
data, clock enable or synchronous reset of a flop of its own clock that the
reset does not clear, or the write enable, address or data of a RAM written on
that clock, through combinational logic or through register stages that load
on every edge. The board reset is exempt because it clears all kept state.
A PLL lock loss is not, because the clock still runs when the lock output
falls, or is stopped at its divider by a separate route.
``make reset-steering-A`` and ``reset-steering-B`` run
``flow/check_reset_steering.py`` on the synthesized netlist, and
``flow/reset_steering_exceptions.txt`` gives the reason for every path that a
protocol keeps safe.

Running the check
-----------------

The check needs the timing report of nextpnr with the detailed net timings,
which you get by adding ``--detailed-timing-report`` to ``--report``. Run it
from the repository root:

.. code-block:: sh

   python3 flow/check_crossings.py --report <run>/report.json \
       --table flow/crossings.txt --title "variant A, seed 1"

The detailed report gives every timed sink with its launch clock, its
capture clock and its arrival time. The check does this:

- It reads every line of the table and fails on one that it cannot parse.
- It fails if the report has no ``critical_paths`` or no
  ``detailed_net_timings`` section, or a sink that it cannot read.
- It gives every sink whose launch and capture clocks differ to the rows
  whose clocks match and whose pattern matches ``driver->sink.port``. A sink
  that no row takes fails the check, and so does the worst path of a clock
  pair that no row takes.
- A sink that is reached from two clocks (a reset cause made of flops of
  two domains) is listed twice by nextpnr under the clock of the first, so
  the check also gives it to a row that lists that clock as a source or as
  the destination.
- It fails on a row that matches no sink, and on an untimed row through
  which the report times a path.
- For every other row it takes the largest figure of its sinks and of the
  worst paths that it owns, and fails if that exceeds the bound. For a Gray
  bus it also fails if the spread of arrival times between the bits exceeds
  the skew bound.

The arrival time in the detailed report is counted from the launch clock at
its source. The check takes off the insertion delay of the launch clock,
which it estimates for every clock from the worst paths of its pairs, whose
data path nextpnr gives without clock delays. The check prints each estimate
and its spread between pairs. In the runs below every estimate is 0.00 ns
with no spread, so the figures are the data paths themselves.

The check prints one line for every crossing, with the number of sinks, the
routed figure, the bound and the margin, and a summary line at the end. It
exits with a non-zero status on any failure.

Results
-------

Both runs were made with ``--detailed-timing-report`` on the synthesized
netlists of run 6 of ``runs/fullsize/README.md``, with seed 1 and the region
table of run 6. Variant A used router1 and the placement script of run 6,
and met every clock at the figures of run 6 (core clock 90.20 MHz). Variant
B used router2 and a later ``flow/regions.py``, which also places carry
chains in their regions, so its placement is not that of run 6. It missed
its core clock, at 78.80 MHz against 90, and its crossings are routed all
the same. The check passed on both runs. The figures are the
largest data path of each crossing in ns, with the three links in order,
and the skew rows give the spread of arrival times across a Gray bus.

=====================================  ===============  ===========  =======  ================  ================
Crossing                               Source           Destination  Bound    A                 B
=====================================  ===============  ===========  =======  ================  ================
``pub_gray``                           rx_clk[l]        core_clk     8.00     1.11, 1.01, 1.13  1.13, 1.26, 1.02
``pub_gray`` skew                                                    8.00     0.40, 0.31, 0.43  0.28, 0.39, 0.32
link state                             rx_clk[l]        core_clk     8.00     1.13, 1.33, 0.94  1.13, 1.10, 1.02
ingest buffer                          rx_clk[l]        core_clk     untimed  untimed           untimed
``read_gray``                          core_clk         rx_clk[l]    8.00     1.33, 1.17, 0.92  1.12, 1.20, 1.13
``read_gray`` skew                                                   8.00     0.49, 0.32, 0.21  0.27, 0.35, 0.42
``core_run``                           core_clk         rx_clk[l]    8.00     1.12, 0.91, 0.97  1.15, 0.78, 0.97
``rx_reset_req``                       core_clk         rx_clk[l]    8.00     2.23, 2.21, 1.85  3.03, 1.77, 2.96
``seq_start``                          core_clk         rx_clk[l]    480.00   3.70, 3.53, 3.93  3.64, 3.85, 3.96
link hard reset                        ref_clk          rx_clk[l]    8.00     3.52, 4.54, 2.54  4.18, 6.16, 1.84
IDDRX2F resets                         ref_clk          rx_clk[l]    80.00    5.28, 6.60, 3.94  6.14, 8.01, 3.58
``write_gray``                         core_clk         tx_clk       8.00     1.18              1.37
``write_gray`` skew                                                  8.00     0.47              0.67
transmit state                         core_clk         tx_clk       8.00     5.40              4.92
mailbox                                core_clk         tx_clk       16.00    1.63              2.11
result buffer                          core_clk         tx_clk       untimed  untimed           untimed
result ``read_gray``                   tx_clk           core_clk     8.00     1.02              1.34
result ``read_gray`` skew                                            8.00     0.32              0.47
flush done, mailbox request            tx_clk           core_clk     11.11    1.05              1.02
kept numbers                           tx_clk           core_clk     66.67    1.47              2.89
transmit reset                         ref_clk,reg_clk  tx_clk       8.00     1.68              2.40
transmit hard reset                    ref_clk          tx_clk       8.00     1.38              1.46
ODDRX2F resets                         ref_clk          tx_clk       80.00    2.16              1.80
core reset                             ref_clk,reg_clk  core_clk     11.11    3.20              4.12
core hard reset                        ref_clk          core_clk     11.11    2.00              1.25
queue ``write_gray``                   reg_clk          core_clk     11.11    1.26              1.74
queue ``write_gray`` skew                                            11.11    0.54              0.84
queue entries                          reg_clk          core_clk     untimed  untimed           untimed
queue ``read_gray``                    core_clk         reg_clk      11.11    1.12              1.38
queue ``read_gray`` skew                                             11.11    0.22              0.67
session request, response acknowledge  reg_clk          core_clk     11.11    1.19              1.42
session acknowledge, core armed        core_clk         reg_clk      20.00    1.43              1.05
``rsp_req``                            core_clk         reg_clk      20.00    1.11              1.11
``rsp_hold``                           core_clk         reg_clk      40.00    1.40              2.47
interrupt requests                     core_clk         reg_clk      20.00    1.21              1.54
interrupt acknowledges                 reg_clk          core_clk     11.11    1.44              1.33
reset levels to ``u_status_sync``      core_clk,tx_clk  reg_clk      20.00    1.17              3.61
filtered locks                         ref_clk          reg_clk      20.00    0.98              2.03
register reset                         ref_clk,reg_clk  reg_clk      20.00    1.87              2.39
register hard reset                    ref_clk          reg_clk      20.00    0.66              0.86
QSPI pins                              async            reg_clk      20.00    2.79              2.72
QSPI pins skew                                                       2.00     0.75              0.76
RESET_N                                async            ref_clk      40.00    2.53              1.95
PLL locks                              async            ref_clk      untimed  untimed           untimed
edge clock stops, divider resets       ref_clk          async        80.00    5.89              6.66
QSPI IO data and enable                reg_clk          async        6.00     3.76              4.39
IRQ_N, lock light                      reg_clk          async        20.00    4.15              5.58
link lights                            core_clk         async        11.11    5.73              5.92
=====================================  ===============  ===========  =======  ================  ================

The smallest margins are on ``link_up`` into ``u_tx_state_sync`` (5.40 ns in
A and 4.92 ns in B against 8 ns) and on the QSPI outputs (3.76 ns and
4.39 ns against 6 ns). ``link_up`` is registered in each receiver's region,
and the worst of them comes from link 1 at the left edge to the transmitter
at the right. The QSPI
input skew is 0.75 ns in A and 0.76 ns in B, inside the 2 ns of the register
port budget.

Every full-size run since has run the check as one of its steps. In the
release runs (commit ``9813ed4``, seeds 1 to 4 of both variants,
``runs/release/README.md``) it passed on all eight. The smallest margin was
2.16 ns in A (the QSPI data output, 3.84 ns against 6 ns) and 2.55 ns in B
(the reset release from the reference clock into rx_clk[1], 5.45 ns against
8 ns). No Gray pointer was routed in more than 1.42 ns or with more than
0.73 ns of skew, against 8 ns.

In the release 1.2 runs (commit ``896790b``, seeds 1 to 4 of both variants,
``runs/release/README.md``) the check passed on all 60 crossings of all eight
runs. The smallest margin was 2.36 ns in A (the QSPI data output, 3.64 ns
against 6 ns) and 2.55 ns in B (the reset release from the reference clock
into rx_clk[1]). The new row for ``tx_ddr_rst`` into ``tx_stop_chain`` reached
its three sinks in 0.94 to 1.65 ns in A and 1.39 to 1.96 ns in B, against
8.00 ns.

Verification
------------

``make flow-selftest`` runs the check on a report trimmed from the variant A
run above (``tests/cases/flow/crossings_pass.json``, nine crossings) and on
bad inputs made from it:

============================================  ===========================
Input                                         Expected
============================================  ===========================
the trimmed report and its table              pass
a Gray bound lowered to 0.50 ns               fail, bound exceeded
the link lights' row removed                  fail, unlisted clock pair
a row for a sink that the run lacks           fail, crossing not found
a timed Gray bus listed as untimed            fail, path through an
                                              untimed crossing
a table line without its skew                 fail, unparsed line
the detailed net timings removed              fail, missing section
a sink without its delay                      fail, unparsed report
no report file                                fail
============================================  ===========================

The nine cases take under a second in CI. The check does not look at the
placement, so it does not see a synchronizer whose two flops are placed far
apart, and it bounds only the maximum delay of a crossing.

