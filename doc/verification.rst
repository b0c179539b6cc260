Verification
============

The bit-exact model in ``model/`` reads a case file from ``tests/cases/`` and
writes the stimulus and the expected result of every row into a case folder
under ``build/``. The top-level testbench reads that folder in Verilator and in
Icarus.

Vector files
------------

Every vector file is plain text with one record a line. A record starts with
a one-letter code, and its fields are separated by single spaces. Numbers are
hexadecimal without a prefix unless a field says decimal. There are no
comments and no blank lines, and the last record of every file is ``E``.

``case.txt``
   ``V a`` or ``V b`` for the variant, then ``K <key_bytes>`` (decimal),
   ``L <links>`` (decimal, the links that carry rows), ``S <seed>`` (decimal),
   ``E``.

``host.txt``
   The host's register traffic in order.

   ==========================  ==========================================
   Record                      Meaning
   ==========================  ==========================================
   ``B <addr> <n>``            burst write of ``n`` words (hex) from
                               ``addr``; ``n`` records ``D <data>`` follow
   ``R <addr> <data> <mask>``  read and check ``(read & mask) == data``
   ``W <link> <seq>``          wait until the result of row ``seq`` of
                               ``link`` has arrived
   ``T <ns>``                  wait ``ns`` nanoseconds (decimal)
   ``P <addr> <data> <mask>``  poll until ``(read & mask) == data``
   ``M <n>``                   marker ``n`` (decimal) reached
   ``G``                       start the links' row streams (once)
   ``E``                       end
   ==========================  ==========================================

