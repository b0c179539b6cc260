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
   ``core_reset``, ``tx_reset`` and ``reg_reset`` (have the host write
   RESET[0], RESET[1] or RESET[2] and wait until the domains are out of
   reset), ``wait <n>`` (send idle frames until the host stream has passed
   its marker ``n``, decimal).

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

====================  ========================================================
Key                   Content
====================  ========================================================
``seed``              integer
``variant``           ``"A"`` or ``"B"``
``collations``        collation tables to write, see below
``schemas``           named schemas, each with ``columns`` and ``keys``
``loads``             bank loads in host order
``links``             up to three lists of link items, link 0 first
``histogram``         ``true`` to check both histograms at the end; allowed
                      only in a case without error rows
``predicted_rate``    ``{"rows_per_s": r, "tolerance": t}``, the rate that
                      the lanes set in a case outside the envelope (see
                      `Row rates`_), which the model ignores
``description``       free text
====================  ========================================================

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

=========================  ====================================================
Case                       Purpose
=========================  ====================================================
``short_a``,               CI cases: about 300 rows on each link, both banks, a
``short_b``                swap to bank 1 and back after bank 0 is reloaded,
                           pauses, a CRC fault on link 0 and a clock stop on
                           link 1, mixed types with collations, every order
                           and null placement, row errors including 257 and
                           5,000 bytes, rows before any batch-start
``long_a``                 design row of A: 64-byte rows, eight key columns of
                           mixed types, 20,000 rows on each link
``long_b``                 design row of B: 24-byte rows, four NOT NULL INT32
                           key columns, 20,000 rows on each link
``notnull_int_a``,         eight (A, 40 bytes) or four (B, 24 bytes) NOT NULL
``notnull_int_b``          INT32 key columns whose row keys differ from the
                           splitters only in the last column, 2,000 rows on
                           each link, run with ``+check_rate``
``worst_asm_a``,           sixteen string columns, twelve short ones ahead of
``worst_asm_b``            the key and long key strings cut by the key width
``oversize``               rows from 257 to 5,000 bytes among normal rows and
                           rows of exactly 256 bytes
``ecc_a``,                 every single-bit position of a codeword and some
``ecc_b``                  double errors in stored splitters, with
                           ECC_CORRECTED and ECC_FATAL predicted, and a reload
                           of one bank
``errors``                 every cause of an error row, with three reloads that
                           install a reserved type, a bad key column index and
                           a good schema again
``resets_a``,              a reset of each domain alone in mid-traffic (core,
``resets_b``               one link, transmit and register), with bank swaps
                           around them
``swap_loss_a``            losses and resets right after bank swaps, so that a
                           replay from the wrong batch-start would search rows
                           in the wrong bank, also run with
                           ``+bad_loss_frame``
``bridge_a``,              design rows in one bank, 1,500 (A) or 4,000 (B) on
``bridge_b``               each link, for bit errors on the result link and
                           aimed transmit resets (see `Result link bridge
                           model`_)
``lock_a``                 the core PLL's lock and then the transmit PLL's lost
                           in mid-traffic
``model_ce_a``             the protocol models' counterexamples as traffic: a
                           frame with the first batch-start lost, a clock stop
                           between a row and the next batch-start, a core reset
                           with a row of the new bank in a lane
``netlist_a``,             the netlist run: one bank, about 60 rows on each
``netlist_b``              link with three error rows, and a CRC fault on
                           link 0
``sweep_a``,               a fault at every word position of a data frame, run
``sweep_b``                with ``+word_sweep`` (see `Design review tests`_)
``xoff_loss_a``,           clock stops while every link is held by XOFF, run
``xoff_loss_b``            with ``+stop_under_xoff``
``xoff_hold_a``,           clock stops while a link is held by XOFF behind a
``xoff_hold_b``            batch-start for a bank being loaded, run with
                           ``+stop_under_hold``
``claim_loss_a``,          a lost link's claim against loads of its bank, run
``claim_loss_b``           with ``+claim_probe``
``tx_claim_a``,            the claim test with a transmit reset during each
``tx_claim_b``             clock stop, run with ``+tx_claim_probe``
``three_buffers_reset_a``  three core resets while the lanes' row buffers hold
                           rows, run with ``+expect_full_buffers``
``first_cycle_a``,         a transfer on the first edge out of a reset and on
``first_cycle_b``          the edge before, with traffic, run with
                           ``+first_cycle`` (see `Top-level first cycles with
                           traffic`_)
``tx_lock_a``,             a lock loss of PLL 1 with results in flight, run
``tx_lock_b``              with ``+tx_lock`` (see `Transmit PLL lock loss with
                           results in flight`_)
``uuid_keys_a``,           UUID key columns at every key position (1 to 8 in A,
``uuid_keys_b``            1 to 4 in B) behind strings, in both orders, NOT
                           NULL and with nulls first and last, with two reloads
``uuid_review_a``          one NOT NULL ascending UUID key column, splitter 0
                           the key of ``00000001-0000-0000-0000-000000000000``
                           and every other splitter all ones
``uuid_swap_a``,           bank swaps with rows in flight between a DEC128 key
``uuid_swap_b``            column and a UUID in its place, then a reload with a
                           reserved code (13 in A, 14 in B)
``uuid_long_a``,           design rows with a UUID key column, 20,000 rows on
``uuid_long_b``            each link, run with ``+check_rate``
``rate_strings_a``,        rows of one length and shape at the link rate, with
``rate_worst_a``,          the same number of rows on every link (see
``rate_int_short_a``,      `Row rates`_)
``rate_edge_b``,
``rate_edge_short_b``,
``rate_worst40_b``,
``rate_review_b``,
``rate_slots_a``,
``rate_slots_outside_a``
``rate_slow_b``            a bad input for the rate check: the rows of
                           ``rate_edge_short_b`` with link 2 paused for 1 us
                           after every 200 rows
``wrap_b``                 1,051,576 design rows of B on link 0, so that its
                           20-bit result field wraps, and 200,000 on links 1
                           and 2 from 50 ms on, run with ``+wrap`` (see
                           `Sequence wrap`_)
``wrap_short_b``           the same schema with 7,000 rows on link 0 and 8,000
                           on links 1 and 2 from 100 us on, for the wrap
                           test's steps at a small row number
=========================  ====================================================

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
the ID read expects version 3 (the UUID type needs 2 or later), that only the rows of a bank with a reserved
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

Row rates
---------

The top-level testbench measures the rate of every case over one window
common to the three links. Results are timed from the first result of any
link to the last, and the rows that the bridges offer from the first row
that any bridge sends to the last. Each rate is the inverse of a
least-squares fit of arrival (or send) time against the running count over
all links, because a single end point can be a frame (240 ns) off. Each link
is given its share of the results in the window. The figures are printed on
the log's ``rate:`` lines.

Two options judge the rate:

``+check_rate``
   The case fails unless every link carries the same number of rows, the
   results reach 1.4 GB/s of rows, every link's results reach 466.7 MB/s
   of rows, and the result rate keeps up with the rate of rows offered.
   Each limit allows 0.1 % below it.
``+predict_rate=<rows/s>,<tolerance>``
   For a case whose rate the lanes set. The case fails unless every link
   carries the same number of rows and the results are within the relative
   tolerance of the prediction, either way. An option that cannot be read
   also fails the case.

A rate case sends the same number of rows on every link, and every row has
exactly the stated length (fixed column sizes, or ``pad_to``). The cases
listed in ``RATE_CASES`` of ``mk/tb.mk`` run with ``+check_rate``, and a
case with ``predicted_rate`` runs with ``+predict_rate``. ``make
sim-rates`` runs these cases alone and ``make sim-cases`` runs them with
the others. The CI runs ``rate_int_short_a`` and ``rate_edge_short_b``
with ``+check_rate``.

========================  =======  ======  =  ==  ===  ===========  ==========================
Case                      Variant  Length  u  s   o    Rows a link  Check
========================  =======  ======  =  ==  ===  ===========  ==========================
``long_a``                A        64      8  5   8    20,000       ``+check_rate``
``uuid_long_a``           A        64      8  5   4-7  20,000       ``+check_rate``
``rate_strings_a``        A        64      8  16  8    6,000        ``+check_rate``
``rate_worst_a``          A        64      8  16  14   6,000        ``+check_rate``
``notnull_int_a``         A        40      5  4   8    2,000        ``+check_rate``
``rate_int_short_a``      A        40      5  4   8    1,500        ``+check_rate``, in CI
``rate_slots_a``          A        40      5  9   2    2,000        ``+check_rate``
``rate_slots_outside_a``  A        40      5  10  2    2,000        34.286 M rows/s within 3 %
``long_b``                B        24      3  2   4    20,000       ``+check_rate``
``uuid_long_b``           B        24      3  1   1-2  20,000       ``+check_rate``
``notnull_int_b``         B        24      3  2   4    2,000        ``+check_rate``
``rate_edge_b``           B        24      3  8   4    20,000       ``+check_rate``
``rate_edge_short_b``     B        24      3  8   4    2,000        ``+check_rate``, in CI
``rate_worst40_b``        B        40      5  16  7    12,000       ``+check_rate``
``rate_review_b``         B        24      3  8   6    3,000        55.385 M rows/s within 3 %
========================  =======  ======  =  ==  ===  ===========  ==========================

Here ``u`` is the row's 8-byte units, ``s`` the walker's steps and ``o``
the sequencer's operations, counted row by row from the generated vectors.
The specification's "Rate envelope" gives the lane bound that follows from
them and each variant's envelope. Every case but ``rate_review_b`` and
``rate_slots_outside_a`` lies inside its variant's envelope, the A cases only
with A's three row buffers. ``rate_slots_a`` and ``rate_slots_outside_a``
have nine and ten strings of one or two characters with two string keys, so
that the walker slots of A's three-buffer lanes set the bound, at 10 and 10.5
cycles a row.
``rate_strings_a`` has sixteen string columns with eight one-character
string keys. ``rate_worst_a`` is A's worst 64-byte row, seven nullable key
strings that are always null ahead of a 14-character key string, whose last
operation fills the key. ``rate_edge_b`` has an INT8 key column and seven
strings, three of them keys of up to two characters, at ``s + o`` 12.
``rate_review_b`` has the same columns with keys of one, zero and five
characters, just outside B's envelope. ``rate_worst40_b`` is B's worst
40-byte row, three null key strings ahead of a 7-character key string. The
two-buffer baseline and the common window against release 1.1's measure are
in ``runs/sim/rates.md``.

``make sim-rate-bad`` runs three bad inputs on B, and passes only when each
one fails its check:

=====================  ================================  ========================================
Case                   Option                            Checks that must fail
=====================  ================================  ========================================
``rate_slow_b``        ``+check_rate``                   link 2 below 466.7 MB/s, and the total
                                                         below 1.4 GB/s
``rate_review_b``      ``+check_rate``                   the total below 1.4 GB/s, and the
                                                         results behind the offered rows
``rate_edge_short_b``  ``+predict_rate=5.5385e7,0.03``   the prediction, which is that of
                                                         ``rate_review_b``
=====================  ================================  ========================================

Note that the per-link check cannot fail alone. With equal counts every link
gets a third of one window, so a slowed link fails every link and the
total. It catches a link that carries fewer rows than the others.

Lane rates in the unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-key-asm`` also measures the rate of each group of 64 rows in the
key assembler's unit testbench, with ``key_ready`` held high. Rows are
written as the dispatcher writes them: the grant waits for a registered
copy of ``row_ready``, the first write follows two cycles later, and a grant
returns to a lane after four starts at the soonest. The testbench fails if
``row_ready`` is low at a row's first write. ``tb/unit/key_asm/gen_vectors.py``
works out ``u``, ``s`` and ``o`` of every row from its schema and gives each
group the mean of its rows' top-level bounds, with ``ROW_BUFFERS`` buffers
and the walker-slot term in A only. The testbench prints both beside the
measured rate and applies two checks:

======  ===========================================  ==========================
Check   Groups                                       Fails when
======  ===========================================  ==========================
Budget  rows of a design length: A at 64 bytes       the rate is above the
        (16.46 cycles) and 40 bytes (10.29), B at    budget
        24 bytes inside its envelope (12.34)
Bound   every group whose rows share one ``u``,      the rate differs from the
        ``s`` and ``o``                              bound by more than 3 %,
                                                     either way
======  ===========================================  ==========================

Groups of mixed rows are printed against their mean bound and not checked
against it, because the buffers smooth out the differences between rows.
The groups built for given figures (``sixteen_strings_a``, ``worst_64_a``,
``int32_40_a``, ``slots_40_a``, ``slots_outside_40_a``, ``edge_24_b`` and
``review_24_b``) also assert their ``u``, ``s`` and ``o`` in the generator.
``review_24_b`` lies outside B's envelope and is checked against its bound
only, as is ``slots_outside_40_a`` in A. ``gen_vectors.py --unit-writes``
writes each row in the cycle its buffer frees instead, against the unit
bound, and ``make sim-key-asm-icarus`` runs the same vectors in Icarus. The
groups are listed in the key assembler note (Cycles per row), and their
figures on two and three buffers in ``runs/sim/key_asm_rates.md``.

Key assembler row check
-----------------------

