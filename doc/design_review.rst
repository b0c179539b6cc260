Design review
=============

The plan was reviewed before design work by reading and arithmetic. Each
finding below has its failing case, its severity, the fix that the design
carries, and the test or run that covers it. A test marked *not yet run*
exists only in the test plan so far. The status of every test is kept in the
README's known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A single 64-bit copy path moves 720 MB/s, half of the 1.4 GB/s that
       three links deliver. A would reach 11.25 M rows/s against 21.9 M and B
       30 M against 58.3 M.
     - high
     - Each link has its own 64-bit copy path, rows are padded to 8 bytes, one
       row start is granted a cycle and the dispatch-order FIFO takes one entry
       a cycle.
     - ``long_a`` and ``long_b`` top-level runs, rows per second per link
       (Verilator, outside CI).
   * - 2
     - Frame k carries rows 100 to 102 whole and the start of 103 and fails its
       CRC. Reporting 103 (the first row not wholly received) leaves rows 100
       to 102 with neither a result nor a report.
     - high
     - The first lost row is the first row not dispatched, which the core
       knows. Undispatched rows are dropped on a loss.
     - ``short_a``, ``short_b`` and ``swap_loss_a`` (CRC, sync, sequence
       and clock-stop faults; the scoreboard requires one result per row);
       ``sweep_a`` and ``sweep_b`` with ``+word_sweep`` (a bit flip in each
       of the 30 words of a frame and a clock stop inside each, every send
       of a row ending in one result or one loss report), passed.
   * - 3
     - A link reset drops the writer's Gray pointer from 900 to 0 while the
       reader is at 600, so the reader parses stale words or sees 1,448 words
       in a 1,024-word buffer. The result buffer and the loader queue fail the
       same way.
     - high
     - No one-sided reset clears a buffer's pointers. The running side freezes
       and both pointers are set to one value by handshake before either port
       is released.
     - ``resets_a`` and ``resets_b`` (a reset of a link, the core, the
       transmit and the register domain alone in mid-traffic); ``lock_a``;
       register-port unit test for the first access after a reset.
   * - 4
     - A batch-start row in a frame that fails its CRC is never resent, so the
       link keeps its old bank and partitions a whole batch on old splitters
       with no error flag. A link that stays down pins its bank forever.
     - high
     - A link holds no valid bank after reset or loss until a batch-start
       arrives, and its data rows return error results until then. The loss
       report names the bank to resend. A host release bit frees a dead
       link's claim.
     - ``swap_loss`` top-level case; bank ownership Murphi model.
   * - 5
     - Under overload the ingest buffer is full when a link is lost. Draining
       4 KB of published rows takes up to 11 us, past the 10 us bound.
     - medium
     - Undispatched rows are dropped and reported at once. Only rows already
       in the lanes, about 1 us of work, are returned.
     - ``xoff_loss_a`` and ``xoff_loss_b`` with ``+stop_under_xoff``
       (clock stops while every link is held by XOFF, the lanes slower
       than the links), passed: reports at most 1.79 us after the fault
       against 10 us (``runs/sim/review_tests.md``).
       ``xoff_hold_a`` and ``xoff_hold_b`` with ``+stop_under_hold``
       (clock stops while a batch-start is held for a bank being loaded, the
       bridge 0.8 us slower than its assumed 2 us), passed: 890 to 920 words
       in the buffer at the loss, reports at most 1.76 us after the fault.
   * - 6
     - A soft reset of the core alone drops about 70 rows in B's lanes and the
       ingest backlog, and nothing reports them because the sequence state was
       in the core.
     - high
     - A core reset is a loss on all three links, reported by the transmit
       domain from the numbers it keeps per link.
     - ``resets_a``, ``resets_b`` and ``swap_loss_a``; link loss Murphi
       model.
   * - 7
     - A 3,000-byte row cannot complete in a 4 KB ingest buffer with XOFF at
       half full, so the link hangs with no loss declared.
     - medium
     - Rows are at most 256 bytes. The receiver discards a longer row as it
       arrives and returns an error result for it.
     - ``oversize`` and ``short_a`` top-level cases (257-byte and 5,000-byte
       rows).
   * - 8
     - A 59-byte string with zero weights takes 30 lookup cycles against a
       budget of 16.4, and twenty short strings ahead of the key take 20
       walker steps, so one row holds every lane.
     - medium
     - The loader refuses weight 0, a row has at most 16 columns, the walker
       steps over two variable-length columns a cycle, and the worst-case
       cycles per row are derived.
     - Key assembler unit test at its worst-case rows with cycles per row
       reported; ``worst_asm_a`` and ``worst_asm_b`` top-level cases;
       register-port unit test refusing weight 0.
   * - 9
     - Four NOT NULL INT32 columns take 20 bytes with a marker byte each, so
       B's 128-bit key loses column 4 and (1,2,3,4) sorts above splitter
       (1,2,3,5).
     - medium
     - Null markers only on nullable columns.
     - Model tests and ``notnull_int_a`` and ``notnull_int_b`` top-level cases.
   * - 10
     - One addressed 32-bit write per QSPI transaction makes a bank load take
       7.2 ms instead of under 3 ms.
     - low
     - Burst writes with one command and address. The load time is derived
       from the transaction format.
     - Register-port unit test, bank load time measured.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Link 0 is in bank 0 with row 94 dispatched. Its buffer holds rows 95 to
       99, a batch-start for bank 1 and rows 100 to 110 when a CRC error
       empties it. Resending "the last batch-start sent" searches rows 95 to 99
       in bank 1, with wrong ranges and no error flag.
     - high
     - The loss report names the bank that governed the row before the first
       lost one. The bridge sends that batch-start and then replays every row
       and control row after that row in the original order.
     - ``swap_loss`` top-level case; link loss Murphi model.
   * - 12
     - Link 2 is lost while it still has rows for bank 0 and the other links
       have moved to bank 1. Bank 0 becomes free, the host loads new splitters,
       and the resent rows of link 2 are searched in a half-loaded bank.
     - high
     - A lost link keeps its claim on its bank, through a core or transmit
       reset too, until its next batch-start is accepted or the host releases
       it.
     - Bank control unit test; bank ownership Murphi model;
       ``claim_loss_a`` and ``claim_loss_b`` with ``+claim_probe`` (load
       refused, also after a core reset, then freed by the resent
       batch-start and by the release bit), passed. ``tx_claim_a`` and
       ``tx_claim_b`` with ``+tx_claim_probe`` (the same with a transmit
       reset during each claim), passed.
   * - 13
     - A reset of the transmit domain alone empties the result buffer and
       clears the next expected numbers with it, so the results in the buffer
       are neither returned nor reported lost.
     - high
     - The transmit domain keeps each link's next number and bank in registers
       that only RESET_N clears, updated when a result frame ends. A transmit
       reset also resets the core and is a loss on all links from those
       numbers.
     - ``resets_a``, ``resets_b`` and ``swap_loss_a`` (transmit resets in
       mid-traffic); ``tx_claim_a`` and ``tx_claim_b`` (transmit resets while
       a lost link claims a bank and the other links carry rows, each row
       returned once or reported lost), passed.
   * - 14
     - A result frame that carries a loss report takes a bit error. The bridge
       drops it, never learns of the loss and keeps sending rows that the
       FPGA rejects, so the link stays dead.
     - high
     - The report is repeated in every result frame until a data frame
       carrying the first lost number is accepted. A per-link event count
       identifies repeats.
     - ``short_a`` with the testbench option ``+drop_loss_frame``, which
       drops the first result frame that carries a loss report; link loss
       Murphi model.
   * - 15
     - RESET_N is high when configuration ends, and the reset synchronizers
       release the core, transmit and register domains while their PLLs are
       still acquiring lock, on clocks outside their timed limits.
     - medium
     - Those domains are held in reset until their PLL's lock has been steady
       for 1,024 cycles, and are reset again if lock is lost. The transmit
       edge clock is stopped until lock.
     - ``lock_a`` (core and transmit PLL lock dropped in mid-traffic);
       reset controller testbench in ``sim-ecp5``; four-state Icarus run of
       the top level after reset (``sim-four-state``).

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - After a core reset the first lost row is the one after the last result
       sent. If a batch-start for bank 1 followed row 94, whose result was
       sent, and preceded row 95, the core's current bank says 1 while the
       bank that governed row 94 was 0. A report of either bank with a replay
       that starts at row 95 skips the batch-start and searches 95 in the
       wrong bank.
     - high
     - The replay starts after row ``F-1`` and includes every control row
       after it, so the reported bank only has to be one that was in force
       between rows ``F-1`` and ``F``. The transmit domain keeps the bank of
       the last result sent for this.
     - ``swap_loss_a`` (a core reset and a transmit reset right after
       batch-starts); link loss Murphi model.
   * - 17
     - A result frame with a bit error loses the result words in it, and the
       link protocol has no resend for results.
     - medium
     - None in the link protocol. The bridge detects the loss by CRC and by
       the gap in the sequence field, and the host reruns those rows.
     - Listed as a limitation in the specification.
   * - 18
     - After reset the open-drain IRQ_N stays unknown in a four-state
       simulation although the register port releases it, because the pin
       is carried through variable-typed ports that cannot resolve the
       released state against the board's pull-up.
     - low
     - IRQ_N is a net through the I/O ring and the top level.
     - ``sim-four-state`` (Icarus).
   * - 19
     - A core reset during a histogram clear. Nothing said whether the clear
       goes on, so a design that kept sweeping would zero counts and drop new
       ones for 512 cycles after the reset without any test noticing.
     - low
     - A core reset abandons a clear in progress; ranges not yet cleared
       keep their counts and the host clears again.
     - ``sim-core`` test "histogram: core reset during a clear"; planted bug
       M04.
   * - 20
     - A batch-start and a loader write to one bank checked in the same cycle.
       Letting the batch-start win made the write check depend on the
       dispatcher's grant in the same cycle, and that path limited the core
       clock at full size.
     - medium
     - The loader check wins: a batch-start for a bank under a write check,
       or any batch-start under a collation check, is held for that cycle.
     - Bank ownership Murphi model with the new rule; ``sim-core`` test
       "batch-start and write check in one cycle".