``link<l>.txt``
   The row stream of inbound link ``l`` in order.

   ============================  ==========================================
   Record                        Meaning
   ============================  ==========================================
   ``R <seq> <units>``           data row with 32-bit sequence number
                                 ``seq``, followed by ``units`` records
                                 ``U <64-bit unit>``, byte 0 in bits 7:0
   ``C <units>``                 control row, followed by its units
   ``F <kind> <arg>``            a fault before the next row (see below)
   ``E``                         end
   ============================  ==========================================

   An oversize row is an ``R`` record with all of its units. Fault kinds:
   ``crc`` (corrupt the CRC of the frame in which the next row starts),
   ``sync`` (corrupt that frame's sync byte), ``seq`` (give that frame a
   wrong header number), ``clk <ns>`` (stop the forwarded clock for ``ns``
   nanoseconds, decimal), ``pause <ns>`` (idle frames for ``ns``
   nanoseconds, decimal), ``reset`` (set the link's soft reset bit),
   ``wait <n>`` (send idle frames until the host stream has passed its
   marker ``n``, decimal).

``expect<l>.txt``
   ``X <seq> <range> <error>`` for every data row of link ``l`` in sequence
   order (range as three hex digits, error 0 or 1), then ``E``.

``counters.txt``
   ``N <name> <value>`` for each counter whose final value the model
   predicts (``ECC_CORRECTED``, ``ECC_FATAL``, ``ERROR_ROWS``), then ``E``.
   Counters that depend on timing (losses, refusals) are not predicted.

The testbench's host bridge model frames each link's rows as the
specification describes, honours XOFF, and follows the bridge's resend rule
on every loss report. Its scoreboard requires exactly one result for every
row in ``expect<l>.txt``, in order per link, with the expected range and
error flag. It also counts every send of a row, and each send must end in
exactly one result or in one loss report whose first lost number is at or
below the row. A loss report that names a row whose result has already
arrived is a failure.

Case files
----------

A case file is a JSON object in ``tests/cases/``. The model expands it into
the vector files above, and every random choice is drawn from a stream seeded
by the case's ``seed`` and the purpose of the draw, so a case gives the same
vectors on every run. You build one case folder with
``make vectors CASE=<name>`` and all of them with ``make vectors-all``. A
folder is rebuilt only when the hash of its case file and the model's
sources has changed (the hash is kept in ``build/cases/<name>/hash``).
``python3 -m model gen <case.json> -o <folder>`` writes a folder directly.

================  ============================================================
Key               Content
================  ============================================================
``seed``          integer
``variant``       ``"A"`` or ``"B"``
``collations``    collation tables to write, see below
``schemas``       named schemas, each with ``columns`` and ``keys``
``loads``         bank loads in host order
``links``         up to three lists of link items, link 0 first
``histogram``     ``true`` to check both histograms at the end; allowed only
                  in a case without error rows
``description``   free text
================  ============================================================

Collations
~~~~~~~~~~

Each entry has a ``number`` (0 to 15) and a ``rule``: ``identity``
(``x + 1``), ``reverse`` (``256 - x``), ``fold`` (lower-case ASCII letters
weigh as upper case) or ``random`` (weights drawn from 1 to ``0xFFFF``). An
``entries`` object overrides single bytes, for example ``{"0x20": 1}``. The
host writes the 256 entries of every listed collation before any bank is
loaded, and the other collations keep their reset value.

Schemas
~~~~~~~

A column has a ``type`` (a name from the specification, such as ``"STR8"``,
or a code), an optional ``null_rate`` and an optional ``values`` generator.
A reserved code needs a ``width`` in bytes and gets random bytes. A key has
``column``, ``descending``, ``nullable``, ``nulls_last`` and ``collation``,
all but the first defaulting to false or 0. The null bits of every column
are drawn from its ``null_rate``, so NOT NULL key columns also see set null
bits.

================  ============================================================
``values`` key    Meaning
================  ============================================================
``min``, ``max``  range of an integer, date or decimal (default: the type's
                  range), or of a float (default ±1e6)
``step``          integers are ``min + step * k``
``special_rate``  fraction of floats taken from zeros of both signs,
                  infinities, NaNs of both signs, subnormals and the largest
                  finite values
``alphabet``      string bytes to draw from (default: all 256)
``length``        ``[shortest, longest]`` string length (default ``[0, 16]``)
``pool``          draw once this many values from the generator, then pick
                  among them, so that keys repeat
``choices``       explicit list of values
================  ============================================================

The model refuses a schema whose rows could exceed 256 bytes or that has
more key columns than the variant takes.

Loads
~~~~~

A load names a ``bank``, a ``schema`` and its ``splitters``. A load without
``marker`` is written before ``G``. A load with ``marker`` ``n`` (numbered
1, 2 and so on) is a reload after ``G``. The host waits for the result of
the last row that each link sends before its ``wait n`` item, checks the
links' claims, polls BANK_STATUS until the bank is free, writes it, commits
it and then passes marker ``n``.

Every load clears the bank's histogram, writes the schema words and all 511
splitters, commits, and checks that the bank is closed and that no write was
refused.

===================  ==========================================================
``splitters`` key    Meaning
===================  ==========================================================
``sample``           number of rows drawn from the schema (default 4,096);
                     their keys are sorted and splitter ``i`` is the key at
                     position ``(i+1)*sample/512``
``schema``           draw the sample from another schema
``values``           generators that replace those of some columns while
                     sampling, keyed by column index
``null_rate``        null rate for every column while sampling
``duplicates``       number of times a splitter is replaced by its predecessor
``unsorted``         number of random swaps after sorting
===================  ==========================================================

``inject`` lists error injections. One splitter takes at most one, written
to INJECT just before the splitter.

===========================================  ==================================
Entry                                        Effect
===========================================  ==================================
``{"index": i, "codeword": k, "bits": []}``  one or two bits of codeword ``k``
                                             of splitter ``i``
``{"every_bit": true, "levels": [a, b]}``    72 splitters at tree levels ``a``
                                             to ``b``, one for each bit
                                             position of a codeword
``{"single": n, "levels": [a, b]}``          ``n`` single-bit errors
``{"double": n, "levels": [a, b]}``          ``n`` double-bit errors
===========================================  ==================================

The root is level 1 and the leaves are level 9. The codeword of a generated
injection is drawn at random.

Link items
~~~~~~~~~~

==========================================  ==================================
Item                                        Effect
==========================================  ==================================
``{"batch": b}``                            batch-start control row for bank
                                            ``b``
``{"control": "plain"}``                    control row without batch-start
``{"rows": n, ...}``                        ``n`` data rows of the current
                                            bank's schema
``{"wait": n}``                             ``F wait n``
``{"fault": kind, "ns": t}``                ``F kind t``, with ``ns`` needed
                                            only by ``clk`` and ``pause``
==========================================  ==================================

The model writes ``0`` as the argument of a fault that takes none. A rows
item can also hold ``schema`` (rows drawn from another schema, which is
needed before the first batch-start), ``null_rate``, ``trailing`` (fraction
of rows with 1 to 12 ignored bytes after the last column), ``pad_to`` (pad
every normal row with ignored bytes to this length) and ``errors``. The
error rows are added to the ``n`` normal rows at random places:

================  ============================================================
``errors`` key    Error rows
================  ============================================================
``oversize``      a count (random lengths from 257 to 1,024) or a list of
                  lengths; the row is sent with all of its units
``short``         length 1 to 7, sent as one unit
``column_count``  column count one above, 17, one below, or from 18 to 255,
                  in turn
``past_end``      in turn a string whose length runs past the row, and a row
                  cut inside a column
================  ============================================================

Rows on a bank whose schema has a reserved type or a key column index not
below the column count are error rows whatever their content. A row
without a bank, or whose search reads an uncorrectable splitter, is an
error row as the specification says.

Every link must hold a ``wait n`` item for every reload ``n``, in order.
Before that item its last batch-start must name the other bank (or none)
and must be followed by at least one data row, so that the host can tell
when the bank is free. The model refuses a case that breaks this rule,
because the expected results would then depend on timing.

Cases
~~~~~

===================  ==========================================================
Case                 Purpose
===================  ==========================================================
``short_a``,         CI cases: about 300 rows on each link, both banks, a swap
``short_b``          to bank 1 and back after bank 0 is reloaded, pauses, a
                     CRC fault on link 0 and a clock stop on link 1, mixed
                     types with collations, every order and null placement,
                     row errors including 257 and 5,000 bytes, rows before
                     any batch-start
``long_a``           design row of A: 64-byte rows, eight key columns of
                     mixed types, 20,000 rows on each link
``long_b``           design row of B: 24-byte rows, four NOT NULL INT32 key
                     columns, 20,000 rows on each link
``notnull_int_a``,   eight (A) or four (B) NOT NULL INT32 key columns whose
``notnull_int_b``    row keys differ from the splitters only in the last
                     column
``worst_asm_a``,     sixteen string columns, twelve short ones ahead of the
``worst_asm_b``      key and long key strings cut by the key width
``oversize``         rows from 257 to 5,000 bytes among normal rows and rows
                     of exactly 256 bytes
``ecc_a``,           every single-bit position of a codeword and some double
``ecc_b``            errors in stored splitters, with ECC_CORRECTED and
                     ECC_FATAL predicted, and a reload of one bank
``errors``           every cause of an error row, with three reloads that
                     install a reserved type, a bad key column index and a
                     good schema again
``netlist_a``,       the netlist run: one bank, about 60 rows on each link
``netlist_b``        with three error rows, and a CRC fault on link 0
``sweep_a``,         a fault at every word position of a data frame, run with
``sweep_b``          ``+word_sweep`` (see `Design review tests`_)
``xoff_loss_a``,     clock stops while every link is held by XOFF, run with
``xoff_loss_b``      ``+stop_under_xoff``
``claim_loss_a``,    a lost link's claim against loads of its bank, run with
``claim_loss_b``     ``+claim_probe``
``uuid_keys_a``,     UUID key columns at every key position (1 to 8 in A, 1 to
``uuid_keys_b``      4 in B) behind strings, in both orders, NOT NULL and with
                     nulls first and last, with two reloads
``uuid_review_a``    one NOT NULL ascending UUID key column, splitter 0 the key
                     of ``00000001-0000-0000-0000-000000000000`` and every other
                     splitter all ones
``uuid_swap_a``,     bank swaps with rows in flight between a DEC128 key column
``uuid_swap_b``      and a UUID in its place, then a reload with a reserved code
                     (13 in A, 14 in B)
``uuid_long_a``,     design rows with a UUID key column, 20,000 rows on each
``uuid_long_b``      link, run with ``+check_rate``
===================  ==========================================================

The ECC cases have no faults and no other error rows, so their counts do not
depend on replays or on whether an error row is searched. A corrected step
includes a single error in a check bit.

UUID column
~~~~~~~~~~~

The UUID cases draw their values from lists of halves (``first`` and
``second`` in the case file), so many keys tie in one half and differ in the
other, and the byte order of both halves decides the ranges. Every UUID key
column has a string ahead of it in the row, so its offset changes from row
to row. ``tests/model/test_uuid.py`` generates each case and checks that its
expected results match a replay through ``tests/model/reference.py``, that
the ID read expects version 2, that only the rows of a bank with a reserved
code are error rows, and that the cases together place a UUID key column at
every key position in every order and null placement. It also checks that
``uuid_review_a`` expects range 0 for
``00000000-0000-0000-0000-000000000001`` and range 1 for
``00000001-0000-0000-0000-000000000000``, and that UUIDs in ``uuid_keys_b``
that differ only in their last byte share a range.

The key assembler's unit vectors place a UUID at every key position in every
order and null placement, and they measure design rows with a UUID key
column against the lane budget. The short UUID cases run in CI with the
other top-level cases. You run them alone with ``make sim-uuid-A`` and
``make sim-uuid-B``, and the design rows at the link rate with ``make
sim-uuid-rate`` (``make sim-cases`` runs them with ``+check_rate`` too).

At the top level each key position gets one order and null placement, and
the full cross product runs only in the unit vectors and the model tests.
The reserved codes reach the top level as 12, 13 and 15 in A and 14 in B;
the unit vectors take each of 12 to 15 alone in both variants.

Design review tests
-------------------

Three tests cover findings 2, 5 and 12 of the design review at the top
level. Each one is a case file run with a testbench option. You run all six
with ``make sim-review``, or the three of one variant with ``make
sim-review-A`` or ``make sim-review-B``. Without their options the case files
are ordinary fault cases, and ``make sim-cases`` runs them that way.

=========================  =========================================================
Option                     Effect
=========================  =========================================================
``+word_sweep``            The ``n``-th ``crc`` fault of a link flips bit ``n`` of
                           word ``n`` of the frame (word 0 is the header, word 29 the
                           CRC), and faults 30 to 32 flip header bits 8, 9 and 10.
                           The ``n``-th ``clk`` fault stops the clock two bit times
                           into word ``n mod 30`` of the frame.
``+stop_under_xoff``       A ``clk`` fault waits until its link has stopped sending
                           because of XOFF and the other links are held by XOFF,
                           then stops the clock. The bridges react to XOFF 2 us
                           after the header that carries it, the latest that the
                           specification allows.
``+xoff_delay_ns=<n>``     The bridge's XOFF reaction time (default 0, or 2,000
                           with ``+stop_under_xoff``).