The row check of ``rp_key_asm`` reads the last row's header and ``row_info``
from the ``last_*`` registers, with no select by buffer, which is right only
while every row is checked in the cycle after its ``row_done``.
``tb/top/tb_row_check.svh`` asserts that rule in the key assembler's unit
testbench and in every lane of the top-level testbench. In the cycle after
each ``row_done`` the check must launch (``prep_launch``) on the row's buffer,
and ``last_columns``, ``last_in_row``, ``last_bad``, ``last_bank`` and
``last_error`` must match the header unit and the ``row_info`` that the
checker took from the row port itself. A check with no ``row_done`` in the
cycle before fails, and so does a lane that never checked a row. Every run
prints the rows checked in each lane. The top level prints them as the last
result arrives, ahead of the closing checks.

``make sim-row-check-plant`` builds the unit testbench of A on copies of
``rp_key_asm`` with one fault planted by
``tb/unit/key_asm/plant_row_check.py``, and fails unless the assertion
reports each of these runs:

=============  ================================================================
Run            Fault
=============  ================================================================
late-check     The check launches one cycle late.
stale-columns  ``last_columns`` is loaded from the buffer's header at
               ``row_done``, which misses a header written in that cycle.
no rows        The clean testbench reads a vector file with no rows.
=============  ================================================================

Note that the key comparisons of the unit testbench pass with both planted
faults, so only the assertion finds them. The rows that take a stale column
count in the unit vectors are error rows by their ``row_info`` anyway.

Design review tests
-------------------

Five tests cover findings 2, 5, 12 and 13 of the design review at the top
level, in both variants, and a sixth runs core resets on A's three row
buffers. Each one is a case file run with a testbench option. You run all
eleven with ``make sim-review``, or those of one variant with ``make
sim-review-A`` (six) or ``make sim-review-B`` (five). ``make sim-cases``
gives each of these cases its option too. Without it a case is an ordinary
fault case.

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
``+stop_under_hold``       The links pass their reload marker when the bank opens.
                           A ``clk`` fault waits until its link has stopped sending
                           because of XOFF while a bank is open for loading, then
                           stops the clock one idle frame later.
``+xoff_delay_ns=<n>``     The bridge's XOFF reaction time (default 0, 2,000 with
                           ``+stop_under_xoff``, or 2,800 with ``+stop_under_hold``).
``+claim_probe``           Register checks around the two clock stops of link 2, as
                           described below.
``+tx_claim_probe``        The same with a transmit reset during each stop.
``+expect_full_buffers``   The row buffer states of every lane in the cycle before
                           each core reset in traffic, as described below.
``+report_bound_ns=<n>``   Lowers the 10 us bound on the time to report, to show
                           that the timer fails. It cannot raise it.
=========================  =========================================================

In every case the first lost number of a clock or framing fault must not be
above the first row that was not wholly carried by the frames before the
fault, because such a row cannot have been dispatched. With ``+word_sweep``,
``+stop_under_xoff`` or ``+stop_under_hold`` the testbench also requires
exactly one new loss report for every fault of a link. Every fault of clock or framing is timed from the moment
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
sixteen steps. In A the rows are 25 to 40 bytes with eight string keys, and
one row in sixteen carries a long non-key string (29 or 30 units), so that a
long copy can be in progress when the loss is taken. A's strings are at most
one character long, because its three row buffers take rows with longer
strings almost at the link rate, and XOFF would then not hold every link at
once. In B the rows are 24 bytes, because any longer row lets the eight lanes
keep up with the link.
The lanes take fewer rows than the links offer, so every ingest buffer
fills up to XOFF. Each link stops its clock four times for 3 us, in turn,
each time when its bridge has just stopped sending because of XOFF, which is
when its buffer holds the most. Before each stop every link is idled for
8 us, so that the three buffers refill together. A link counts as held when
the last result header carried its XOFF bit or did so within the last 2 us.
The log gives the words in each ingest buffer at the stop.
Both variants pass. The slowest report ended 1.78 us after its clock stop in
B and 2.03 us after it in A with three row buffers
(``runs/sim/review_tests.md``).

The result link has no flow control, so no receiver can stall the result path,
and the specification leaves the result buffer to fill only during training and
flushes. A batch-start held for a bank that is being loaded fills a buffer
further, and the next test covers it.

Loss behind a held batch-start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's flow control budget takes as its worst case a buffer that
the dispatcher does not read at all, as when a batch-start row is held for a
bank that is being loaded. ``xoff_hold_a`` and ``xoff_hold_b`` build that
case. Once the host has opened bank 1 for loading, link 0 sends a batch-start
for bank 1 and then its rows, so the core holds the link until the commit,
while links 1 and 2 keep the lanes busy with the slow rows of ``xoff_loss``
on bank 0. With ``+stop_under_hold`` the testbench lets the links past their
reload marker as soon as the bank opens, instead of after the commit.

The rows of link 0 fill its ingest buffer past XOFF. A ``clk`` fault waits
until the bridge has stopped sending because of XOFF while the bank is still
open, sends one idle frame so that the last data frame is published, and then
stops the clock for 3 us, a few words further into the next idle frame each
time. The link retrains, replays its rows behind the batch-start of its report
and the held batch-start, and fills the buffer again, four times in all
before the commit. The testbench follows the words in the buffer from the
stop until the loss empties it, and each stop fails the case when:

- the buffer held fewer than 867 words when it was emptied,
- the bank had been committed before the loss, or
- a row of link 0 was dispatched while the bank was open.

The 867 words are the budget's 538 words when XOFF rises and 2.63 us at the
link's 125 words/us after it. A frame carries 28 payload words in 30, so a
bridge that keeps to its 2 us figure leaves about 808 words in the buffer
(B, ``+xoff_delay_ns=2000``). With ``+stop_under_hold`` the bridges therefore react 2.8 us after the
header that carries XOFF, which is 0.8 us later than the specification
assumes and within the 3.26 us after which the buffer would overflow. Every
fault must give one new loss report within 10 us, as in the other XOFF
case.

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

Transmit reset during a claim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_claim_a`` and ``tx_claim_b`` repeat the claim test with a transmit reset
(RESET[1]) in place of the core reset, and with links 0 and 1 sending rows
throughout, so that every reset finds rows in the lanes and in the result
buffer. With ``+tx_claim_probe`` the testbench checks, while link 2 is stopped
for 150 us and claims bank 0:

#. The write of bank 0's root splitter is refused, as in the claim test.
#. After a transmit reset, and with PORT_STATUS[3:2] clear again, the claim is
   still held and the same write is refused again.
#. Links 0 and 1 become valid again and still claim bank 1, and link 2 is
   valid again after its resent batch-start.

During the second stop link 2 claims bank 1. The testbench checks the
refusal, resets the transmit domain again, checks the refusal once more, waits
until links 0 and 1 are valid, and then checks that a release of link 0 is
ignored, that the release of link 2 clears its claim and frees bank 1, and
that a schema write to bank 1 is accepted and committed. The run fails if the
probe does not reach its end.

A transmit reset is a loss on all three links, reported from the numbers that
the transmit domain keeps. The row accounting requires every sent row to end
in exactly one result or loss report. In every case, not only this one, the
scoreboard also fails a result for a row that has already returned one, and a
result for a row that a loss report has covered and that has not been sent
again since.

Core resets with full row buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``three_buffers_reset_a`` sends rows of sixteen short strings with eight
string keys (24 to 56 bytes) on all three links. Each row takes 16 walker
steps, more than the links' rows leave a lane, so the lanes set the pace,
XOFF holds the rest and the row buffers are seldom empty. Each link asks for
one core reset in mid-traffic (a ``core_reset`` item). The scoreboard
requires every row to end in one result or under one loss report, as in
every case.

With ``+expect_full_buffers`` the testbench reads the state of every row
buffer of every lane (``buf_state`` of ``rp_key_asm``, 0 for empty) on each
falling core clock edge. A core reset counts as in traffic when a row has
been written into a lane since the previous one. For each such reset the
log gives the states of the cycle before it, and the case fails unless
every one found a lane whose buffers all held a row, or if there was no
such reset. The option needs the RTL testbench, and the netlist testbench
fails a case that gives it. The probe was seen to fail on ``resets_a``,
whose first core reset found no full lane (``runs/sim/key_asm_rates.md``,
which ran it from a copy of the testbench on two buffers).

Run times
~~~~~~~~~

With five cases in each variant, run in parallel on four cores,
``sim-review-A`` took about 2 minutes and ``sim-review-B`` about 100 s on a
built testbench (``runs/sim/review_tests.md``). Most of A's time is its bank
loads. ``three_buffers_reset_a`` was not part of that run.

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

``make sim-reset-edge`` builds ``tb/top/tb_reset_edge.sv`` with ``rp_top``
and the ECP5 models in Icarus for each variant (``build/reset_edge/A`` and
``B``, B with ``RP_VARIANT_B``) and runs each build twice at once: the domain
resets, and with ``+reset_n`` the RESET_N tests. All four runs must end with
no failure. On the RTL of commit ``ead292d`` the target took 6 min 40 s, and
the runs 305 s (A, domains), 340 s (B, domains), 354 s (A, RESET_N) and 389 s
(B, RESET_N), with other simulations sharing the machine. The testbench
drives the QSPI port and the rx pins itself, one word a link edge, and reads
the result words at the fabric side of the result port (``tx_nib``), one word
a transmit cycle, and the ``tx_d`` pins mid-bit.
The link cases of the domain resets run in ``make sim-link`` as part of
``tb/unit/link/tb_link_rx.sv``.

The register port has no clock of its own, so for it the edge is the
register-clock edge at which the synchronized chip-select edge
(``select_start``) or the last data nibble of a word (``core_write``) is
taken. The pins pass two synchronizer flops, so the testbench changes CS_N or
SCK three register edges ahead of that edge. For the core domain the edge is
the first register-clock edge after ``core_rst`` falls. For the transmit
domain it is the first transmit edge at which the framer's own reset
(``tx_sync_rst``, two flops after ``tx_rst``) is low, and for a link the
first link edge at which ``rx_rst`` is low, with the word counted as arriving
on the edge on which the receiver's first flop samples it from the IDDRX2F
outputs. After RESET_N each of these edges follows the lock filters, as the
Interface gives in its RESET_N table. The testbench predicts the register and
core edges from the lock filter's count, and a link's edge from the core
side's hold count and restore state, and chooses every word three link edges
ahead, which is the time from the choice to the receiver's sample.

In the table, *first* is the first edge out of reset and *before* is the
edge before it, still in reset. "reset_n" names the ``+reset_n`` run and
"domains" the other. Rows marked *not run* have no test at this edge.

