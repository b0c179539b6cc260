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

Review of release 1.3
---------------------

The parity frames of the result link, the per-block commit and the bridge's
rules were reviewed before they were made, with the same method. The design
reviewed had groups of three data frames and one parity frame. Blocks of
eight frames with two interleaved groups came from finding 45.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A group carries link 0's rows 5000 to 5083 in three good data frames,
       and RESET[1] or a PLL 1 lock loss cuts its parity frame at word 10.
       A bridge that frees a group's rows once its data frames are good
       delivers the 84 results and drops the rows, but the group is never
       committed and the loss report names row 5000. The bridge cannot
       replay it, a frame headed 5084 fails the link's count check, and the
       link retrains without end.
     - high
     - The bridge frees a block's rows only once the commit is certain (see
       finding 52). Otherwise it keeps them and replays from each reported
       first lost number.
     - ``make model`` (transmit resets at every point of a block, for
       example ``link_loss_transmit_reset`` and ``link_loss_two_groups``);
       negative run ``free_group_with_good_data``; ``make
       sim-block-resets-A`` and ``sim-block-resets-B`` (each kind at
       positions 0 to 7, every report judged against the blocks committed
       at the pins); case ``aim`` of ``make sim-bridge-A`` and
       ``sim-bridge-B``; ``make sim-tx-lock``.
   * - 41
     - RESET[0] sets the flush request on word 2 of a block's frame 0, after
       word 1 popped link 0's result for row 5084, while the previous
       block's commit lands at word 4. A flush that returns after that
       commit gives 5084 while the working copy holds 5085. The replayed
       5084 then looks like a wrap, the next commit stores 2^20 + 5085, and
       a later reset reports a row that the bridge never sent.
     - high
     - The flush waits for the commit of the block that holds the last
       result popped before it took effect (``open_current`` and
       ``open_previous``), and the working copy is reloaded from the kept
       numbers at the flush load.
     - ``tests/model/test_framer_pipeline.py``, the flush request in every
       cycle of the window (``runs/model/framer_pipeline.md``); the
       transmitter unit testbench's 48 restores in a block (``make
       sim-link``) and mutant ``tx-flush-next-commit``; kind ``core`` of
       ``make sim-block-resets-A`` and ``-B`` with the placement in the
       commit window; ``make sim-block-resets-plants`` (``next-commit``).
   * - 42
     - RESET[1] at word 14 of a group's second frame leaves half a sum in
       the 28-word XOR accumulator, which has no reset, and the first group
       after training carries a wrong parity frame. If that group's first
       frame, which holds the loss reports, fails its CRC, the bridge
       rebuilds wrong reports and no CRC catches them.
     - high
     - A group's first frame (position 0 or 1) writes its words into the
       accumulator instead of XORing them in.
     - Transmitter unit testbench: every parity word against the decoded
       frames, and both parity frames of the first block after every
       transmit reset and lock loss (93 first blocks); mutant
       ``tx-parity-first-xors``. ``make sim-block-resets-A`` and ``-B``: one
       bad frame, the first of the cut group, in the first block after each
       placement, which must be rebuilt.
   * - 43
     - A bad result header could make the bridge hunt for framing, although
       the result link trains only after a transmit reset, and a bad frame
       taken for a training frame restarts the frame count.
     - low
     - The bridge keeps its frame count through a bad CRC, sync byte or
       header, and trusts a training header only in a frame with a good CRC
       (the specification's rules 1 and 2 of the result link at the
       bridge).
     - ``make model`` (bit errors on frames of every kind, training frames
       included); case ``positions`` of ``make sim-bridge-A`` and ``-B`` (a
       bad header at every position). The top-level injector never changes
       a training frame.
   * - 44
     - B wraps a result's 20-bit sequence field every 54 ms on each link, so
       a bridge that finds duplicates by a plain compare of the field drops
       new results after the wrap.
     - low
     - A result is a duplicate when ``(seq - next) mod 2^20 >= 2^19``
       against the bridge's own 32-bit count for the link.
     - ``make model``, whose result field wraps modulo 4 with row 1 across
       the wrap; negative runs ``duplicate_plain_compare`` and
       ``no_duplicate_drop``; ``make sim-bridge-plants``
       (``no_duplicate_drop``). No top-level case reaches the 20-bit wrap.
   * - 45
     - With groups of three data frames and one parity frame, three of every
       four frame boundaries fell inside a group, so a burst across one of
       them lost two frames of a group.
     - low
     - Blocks of eight frames hold two interleaved groups, the even and the
       odd positions 0 to 5, with their parity frames at 6 and 7. The
       overhead is the same, and any two adjacent frames are rebuilt.
     - Case ``pairs`` of ``make sim-bridge-A`` and ``-B`` (two adjacent bad
       frames across every boundary, 13 frames rebuilt);
       ``link_loss_two_groups``; the transmitter unit testbench's check of
       positions and parity words.
   * - 46
     - The rate figures of the result link were wrong. The merge never
       delivers 90 M results/s, because the search caps B at 80 M rows/s,
       and one loss report in every frame leaves 81.25 M words/s.
     - low
     - The specification's rates are derived again. The result link sends
       87.5 M result words/s, 81.25 M with one report in each frame and
       75 M with two, and the result buffer does not grow in operation.
     - Derived, not run.
   * - 47
     - A report can now wait behind two parity frames, so the claim of how
       many lost frames in a row the report survives no longer held as
       counted.
     - low
     - The budget gives 2.53 us, and the report still arrives within 10 us
       when 29 frames in a row are lost (2.53 us + 31 x 0.24 us = 9.97 us).
     - Derived, not run.
   * - 48
     - RESET_N clears the kept numbers and sends no loss reports, so the
       target that every row is delivered or replayed cannot hold across it.
     - low
     - The target covers RESET[0], RESET[1] and lock losses. After training
       frames with no loss bits the bridge drops the rows it holds and
       starts its counts again.
     - The top-level bridge model restarts its counts on such a header and
       fails if results were still due, which every top-level case passes
       through once after configuration. RESET_N in mid-traffic is not run.
   * - 49
     - The specification said that the UUID type needs version 2, which an
       image of version 3 does not read.
     - low
     - The UUID type needs version 2 or later.
     - The specification, section Columns; ``tests/model/test_uuid.py``
       (``test_case_reads_version_2_or_later``).
   * - 50
     - Replayed rows that were merged before a reset are counted twice in
       the range histogram, and with the per-block commit that window grows
       from one frame to one block.
     - low
     - Stated with the histogram caveats (up to 168 results and the
       results waiting in the buffer, per reset).
     - The specification, section Range histogram. Derived, not run.