``+claim_probe``           Register checks around the two clock stops of link 2, as
                           described below.
``+report_bound_ns=<n>``   Lowers the 10 us bound on the time to report, to show
                           that the timer fails. It cannot raise it.
=========================  =========================================================

In every case the first lost number of a clock or framing fault must not be
above the first row that was not wholly carried by the frames before the
fault, because such a row cannot have been dispatched. With ``+word_sweep`` or
``+stop_under_xoff`` the testbench also requires exactly one new loss report
for every fault of a link. Every fault of clock or framing is timed from the moment
it is on the wire (the flipped word or the clock stop) to the end of the
result frame that carries its report, and the run fails above 10 us. The log
also gives the time at which the report words passed the pins.

Frame word sweep
~~~~~~~~~~~~~~~~

``sweep_a`` and ``sweep_b`` send about 1,300 rows on each link with rows of
8 to 56 bytes, so most frames carry a row boundary and a row that continues
into the next frame. Link 0 has 33 bit flips, one every 40 rows, and a
batch-start to bank 1 half way. Link 1 has 30 clock stops of 1.5 us, each
inside a different word of a frame. Link 2 has no fault and must see none.
The faulty frame is always the one in which the row after the fault item
starts. Both variants pass, with every report at most 1.8 us after its fault
(``runs/sim/review_tests.md``).