.. list-table::
   :header-rows: 1
   :widths: 13 16 6 17 7 31 10

   * - Domain, reset
     - Port and transfer
     - Where
     - Test
     - Edge
     - Outcome checked
     - Variants
   * - register, RESET_N
     - QSPI write of SCRATCH
     - top
     - ``tb_reset_edge`` reset_n, power-up
     - first
     - served, SCRATCH reads the new word
     - A, B
   * - register, RESET_N
     - QSPI write of SCRATCH
     - top
     - ``tb_reset_edge`` reset_n, second RESET_N
     - before
     - ignored until CS_N rises, SCRATCH keeps its reset value 0
     - A, B
   * - register, RESET[2]
     - QSPI write of SCRATCH
     - top
     - ``tb_reset_edge`` domains
     - first
     - served, SCRATCH reads the new word
     - A, B
   * - register, RESET[2]
     - QSPI write of SCRATCH
     - top
     - same
     - before
     - ignored until CS_N rises, SCRATCH kept
     - A, B
   * - register, RESET[2]
     - QSPI write of SCHEMA (core-domain word)
     - top
     - same
     - first
     - served, the core-domain word included, PORT_STATUS[8] stays 0
     - A, B
   * - register, RESET[2]
     - same
     - top
     - same
     - before
     - ignored, SCHEMA kept, PORT_STATUS[8] stays 0
     - A, B
   * - register, PLL 1 lock loss
     - QSPI
     - 
     - *not run*
     - 
     - 
     - 
   * - core, RESET_N
     - QSPI core-domain word (SCHEMA write)
     - top
     - ``tb_reset_edge`` reset_n, core PLL lock held until 2 us after RESET_N
     - first
     - dropped, SCHEMA keeps its reset value 0, PORT_STATUS[8] set
     - A, B
   * - core, RESET_N
     - same
     - top
     - same
     - before
     - dropped, as above
     - A, B
   * - core, PLL 2 lock loss
     - QSPI core-domain word (SCHEMA write)
     - top
     - ``tb_reset_edge`` domains
     - first
     - dropped, SCHEMA kept, PORT_STATUS[8] set
     - A, B
   * - core, PLL 2 lock loss
     - same
     - top
     - same
     - before
     - dropped, SCHEMA kept, PORT_STATUS[8] set
     - A, B
   * - core, RESET[0]
     - QSPI core-domain word
     - 
     - *not run*, no word fits in the reset (see below)
     - 
     - 
     - 
   * - core, any core reset
     - link head pop
     - unit
     - ``tb_link_rx``, core reset
     - first
     - ignored, the buffer stays empty
     - A and B packages
   * - core, RESET[0]
     - row header at the dispatcher (``head_valid``, ``head_flags[0]``)
     - top
     - ``first_cycle_a``, ``first_cycle_b`` with ``+first_cycle``, the link
       clocks held through the reset
     - first
     - not popped (``head_pop`` low) until the buffer is emptied, and each
       loss report names the row after the link's last result in a
       committed block at the pins
     - A, B
   * - core, RESET[0]
     - same
     - top
     - same
     - before
     - not popped
     - A, B
   * - core, RESET_N
     - a row reaching the dispatcher
     - 
     - *cannot occur*: every receiver is held until after the core has
       restored its numbers
     - 
     - 
     - 
   * - core, RESET[1] or PLL 1 lock loss
     - QSPI core-domain word, link head pop
     - 
     - *not run* (the transmit cause reaches ``core_rst`` through the same
       synchronizer, ``u_core_sync``)
     - 
     - 
     - 
   * - transmit, RESET_N
     - result link words
     - top
     - ``tb_reset_edge`` reset_n, power-up and second RESET_N
     - first
     - ``tx_ck`` and ``tx_d`` still while the edge clock is stopped, zeros
       until the framer's first edge (``tx_nib`` and pins), the first frame
       a training frame within one frame time, 64 training frames, six good
       frames after them with no loss report
     - A, B
   * - transmit, RESET[1]
     - result link words
     - top
     - ``tb_reset_edge`` domains
     - first
     - zeros during the reset, then 64 training frames from the first frame
       slot, then a data frame with the loss reports of links 0, 1 and 2 in
       order (row 0, no bank)
     - A, B
   * - transmit, RESET[1]
     - result in the result buffer (``one_ready`` of ``rp_link_tx``)
     - top
     - ``first_cycle_a``, ``first_cycle_b`` with ``+first_cycle``
     - first
     - never read (``pop`` low) until the flush discards it, and each loss
       report names the row after the link's last result in a committed
       block at the pins
     - A, B
   * - transmit, RESET[1]
     - same
     - top
     - same
     - before
     - not read
     - A, B
   * - transmit, PLL 1 lock loss
     - result link words, with results in flight
     - top
     - ``tx_lock_a``, ``tx_lock_b`` with ``+tx_lock`` (see `Transmit PLL lock
       loss with results in flight`_)
     - the stop, after word 0, 15, 25 or 28 of a data frame
     - the frame cut at the word asked for, zeros on ``tx_d`` from the
       restart to the first training header, 64 training frames, then a
       data frame with the loss bits of all three links, and each link's
       report naming the row after its last result received in a whole
       frame
     - A, B
   * - transmit, RESET[1] in traffic, then PLL 1 lock loss
     - the stop of the transmit edge clock
     - top
     - ``first_cycle_a``, ``first_cycle_b`` with ``+first_cycle_probes``
     - first (the framer's first edge out of the reset is the last edge
       before the stop)
     - zeros on ``tx_d`` from the restart to the first training header, 64
       training frames, then a data frame with the loss bits of all three
       links, and each link's report naming the row after its last result
       in a committed block at the pins
     - A, B
   * - transmit, RESET[1], then PLL 1 lock loss
     - same
     - 
     - *cannot be placed*, see below
     - before
     - 
     - 
   * - link 0, 1 and 2, RESET_N
     - data frame header (row 0) at the rx pins
     - top
     - ``tb_reset_edge`` reset_n: links 0 and 2 at power-up, link 1 at the
       second RESET_N
     - first
     - not taken: no unit at the buffer head, LED ``l`` lights only after two
       training frames, and after row 0 is sent again ROWS_l reads 1 and
       LOSSES_l 0
     - A, B
   * - link 0, 1 and 2, RESET_N
     - same
     - top
     - same, the other RESET_N of each link
     - before
     - not taken, as above
     - A, B
   * - link, soft reset (``soft_rst``)
     - data frame header on ``rx_nib``
     - unit
     - ``tb_link_rx``
     - first
     - not taken, no unit published, link down until it has trained again
     - A and B packages
   * - link, soft reset
     - same
     - unit
     - same
     - before
     - not taken, as above
     - A and B packages
   * - link 0, 1 and 2, soft reset (CONTROL[8+l])
     - data frame header on ``rx_nib``, the other two links carrying rows
     - top
     - ``first_cycle_a``, ``first_cycle_b`` with ``+first_cycle``
     - first
     - not taken: the receiver stays aligning, nothing is published and the
       link stays down until its bridge trains it, one loss report names the
       first row not dispatched, and every row of the three links is
       scored once
     - A, B
   * - link 0, 1 and 2, soft reset
     - same
     - top
     - same
     - before
     - not taken, as above
     - A, B
   * - link 1, core reset (RESET[0] in mid-traffic)
     - data frame header on ``rx_nib`` with the restored number, the other
       two links carrying rows
     - top
     - ``first_cycle_a``, ``first_cycle_b`` with ``+first_cycle_probes``
     - first
     - not taken: the receiver stays aligning and publishes nothing until
       its bridge trains it, and each link's report names the row after its
       last result in a committed block at the pins
     - A, B
   * - link 1, core reset
     - same
     - top
     - same
     - before
     - not taken, as above
     - A, B

Note these limits:

- No QSPI word can be placed in the core's first cycle after a soft core
  reset. The register port takes the RESET word three register edges
  (60 ns) after its last SCK edge, the stretcher holds the reset for 16
  register cycles (320 ns), and ``core_rst`` falls two core edges (22 ns)
  later, so the core's first cycle comes about 0.4 us after that SCK edge.
  The address after RESET is PORT_STATUS, a register-domain word, so the
  next core-domain word needs a transaction of its own: command, address
  and data are 16 nibbles, 1.28 us of SCK at 12.5 MHz after CS_N falls. A
  core-domain word queued before the RESET word is dropped by the reset.
  The core test drops the core PLL's lock instead. That reset is released
  through the same synchronizer (``u_core_sync``), 1,024 reference cycles
  after lock returns. A soft transmit reset also resets the core and is as
  short, so the core's first cycle after it is not reached from the QSPI
  port either.
- With both PLLs locked, the register port leaves RESET_N only about 0.5 us
  before the core domain, so no QSPI word can reach the core's first cycle.
  The RESET_N core rows hold the core PLL's lock until 2 us after RESET_N
  rises, so that the core leaves reset about 3 us after the register port.
- The transmit port has no transfer into it from outside, so its cases
  check what the result receiver sees, and they have no case for the edge
  before the release.
- A lock loss of PLL 1 acts on the transmit domain by stopping its edge
  clock on a reference edge, so the last transmit edge before the stop is
  always the one 4 ns before a reference edge (transmit edges fall at 4,
  12, 20, 28 and 36 ns after each reference edge). After RESET[1] the
  framer's first edge out of reset comes 36 ns after a reference edge when
  the stretcher releases on a register edge that is also a reference edge,
  and 12 ns after one when it releases on the other register edge. The
  first edge can therefore be the last one before a stop, and the test
  places it there, but the edge before it (28 or 4 ns after a reference
  edge) never can. The nearest stops leave the framer two or five edges
  before its release.
- The lock loss of PLL 1 is not run at the first cycle of the register
  domain, which it also resets, nor at the core's first cycle after the
  reset that it causes. Its test in traffic places the stop of the edge
  clock at four words of a result frame (see `Transmit PLL lock loss with
  results in flight`_).
- The zero checks of the RESET_N result link rows are counted apart
  (``tb: tx-zero:``) and judged by ``make sim-reset-edge-tx-zero``, which
  reads the RESET_N logs of ``make sim-reset-edge`` or runs those two
  simulations itself. On the RTL of release 1.1 they failed in both
  variants, with ``c0000000`` on the first transmit edge after a second
  RESET_N, 29 edges before the framer's release (``runs/sim/reset_edge.md``).
  The framer's output register (``line`` in ``rp_link_tx``) was cleared only
  by the synchronous framer reset, which needs a transmit edge. It is now
  also cleared by ``tx_stop_rst``, which ``tx_ddr_rst`` asserts with no
  transmit edge whenever the edge clock stops (clock and reset plan,
  "Transmit side"), and the check runs in CI as an ordinary check.

Top-level first cycles with traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-first-cycle-A`` and ``sim-first-cycle-B`` run ``first_cycle_a``
or ``first_cycle_b`` with ``+first_cycle`` on the top-level testbench. Each
link is reset twice by its soft reset bit while the other two links carry
rows. At the first reset its bridge places a data frame header on the first
link edge at which ``rx_rst`` is low, and at the second on the edge before.
The header carries the number that the receiver restarts from, so a framed
receiver would take it. To place it, the bridge moves its word boundary onto
a link clock edge while the link is in reset, and holds its forwarded clock
at a word boundary for at most about 0.1 us while the reset request falls,
far inside the 1 us clock monitor.

A soft core reset empties every ingest buffer within about 12 core cycles,
so no row would wait at the dispatcher's input at its end. During four core
resets every bridge therefore holds its clock from the end of the RESET
word until 0.15 us after the reset. During three transmit resets the last
SCK edge of the RESET word waits until a result lies in the result buffer in
an idle frame, and the bridges pause their clocks for 27 ns every four
frames to move the phase at which results arrive. An attempt that finds
nothing in place is logged, not counted, and still checked, and the test
fails unless one attempt of each kind is placed or a requested probe did not
run. With ``+first_cycle`` every loss must come from a reset that the case
made.

``make sim-first-cycle-plants`` runs the A case with every header one edge
late (``+first_cycle_shift=1``) and with every expected first lost number
one too high (``+first_cycle_skew=1``), and passes only when all six
placement checks and at least six report checks fail. A run takes about 42 s
(A) and 30 s (B) on a built testbench. The clock holds and pauses are test
stimulus that a real bridge would not produce.

``make sim-first-cycle-probes-A`` and ``-B`` run the same cases with
``+first_cycle_probes``, which changes what the core and transmit resets
of the case do. Each of link 1's four core resets is a plain RESET[0] in
mid-traffic, and its bridge places a data frame header at the end of its
receiver's reset, on the first edge out of it and on the edge before, as
for the soft resets. After a core reset that reset also waits for the core
and for the numbers that the transmit domain restores, so the header
carries the restored number and is placed once both have arrived. Each of
link 2's three transmit resets is a RESET[1] whose reset ends on a register
edge that is also a reference edge, with the lock of PLL 1 dropped 1 ns
after the register edge three reference cycles earlier. The stop of the
transmit edge clock then comes right after the framer's first edge out of
the reset, and the test counts those edges (it must be one). When the
register edge falls between two reference edges the attempt is logged as
not placed, and the next RESET word starts 20 ns later. After each relock
the pins must carry zero words up to a training header, 64 training frames
and a data frame with every link's loss bit, and every report must name the
row after the link's last result in a committed block. A run took 60 s (A)
and 22 s (B) on a built testbench (``runs/sim/wrap.md``).

``make sim-first-cycle-probe-plants`` runs the A case with every header one
edge late, with the lock dropped a register cycle later
(``+first_cycle_lock_count=5``) and with one more training frame expected
(``+first_cycle_skew=1``), and passes only when the four core reset
probes, a lock placement and a restart check fail.

Transmit PLL lock loss with results in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-tx-lock`` drops the lock of PLL 1 for 1 us in a top-level run of
``tx_lock_a`` or ``tx_lock_b``. In these cases three links stream 500 rows
each of 40 and 48 bytes into one bank, at a rate that leaves some result
frames idle. Once every link has 100 results back, the testbench drops the
lock so that the edge clock stops inside a result data frame, after the
word that ``+tx_lock`` names:

===============  =====================  ======================================
``+tx_lock=``    Frame cut after        CRC word at the stop
===============  =====================  ======================================
``header``       the header (word 0)    not yet reached
``payload``      payload word 15        not yet reached
``crc``          payload word 25        in ``out_word`` or ``line``, not yet
                                        taken by the serializer
``crc-cut``      payload word 28        taken by the serializer, not yet on
                                        the pins
===============  =====================  ======================================

A drop raised 1 ns after a reference edge stops the edge clock on the
fourth reference edge, 20 transmit edges later, and the last word to leave
the pins whole is the framer's word index on the first of these edges plus
14. A frame lasts exactly six reference cycles, so after
RESET_N the framer is on word 1 mod 5 at every reference edge and a stop can
cut a frame only after word 0, 5, 10, 15, 20 or 25. For ``crc-cut`` the
test first writes RESET[1] with its release on the register edge halfway
between two reference edges, which starts the frames two words later. A
header is placed only behind an idle frame in which a result already waits
and which is not at block position 5, so that its frame is a data frame and
not a parity frame.

The test reads the cut at the pins and fails unless the frame was cut after
the word asked for and was a data frame, with results in it when the cut
comes after a payload word. After the relock it requires, at the pins:

- zeros on ``tx_d`` from the first transmit edge up to the first training
  header,
- 64 good training frames, then a data frame with the loss bits of all three
  links,
- for each link a loss report naming the row after its last result in a
  committed block, in bank 0.

A block counts as committed when its parity frame at position 7 has left the
pins whole. Every cut frame here is a data frame, so its block is never
committed, and the results of the block's earlier frames are replayed
although they arrived whole. The run prints how many there were. In release
1.2, which committed each frame, the report had to name the row after the
last result of the last whole frame, and the ``crc`` and ``crc-cut`` cuts
differed from the others only in where the CRC word was held.