Lane floorplan review
---------------------

The floorplan that gives every lane its own region beside its EBRs was
reviewed against the requirements before it was built, with the run 6
netlists and placements and the device's site list.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - B's lanes do not fit the first lane regions. A lane of run 6 needs
       about 5,270 comb cells with its carry feed cells, and the region under
       the core registers (48 70 78 93) has 5,456 LUT sites, so it is 97%
       full, and a lane beside the register port loses the 116 tiles whose
       flip-flops run on reg_clk, because a tile takes one clock.
     - high
     - B's key assembler is cut to what a 128-bit, four-column key needs
       before the lane regions are applied, every region is sized from the
       measured lane, and ``flow/regions.py`` prints each region's use of
       LUT, FF and EBR sites and fails when a region cannot hold its cells.
     - Region use in the log of each full-size run (runs/fullsize).
   * - 22
     - Yosys shares logic across the flattened lanes: 30 cells in B and 52
       in A carry one lane's name but drive other lanes (for example the
       collation write-enable LUT of lane 7 drives the collation EBRs of
       lanes 0 to 6). Held in lane 7's region, that path runs from the core
       registers to lane 7 and on to lane 3's EBRs, at least 108 tiles, about
       13 ns.
     - high
     - Synthesis keeps every lane and its result sender as its own level,
       so no cell is shared between lanes.
     - ``flow/synth.tcl`` selects every kept instance and fails when one is
       missing; full-size runs from run 7.
   * - 23
     - The merge popped a lane from that lane's combinational ``res_valid``,
       so its pop went back to the lane in the same cycle. With lanes 1 and
       5 of B at least 63 tiles apart, the path is 12.4 to 13.4 ns at run
       6's routing delays against the 11.1 ns core period.
     - high
     - A result sender in each lane forwards a result from a register only
       into a free slot of a four-entry queue for that lane in the merge, and
       the merge returns a registered credit for each pop.
     - ``sim-core`` with the senders inserted; short top-level cases; the
       core clock of runs 7 and later.
   * - 24
     - A lane region that overlaps the register port's rectangle gives the
       placer's refiner room to push register-port cells out of their
       region and lane cells out of theirs, and the pre-route fixup can only
       swap with cells of no region, so it cannot repair them.
     - medium
     - No lane's logic overlaps a shell rectangle. A lane region is a union
       of rectangles, and an ``ebr`` row may reach into a shell rectangle for
       block RAM sites only, which the register port does not use.
     - ``region-table-check`` (in CI) fails a lane rectangle that overlaps
       the shell or another lane; ``check_regions.py`` on every run.
   * - 25
     - The region scripts took one table, the synthesis keep list cut
       ``g_lane[0].u_lane`` to ``g_lane[0]``, whose brackets Yosys reads as a
       character class, and nextpnr's unnamed carry feed cells belonged to
       no region.
     - low
     - Every region script reads the shell table and the variant's lane
       table, the keep list matches bracketed instance names, and carry feed
       cells take the region of their chain.
     - ``flow-selftest`` lane-table cases; region use printed in each run.