Loss under XOFF
~~~~~~~~~~~~~~~

``xoff_loss_a`` and ``xoff_loss_b`` use the rows that the lanes take most
slowly for their size: sixteen string columns, so the offset walker takes
sixteen steps. In A the rows are 24 to 56 bytes with eight string keys, and
one row in sixteen is padded to 256 bytes by a long non-key string, so that a
copy of 32 units can be in progress when the loss is taken. In B the rows are
24 bytes, because any longer row lets the eight lanes keep up with the link.
The lanes take fewer rows than the links offer, so every ingest buffer
fills up to XOFF. Each link stops its clock four times for 3 us, in turn,
each time when its bridge has just stopped sending because of XOFF, which is
when its buffer holds the most. Before each stop every link is idled for
8 us, so that the three buffers refill together. A link counts as held when
the last result header carried its XOFF bit or did so within the last 2 us.
The log gives the words in each ingest buffer at the stop.
Both variants pass, and the slowest report was 1.79 us after its clock stop
(``runs/sim/review_tests.md``).

The result link has no flow control, so no receiver can stall the result path,
and the specification leaves the result buffer to fill only during training and
flushes. The test does not hold the dispatcher with a batch-start for a bank
open for loading, which fills a buffer further but leaves the lanes and the
copy path idle.