The bridge model counts a frame in which ``tx_ck`` paused for more than
100 ns as bad, as a bridge would, so a frame whose tail leaves after the
relock counts as lost. The scoreboard then fails every row that neither returned
nor lies under a loss report. A run whose missing rows cannot come back ends
20 us after every stream has been sent, with the row accounting, instead of
at the time-out.

``make sim-tx-lock-<position>`` runs one position in both variants, and each
is a CI check (``tx-lock-header`` and so on). ``make sim-tx-lock`` runs the
four positions of A and then those of B. Two options serve an RTL that cuts
the frame at another time: ``+tx_lock_lead=<n>`` replaces the 14 above, and
``+tx_lock_word=<n>`` sets the word to cut after. ``make
sim-tx-lock-plants`` runs A's ``payload`` with ``+tx_lock_shift=1``, which
drops the lock one reference cycle late and moves the cut five words on, and
passes only when the placement check fails. The option ``+tx_lock`` needs
the RTL testbench.

On the RTL of release 1.1 all eight runs failed with their placement checks
passing: every position sent three stale words after the relock, and at
``crc`` and ``crc-cut`` the rows of the cut frame were neither returned nor
reported (``runs/sim/reset_edge.md``). The clock and reset plan ("Order of
events at a stop") gives the outcome of a stop at each point of a frame. A
stop in the last bit time of the CRC word of position 7, after its block is
committed, is placed by ``make sim-block-resets-tx-lock`` (see below). A drop
during a transmit or core reset is not placed by any test.

Result link bridge model
~~~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench receives the result link through a model of the
host bridge in ``tb/top/tb_result_bridge.svh``, written from the rules in the
specification (Result link at the bridge). It samples ``tx_d`` on both edges
of ``tx_ck``, takes its framing from a good training frame at any byte, and
then counts frames through bad ones. A training frame is trusted only with a
good CRC, so a bad header never moves the framing. After training the count
gives each frame its block position, and a good header must carry the same
position and the type that the position allows.

The model keeps the eight frames of a block. When the parity frame of a
group arrives it rebuilds one bad frame of the group, acts on the loss
reports of the rebuilt payload, and checks the parity of a group whose four
frames are all good. When the frame at position 7 arrives, good or bad, the
results of positions 0 to 5 are delivered in frame order up to the first
frame that the model lacks. The block's commit is certain when that frame is
good, or later at the next good frame of the next block. The model then
delivers the rest of the block, declares the rows of a frame that could not
be rebuilt lost (they show as a gap in the sequence field), and frees the
block's rows. A bad frame after the parity frame is no proof of the commit,
because a transmit reset can cut it.

A good training frame after a block has started ends that block, whether it
was cut or its commit was not yet certain. Its results are delivered up to
its first missing frame, the rest are dropped, and its rows are kept. The
first lost row that each link reports after the training decides the rows
that the model lacks: those from the reported row on come again with the
replay, and those below it were committed in a frame that could not be
rebuilt and are declared lost. Replayed results are dropped as duplicates by
the rule
``(seq - next) mod 2^20 >= 2^19``. When the first good header after a
training run has no loss bits, the run followed RESET_N and the counts start
at zero. Loss reports and the header bits of good frames are acted on as
soon as the frame has arrived, so the time to report is still measured at
the pins, and the rate fits use the time at which each result reached the
pins.

The scoreboard requires every row to end in exactly one result, in order and
with the right range and error flag, or in a loss declared by the bridge.
Every send of a row must be a result, a send covered by a loss report, a
dropped duplicate or a loss of the bridge. A row may be returned and then
reported lost only while the bridge still keeps it, and its next result must
then come as a duplicate, identical to the first. A report that names a row
below the rows the bridge has freed fails. The rows lost by the bridge must
be exactly the results of the frames that could not be rebuilt, as the
injector saw them before it changed them, and every rebuilt frame must equal
the frame that was sent.

Other testbench files use the names listed at the top of the model file:
the position of the last frame, the frames since training, the position cut
by the last training run, the counts of bad, rebuilt and unrebuildable
frames, duplicates and rows lost, and the injector.

Bit errors
^^^^^^^^^^

The injector flips bits of a frame as it was sampled from ``tx_d``, before
the CRC check, and keeps the frame as it was sent. A request names the
block position, the word (0 the header, 1 to 28 the payload, 29 the CRC, or
every word) and a mask. ``bridge_corrupt(position, word, mask,
after_training)`` takes the next frame at that position after the next
training run or from now on, and ``bridge_corrupt_after(position, word, mask,
start)`` the next one after a given time. The options below add patterns,
random errors and aimed transmit resets.

===========================  ===========================================================
Option                       Effect
===========================  ===========================================================
``+bridge_case=positions``   one bad frame at each position 0 to 7, in the header,
                             payload word 14 and the CRC word, one every second block
                             (24 frames); 18 data frames must be rebuilt and no group
                             lost
``+bridge_case=pairs``       a bad parity frame alone at 6 and at 7, two adjacent bad
                             frames across every boundary from 0|1 to 6|7 and 7|0 of
                             the next block, and one frame with every bit inverted; 13
                             frames must be rebuilt and no group lost
``+bridge_case=groups``      two bad data frames in group 0 and in group 1, a bad data
                             frame with its group's bad parity frame, and two bad data
                             frames with a bad parity frame; four groups must be lost,
                             with exactly their rows
``+bridge_case=random``      one random frame in 50 after training gets one or two bit
                             errors, and at least 50 frames must be hit
``+bridge_case=aim``         four transmit resets (RESET[1]) aimed at the parity frame
                             at position 7, after one that measures the time from the
                             RESET word to the framer's reset; each must cut position 7,
                             at least one duplicate must be dropped and no row lost.
                             ``+bridge_aim_reset=<n>`` and ``+bridge_aim_position=<p>``
                             change the count and the position
``+bad_loss_frame``          the first result frame with a loss report gets the report
                             and its header's loss bit flipped; the frame must be
                             rebuilt with the report and no row lost
``+bridge_seed=<n>``         seed of the random errors
``+bridge_plant=<fault>``    a planted bridge fault, see below
===========================  ===========================================================

``make sim-bridge-A`` and ``make sim-bridge-B`` run the first four cases on
``bridge_a`` and ``bridge_b``, and A also runs ``swap_loss_a`` with
``+bad_loss_frame``; both are CI checks (``bridge-A``, ``bridge-B``). ``make
sim-bridge-long`` runs ``long_a`` and ``long_b`` with random errors, outside
CI.

Planted bridges
^^^^^^^^^^^^^^^

``make sim-bridge-plants`` runs two planted bridges in both variants and
passes only when each one fails its check. ``make sim-bridge-plants-checks``
plants three more faults in A, one for each of the checks that the first two
do not reach; its runs end at 4,000 us, after the check that must fail. Both
are CI checks (``bridge-plants``, ``bridge-plants-checks``).

======================  ==============================  =========================================
Fault                   Run                             Check that must fail
======================  ==============================  =========================================
``free_at_training``    aimed resets at position 3      a report names a row below the freed rows
``no_duplicate_drop``   aimed resets at position 7      a result out of order
``bad_rebuild``         ``+bridge_case=positions``      the rebuilt frame against the frame sent
``skip_after_lost``     ``+bridge_case=groups``         the rows lost against the frames lost
``count_skew``          ``+bridge_case=positions``      the position field against the count
======================  ==============================  =========================================

Resets at each block position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-block-resets-<kind>`` places one kind of reset or lock loss at
each position of a block of the result link, in a top-level run of
``block_resets_a`` and one of ``block_resets_b``. In these cases three links
stream 5,000 rows each of 40 and 48 bytes into one bank at the link rate,
which keeps about a third of the result link busy, so results are in flight
at every position. The testbench lets the run settle between placements:
the framer out of training and flush, no loss bits, every link up and 30
new results of each link at the pins.

==================  ==================================  ========================================
``+block_resets=``  Cause                               Where it lands
==================  ==================================  ========================================
``core``            RESET[0] through the register port  the first cycle of the framer's flush
``tx``              RESET[1] through the register port  the first cycle of ``tx_sync_rst``
``tx-lock``         PLL 1 lock dropped for 1 us         the stop of the edge clock
``core-lock``       PLL 2 lock dropped for 1 us         the first cycle of the framer's flush
==================  ==================================  ========================================

A placement is aimed from the framer's word index and block position on a
reference edge. The time to the landing is a fixed number of transmit edges,
which the first placement of a run measures, wherever it lands, and the
others use. The core
clock comes back to the same phase of the reference every fifth reference
edge, so a start is taken only on one class of reference edges, and a
register write starts 25 ns after that edge. A PLL 1 drop stops the edge
clock 14 words later, as in the lock loss test above. The landing is judged
at the pins from the position field of the frame that the pins carry then. A
transmit reset or stop must cut a result frame with results in it, or a
parity frame. A core reset stops new results before the flush begins, so its
frame is often idle, and the run prints the results of the block still to
be committed instead. A missed target is tried again up to three times, and
a placement that lands on another position not yet placed counts there.

Two placements are added to the eight positions:

- ``core``: RESET[0] whose flush begins in words 2 to 5 of a block's frame
  0, after a result has been popped in that frame and before the previous
  block's commit (both open flags set). This is the window in which a flush
  that waited only for the next commit would return numbers that lag the
  working copy. When no reference edge of the class in use lands there, the
  start moves to the next class of reference edges, and after five classes
  to a write 8 ns later, and the first placement from each new start
  measures its lead. The target has ten tries.
- ``tx-lock``: a stop in the last bit time of the CRC word of the parity
  frame at position 7, after the commit edge. In the simulation models every
  stop lands on a word boundary of the pins, because the reference edges keep
  one phase of ``tx_clk``, so the test holds ``tx_eclk_stop`` and
  ``tx_ddr_rst`` low past the reference edge with ``force`` and raises them
  2.5 ns after the commit edge. The block is committed and its CRC word is
  cut.

After each placement the bridge model's injector makes one frame bad in the
first block after the training (transmit kinds) or in the first block whose
frame 0 starts after the flush has loaded (core kinds). The bad frame is the
first frame of the group that the placement cut (position ``p mod 2``, and 2
and 3 after placements at 6 and 7), which after training carries the loss
reports. The word is in turn payload word 1, the header, the CRC word and
payload word 14. The test then requires:

- the bridge rebuilds the frame, no group is lost, and no row is lost by the
  bridge,
- each link's next loss report names the row after its last result in a
  committed block, in bank 0, as read at the pins,
- the bridge model's scoreboard: every row delivered once and in order, or
  replayed after a report.

At the pins a block is committed when its parity frame at position 7 ends
with a good CRC, or when the pins stop after the edge that starts the third
bit time of that frame's CRC word, which is the commit edge. Results of the
report's own block that came before the report count only if that block is
committed later, so the judgement waits for the end of that block. A run
ends its placements with a closing line, and the make target fails a run
without it, so a stream that runs out before the last placement fails.

``make sim-block-resets-A`` and ``make sim-block-resets-B`` run the four
kinds of one variant at once, and ``make sim-block-resets`` runs both. The
two are CI checks (``block-resets-A``, ``block-resets-B``).
``+block_targets=<list>`` limits a run to some positions, with ``extra`` for
the added placement.

``make sim-block-resets-plants`` builds two planted copies of the
transmitter and passes only when each fails a report check. It is kept out of
CI, because its two extra testbench builds take about ten minutes there; the
same two faults are planted in the transmitter's unit testbench in CI
(``link-plants``, ``make mutate-link-ci``: ``tx-flush-next-commit`` and
``tx-commit-every-frame``, with ``tx-parity-first-xors``).

===============  ==========================================  =========================
Fault            Run                                         Check that must fail
===============  ==========================================  =========================
``next-commit``  the flush loads after the next commit that  ``core``, commit window
                 follows its request
``every-frame``  the kept numbers are committed after every  ``tx`` at position 3
                 frame
===============  ==========================================  =========================

RESET_N in traffic and bit errors in the result link's training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-host-reset`` asserts RESET_N in mid-traffic and places single bit
errors in the result link's training, in one top-level run of each variant
with ``+host_reset=<list>`` (``tb/top/tb_host_reset.svh``). The runs use the
cases ``host_reset_a`` and ``host_reset_b``, in which three links send design
rows into bank 0 at the link rate: 3,000 rows of 64 bytes on each link in A
and 8,000 rows of 24 bytes in B. Bank 1 holds splitters for the same columns
with the first key column's order inverted, so that a row falls in another
range in each bank.

RESET_N in mid-traffic
^^^^^^^^^^^^^^^^^^^^^^

A host that asserts RESET_N drops the batch that it was sending and starts a
new one from sequence number 0 once the image is up again, and the testbench
does the same. Before each RESET_N it writes SCRATCH, IRQ_ENABLE and INJECT
and reads eight histogram counts of the bank in use. It holds RESET_N low for
1 us at the placement and points every link's bridge at the next batch, which
the bridge sends after its training, batch-start first. The batches alternate
between the case's own rows in bank 0 and the rows of ``host_reset_a_next``
or ``host_reset_b_next`` in bank 1. Those case files load the same splitters,
and their host traffic is not run. The batch after the last RESET_N runs to
its end.

======================  =============================================  =============================================
``+host_reset=``        RESET_N asserted                               Placed when
======================  =============================================  =============================================
``frame``               at word 14 of a result frame at position 2 to  the pins stop between words 8 and 20 of a
                        5 that holds results                           result frame with results in it
``parity``              at word 14 of a parity frame                   the pins stop between words 8 and 20 of a
                                                                       parity frame
``inbound-training``    0.5 us after every link's bridge has taken     every bridge has taken its report and trains,
                        the loss report of a RESET[0] and started      and no header shows its link up yet
                        its training
``result-training``     at word 14 of the eighth training frame        the pins carry a training frame and the
                        after a RESET[1]                               bridge model keeps its rows for the reports
======================  =============================================  =============================================

The bridge model applies the specification's rule for training without loss
bits (Result link at the bridge) at the first good header after the
training: it drops the results and rows that it holds, clears its counts,
its freed rows and its gap flags, and the scoreboard turns to the next
batch. The results of the block that the reset cut are delivered up to its
first missing frame when the training starts, because until that header a
bridge cannot tell RESET_N from a transmit reset. Those results reached the
pins before the reset, and the run prints how many there were. After each
RESET_N the test requires:

- a good header without loss bits within 300 us, at which the bridge model
  holds no result or row of the earlier batch and its counts are zero,
- no result from the pins after the reset delivered before that header, and
  no result from the pins before the reset delivered after it,
- the registers below at their reset values, read before the host writes
  anything, IRQ_N released, and the eight histogram counts not zero and not
  below their values before the reset,
- every row of the new batch delivered once and in order, up to the next
  RESET_N or to its end.

==================================================  =======================================
Register                                            Value read after RESET_N
==================================================  =======================================
ID                                                  ``0x5250``, version 6, the variant
PORT_STATUS[8] and [3:0]                            ``0x003``, both PLLs locked
IRQ_ENABLE, IRQ_STATUS, SCRATCH                     0
BANK_STATUS                                         ``0x00000003``
LINK_STATUS[11:6]                                   0
INJECT, PARITY_INJECT, PARITY_STATUS, PARITY_LAST   0
ROWS_0..2 to REFUSED, PARITY_COUNT                  0
SCHEMA words of both banks                          0
==================================================  =======================================

LINK_STATUS[5:0] follow the links, which are up by then. The test then
writes both schemas back, commits both banks (the splitters keep their
values) and releases the next batch.

Bit errors after a transmit reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The other four placements write RESET[1] in mid-traffic and force one bit of
``tx_d`` for one bit time at the pins, so that the bridge model sees the frame
with the error and nothing tells it where the error was:

======================  ========================================================
``+host_reset=``        Bit error
======================  ========================================================
``training-first``      payload word 14 of the first training frame
``training-middle``     payload word 1 of training frame 32
``training-last``       the CRC word of training frame 64, the last one
``header``              bit 9 of the header of the first frame after the
                        training, which holds the loss reports; the bit turns
                        its type into the training type
======================  ========================================================

The flipped frame must be the one aimed at, with a bad CRC at the pins.
Within 100 us every link's loss report must then reach the bridge, every link
must be up again with 30 new results, no group or row may be lost by the
bridge, and for ``header`` the bad frame must be rebuilt with its reports.
For 16 good frames after the training the bridge model's count must equal the
position field at the pins. The scoreboard requires every row delivered
exactly once, and the run fails if the bridge loses any row.

A bit error in the last training frame makes a bridge count that frame as
the first frame after the training, one frame ahead of the image. The bridge
model takes its count from the first good header after a training run, which
the specification's rule on counting frames does not state; with that step
removed (``no_header_resync`` below) the run fails.

Bad inputs and run times
^^^^^^^^^^^^^^^^^^^^^^^^

``+host_reset_late`` aims every placement late: RESET_N 16 words later, or
20 us later in a training, and each bit error one frame later.
``+host_reset_bad=<input>`` and ``+bridge_plant=<fault>`` give the other bad
inputs, and ``+host_reset_stop`` ends a run at its first failure. ``make
sim-host-reset-bad`` runs them, in B, with the kept rows in A as well, and
passes only when each fails its check.

=======================================  ===================  ==============================================
Bad input                                Placements           Check that must fail
=======================================  ===================  ==============================================
``+host_reset_late``                     the four RESET_N     each placement
``+host_reset_late``                     the four bit errors  each placement
``+bridge_plant=keep_rows``              ``frame``            the bridge holds nothing of the earlier batch
``+bridge_plant=late_cut_block``         ``frame``            no result from before the reset after the
                                                              header
``+host_reset_bad=late-check``           ``frame``            the registers, read with the next batch running
``+host_reset_bad=histogram-clear``      ``frame``            the histogram counts kept
``+host_reset_bad=tx-reset``             ``frame``            the header without loss bits, after a RESET[1]
                                                              written instead of RESET_N
``+bridge_plant=hunt_on_bad_frame``      ``header``           every link's report at the bridge
``+bridge_plant=no_header_resync``       ``training-last``    the bridge's count against the pins
``+host_reset_bad=second-error``         ``header``           no group or row lost by the bridge
=======================================  ===================  ==============================================

``keep_rows`` skips the rule at the header without loss bits.
``late_cut_block`` holds the cut block's results past the training and
delivers them with the next block. ``hunt_on_bad_frame`` drops the framing at
a bad frame and waits for a training frame, which never comes after the first
frame. ``second-error`` also flips the header of position 2, so that group 0
cannot be rebuilt.

On a built testbench a run took 96 to 130 s in A, most of it the two bank
loads, and 59 to 96 s in B, with other simulations sharing the machine.
``make sim-host-reset-ci`` runs B alone, and the bad inputs take about 290 s
three at a time. The figures are in ``runs/sim/host_reset.md``.

Sequence wrap
~~~~~~~~~~~~~

A result word carries bits 19:0 of its row's number, and in B a link at the
design row wraps that field every 54 ms. ``make sim-wrap`` runs ``wrap_b``
on the top-level testbench of B with ``+wrap``. Link 0 sends 1,051,576
design rows (2^20 + 3,000) at the link rate, and links 1 and 2 send 200,000
rows each from 50 ms on, so that all three links carry rows around link 0's
wrap. Every row is sent, framed, searched and returned. No count in the
design or in the testbench is set or preloaded.

The testbench places three resets by link 0's results at the bridge, and
judges each by link 0's next loss report:

=========================  ==========================================  ====================================================
Step                       Placed                                      Report of link 0
=========================  ==========================================  ====================================================
RESET[0] before the wrap   at 2^20 - 600 results                       names a row from 2^20 - 1,000 to 2^20 - 1
RESET[1] across the wrap   the RESET word's last SCK edge waits for    names a row below 2^20 while the bridge has counted
                           the end of the frame that carries row       past it, so that the replay repeats rows from both
                           2^20, once link 0 has 2^20 - 200 results    sides of the wrap
RESET[0] after the wrap    at 2^20 + 300 results                       names a row from 2^20 to 2^20 + 999
=========================  ==========================================  ====================================================

A core reset makes no duplicates, because its flush waits for the commit of
the block that holds the last result popped. The transmit reset reaches the
framer about 0.17 us after its last SCK edge, inside the frame that follows,
so the block is cut before its commit. The bridge then holds results from
both sides of the wrap, and the replay that the report asks for repeats
them, so it is the step that exercises the duplicate drop across the wrap.

At the end the test requires that each step ran to its report, that links 1
and 2 were between their first and last result at each step, that link 0
dropped duplicates both below row 2^20 and from it on, and that link 0
delivered more than 2^20 results. The scoreboard's own checks hold as in
every case: each row of each link ends in exactly one result, in order and
with its range and error flag, and each send is a result, a send covered by
a report or a dropped duplicate. The scoreboard takes the row of a result
as the one nearest to its count whose bits 19:0 match the word.

====================  =========================================================
Option                Effect
====================  =========================================================
``+wrap``             the three steps and their checks
``+wrap_at=<row>``    the steps around another row of link 0 (the wrap check
                      still asks for more than 2^20 results)
``+wrap_shift=<n>``   both core resets ``n`` rows further from the wrap point
``+wrap_aim_late``    the transmit reset a block later, after the commit of
                      the block that holds the wrap point
====================  =========================================================

The targets are:

- ``make sim-wrap``, the full run, outside CI.
- ``make sim-wrap-plant``, the same run with a bridge whose duplicate drop
  compares the 20-bit fields plainly (``+bridge_plant=plain_duplicate``,
  a duplicate when ``seq < next``). It must fail with a result out of order
  once the replay crosses the wrap.
- ``make sim-wrap-short``, ``wrap_short_b`` with the steps around row 4,000
  (``+wrap_at=4000``). Its link never wraps, so the wrap check must fail and
  every other check must pass.
- ``make sim-wrap-bad``, four bad inputs on ``wrap_short_b``, each of which
  must fail its check: ``+wrap_shift=1500`` (both core reset windows),
  ``+wrap_aim_late`` (the transmit reset's report and the duplicates across
  the wrap point), ``+wrap_at=1000`` (links 1 and 2 carry no rows yet) and
  ``+wrap_at=9000`` (no step runs).

Note that the transmit reset needs one of link 0's 64 rows before the wrap
point in the block that carries row 2^20. If a block boundary falls exactly
between rows 2^20 - 1 and 2^20, no duplicate can cross the wrap, and the run
fails with that cause in its log. The run is deterministic, so it fails the
same way every time until the RTL or the case changes its timing.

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

Block RAM parity
----------------

Parity errors injected through the register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests write PARITY_INJECT through the QSPI port of the top-level
testbench, so every error enters the RAM as the specification's injection
does, and the responses are judged at the pins and in the registers. A case
that holds a ``parity`` list, even an empty one, is a parity case. Its host
stream ends with reads of PARITY_INJECT, PARITY_COUNT, PARITY_STATUS,
PARITY_LAST and IRQ_STATUS[6], and each load's final BANK_STATUS read also
requires the broken bit of its bank to be clear.

Each entry of ``parity`` names a RAM with ``ram`` and a bit of its word with
``bit``, numbered as in the specification's table:

===============  =======================  ==========================================
``ram``          Keys                     Written to PARITY_INJECT
===============  =======================  ==========================================
``collation``    ``entry``, ``lane``      after the collation tables and before
                 (default every lane),    the loads, followed by a write of the
                 ``weight`` (default the  entry, which applies it
                 table's)
``ingest``       ``link``, ``after``      in traffic, after the result of a row
``order``        ``after``                in traffic, after the result of a row
``result``       ``after``                in traffic, after the result of a row
``histogram``    ``bank``, ``after``      in traffic on that bank
===============  =======================  ==========================================

``after`` is ``{"link": l, "row": r, "marker": m}``. The host waits for the
result of row ``r`` of link ``l`` once it has passed marker ``m`` (default
0, right after ``G``), and the row must lie before the last row that the link
sends ahead of its next ``wait``. A collation entry needs a case of its own,
because it must be written while no link claims a bank, and so do histogram
entries, whose errors are found only when the count is read again.

After a queue injection the host polls until PARITY_INJECT reads 0 and then
waits 20 us, which covers a bad unit behind a full ingest buffer (8 us). For
the dispatch-order FIFO and the result buffer it then polls PORT_STATUS[3:2]
until the restart is over. It checks that the RAM's PARITY_COUNT word has
risen by one, PARITY_LAST (bit 31, the RAM code, and for an ingest buffer
bit 9 or 10 of the address), that PARITY_STATUS[4:0] reads 0 and that
IRQ_STATUS[6] is set, and clears IRQ_STATUS[6]. Single reads after a fixed
wait let a missing error fail at once instead of at the time-out.

A histogram error is counted once the count is read again, and the host's
read makes sure of it. A load with ``"histogram_reads": true`` reads every
count of the bank's previous load, checks the bank's bit in PARITY_STATUS,
clears the bank, waits 6 us, checks that the bit is clear and reads 512
zeros. A count whose bit 32 was flipped is still exact, one
whose bit 31 was flipped is read under the mask ``0x7FFFFFFF``, and with any
other bit the bank's counts are read unchecked.

A load can also take ``start_after`` (``{"link": l, "row": r}``), so that a
reload starts while the other bank carries rows, and ``break``
(``{"ram": "order"`` or ``"result", "bit": b, "splitters": n}``). A broken
load writes the schema and ``n`` splitters, injects the error, and checks
BANK_STATUS[18:17] once the restart is over. It then writes the next
splitter, which opens the bank again, commits, and requires REFUSED to rise,
BANK_STATUS[16] and the open bit to be set and IRQ_STATUS[3] to be set. It
does the same with the splitter after that, so that only a write of schema
word 0 can clear the mark, then clears the refusals with CONTROL[7] and
writes the whole bank from schema word 0. That commit must be accepted
before the links pass the marker.

Prediction of collation errors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model lists the entries that each string operation of a row reads,
following the operations of the key assembler note: a string of ``n`` bytes
takes ``max(1, ceil(n/2))`` operations of up to two characters, a null in a
nullable column takes none, and the operations end with the one that fills
the key. An operation that reads the injected entry fails once, even when
both of its characters read it, so a row can add more than one to the
collation count. With the entry injected in every lane, such a row is an
error row that is not searched and not counted in the histogram, and
``counters.txt`` gives ``N PARITY_COLLATION <count>``. The model writes
``parity.txt`` into the case folder:

=============================  ============================================
Record                         Meaning
=============================  ============================================
``I <code> <entry>``           the collation injection (hex)
``Y <link> <seq> <failed>``    a row that reads the entry, and its failed
                               operations (hex)
``C <link> parity <n>``        losses of the link by an ingest error
``C <link> reset <n>``         losses by a core or transmit reset, in a
                               case without faults
``S <n>``                      training runs of 4 frames, in a case
                               without faults
``E``                          end
=============================  ============================================

With the entry injected in one lane, the expected results are the normal
ones, and the testbench decides. Its dispatch monitor pairs each row start
in a lane (``row_we`` at address 0) with the link of the start that
``rows_dispatched`` reports, in order, and numbers the rows of each link. A
row of the ``Y`` list that went to the injected lane must return an error
result, and one that went to another lane its normal range. ERROR_ROWS and
PARITY_COLLATION are raised by the rows and failed operations of that lane.
The numbering holds only without losses, so the model refuses a one-lane
case with faults, and the testbench fails one in which a link was lost. It
also fails unless rows of the lane and of other lanes read the entry.

At the end of a case the testbench reads PARITY_LAST and IRQ_STATUS for a
collation injection. After an error PARITY_LAST must carry bit 31, the entry
and the code of a lane (16 + ``n``), which for a one-lane case is the
injected lane. The testbench also counts the losses of each cause, as in
``C``, and times every training run at the pins. After the first, which the
bridge's framing can cut, each run must be 64 frames long, or 4 after a
result buffer error, as in ``S``.

Cases
^^^^^

Each case runs in both variants, ``_a`` and ``_b``.

==========================  =========================================================
Case                        Content
==========================  =========================================================
``parity_reg_collation``    entry ``0x163`` (collation 1, byte ``c``) in every lane,
                            bit 3 (A) or parity bit 16 (B); string keys in
                            collations 1 and 2, ``c`` also in a numeric key, in a
                            non-key string, past odd strings and past the key's end
``parity_reg_lane``         the same rows with the entry in lane 2 (A, bit 7) or
                            lane 5 (B, parity bit 17)
``parity_reg_unused``       entry 0 (collation 0, byte ``0x00``) in every lane,
                            which no string reads, with integer keys and odd strings
                            followed by zero bytes; collation 2 as configured and
                            collation 3 written by the host; the counts read after
                            the bank's clear and at the end
``parity_reg_histogram``    a count of bank 0 with parity bit 32 flipped and one of
                            bank 1 with bit 31, each in traffic on its bank; the
                            counts read before bank 0 is loaded again, after its
                            clear and at the end
``parity_reg_queues``       six errors in traffic: the ingest buffer of each link in
                            even and odd words (data, flag and parity bits), the
                            dispatch-order FIFO and the result buffer
``parity_reg_broken``       a dispatch-order FIFO error (A) or a result buffer error
                            (B) after four splitters of a reload of bank 1, with
                            rows on bank 0; the next batch on bank 1 must get the
                            ranges of the new splitters
==========================  =========================================================

Every case reads the ID register first and expects version 6. The queue and
broken-load cases rely on the scoreboard and the bridge model, which are on
in every run: every row must end in one result, in order, with its range
and no error flag, or be replayed after a loss report.

``make sim-parity-reg-A`` and ``make sim-parity-reg-B`` run the cases of one
variant, four at a time, and ``make sim-parity-reg-ci`` runs
``parity_reg_lane_b`` and ``parity_reg_queues_b``. ``make sim-cases`` runs
them with every other case. On a built testbench a case takes 23 to 45 s,
the broken loads and the unused entry 35 to 80 s and the histogram cases
112 s (B) and 154 s (A), most of it in bank loads and count reads.

``make sim-parity-reg-bad`` copies the vectors of B's cases, changes what the
model told the testbench, and passes only when each run fails its check:

=====================  ================================  ================================
Run                    Change                            Check that must fail
=====================  ================================  ================================
``wrong-entry``        the host injects entry ``0x164``  the scoreboard: rows that read
                       in place of ``0x163``             ``c`` return their range
``wrong-lane``         ``I`` names lane 4                the lane rule of the scoreboard
``wrong-last``         ``I`` names entry ``0x164``       PARITY_LAST
``wrong-losses``       one parity loss on link 1         the losses of each cause
``wrong-training``     one short training run            the training runs
``used-entry``         the host injects entry            the scoreboard: rows that read
                       ``0x041``, which the case's       ``A`` return error results
                       strings read
``wrong-count``        a collation count of 1            PARITY_COLLATION
``wrong-queue-count``  a FIFO count of 2                 the count after a queue error
``not-broken``         BANK_STATUS[18] expected clear    the broken bit after the restart
                       after the restart
=====================  ================================  ================================

``make sim-parity-reg-plants`` plants three faults in copies of the tree with
the planted bug runner (``tests/mutation/run.py`` and a table that the target
writes into its build folder). Each copy must fail ``make
sim-parity-reg-plant-check``, which runs ``parity_reg_unused_b``,
``parity_reg_collation_b`` and ``parity_reg_histogram_b`` and passes on an
unchanged copy.

====  ======================  ===============================================
Row   File                    Fault
====  ======================  ===============================================
P1    ``rp_key_asm.sv``       the second character's read counts whenever the
                              operation is a string one, so the byte past an
                              odd string's end is checked
P2    ``rp_key_asm.sv``       a failed first character does not fail the
                              operation
P3    ``rp_histogram.sv``     a bad count is never reported
====  ======================  ===============================================

Placed parity errors
~~~~~~~~~~~~~~~~~~~~

These tests place a parity error at a chosen word and moment, where the
injection register only takes the next word written. The testbench flips a
stored bit of the RAM array through the hierarchy (``mem`` of the ingest
buffers' and the result buffer's ``rp_link_ram``, ``order_ram`` of
``rp_merge``), or keeps a bit stuck by setting it again on every core clock
cycle after a write has cleared it. The code is in
``tb/top/tb_parity_place.svh``, and you choose what to place with
``+parity_place=<kind>`` on the cases ``parity_place_a`` and
``parity_place_b``. The netlist testbench has no RAM arrays to reach and
fails the option.

In both cases bank 0 holds one INT32 key column, so its rows are two units
long. Bank 1 holds rows of four or five columns in A, and in B sixteen
strings, four keys of at most one character and twelve empty ones, rows of 24
to 32 bytes that B's lanes take slowly, which keeps its eight lanes busy. A row searched in the wrong bank therefore returns an error
or another range. Link 0 changes banks every 100 or 180 rows and sends a run
of 40 one-unit short rows inside each batch of bank 0, link 1 stops its clock
for 3 us five times, and link 2 pauses for 25 us after each batch.

An ingest unit is found by its content. The testbench watches the write
port of the link's two RAMs and flips the unit once the units written match
the end of the row before it and the row's units up to the one wanted. The
flip lands before the frame that holds the unit is published, so the unit
cannot have been read. A FIFO entry or a result word is flipped in the
cycle after its write, or, where a read is aimed at, one cycle before the
read that takes it.

=========================  ========================================================  =========
``+parity_place=``         Placed                                                    Wanted
=========================  ========================================================  =========
``ingest-last``            the last unit of the last row of a link 0 batch, the      2
                           batch-start for the other bank right behind it (in the
                           slot behind the head or at the receiver's head when the
                           verdict is taken)
``ingest-wait``            the header of the row behind a one-unit row of link 0,    2
                           20 or more rows into a run of short rows, while that
                           row waits for a lane with the bad header in the slot
                           behind it
``ingest-length``          a length bit of the last row before a pause on link 2,    2
                           which makes the row longer than the units that follow,
                           so that it does not look complete at the head slot
``fifo-run``               the FIFO entry behind four prefetched entries whose       2
                           head waits for its lane while the next four lanes have
                           results, so that it reaches the head in its first cycle
                           in the prefetch, behind a merge in the cycle before,
                           with its own result ready (B)
``fifo-wrap``              the first FIFO entry written after the write pointer      2
                           wraps to 0
``result-positions``       a result word popped at position 0, at position 5, and    3
                           at payload word 28 of a result frame
``loss-restart``           the first result word popped from 0.9 us after each       2 of 5
                           clock stop of link 1 (up to 1.2 us counts)
``during-core``            a result word popped while RESET[0] holds the core in     2
                           reset, before the flush
``during-tx``              upsets in every FIFO entry and every unread result word   2
                           that RESET[1] abandons, made while the domains are in
                           reset
``during-retrain``         the first unit that link 1 writes after it has trained    3
                           again, twice, and a FIFO entry read while link 1 is down
``stuck-fifo``             bit 19 of FIFO word 0 stuck at 1 for the whole run        1
``stuck-result``           bit 19 of result buffer word 5 stuck at 1                 1
=========================  ========================================================  =========

A placement that misses its target is judged like any other and tried
again, up to six times (sixteen for ``fifo-run``), and ``+parity_place_tries``
changes that. The run fails unless the wanted number is placed, and a run
that ends before its placements are done fails too.

Every placement is judged on the scoreboard of the bridge model (every row
delivered once, in order, or replayed, and no wrong or error result for a
queue error) and on these checks:

- an ingest error takes its link down, and the bridge's next report of the
  link names the row of the bad unit if its copy had started, otherwise the
  first row whose copy had not started, with the bank of the batch,
- a length error is taken within 50 ns of the bad header reaching the head
  slot, where its row does not look complete,
- a FIFO error is taken on the bad entry, no entry at or behind it fires,
  the core reset follows within 2 us, and every link reports,
- a result word leaves the pins in a frame that fails its CRC, no later
  frame of its block passes its CRC before the training (the testbench
  prints how many it judged), every link reports, and after
  ``result-positions`` 4 training frames follow,
- the RAM's PARITY_COUNT word rises by one, PARITY_LAST gives its code and
  address (for an ingest unit with bit 9 or 10), and IRQ_STATUS[6] is set.
  At the end of the run every PARITY_COUNT word has risen by exactly the
  errors placed in its RAM,
- after ``during-tx`` no counter has moved and exactly one training run
  followed,
- after a stuck bit the RAM's counter has risen at least twice, PARITY_LAST
  names the word, and PARITY_STATUS holds the RAM's failed bit and no other
  bit.

For ``loss-restart`` the testbench measures the time from the clock stop to
the link's report at the pins (its first lost number in a frame with a good
CRC) and to the bridge's acceptance of the report. It prints both beside
the figure that the specification's parity restart table derives, the time
from the stop to the verdict plus 1.34 us, and the worst case of 3.87 us,
and it fails above 10 us (``+report_bound_ns`` lowers the bound).

``make sim-parity-place-ci`` runs ``ingest-last`` in both variants,
``fifo-run`` and ``loss-restart`` in B and ``result-positions`` in A, four
at a time, and is a CI check (``parity-place``). ``make sim-parity-place-A``
and ``sim-parity-place-B`` run every kind of one variant, and ``make
sim-parity-place`` runs both. Each run must end with a pass count, no
failure and its closing line.

Results
^^^^^^^

On the release 1.4 RTL every kind passes in both variants (``make
sim-parity-place``, 11 runs of A and 12 of B). The restart after a result
buffer error puts a link's report at the pins 1.34 us after the verdict in
both variants. The specification's parity restart table gave 1.29 us when
this was first run, because it left out the 0.05 us of the framer's reset
chain; it now gives 1.34 us. The bridge takes the report 0.21 us later. With the error 0.93 to
1.40 us after the clock stop, the report reached the bridge 2.48 to 2.95 us
after the stop, within the worst case of 3.87 us and the limit of 10 us. A
stuck FIFO bit cost 29 (A) and 31 (B) core resets in a run and a stuck
result buffer bit 14 and 15 transmit resets, every row was delivered, and
the stuck FIFO word cut the result rate of the case from 31.3 to 23.5 M
rows/s in A and from 37.1 to 26.8 M rows/s in B. The bad frame of a result
buffer error is cut by the transmit reset when the error comes before its
last payload word, and ends with an inverted CRC when the error is in that
word. Only then does a later frame of the block reach the pins (the parity
frame at position 6, cut by the reset), so in the other placements the
check that no later frame passes has no frame to judge.

Bad inputs
^^^^^^^^^^

``make sim-parity-place-bad`` runs the testbench's own checks on bad inputs
and passes only when each run fails with the line given and every failure
of the run is that check. The lowered report bound also fails the bridge's
own time to report, which that run allows. ``+parity_place_off=<check>``
moves what one check expects or observes by one:

=============================  ========================================  =====================================
Run                            Option                                    Check that must fail
=============================  ========================================  =====================================
``ingest-last`` (A)            ``+parity_place_skew=1``, every expected  the report of finding 1
                               first lost number one too high
``ingest-last`` (A)            ``+parity_place_shift=1``, the row        the placements placed
                               before the batch's last row
``ingest-wait`` (A)            ``+parity_place_skew=1``                  the report of finding 2
``result-positions`` (A)       ``+parity_place_shift=1``, the pop one    the placements placed
                               word later
``loss-restart`` (B)           ``+report_bound_ns=1500``                 the time to report
``result-positions`` (B)       ``+parity_place_off=training``, 5         the 4 training frames after a result
                               training frames expected                  buffer error
``result-positions`` (B)       ``+parity_place_off=block``, the scan of  no later frame of the block passes
                               the block runs on into the first
                               training frame
``during-tx`` (B)              ``+parity_place_off=runs``, two training  exactly one training run after
                               runs expected                             RESET[1]
``stuck-fifo`` (B)             ``+parity_place_off=status``, the result  PARITY_STATUS after a stuck bit
                               buffer's failed bit expected
``stuck-result`` (B)           ``+parity_place_off=last``, the word      PARITY_LAST after a stuck bit
                               after the stuck one expected
``ingest-last`` (B)            ``+parity_place_off=counts``, one error   the counters at the end of the run
                               more expected in the ingest buffer
=============================  ========================================  =====================================

On the release 1.4 RTL every run fails with its check alone, for example
``RESET[1]: 1 training runs, 2 expected`` at both placements and
``PARITY_STATUS 00000008, expected the failed bit 4 alone``, and every kind
passes without the options.

Planted faults
^^^^^^^^^^^^^^

``make sim-parity-plants`` plants the faults of
``tests/mutation/parity_plants.txt`` in one copy of the RTL, each behind a
switch (``+parity_plant=<id>``), builds one testbench of B on it, and runs
each fault's case with its switch and each case once without. The faults
marked for CI run by default and the target is a CI check
(``parity-plants``). ``PLACE_PLANTS`` names others.

======================  ============================================  ====================  ============================
Fault                   Change                                        Run                   Check that must fail
======================  ============================================  ====================  ============================
``ingest-unchecked``    the dispatcher ignores both parity bits of    ``ingest-last``       the ingest verdict
                        an ingest unit
``ingest-late``         the head slot's verdict lags its unit by a    ``ingest-last``       the report of finding 1
                        cycle
``fifo-unchecked``      the FIFO entry's check always passes          ``fifo-run``          the scoreboard (the bad
                                                                                            entry's result goes to
                                                                                            the other link), and the
                                                                                            FIFO verdict