Findings of the release 1.3 work
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - Release 1.2 changed the result link's commit but kept version 2 in
       the ID register, so a host could not tell it from release 1.1.
     - low
     - The ID register reads version 3 (``IMAGE_VERSION``), and the UUID
       type needs version 2 or later.
     - ``tests/model/test_uuid.py`` (``test_id_reads_version_3`` and
       ``test_case_reads_version_2_or_later``); the ID read of every
       top-level case.
   * - 52
     - The bridge's rule freed a block's rows when any frame of the next
       block arrived. A stop cuts the parity frame at position 7 and the
       first training frame takes a bit error. The bridge counts that frame
       as frame 0 of the next block and frees the rows, and the report after
       training names a row that it no longer holds.
     - high
     - Only a good CRC of a later frame proves the commit, on the parity
       frame at position 7 or on a frame of the next block.
     - Negative run ``free_on_any_next_frame`` (``make model-negative``).
       No top-level test makes a training frame bad.
   * - 53
     - Rows 0 and 1 leave in frames 0 and 1 of a block. Frame 1 and its
       group's parity frame take bit errors, and RESET[1] comes after the
       commit. A bridge that delivers the block at its end moves its count
       past the lost frame, and the report after training names row 2, so
       row 1 is never replayed, delivered or declared lost.
     - high
     - Results after the first frame that the bridge lacks wait until the
       commit is certain, and training drops them. The first report of each
       link after training declares the rows below its first lost number
       that the bridge lacks lost, and the rest come back in the replay.
     - Negative run ``deliver_past_lost_frame`` (``make model-negative``);
       case ``groups`` of ``make sim-bridge-A`` and ``-B``.
   * - 54
     - The Links document gave a writer that acts on ``res_full`` up to
       three cycles late a safe margin of four entries. The result buffer
       refused every write while ``res_full`` was high, so such a writer
       was kept from an overflow but lost its late writes.
     - low
     - The buffer takes every write while its port is open (``accept =
       res_we && write_open``).
     - Transmitter unit testbench: a merge that writes up to three cycles
       after ``res_full`` may not lose a write, and a 1,020-entry fill.
       Mutants ``tx-full-margin-0`` and ``tx-full-margin-1`` fail both
       (``make mutate-link``).
   * - 55
     - The parity accumulator's read-modify-write in one cycle missed the
       transmit clock out of context, 158.88, 162.73 and 166.72 MHz against
       167 MHz on seeds 1, 101 and 202 (``d3b51b3``).
     - medium
     - The read address and the RAM's word are registered, and the
       accumulators are kept in distributed RAM. Seed 101 still reached only
       162.13 MHz until the open result slot was computed a cycle ahead
       (184.20, 186.57 and 175.72 MHz at ``9464ec0``).
     - ``runs/ooc/rp_link_tx.md``; full-size runs 11 and 12
       (``runs/fullsize``).
   * - 56
     - A flush that returns at the next commit after its request fails
       with the reload too. The cycle model fails 36 of 4,370 placements,
       each with the request in cycles ``m+2`` to ``m+5`` after a pop in
       frame 0, and block 1's commit then stores 2^20 more than the result.
     - high
     - The flush waits for the commit of the block that holds the last
       result popped, as in finding 41.
     - ``tests/model/test_framer_pipeline.py``
       (``runs/model/framer_pipeline.md``); mutant
       ``tx-flush-next-commit``; ``make sim-block-resets-plants``
       (``next-commit``).
   * - 57
     - ``make sim-link-icarus`` stops before it simulates, because Icarus
       13.0 rejects lines 218 and 269 of ``tb_link_rx.sv`` ("Array index
       expressions must be constant here"). Release 1.2 fails the same way,
       and its transmitter testbench at line 422 too.
     - low
     - None. The transmitter testbench of ``a01a85a`` builds in Icarus and
       passes (241,390 passed, 0 failed) when the target's ``iverilog`` and
       ``vvp`` commands are run for it by hand.
     - ``make sim-link-icarus`` (fails at ``a01a85a``); ``make sim-link``
       runs both testbenches in Verilator.
   * - 58
     - The first version of the top-level bridge model counted the rows
       that it delivered from a block cut by training as freed at the next
       block's commit, so a report naming a row of that block failed. This
       was a fault of the testbench, found by case ``aim`` of ``make
       sim-bridge-A`` and by kind ``tx-lock`` of ``make
       sim-block-resets-A``.
     - low
     - The rows of the cut block stay kept until each link's report
       decides them.
     - ``make sim-bridge-plants`` (``free_at_training``, resets aimed at
       position 3, A and B).
   * - 59
     - The register port's unit testbench still expected version 2 in the
       ID register after the image moved to version 3 (``d3b51b3``), so
       ``make sim-regs`` failed 4 of 430 checks and ``make test`` failed.
     - low
     - The testbench expects version 3, as the interface gives
       (``32d7369``).
     - ``make sim-regs`` in ``make test``.
   * - 60
     - The first-cycle test judged the report after a domain reset against
       the last result that the bridge received. With the per-block commit a
       block cut by training can deliver results that are replayed, so
       ``first_cycle_b`` failed two checks (row 1544 reported, 1546
       expected) although the design was right.
     - low
     - The test judges the report against the link's last result in a
       committed block at the pins, as the block-position tests do.
     - ``make sim-first-cycle-A`` and ``-B`` in ``make test``;
       ``make sim-first-cycle-plants`` (a report one row too high).
   * - 61
     - A planted bridge with a wrong rebuild made a loss report name row
       3,221,225,472. Two loops of the top-level testbench over the reported
       rows started there as a signed 32-bit number, below row 0, and added
       an associative-array entry a row, so the planted runs grew to 11 to
       46 GB of memory instead of ending.
     - medium
     - The loops count in 64 bits, the bridge model declares only rows that
       were sent lost, and the planted bridge runs end at 4,000 us.
     - ``make sim-bridge-plants-checks`` in ``make test``
       (``runs/sim/bridge.md``).

Review of release 1.4
---------------------

The plan for parity on the block RAMs was reviewed before the RTL was
written, with the requirements, the plan and the released specification,
interface and RTL to read. Five serious faults and four minor ones were
found, and the plan was fixed before the work started. The last column names
the tests and runs that cover each finding; every one of them ran on the
release 1.4 RTL, and the top-level ones passed in the release run of
``1f06ab7`` (``runs/release/README.md``, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - Row F is the last row of a bank 0 batch and a bit of its last unit
       flips. A verdict joined a cycle late stops grants through the
       registered ``link_ok`` only two cycles later, so the batch-start for
       bank 1 behind it is granted, and the replayed F is searched in bank 1.
     - high
     - The verdict is taken as a unit enters the dispatcher's slots and kept
       with it, and a bad head unit halts the link's grants from the next
       cycle, before any later unit can reach the head.
     - Kind ``ingest-last`` of ``make sim-parity-place-A`` and ``-B`` (in
       CI), which fails with row 380 in bank 0 reported where row 379 in
       bank 1 is due when the verdict is planted a cycle late
       (``ingest-late`` of ``make sim-parity-plants``, in CI); the
       receiver's unit testbench injects all 69 bits (``make sim-link``);
       ``parity_reg_queues_a`` and ``_b``.
   * - 63
     - F+1 waits for a lane while F+2's header is read with a flipped bit.
       An early verdict names F+2 lost and F+1 is neither returned nor
       reported. A verdict taken only at the grant stalls on a flipped
       length bit that makes a row never look complete.
     - high
     - The loss is taken when the bad unit reaches the link's head, complete
       row or not. The first lost number is the bad row if its units are
       being written into a lane (the merge drops its result), otherwise
       the first row not started.
     - Kinds ``ingest-wait`` (a bad header behind a row that waits for a
       lane) and ``ingest-length`` (a length bit of the last row of a batch)
       of ``make sim-parity-place-A`` and ``-B``; planted fault
       ``ingest-unchecked`` (in CI).
   * - 64
     - At one merge a cycle an entry fires in its first cycle in the
       read-ahead, so a verdict joined two cycles later comes after the
       merge wrote a result with a flipped link bit, which the flush then
       commits.
     - high
     - The FIFO word is registered out of the EBR and checked there, the
       verdict goes into the read-ahead with the entry, and ``fire`` is
       gated on it.
     - Kind ``fifo-run`` of ``make sim-parity-place-B`` (in CI, the bad
       entry at the head in its first cycle behind a merge); planted faults
       ``fifo-fires`` and ``fifo-unchecked`` (in CI); ``make sim-core``
       (injections under one merge a cycle in B) and its mutant of ``fire``
       without the verdict.
   * - 65
     - A bit stuck in FIFO word 0 stops all traffic, because every core
       reset restarted the FIFO at word 0.
     - high
     - A reset that a queue error causes leaves the queue's pointers in
       place (the FIFO's read pointer is set to its write pointer), and a
       second error at the same address sets the queue's failed bit.
     - Kinds ``stuck-fifo`` and ``stuck-result`` of ``make
       sim-parity-place-A`` and ``-B``: every row delivered through 29 to
       31 core resets or 14 to 15 transmit resets, the failed bit set, the
       stuck FIFO word lowering the case's result rate from 37.1 to 26.8 M
       rows/s in B; ``make sim-core`` (a bit stuck at address 0); ``make
       sim-link``; ``make sim-regs``.
   * - 66
     - A parity-triggered core reset during a bank load leaves old or
       half-written splitters, the next word reopens the bank and its
       commit is accepted.
     - high
     - A core reset or a dropped loader word during a load marks the load
       broken, and its commit is refused until the bank's schema word 0 is
       written again.
     - ``make sim-regs`` and ``sim-regs-icarus``; ``parity_reg_broken_a``
       and ``_b`` (FIFO and result buffer errors in the middle of a
       splitter burst with traffic on the other bank).
   * - 67
     - The result buffer's response trained for 64 frames and dropped a
       pending report, so a link loss 1 us earlier would be reported after
       about 17 us.
     - medium
     - The restart keeps the serializer running and trains for 4 frames;
       the report leaves 1.34 us after the restart (specification, Time to
       report).
     - Kind ``loss-restart`` of ``make sim-parity-place-A`` and ``-B`` (in
       CI for B): a link loss and a result buffer error 0.93 to 1.40 us
       apart, report at the bridge 2.48 to 2.95 us after the loss, 1.34 us
       from the error to the pins; the derivation missed the framer's reset
       chain (0.05 us) until this run. The transmitter's unit testbench
       checks the 4 training frames.
   * - 68
     - The collation ports also read on numeric operations, idle cycles and
       past an odd string's end, so a bad entry for byte 0x00 would turn
       nearly every integer row of the lane into an error row.
     - medium
     - A read counts only for a string operation and a character within
       its count.
     - ``make sim-key-asm`` (values, odd strings and idle reads of a bad
       entry give no error); ``parity_reg_unused_a`` and ``_b``; planted
       fault P1 of ``make sim-parity-reg-plants``.
   * - 69
     - The model cannot know a row's lane, so it cannot predict an entry
       injected in one lane.
     - low
     - The injection can name every lane, which the model predicts, and
       single-lane cases take each row's lane from the testbench's dispatch
       monitor.
     - ``parity_reg_collation_a`` and ``_b`` (every lane),
       ``parity_reg_lane_a`` and ``_b`` (one lane).
   * - 70
     - The collation table's configuration image had no parity bits, so
       weight 0x0001 would fail after configuration; the histogram's zero
       counts and clear sweep need good parity too.
     - low
     - The image carries parity, and even parity makes a zero count good.
     - ``make sim-key-asm`` (every entry read before any write, and the
       planted fault ``no-image-parity``); ``make sim-core`` (a clear
       leaves 512 good zero counts); ``parity_reg_histogram_a`` and ``_b``.

Findings of the release 1.4 work
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 71
     - A FIFO error raises its event and its core-reset request in the same
       cycle. The core registers' event stage took the core reset, so the
       error was never counted, PARITY_LAST kept its old value and
       IRQ_STATUS[6] stayed clear. The same held for a result buffer error,
       which reaches the core while the transmit reset holds the core.
     - medium
     - The event registers take only the hard reset.
     - ``parity_reg_queues_b`` and ``parity_reg_broken_b`` found it;
       ``make sim-regs`` (a unit check that fails 6 times on the old code).
   * - 72
     - The parity logic filled B's lane regions to 89.8 % of their LUT
       sites and the core register region to 87 %, and the static placer
       no longer legalized B.
     - high
     - The collation write parity and injection moved from the lanes into
       the core registers (43 LUT4 a lane), and the parity registers into a
       unit of their own outside the regions. That did not suffice: the
       cause was the free cells (finding 75).
     - Closed by finding 75 (README known issue 21).
   * - 73
     - A bad unit of a discarded row (a control row, or an error row whose
       later units are dropped) would have set a drop for a result that
       reaches the merge before the drop, so the drop would never be
       answered.
     - low
     - Such a unit changes no result: the first lost number is the next
       row and no drop is set (specification, Ingest buffers).
     - Cycle argument in ``doc/dispatch.rst``; not run at the top level.
   * - 74
     - When a stopped link clock starts again, the receiver writes one stale
       unit into its ingest buffer before the link is held (seen in kind
       ``during-retrain`` in B, link 1, address 416).
     - low
     - None needed: the unit is never published or read, and the next
       frame overwrites it. A parity upset of that word is therefore never
       seen either.
     - Kind ``during-retrain`` of ``make sim-parity-place-A`` and ``-B``.
   * - 75
     - The parity registers, placed freely, joined the histogram's free
       cells among B's dense lane regions, and the static placer's overlap
       stayed at 21 to 27 %, above the 20 % at which it legalizes.
     - high
     - Both units share the register port's rectangle; no rectangle
       changed.
     - Trials and ``make fullsize-seeds`` in ``runs/fullsize/README.md``,
       Release 1.4: B placed again.
   * - 76
     - With the parity registers in the register port's rectangle, a
       control read crossed the die twice in one core cycle (from
       ``u_core_regs`` to ``u_parity``'s multiplexer and back) and failed
       core_clk on every A seed.
     - high
     - ``u_parity`` registers its read word and a control read waits one
       cycle.
     - ``make sim-regs``; ``make fullsize-seeds`` (A 103.49 to 107.28 MHz).
   * - 77
     - nextpnr's annealing refinement stalled on B after its tenth
       iteration, first on every seed with the histogram's block RAMs held
       to a region, then on two of four seeds.
     - medium
     - The histogram's row is marked ``logic``, which leaves its block RAMs
       free. The remaining stalls each hang on one lane 5 cell that the
       static placer left inside the bounding box of lane 5's region but
       outside its rectangles, where the refinement's one-tile window holds
       no site of the region (found with gdb on the release run). Regions
       without such pockets are the fix; not made.
     - Open (README known issue 23; ``runs/fullsize/README.md``, The
       stalled cells found).
   * - 78
     - The specification's rules for the result link at the bridge counted
       frames from the end of the good training frames, so a bad last
       training frame put a bridge one frame ahead.
     - medium
     - The bridge takes its count from the first good header after
       training (specification, Result link at the bridge).
     - ``make sim-host-reset``, planted bridge ``no_header_resync``.
   * - 79
     - The specification gave about 28 results waiting in the result buffer
       during two parity frames at B's design row; up to 47 were seen with
       all three links at that row, because results come in bursts.
     - low
     - The specification gives both figures; the buffer has 1,020 usable
       entries.
     - ``make sim-report-runs`` and ``long_b`` (``runs/sim/report_runs.md``).

Review of the release 1.4 RTL at its pins
-----------------------------------------

The release 1.4 RTL (``1f06ab7``) was run at its pins in both variants
against the specification and the interface, and the two documents were read
for what a host needs to drive and check the design. Eight faults of the RTL,
the constraints and the flow were found, three of them serious, and in the
documents one false statement and six values left to be guessed. The faults
of the RTL were seen in both variants. The fixes are in release 1.5
(``aa96db3``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 80
     - Training frames carried a constant header (sync byte and type) with
       no loss bits, although the header carries the state of each inbound
       link in every frame. A bridge that keeps to rule 7 (specification,
       Result link at the bridge) takes such training for RESET_N and drops
       the rows that it holds. With every link sending on bank 0, RESET = 0x2
       made such a bridge drop 350 rows (A) and 238 (B), and the three
       reports that followed asked for all of them again. A PLL 1 lock loss
       and a result buffer parity error (the 4-frame training) did the
       same.
     - high
     - Every header, training frames included, carries the loss bits of the
       reports pending and the links' other state (``rp_link_tx``).
     - Kind ``train`` of ``make sim-reset-counts-A`` and ``-B`` (in CI),
       which compares the loss bits of every good training header with the
       reports pending after RESET[1], a PLL 1 lock loss, a result buffer
       parity error and RESET[0]; ``make sim-link`` (``tb_link_tx``, the
       loss bits of every training header and ``111`` in the last training
       frame after a transmit reset or a lock loss). Both failed on release
       1.4 and pass on the release 1.5 commit ``aa96db3``.
   * - 81
     - With the links up and idle and IRQ_ENABLE = 0x7, RESET = 0x1 (or
       0x2) left IRQ_STATUS at 0x07 and IRQ_N low, while LOSSES_0..2 stayed
       0. The interrupt events took the receivers' loss pulses, which a core
       reset also makes, and only the hard reset cleared them.
     - medium
     - IRQ_STATUS[2:0] takes ``lost_q``, the loss events that LOSSES counts,
       which the core reset holds clear (``rp_core_regs``).
     - Kinds ``irq-core`` and ``irq-tx`` of ``make sim-reset-counts-A`` and
       ``-B``: IRQ_STATUS 0, IRQ_N released and LOSSES unchanged 20 us after
       the reset, then a clock stop of link 2 sets bit 2 and LOSSES_2 alone;
       ``make sim-regs`` (``tb_regs``, losses during a core reset raise
       nothing, a loss outside one does). Both failed on release 1.4 and pass
       on ``aa96db3``.
   * - 82
     - Bank 0 puts every key in range 255 and bank 1 every key in range 511.
       Link 0 sends rows on bank 1, then a batch-start for bank 0, and
       RESET = 0x2 (or 0x1) lands after that batch-start is granted and
       before the block with bank 1's last results is committed. The report
       names, for example, first lost 141 and bank 1, but link 0 still
       claimed bank 0 and bank 1 read free. A second loss before the replay
       (CONTROL = 0x100) then named bank 0, so 22 to 48 replayed bank 1 rows
       returned range 255 with no error flag. Without it the host could load
       its next batch into bank 1, and 20 to 48 replayed rows were searched
       in the new splitters.
     - high
     - At the restore each link's claim moves to the bank of its report. A
       bank stays busy 2,047 core cycles after its last merge, and a bank
       busy at the reset stays so until the restore. A link whose last
       batch-start from the host lies at or after its restored number holds
       both banks until it takes that batch-start again (``rp_bank_ctl``,
       ``rp_dispatch``). The specification states the rules under Banks and
       Link loss.
     - Tests ``second-loss`` and ``early-load`` of ``make
       sim-bank-resets-A`` and ``-B`` (B in CI), each with a core and a
       transmit reset, which fail on a report of the wrong bank, a wrong
       range or a load accepted before the replay; ``make sim-core``
       (``tb_core``, claim, hold, second loss and settle time);
       ``model/murphi/bank_reset.m`` in ``make model``, and
       ``restore_keeps_claim``, ``no_replay_hold``, ``free_at_merge`` and
       ``reset_rules_of_release_1_4`` in ``make model-negative``. The
       top-level and unit tests failed on release 1.4 and pass on
       ``aa96db3``.
   * - 83
     - Bank 1 is open with its schema and splitter 255 written, and link 0's
       batch-start for bank 1 and 6 rows are held. RESET = 0x1 (or 0x2)
       cleared the open flag, and the dispatcher's hold looked only at that
       flag, not at the broken mark. All 6 rows were searched in the
       half-written bank within 15 us, and bank 1, now claimed, refused the
       reload that would repair it. A core PLL lock loss, a FIFO or result
       buffer parity error, and a batch-start that first arrives after the
       reset took the same path.
     - high
     - A batch-start for a bank that is open for loading or broken is held
       until the bank is written again from schema word 0 and committed. A
       broken bank takes loader writes whatever claims it.
     - Tests ``held-start`` and ``late-start`` of ``make
       sim-bank-resets-A`` and ``-B``, each with a core and a transmit
       reset: no row answered while bank 1 is broken, then range 511 from
       the reload for every row; ``make sim-core``; ``start_ignores_broken``
       in ``make model-negative``. The top-level and unit tests failed on
       release 1.4 and pass on ``aa96db3``.
   * - 84
     - Bank 0 has a schema and no splitters, and each link sends five rounds
       of 60 rows, half of them error rows, with RESET = 0x1 0.2 to 1.7 us
       after each round is queued. HISTOGRAM bank 0 range 511 read up to 10
       (B) or 2 (A) below the good results that the bridge received, and
       ERROR_ROWS up to 2 below the error results. The count travelled
       behind its result through registers that the core reset clears,
       while the result was already in the result buffer.
     - medium
     - The merge counts a result on the edge that writes it to the result
       buffer, and the count travels to the histogram and the counters under
       the hard reset only (``rp_merge``, ``rp_histogram``,
       ``rp_core_regs``).
     - Kind ``rounds`` of ``make sim-reset-counts-A`` and ``-B``, 16 rounds
       with a core reset in each, every count equal to the results that
       entered the result buffer; ``make sim-core`` (``tb_core``, every
       result written matched by its count or error pulse through core
       resets); ``make sim-regs`` (rows and error rows taken on the edge
       before a core reset are counted). All failed on release 1.4 and pass
       on ``aa96db3``.
   * - 85
     - A soft core reset was asserted at no fixed relation to core_clk,
       because register, transmit and reference clock flops set the core
       reset synchronizer asynchronously. ``core_rst`` then cleared flops
       that steer state kept through it: ``write_open`` and ``res_full``,
       which enable the result buffer's ``write_ptr``, the splitter RAM's
       ``spl_we``, ``spl_bank`` and ``spl_node``, and the histogram's stage-4
       write. A clear inside the setup window of a write edge can tear
       ``write_ptr`` (for example 0x0FF to 0x1FF or 0x000), so stale words
       are sent as new results, or write a valid codeword into the committed
       bank, so wrong ranges return as good results. RESET = 0x1 while
       results are written meets it, and B at its design rate writes in
       about two core cycles of three.
     - high
     - ``core_hard_rst``, ``core_rst`` and ``reg_rst`` assert and release on
       their own clock edges (``rp_edge_reset_sync``), and RESET_N sets them
       two reference cycles later for a stopped clock. The flops that steer
       the result buffer, splitter, collation and histogram writes clear
       synchronously.
     - ``make reset-steering-A`` and ``-B`` (``flow/check_reset_steering.py``
       on the synthesized netlist, in CI and in every place-and-route run),
       194 (A) and 234 (B) violations on release 1.4 and none on
       ``aa96db3``, with six exception rows in
       ``flow/reset_steering_exceptions.txt``; ``make sim-core`` and ``make
       sim-regs`` (the writes change only on a core clock edge, with core
       resets asserted between edges).
   * - 86
     - At a PLL 1 lock loss ``tx_ddr_rst`` stopped ``tx_clk`` at the divider
       and, by a second route, set ``tx_stop_chain``, which clears
       ``crc_sent`` and ``end_sent``. Their AND commits the kept numbers and
       banks, and nothing bounded one route against the other. A lock loss
       as the parity frame at position 7 ends could load some kept bits and
       not others, and the restore would then report a first lost number
       that belongs to neither block.
     - medium
     - ``tx_ddr_rst`` rises a reference cycle (40 ns) after ``tx_eclk_stop``
       has stopped ``tx_clk``, so the clear lands with no transmit edge near.
       RESET_N raises both at once, because its hard reset clears the kept
       numbers. An exception row states this order for the reset steering
       check.
     - ``make reset-steering-A`` and ``-B`` (finding 85), which excuse this
       path only through its exception row; ``make sim-ecp5``
       (``tb_io_ring``, ``tx_ddr_rst`` a reference cycle after
       ``tx_eclk_stop`` at a PLL 1 lock loss, with no transmit edge in the
       30 ns before it), which failed on release 1.4 and passes on
       ``aa96db3``.
   * - 87
     - The crossing table bounded the QSPI pins to the first register-domain
       flop at 20.00 ns and the register domain to the IO pins at 6.00 ns.
       The timing budget used 2.79 and 4.15 ns from run 6 and left 2.06 ns
       in the late case, so the two paths together must stay below about
       9 ns. A placement with an 8 ns input path on every pin passed every
       check and missed the host's sampling edge by about 3 ns.
     - medium
     - The rows in ``flow/crossings.txt`` bound the input paths at 3.50 ns
       (skew 2.00 ns) and the output paths at 4.50 ns. The timing budget's
       register port tables use these bounds, with the assumed figures
       marked, and leave 1.00 ns in the late case.
     - Flow self-test cases "QSPI input path of 8 ns against the committed
       bound" and "QSPI output path of 6 ns against the committed bound"
       (``make flow-selftest``, in CI), each of which must fail with its
       path over its bound. Both fail against the release 1.4 rows, where
       the 6 ns output path met its bound and the one-pin 8 ns input path
       failed only on skew, and pass on ``aa96db3``.
   * - 88
     - The interface said that CS_N must stay high for at least 40 ns
       between transactions and that the port releases IO when CS_N rises.
       The port drops its output enable on the third register edge after
       CS_N reaches its synchronizer, about 70 ns after CS_N rises at the
       pin or 90 ns when the first flop resolves late, so after a read a
       host that keeps to 40 ns drives IO against the port. The documents
       also left six values to be guessed: the SCHEMA read-back,
       LINK_STATUS[5:3], a commit of a bank that is not open, INJECT bits
       outside the codeword, the rows that ROWS_0..2 count, and the
       loss-event count of a loss row.
     - high
     - The documents now state them. The port releases IO within 100 ns of
       CS_N rising, and CS_N stays high at least 100 ns after a read and
       40 ns after a write (interface, register port note and timing budget
       alike).
     - None (documents). The top-level testbench keeps CS_N high 80 ns after
       a read, below the 100 ns rule. The simulation tolerates it because it
       has no routing delay, and it is left as is.

Findings of the release 1.5 work
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 89
     - A bank stays busy 2,047 core cycles (22.7 us) after its last merge,
       so that a reset cannot roll a replay back into a bank that the host
       has loaded again. That is a timing bound on the commit of the block
       that holds the last result (within 8 blocks, 15.4 us), not an exact
       commit signal, and the bank reset model takes the settle as ending at
       the commit.
     - low
     - None in the RTL. The bound keeps 7.3 us above the derived commit
       time, and an exact signal would need the committed position crossed
       back from the transmitter.
     - Open (specification, Banks, where the bound is derived). ``make
       sim-core`` frees the bank once the settle time has passed, and
       ``free_at_merge`` of ``make model-negative`` shows the fault that the
       settle count removes. Not run at the bound.
   * - 90
     - Link 0 sends a batch-start for bank 0, one for bank 1 and a row,
       and is lost after both batch-starts are taken, so its report names
       bank 1. The replayed batch-start for bank 0 moves the claim off
       bank 1, the host can load bank 1 before the replayed batch-start for
       it, and the row is then searched in the new splitters with no error
       flag. Found by the bank reset model with its host rule removed. The
       hazard predates release 1.5.
     - medium
     - None in release 1.5, whose specification asked the host to send a
       data row between two batch-starts. Mended in release 1.6 (finding 93).
     - Closed by finding 93.
   * - 91
     - ``core_rst`` now asserts on a core clock edge, but the flops that it
       clears asynchronously still reach kept state (the claims, the
       receivers' core side, the parity counters) through their
       clear-to-output path. nextpnr does not time that path, so nothing
       shows that the clear settles within the core cycle in which the
       reset asserts.
     - medium
     - Synchronous clears on those flops would close it. Not made.
     - Open. The reset steering check takes a reset asserted on its own
       clock as safe, and no timing report covers the path.
   * - 92
     - A link reset, requested from the core clock, lands between receive
       edges and can tear a receiver's PARITY_INJECT acknowledge in the one
       cycle in which the flip and the reset meet. The injection is then
       reported done without a flipped word, or flips the next unit as
       well.
     - low
     - None needed. Only a test injection is affected, and no row, count,
       claim or bank.
     - ``make reset-steering-A`` and ``-B`` accept the path through a row of
       ``flow/reset_steering_exceptions.txt`` with this reason, and fail if
       the row excuses nothing.

Review of the release 1.5 RTL at its pins
-----------------------------------------

The release 1.5 RTL (``aa96db3``, released as ``01cf1f7``) was run at its
pins in both variants. The mends of release 1.5 held in every case that was
run. One case of the fault behind finding 90 remained, after a plain loss of
a link rather than a reset. The fix is in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 93
     - One INT32 key column, bank 0 puts every key in range 255 and bank 1
       in range 511. Link 0 sends rows 0 to 19 on bank 0, then batch-starts
       for bank 0 and bank 1 with no row between, and CONTROL = 0x100 loses
       it. The report names row 20 and bank 1. After the replayed
       batch-start for bank 0, and before the replayed one for bank 1,
       BANK_STATUS reads 0x00000422 and a load of bank 1 is accepted. The
       next 10 rows return range 255 with no error flag instead of 511.
       Only the claim protected the replay's banks after a plain loss, and
       the replayed batch-start for bank 0 moved it off bank 1. The replay
       hold was set only at the restore after a reset, and its places
       stopped at 3, so after a reset a run of four or more batch-starts
       ended the hold early.
     - high
     - A link holds both banks from a loss reported while the card runs if
       no data row followed its last batch-start, as well as from the
       restore. A loss or restore during a hold keeps it. Places count to
       15, a place of 15 never ends a hold, and numbering the row
       after the held batch-start or a later one ends it
       (``rp_bank_ctl``). The host rule of release 1.5 is withdrawn, and the
       specification (Banks) and the interface (Concurrent requests) state
       the rule that is built.
     - Tests ``pair-load``, ``pair-second-loss``, ``run-load`` and
       ``long-run-load`` of ``make sim-bank-resets-A`` and ``-B`` (B in CI),
       each with a plain loss, a core reset and a transmit reset; ``make
       sim-core`` (``tb_core``) with its mutants; the bank reset model
       without its host rule and its runs ``hold_at_restore_only`` and
       ``top_place_passes`` of ``make model-negative``. Open residual: after
       a run of 15 or more batch-starts with no data row behind it, a hold
       lasts until the next data row (README, known issue 30).