Claim of a lost link
~~~~~~~~~~~~~~~~~~~~

``claim_loss_a`` and ``claim_loss_b`` follow finding 12. Link 2 stops its
clock for 150 us while it claims bank 0, and links 0 and 1 move to bank 1.
With ``+claim_probe`` the testbench then checks, through the QSPI port:

#. BANK_STATUS shows bank 0 not free, and link 2 with claim bank 0 and its
   valid flag clear.
#. A write of the root splitter of bank 0 (sorted index 255, all ones) is
   refused. REFUSED rises by one, BANK_STATUS[16] and IRQ_STATUS[3] are set and
   bank 0 is not opened. The write would move every key of bank 0 if it were
   taken, so the results would also show it. CONTROL[7] and a write of
   IRQ_STATUS then clear the refusal.
#. After a core reset (RESET[0]) the claim is still held and the same write is
   refused again.
#. When link 2 has retrained, its resent batch-start sets its valid flag, and
   the case's own reload of bank 0 is accepted once link 2 has moved on to bank
   1.

Link 2 later stops its clock for 100 us while it claims bank 1 and the other
links use bank 0. The testbench checks the refusal again, then that a release
of link 0 (CONTROL[2]) is ignored while link 0 is valid, that the release of
link 2 (CONTROL[4]) clears its claim, that bank 1 becomes free, that a
schema write to bank 1 (its own word, read back) is accepted and opens the
bank, and that the commit closes it. Link 2 then resumes with the batch-start
of its report. The bank control logic is the same in both variants, and B
runs only to cover its splitter addresses. Both variants pass.

``sim-review-A`` takes about 2 minutes and ``sim-review-B`` about 80 s on a
built testbench, with the three cases of a variant in parallel. Most of A's
time is its two initial bank loads.

Accesses at the end of a reset
------------------------------

Every domain reset is asserted asynchronously and released on the domain's
own clock, so the first cycle after a reset is the first edge of the port's
clock at which the logic behind the port samples its reset low. The tests
below find that edge in the simulation, place a transfer on it and, where
the port allows, on the edge before it (the last edge still in reset), and
check the outcome that the Interface gives in its tables of concurrent
requests and of ports during and after a reset. Each test also checks its
own placement and fails if the transfer landed on another edge.