``fifo-fires``          a FIFO entry with bad parity may fire         ``fifo-run``          no entry fired at or behind
                                                                                            the bad one
``result-unchecked``    the framer never finds a bad result word      ``result-positions``  the result buffer verdict
                        (outside CI)
``fifo-read-kept``      a core reset leaves the FIFO's read pointer   ``during-tx``         no error from the abandoned
                        behind (outside CI)                                                 entries
======================  ============================================  ====================  ============================

Loss report runs
----------------

The specification derives the time to report a loss (section Time to
report) and the result buffer's fill (section Buffer depths) from the RTL's
steps. These runs measure both at the top level, in both variants, on the
cases ``report_runs_lost_a``, ``report_runs_lost_b``,
``report_runs_busy_a`` and ``report_runs_busy_b``. The code is in
``tb/top/tb_report_runs.svh`` and needs the RTL testbench.

Lost result frames
~~~~~~~~~~~~~~~~~~

With ``+report_lost=<k>`` the testbench stops the clock of link 0 at 32
placements spread 60 ns apart over a block of the result link, counted from
the cycle in which the framer chooses the header of position 0. Link 0
streams design rows at the link rate, and links 1 and 2 send 100 rows (B)
or 60 rows (A) at a time with pauses. For each placement the testbench
watches the pins for the first result frame header with link 0's loss bit
and has the bridge model's injector flip one bit in that frame and in each
of the k - 1 frames that follow it on the wire, parity frames included, as
the specification counts them. The clock stays stopped until a frame with
the new report has reached the bridge with a good CRC. The link then
retrains and replays, and the next placement waits until link 0 is up with
20 replayed results back.