Review of the UUID column change
--------------------------------

The UUID column type, added after release 1.0, was reviewed before the
change was made, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A reuses DEC128's 16-byte move for a UUID, which reads the column's
       upper 8 bytes first because they are the most significant bytes of a
       little-endian value. One NOT NULL ascending UUID key column, splitter
       0 the key of 00000001-0000-0000-0000-000000000000 and every other
       splitter all ones: the model puts 00000000-0000-0000-0000-000000000001
       in range 0 and 00000001-0000-0000-0000-000000000000 in range 1, while
       halves read in the wrong order put both in range 0.
     - high
     - A UUID's first operation reads the column's bytes 0 to 7 and its
       second bytes 8 to 15, each in forward order.
     - ``uuid_review_a`` (the case itself, with both range numbers
       checked) and the UUID cases with values that differ in both halves,
       in A and B.
   * - 27
     - Release 1.0 and the UUID image both read version 1 in the ID
       register, so a driver that loads type 11 into a release 1.0 card gets
       only error rows and cannot tell why.
     - low
     - The ID register's version field reads 2, from a package constant
       beside the variant code.
     - The ID read of every top-level case, ``tests/model/test_uuid.py``
       and the register unit testbench.
   * - 28
     - The plan called bytewise order the order of every engine. SQL
       Server's ``uniqueidentifier`` compares its last six bytes first, so
       ranges built in that order would come out wrong.
     - low
     - The specification states the bytewise order and that the host bridge
       permutes the bytes for an engine with another order.
     - The Specification, section on the field of one column (no test;
       the permutation is the host's).


Review of release 1.2
---------------------

The change that gives A a third row buffer for the full link rate at every
row shape, and the fix of the result link's reset, were reviewed before they
were made, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The lane bound was taken from the unit testbench, which writes a row
       in the cycle a buffer frees. At the top level the lane registers
       ``row_ready`` and the dispatcher's first write lands two cycles after
       its grant. B at 24 bytes, an INT8 key column then seven string
       columns of which three are keys (u 3, s 8, o 6): the buffer is
       refilled only at cycle 26, so two buffers give 13.0 cycles against
       12.34 and eight lanes take 1.33 GB/s, inside an envelope of
       s + o <= 14.
     - high
     - The bound is max(u + 3, s, o + 2, (u + s + o + 9) / ROW_BUFFERS), and
       B's envelope at 24 bytes is s + o <= 12. The unit testbench writes
       rows with the dispatcher's timing.
     - Unit groups ``review_24_b`` (13.00 cycles) and ``edge_24_b``
       (12.00); top-level cases ``rate_review_b`` (checked against its
       predicted 55.385 M rows/s) and ``rate_edge_b``, ``rate_edge_short_b``
       with ``+check_rate``.
   * - 30
     - The top-level rate check summed each link's rate over that link's own
       first and last result. The 40-byte case sent 900, 900 and 600 rows
       while the lanes set the pace, so the sum was 1.08 times the true
       rate (30.03 M rows/s reported, 27.69 M taken), and a three-link case
       with unequal counts could pass the 1.4 GB/s check at 1.29 GB/s.
     - high
     - Results and offered rows are measured over one window common to all
       links, each link is checked against 466.7 MB/s, the results may not
       fall behind the offered rows, and every rate case sends the same
       number of rows on every link.
     - ``make sim-rate-bad`` (three bad inputs that must fail) and every
       rate case of ``make sim-cases`` (``runs/sim/rates.md``).
   * - 31
     - A third buffer in the walker's one-hot prefix select makes it 48
       lanes, one more LUT level in a step loop that kept 0.03 ns at 120 MHz.
     - high
     - The plan's fix, one window selected by a registered one-hot pointer,
       is the same 48-term AND-OR and missed 120 MHz on every seed
       (103.50 to 111.53 MHz). The walker reads a copy of the row in two
       slots of its own instead, with its own address registers, and the
       extraction reads three buffers.
     - ``runs/ooc/rp_key_asm_buffers.md``, attempts 1 to 3, seeds 1 to 3.
   * - 32
     - The reset fix of the result link missed a PLL 1 lock loss. The edge
       clock stops a reference cycle before the transmit reset rises, and the
       hard transmit reset is not raised, so on relock the first edge sends
       the old word, and a frame stopped at its CRC word is committed about
       41 us after its body. A bridge that drops it loses up to 28 results
       that no loss report covers.
     - high
     - ``tx_ddr_rst``, which every cause that stops the edge clock raises on
       the same reference edge, clears the line register and the CRC flags
       at once through ``tx_stop_rst``, and a frame is committed an edge
       after the serializer takes its CRC word.
     - ``make sim-tx-lock`` (A and B, the stop after the header, payload
       word 15, payload word 25 and the CRC word; all eight failed on
       release 1.1 and pass); the transmitter unit testbench's 60 stops, one after
       each word of a frame with the clock stopped high and low;
       ``make sim-reset-edge-tx-zero``.
   * - 33
     - The plan's figures were off: the worst A row holds its buffer 44
       cycles and is refilled by 47, and the sixteen-string row takes 20.5
       cycles at the top level with two buffers, not the unit testbench's
       18.3.
     - low
     - The figures are computed by ``model/envelope.py`` and stated in the
       specification's rate envelope.
     - ``tests/model/test_envelope.py``; unit group ``sixteen_strings_a``
       and top-level case ``rate_strings_a`` on two buffers (20.50 cycles,
       17.561 M rows/s).
   * - 34
     - B's key assembler was to be left unplaced out of context because it
       keeps two buffers, but its source is shared with A, and an unrelated
       edit once moved B's seed 2 to 112.66 MHz.
     - low
     - B is placed out of context again on seeds 1 to 3.
     - ``runs/ooc/rp_key_asm_buffers.md``.

Findings of the release 1.2 work
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The lane bound left out the search, which takes 9 cycles for every
       row. No row of 32 bytes or less keeps up in A (8.23 cycles at 32
       bytes), and none of 16 bytes or less in B.
     - medium
     - The bound has a term of 9 cycles, and the envelope starts at 57 bytes
       in A for every schema (33 to 56 bytes within stated limits) and at 33
       bytes in B.
     - ``tests/model/test_envelope.py``; the specification's rate envelope.
   * - 36
     - With the walker copy a slot is held u + s + 6 cycles at the top
       level, so a three-buffer lane is also bound by (u + s + 6) / 2. A
       40-byte row with 10 walker steps takes 10.50 cycles against 10.29.
     - medium
     - The term is in the bound, and A's envelope at 33 to 40 bytes is
       s <= 9. It never binds from 57 bytes.
     - Unit groups ``slots_40_a`` (10.00) and ``slots_outside_40_a``
       (10.50); top-level cases ``rate_slots_a`` (at the link rate) and
       ``rate_slots_outside_a`` (34.284 M rows/s against 34.286 M
       predicted); ``tests/model/test_envelope.py``.
   * - 37
     - The end points of a rate window can each be a frame (240 ns) off,
       about 0.5 % of a 50 us window, more than the 0.1 % that the rate check
       allows.
     - low
     - Each rate is the least-squares slope of arrival time against the
       running count over all links, and the 40-byte cases send 2,000 rows a
       link.
     - ``runs/sim/rates.md``.
   * - 38
     - In the first three-buffer netlist the row check selected the row's
       bank and header by a 3:1 select on ``prep_ptr`` ahead of the schema
       select, eight LUT levels to ``check_error`` (113.51 MHz out of
       context).
     - low
     - A row is always checked in the cycle after its ``row_done``, so the
       check reads the last row's header and ``row_info`` from registers of
       their own.
     - ``runs/ooc/rp_key_asm_buffers.md``, attempt 3; a monitor run of the
       unit testbench (every check in the cycle after ``row_done``).
   * - 39
     - The edge-clock stop is asynchronous to ``tx_clk``. A stop in the
       last bit time of a CRC word, after the commit edge, cuts a frame that
       is already committed (3 ns of every 240 ns frame in the simulation
       models), and its rows are lost with no report.
     - medium
     - None in the shell: no transmit edge can close the window. It is
       stated in the clock and reset plan and in the README's known issues.
     - Derived from the models, not run.