``make sim-reset-edge`` runs ``tb/top/tb_reset_edge.sv`` on variant A in
Icarus. It instantiates ``rp_top`` with the ECP5 models, idles the three
inbound links and drives the QSPI port itself. The result words are read
at the fabric side of the result port (``tx_nib``), one word a transmit
cycle. The link cases run in ``make sim-link`` as part of
``tb/unit/link/tb_link_rx.sv``.

In the table, *first* is the first edge out of reset and *before* is the
edge before it, still in reset.

==========  ======================  ======  =============================  ======  ==========================================
Domain      Port and transfer       Where   Test                           Edge    Outcome checked
==========  ======================  ======  =============================  ======  ==========================================
register    QSPI write of SCRATCH   top     ``tb_reset_edge``, register    first   served, SCRATCH reads the new word
                                            reset (RESET[2])
register    QSPI write of SCRATCH   top     same                           before  ignored until CS_N rises, SCRATCH kept
register    QSPI write of SCHEMA    top     same                           first   served, the core-domain word included,
            (core-domain word)                                                     PORT_STATUS[8] stays 0
register    QSPI write of SCHEMA    top     same                           before  ignored, SCHEMA kept, PORT_STATUS[8]
                                                                                   stays 0
core        QSPI core-domain word   top     ``tb_reset_edge``, core reset  first   dropped, SCHEMA kept, PORT_STATUS[8] set
            (SCHEMA write)                  by a core PLL lock drop
core        same                    top     same                           before  dropped, SCHEMA kept, PORT_STATUS[8] set
core        link head pop           unit    ``tb_link_rx``, core reset     first   ignored, the buffer stays empty
transmit    result link words       top     ``tb_reset_edge``, transmit    first   zeros during the reset, then 64 training
                                            reset (RESET[1])                       frames from the first frame slot, then a
                                                                                   data frame with the loss reports of links
                                                                                   0, 1 and 2 in order (row 0, no bank)
link        data frame header on    unit    ``tb_link_rx``, soft reset     first   not taken, no unit published, link down
            ``rx_nib``                      (``soft_rst``)                         until it has trained again
link        same                    unit    same                           before  not taken, as above
==========  ======================  ======  =============================  ======  ==========================================

The register port has no clock of its own, so for it the edge is the
register-clock edge at which the synchronized chip-select edge
(``select_start``) or the last data nibble of a word (``core_write``) is
taken. The pins pass two synchronizer flops, so the testbench changes
CS_N or SCK three register edges ahead of that edge. For the core domain
the edge is the first register-clock edge after ``core_rst`` falls. For the
transmit domain it is the first transmit edge at which the framer's own
reset (``tx_sync_rst``, two flops after ``tx_rst``) is low, and for a link
the first link edge at which ``rx_rst`` is low.

Note these limits:

- A soft core reset (RESET[0]) lasts about 0.4 us, and a QSPI write needs
  1.2 us of SCK after CS_N falls, so no word can be placed in its first
  cycle. The core test drops the core PLL's lock instead. That reset is
  released through the same synchronizer (``u_core_sync``), 1,024 reference
  cycles after lock returns.
- The link cases run in the unit testbench, because the top-level bridge
  model cannot align a word to a link edge. All three links are instances
  of ``rp_link_rx`` with the same reset logic, and the unit testbench runs
  link 0. The top-level wiring of links 1 and 2 is not tested at this edge.
- The transmit port has no transfer into it from outside, so its case
  checks what the result receiver sees, and it has no case for the edge
  before the release.
- RESET_N is not tested at its first cycle, and variant B is not run,
  because the cases above exercise only the shell.

Four-state run
~~~~~~~~~~~~~~

``make sim-four-state`` runs ``tb/top/tb_four_state.sv`` in Icarus. It
releases RESET_N, waits 80 us, checks that the core, transmit and register
resets are low, and then samples every output pin of ``rp_top`` every 3 ns
for 6 us. It fails on any sample below.