Each placement must meet these checks:

- exactly k frames reach the bridge bad, and the report comes k frames or
  more after the first frame that carried it,
- the report's first lost number is at the pins within 2.53 us of the
  stop, or within 2.53 us + (k + 2) x 0.24 us when k frames are lost, the
  specification's figures,
- the frame that carries it has been checked at the bridge within 10 us of
  the stop, the limit that ``+report_bound_ns`` can lower.

The run prints each placement's times: the loss taken in the core, the
first frame with the report at the pins and its block position, the frame
that arrives good, the report at the pins and at the bridge, and the time
at which the bridge first knew the report, which is earlier when a frame
was rebuilt from its group. A rebuilt report counts from the end of the
parity frame that rebuilt it. Rows in frames that could not be rebuilt are
lost by the bridge, and the scoreboard requires them to be exactly the rows
of those frames. ``+report_phases=<n>`` sets the number of placements.

Report in every frame
~~~~~~~~~~~~~~~~~~~~~

With ``+report_busy`` every link of the case sends the same number of
design rows at the link rate, and link 0 stops its clock for 205 us after
its first rows (1,500 in B, 560 in A). The run uses ``+check_rate`` with
``+rate_links=110``, which restricts the rate checks to links 1 and 2: each
must return 466.7 MB/s of rows, both together 0.933 GB/s, and the results
must keep up with the rows offered on those links. The testbench then
requires:

- every frame at positions 0 to 5, from the first one with link 0's report
  until the loss bit falls, to be a result frame that carries the report
  with the same event count and first lost number, as sent at the pins,
- the report to be in frames for at least 200 us,
- the result buffer to hold at most 28 results while the report is
  pending, the specification's figure for B's design row, where the fill is
  the write pointer less the read pointer at every core and transmit edge,
- the loss bit to fall after link 0 has retrained, and every row of link 0
  to be delivered once, in order, after the replay.

The run also prints the largest fill outside the window, when all three
links run.

Targets and bad inputs
~~~~~~~~~~~~~~~~~~~~~~

``make sim-report-runs`` runs k = 0, 1, 2, 8, 16 and 29 and the busy run in
both variants, three at a time (``REPORT_RUNS_JOBS``), outside CI. ``make
sim-report-runs-A`` and ``-B`` run one variant. ``make sim-report-runs-ci``
runs B with k = 29 over four placements. ``make sim-report-runs-bad`` runs
the bad inputs below and passes only when each run fails with its line.

===========================  ==========  ==================================================
Bad input                    Run         Check that must fail
===========================  ==========  ==================================================
``+report_lost_shift=1``     B, k = 2    the report after its first frame and the count of
                                         bad frames, since the corruption starts a frame late
``+report_bound_ns=8000``    B, k = 29   the report at the bridge
``+report_derived_ns=3000``  A, k = 8    the report at the pins against the derived time
``+report_busy_skew=1``      B, busy     the report in every result frame, expected one row
                                         off
``+report_fill_bound=10``    B, busy     the result buffer's fill
``+report_busy_ns=300000``   A, busy     the time with the report in every frame
``+rate_links=111``          A, busy     the rate of link 0, counted although it stops for
                                         205 us
===========================  ==========  ==================================================

The figures are in ``runs/sim/report_runs.md``.

Resets and kept state
---------------------

A core or transmit reset keeps the counters, the claims, the broken marks and
the kept numbers, and the result link reports every loss that it makes. The
tests below check these rules at the pins, in the unit testbenches, in a
protocol model and in the synthesized netlist.

Training headers, interrupts and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-reset-counts-A`` and ``sim-reset-counts-B`` run the four kinds of
``tb/top/tb_reset_counts.svh`` on the top-level testbench of one variant, each
in its own run with ``+reset_counts=<kind>``, all four at once. A run takes
the register port when the links start and keeps it until its test is done.
The option needs the RTL testbench.

============  ====================================  ===========================================================
Kind          Case                                  Stimulus
============  ====================================  ===========================================================
``train``     ``reset_counts_train_a``, ``_b``      RESET = 0x2 3 us after the links start, then, each once
                                                    every link has 40 new results, a 1 us lock loss of PLL 1,
                                                    a result buffer parity error (PARITY_INJECT ``0x305``) and
                                                    RESET = 0x1, all with rows outstanding
``irq-core``  ``reset_counts_irq_a``, ``_b``        RESET = 0x1 with the links up and idle and IRQ_ENABLE =
                                                    0x7, then a 3 us clock stop of link 2
``irq-tx``    ``reset_counts_irq_a``, ``_b``        the same with RESET = 0x2
``rounds``    ``reset_counts_rounds_a``, ``_b``     16 rounds of 30 good and 30 error rows on each link, with
                                                    RESET = 0x1 in each round
============  ====================================  ===========================================================

With ``train`` the testbench frames the result link at the pins on every good
training frame, whatever its header carries, and compares the loss bits of
every good header with the reports pending in the core (``loss_pending``) when
the frame started. A header is judged only when the pending reports had not
changed for 0.5 us, the Interface's time from a loss to the first frame with
its bit, and the log counts the frames left unjudged. A wrong bit in a data
or parity frame fails at once. The run also fails when:

- a training frame carries other loss bits than the reports pending,
- the training runs are not 64, 64 and 4 frames long, or a run of 64 has no
  frame judged while reports were pending,
- a training run carries no loss bit at all. The failure gives the rows that
  each bridge then holds, which a bridge following rule 7 (specification,
  "Result link at the bridge") would drop, and the log gives how many of
  them the next reports ask for again,
- RESET = 0x1 starts a training run, or its reports show in no header of the
  frames that go on.

With ``irq-core`` and ``irq-tx`` each link sends four rows without a bank,
which return error results, so the links are up and idle when the test
starts. IRQ_STATUS must read 0 20 us after the reset, the IRQ_N driver must
stay released throughout, and LOSSES_0 to LOSSES_2 must keep their values.
10 us after the clock stop IRQ_STATUS must read ``0x4``, IRQ_N must be driven
low and LOSSES_2 alone must have risen by one, and a write of IRQ_STATUS[2]
must release IRQ_N.

In the ``rounds`` cases every splitter of bank 0 is the lowest INT32 key, so
every good row lands in range 511, and the error rows are 1 to 7 bytes long.
Each round ends with an 8 us pause. A round's rows count as queued when every
bridge has put the round's first row in a frame. The testbench lands RESET =
0x1 0.2 us after that in the first round and 1.7 us after it in the last, in
even steps, and fails a landing more than 100 ns off its aim. Once every round
has drained and 5 us more have passed, it reads HISTOGRAM bank 0 range 511
and ERROR_ROWS. Each count must equal the good or error results that entered
the result buffer at the write port of ``rp_link_tx``, must not be below the
results delivered and the duplicates that the bridge dropped, and must not be
above the sends of those rows.

``make sim-reset-counts-<kind>`` runs one kind in both variants, and ``make
sim-reset-counts`` runs both variants. Every run must end with a pass count,
no failure and its closing line within 5,000 us. Both variant targets are CI
checks (``reset-counts-A``, ``reset-counts-B``). With the four runs at once a
variant took about 30 s (A) and 20 s (B) on a built testbench.

Bank claims and held batch-starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-bank-resets-A`` and ``sim-bank-resets-B`` run the eight tests of
``tb/top/tb_bank_resets.svh`` (``+bank_resets=<test>``), so 20 runs of one
variant at once. The first four run once with a core reset
(``+bank_reset=core``, RESET[0]) and once with a transmit reset
(``+bank_reset=tx``, RESET[1]). The four replay tests also run with a plain
loss of link 0 (``+bank_reset=link``, CONTROL[8]). The option needs the RTL
testbench, and a run fails if its test has not finished when the run ends.

In ``bank_claim_a`` and ``bank_claim_b`` bank 0 puts every key in range 255
and bank 1 every key in range 511. Link 0 sends rows 0 to 119 on bank 1, then
a batch-start for bank 0 and its rows. The testbench sends the RESET word up
to its last nibble and clocks that nibble in on the grant of the batch-start
for bank 0, so the reset lands a few core cycles later, before the block that
holds bank 1's last results is committed. The first report must name a row
from 1 to 119, which shows the placement, and bank 1. In ``bank_hold_a`` and
``bank_hold_b`` link 0 sends rows 0 to 9 on bank 0, idles for 80 us and then
sends a batch-start for bank 1 and rows 10 to 15. Before those rows the
testbench opens bank 1 with a new root splitter that would put every key in
range 255.

================  ==============  ==============================================================
``+bank_resets``  Case            Test
================  ==============  ==============================================================
``second-loss``   ``bank_claim``  CONTROL[8] 2 us after the first report gives a second loss of
                                  link 0 before the bridge replays. The second report must name
                                  the bank that governs its first lost row, and link 0's first
                                  124 rows must be answered.
``early-load``    ``bank_claim``  Right after the reset no bank may be free or open. A load of
                                  bank 1's next batch is tried every 2 us, with a write of bank
                                  0's schema at the first try. Every write must be refused and
                                  bank 0 must stay not free until link 0's replay has passed its
                                  batch-start for bank 0. At least one load must be tried before
                                  the replay, and one must be accepted and committed after that.
``held-start``    ``bank_hold``   The batch-start must be held for 5 us after the six rows are
                                  sent, with bank 1 open, and the reset comes then.
``late-start``    ``bank_hold``   The reset comes while link 0 idles, so the batch-start first
                                  arrives after it.
================  ==============  ==============================================================

In both ``bank_hold`` tests BANK_STATUS[18] must mark bank 1 broken after the
reset. 15 us after link 0 has sent the batch-start and its rows, no row may be
answered and link 0 may not be valid on bank 1. The testbench then writes bank
1 again from schema word 0, which must be accepted and clear the mark, writes
the case's own root splitter and commits. The rows must stay held until the
commit, and the scoreboard then requires range 511 for each of them.