==============  ========================================================
Output          Required after reset
==============  ========================================================
``tx_ck``       0 or 1, and at least 2,900 edges in the 6 us (250 MHz)
``tx_d[7:0]``   0 or 1 on every bit
``led[3:0]``    exactly ``1000``: LED 3 lit, no link framed
``irq_n``       1 through the board pull-up, and its driver released
``qspi_io``     exactly ``zzzz``, with the output enable at 0
==============  ========================================================

It also checks the dispatcher grants, the lane and result writes and the
loader writes for unknown bits.

Line coverage
-------------

``make coverage`` builds the top-level testbench of each variant again with
Verilator's ``--coverage-line`` in a folder of its own
(``build/coverage/A`` and ``B``), runs the CI cases and ``long_a`` and
``long_b`` on it, and then runs ``make coverage-check``. That target merges
the data files of the listed cases with ``verilator_coverage``, writes an
annotated copy of the sources to ``build/coverage/annotated`` and calls
``tests/coverage_check.py``, which fails below 90 % of the RTL's lines.

A line counts when Verilator has placed a line or branch point on it, which
is the case for procedural code only. Continuous assignments and instance
ports carry no points, so ``rp_top.sv``, ``rp_io_ring.sv`` and ``rp_pkg.sv``
have no lines. A line is covered when any point on it was reached in any
instance of either variant. The check also fails when a data file is
missing, unparsable or older than its testbench, when the RTL has changed
since the coverage build, and when an RTL file with procedural code has no
points.

A line is left out only through ``tests/coverage_exclusions.txt``, which
gives the file, the stripped text of the line (or ``function <name>`` for a
whole function) and the reason. An entry that names no instrumented line,
or a line that was reached, fails the check. Because the long cases take
minutes, the coverage run is kept out of CI. The figures are in
``runs/coverage/README.md``.

Netlist run
-----------

``make netlist-smoke-A`` and ``netlist-smoke-B`` run one small case
(``netlist_a``, ``netlist_b``) through the top-level testbench on the
synthesized netlist of ``make synth-A`` or ``synth-B``. Yosys reads the
JSON netlist back, flattens the kept region instances, maps the I/O cells to
the ``IB``, ``OB``, ``OBZ`` and ``BB`` models, brings the nets that the
testbench watches out as ports and writes Verilog. ``tb/netlist/rp_top_shell.sv``
takes the name ``rp_top`` and gives the testbench the scopes that it reaches
into. The logic cells are simulated with Yosys's own models and the RAM,
clock and I/O primitives with ``tb/ecp5/ecp5_models.v``. The target fails on
a mismatch, a missing netlist, a crash, a time-out or a missing result line.
The figures are in ``runs/netlist/README.md``.

After the I/O cells are mapped, ``tb/netlist/check_pads.py`` checks that
every bit of an output or inout pad sits on a cell pin of the written
netlist. A pad that is only read by an ``assign`` has no driver, and the
write step stops there.

Because a netlist build takes 11 to 40 minutes, you should try a change to
the write step or to the models on the I/O ring first. ``make netlist-ring``
synthesizes ``flow/ioring/rp_ioring_top.sv`` (I/O ring, reset controller and
a trivial core), writes it with the same Yosys commands as the smoke test
and runs ``tb/netlist/tb_ring_compare.sv``, which simulates the netlist and
the RTL side by side. The following signals are compared every nanosecond
for the first 60 us (``NETLIST_RING_US``), which covers PLL lock at 10 us
and the release of the transmit resets at about 51.6 us.

========================================  ======================================
Signals                                   Source
========================================  ======================================
``tx_ck``, ``tx_d``                       pads of the result link
``led``, ``irq_n``                        status pads (``led[1]`` carries the hard resets)
``pll_lock_tx``, ``pll_lock_core``        PLL lock outputs
``tx_clk``, ``core_clk``, ``reg_clk``     divided transmit, core and register clocks
``tx_ddr_rst``, ``tx_eclk_stop``          edge clock start sequence
``tx_rst``, ``core_rst``                  domain resets
========================================  ======================================

A difference in any signal fails the target. The whole run takes about
25 to 30 s, most of it the Verilator build.