The replay tests lose link 0 after a run of batch-starts with no data row
between them, which ends on bank 1, and stop the bridge's replay in front of
the run's last batch-start by sending idle frames there. The cases use the
banks of ``bank_claim``. In ``bank_pair_a`` and ``bank_pair_b`` link 0 sends
rows 0 to 19 on bank 0, then batch-starts for bank 0 and bank 1, and 80 us
later rows 20 to 29. ``bank_run_a`` and ``bank_run_b`` put five alternating
batch-starts (1, 0, 1, 0, 1) before row 20 and sixteen before row 30.

=====================  ==============  ========================================================
``+bank_resets``       Case            Test
=====================  ==============  ========================================================
``pair-load``          ``bank_pair``   The loss comes after the two batch-starts.
``pair-second-loss``   ``bank_pair``   A plain loss comes after the two batch-starts, and the
                                       test's loss comes while the replay is stopped.
``run-load``           ``bank_run``    The loss comes after the run of five.
``long-run-load``      ``bank_run``    The loss comes after the run of sixteen.
=====================  ==============  ========================================================

Each report must name the first row after the run, with the link's claim
after a plain loss and the bank of the row before it after a reset. Right
after each report a write of bank 1's schema must be refused. With the replay
stopped, BANK_STATUS must show neither bank free and link 0 valid on bank 0,
and a whole load of bank 1 (schema, a root splitter that would put every key
in range 255, commit) must be refused. Within 20 us of letting the replay go
on, bank 0 must read free with link 0 valid on bank 1, and a load of bank 0
must be accepted. The ten rows after the run must be answered in range 511
without error flag.

``make sim-bank-resets`` runs both variants. Every run must end with a pass
count, no failure and its closing line within 20,000 us. ``sim-bank-resets-B``
is a CI check (``bank-resets-B``), and ``sim-bank-resets-A`` runs outside CI.
The bank control, the dispatcher and the register block have no code that
depends on the variant, and A's runs take longer. With the 20 runs at once on
a loaded machine a variant took about 80 s (B) and 110 s (A) on a built
testbench.

Unit tests
~~~~~~~~~~

The unit testbenches check the same rules at the ports of their units. Each
target is a CI check.

================================  ===================  =========================================================
Testbench                         Target               Checks
================================  ===================  =========================================================
``tb/unit/core/tb_core.sv``       ``make sim-core``    Every result written to the result buffer is matched, in
                                                       order, by its histogram count (bank and range) or its
                                                       error pulse, through core resets too. Only the hard
                                                       reset may drop one. The core reset test lands right
                                                       after three good results in a row were written, while
                                                       their counts are in the histogram's pipeline, and the
                                                       counts read back must equal the reference exactly.

                                                       A count that enters the histogram one cycle before a
                                                       core reset is in the count RAM after it.

                                                       The result buffer write, the count and error pulses, the
                                                       histogram's stage-4 write and its clear sweep change
                                                       only on a core clock edge. The testbench asserts its
                                                       core resets between edges.

                                                       A core reset comes after link 0 has taken a batch-start
                                                       for bank 0, with its last bank 1 results merged but not
                                                       committed. After the restore link 0 claims bank 1 and
                                                       holds both banks, writes to both are refused, a second
                                                       loss names bank 1, the replayed batch-start for bank 0
                                                       ends the hold, and bank 1 is free once the settle time
                                                       of its last merge has passed.

                                                       A batch-start held for the open bank 1 through a core
                                                       reset that breaks the load is not granted while the
                                                       bank is broken nor before the reload is committed, and
                                                       the reload is accepted despite the claims.

                                                       The bank reference has the settle count, the replay
                                                       holds and the broken marks, and a batch-start for a
                                                       broken bank fails.
``tb/unit/regs/tb_regs.sv``       ``make sim-regs``    Losses of all three links during a core reset leave
                                                       IRQ_STATUS[2:0] clear, IRQ_N high and LOSSES unchanged.
                                                       A loss outside a reset sets its IRQ_STATUS bit, drives
                                                       IRQ_N low and raises its LOSSES counter.

                                                       Rows, error rows and ECC steps taken on the edge before a
                                                       core reset, and an error result written during it, are
                                                       counted (ROWS, ERROR_ROWS, ECC_CORRECTED, ECC_FATAL,
                                                       ECC_FATAL_ADDR, IRQ_STATUS[4]).

                                                       Splitter and collation writes, link releases, the
                                                       histogram clear, link soft resets and interrupt events
                                                       change only on a core clock edge.
``tb/unit/link/tb_link_tx.sv``    ``make sim-link``    A training header fixes only the sync byte, the type and
                                                       bits 31:19. Its loss bits must equal the reports pending
                                                       (or their last value within 1 us of a change), and its
                                                       xoff and up bits the inputs held for 1 us. The first two
                                                       frames of a run may carry no loss bits, because the
                                                       framer's reset empties its copy of the reports.

                                                       The last training frame after a transmit reset or a lock
                                                       loss carries loss bits ``111``.

                                                       A write on the edge on which a core reset is first seen
                                                       is taken, because the port closes synchronously.
``tb/ecp5/tb_io_ring.sv``         ``make sim-ecp5``    At a lock loss of PLL 1 ``tx_ddr_rst`` rises a reference
                                                       cycle after ``tx_eclk_stop``, with no transmit edge in
                                                       the 30 ns before it.

                                                       RESET_N asserts the transmit, register hard and receive
                                                       resets within 1 ns, and the core and register resets on
                                                       their clock edges or two reference cycles later.
================================  ===================  =========================================================

Bank reset model
~~~~~~~~~~~~~~~~

``model/murphi/bank_reset.m`` models the claims, marks and replay holds of the
dispatcher across losses and core resets, with the bridge's replay, loads and
broken marks (specification, "Protocol models"). ``make model`` runs it with
one link and a stream of five items, with a stream of seven, and with two
links of three items, one loss and one reset. The host sends data rows and
batch-starts in any order, and places stop at a top of 3 (15 in the
design), which a run of four batch-starts reaches. ``make model-negative``
runs seven copies with rules turned off, and each must report its error:

==============================  =======================================  ==============================================
Run                             Rules off                                Error
==============================  =======================================  ==============================================
``reset_rules_of_release_1_4``  all four below                           any of the errors below
``restore_keeps_claim``         the claim's move at the restore          row searched in a bank other than the one
                                                                         governing it
``no_replay_hold``              the replay hold                          row searched in a bank reloaded after its
                                                                         batch-start
``hold_at_restore_only``        the replay hold at a loss                row searched in a bank reloaded after its
                                                                         batch-start
``top_place_passes``            the top place's exception, and the end   row searched in a bank reloaded after its
                                of a hold at a numbered row (stream of   batch-start
                                six)
``free_at_merge``               the settle count (free once merged)      row searched in a bank reloaded after its
                                                                         batch-start
``start_ignores_broken``        the hold of a batch-start for a broken   row searched in a bank open for loading or
                                bank                                     broken
==============================  =======================================  ==============================================

Both targets run outside CI.

Reset steering check
~~~~~~~~~~~~~~~~~~~~

A reset that a flop of another clock asserts can land inside the setup window
of an edge, so it must not clear a flop that steers state which survives the
reset (clock crossings, "Crossing table"). ``flow/check_reset_steering.py``
reads the synthesized JSON netlist and finds every flop cleared
asynchronously by such a reset. The board reset is recognized from the
netlist and exempt, and a PLL lock loss is not. From each cleared flop the
check follows the output through LUTs, carry chains, LUT RAM reads and
register stages that load on every edge. It reports a flop of the same clock
that holds state and that the reset does not clear, and the write enable,
address or data of a RAM written on that clock. A flop with no reset at all
is taken as datapath (``--all-flops`` counts it too). The check prints the
reset nets with the clocks that assert them, one ``VIOLATION`` line for each
reset and kept flop or RAM port, and a closing count line.

``flow/reset_steering_exceptions.txt`` holds a row, with its written reason,
for each path that an order of events keeps safe: the receiver's pointers,
publish flags and ingest buffer writes at a link reset, the commit of the
kept numbers at a PLL 1 lock loss, and a receiver's PARITY_INJECT
acknowledge. A row names the reset with the flops that assert it, the
clearing flop, and the kept flop or RAM with the pins that it may steer. An
unknown cell type, a missing netlist, a row without its reason and a row that
excuses nothing fail the check, so you must remove a row once its path is
gone.

``make reset-steering-A`` and ``reset-steering-B`` run the check on the
netlist of ``make synth-A`` or ``synth-B`` and write
``build/flow/<variant>/check-reset-steering.txt``. A check takes 11 to 13 s.
Both are CI checks (``reset-steering-A``, ``reset-steering-B``), and every
place and route run also runs the check and fails on it. The record is
``runs/netlist/reset_steering.md``.

``make flow-selftest`` writes ``tests/cases/flow/reset_steering.v`` as a JSON
netlist with Yosys, clean and with each planted fault, and runs the check on
it with the exception files beside it:

=================================================================  ======================
Input                                                              Expected
=================================================================  ======================
clean design                                                       pass
a kept pointer enabled by a flop of the core reset                 fail, one violation
RAM writes steered by a flop of the core reset                     fail, two violations,
                                                                   one through a
                                                                   register stage
commit flags cleared from the reference clock, as at a clock stop  fail, one violation
an unknown cell type on a steering path                            fail
the planted pointer with a row for it                              pass, one pair excused
a row that excuses nothing                                         fail
a row without its reason                                           fail
no netlist file                                                    fail
=================================================================  ======================

Limits
~~~~~~

Note these limits:

- The up and xoff bits of training frames are judged only in the
  transmitter's unit testbench. At the top level ``train`` judges the loss
  bits alone.
- A lock loss of PLL 2 that stops the core clock is argued in the clock and
  reset plan ("Core side") and not simulated, because the PLL model keeps its
  clock running when it drops its lock.
- The reset steering check sees the netlist's structure only. It cannot see
  timing or a protocol guard that orders two signals in time, so such a path
  needs an exception row, and each row rests on its written argument. The
  order behind the PLL 1 row is asserted by ``tb_io_ring``.
- A bank's settle time, 2,047 core cycles after its last merge, is a timing
  bound on the commit of the block that holds its last result (specification,
  "Banks"), not an exact commit signal. The bank reset model takes the settle
  count as ending at the commit.

Coverage
--------

``make coverage`` builds the top-level testbench of each variant again with
Verilator's ``--coverage-line`` in a folder of its own (``build/coverage/A``
and ``B``) and runs on it ``long_a`` and ``long_b`` with ``+check_rate``, the
CI cases and every parity test (the ``parity_reg`` cases and each kind of
``sim-parity-place``), so that every line of the parity checks and their
responses is reached. ``make coverage-units`` then builds the unit
testbenches of the link receiver (with the package of A and of B), the link
transmitter and the core (A and B, seeds 1 to 3) with the same option and
runs them. Last, ``make coverage-check`` and ``make coverage-check-bad`` run.

Verilator places a coverage point on each block of procedural code and on
each arm of a branch: the ``if`` and the ``else`` of an ``if`` (also when no
``else`` is written), each arm of an ``if``/``else if`` chain, each case item
and both arms of ``?:``, also in a continuous assignment. A point keeps one
count for all instances and parameter sets of its module.
``coverage-check`` merges the data files with ``verilator_coverage``, writes
an annotated copy of the sources to ``build/coverage/annotated`` and calls
``tests/coverage_check.py``, which reports lines and points for the RTL and
for each file and judges them as follows:

- Lines. A line counts when a point lies on it and is covered when any of
  its points was reached at the top level. The check fails below 90 % of
  the RTL's lines. The unit testbenches do not count towards this figure.
- Points. Every point of ``rp_link_rx.sv``, ``rp_link_tx.sv``,
  ``rp_dispatch.sv``, ``rp_merge.sv`` and ``rp_reset_ctl.sv`` must be
  reached at the top level or in a unit testbench, or be listed in
  ``tests/coverage_point_exclusions.txt``. The points of the other files are
  reported and not judged.

The check also fails when a data file is missing, cannot be parsed or is
older than its testbench, when the RTL has changed since a build, when an
RTL file with procedural code or a judged file has no points, and on a point
of a kind that it does not know. Continuous assignments without ``?:`` and
instance ports carry no points, so ``rp_top.sv``, ``rp_io_ring.sv`` and
``rp_pkg.sv`` have none.

A line is left out only through ``tests/coverage_exclusions.txt``, which
gives the file, the stripped text of the line (or ``function <name>`` for a
whole function) and the reason. A point is left out only through
``tests/coverage_point_exclusions.txt``, which gives the file, the stripped
text of the point's line, Verilator's kind of the point and the reason. An
entry that names no instrumented line or point, or one that was reached,
fails the check, so you must remove an entry once a test reaches it.

``make coverage-check-bad`` builds ten bad inputs from the merged data of the
last check and fails unless the check refuses each with its own message: a
zeroed point of ``rp_merge.sv`` without the unit data, an entry for a
reached point, an entry that names no point, an entry of an unknown kind,
an entry in a file that is not judged, a garbled record, a point of an
unknown kind, the data without ``rp_merge.sv``, a judged unit that does not
exist and a unit data file that does not exist.
``make coverage-plant-rx-hold`` runs the receiver's testbench on a copy
whose hold ignores a soft reset and fails unless the test written for that
point catches it.

The full run takes about 45 minutes, so coverage is kept out of CI. A
reached point shows that code ran, not that its result was checked. The
figures are in ``runs/coverage/README.md``.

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
