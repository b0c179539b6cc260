// Transmit PLL lock loss with results in flight

  // options
  bit          lock_test;
  string       lock_position;
  int          lock_target;
  int          lock_shift;
  int          lock_lead;

  // Raised 1 ns after a reference edge, sim_unlock reaches tx_eclk_stop on
  // the fourth reference edge, 20 transmit edges later (two synchronizer
  // flops, the lock filter and the stop flop). Four register stages lie
  // between the framer's word index and the DDR cells, and the word that
  // the DDR cells load on the last edge never leaves, so the last word to
  // leave the pins whole is the word index on the reference edge plus 14.
  // An RTL that cuts the frame at another time is placed with +tx_lock_lead.
  localparam int      LOCK_LEAD         = 14;
  localparam int      LOCK_RESULTS      = 100;
  localparam realtime LOCK_DROP_NS      = 1000.0;
  localparam realtime LOCK_ARM_LIMIT_NS = 500000.0;
  localparam realtime PAUSE_NS          = 100.0;
  localparam int      TRAINING_FRAMES   = 64;

  // drop and stop
  bit          lock_armed;
  bit          lock_fire;
  bit          lock_dropped;
  bit          lock_stopped;
  bit          lock_phase_ready;
  int          lock_phase;
  int          lock_start_word;
  realtime     lock_ready_since = -1.0;
  realtime     lock_drop_time;
  realtime     lock_stop_time;
  int          lock_reports[3];

  // result link pins
  realtime     pin_edge_time = 0.0;
  realtime     pause_end_time = -1.0e9;
  realtime     pause_length;
  logic [31:0] pin_word;
  int          pin_bytes = 0;
  int          pin_index = -1;
  logic [31:0] pin_header;
  logic [31:0] pin_crc;
  int          pin_results;

  // where the frame was cut
  bit          cut_seen;
  bit          cut_by_zeros;
  int          cut_word;
  int          cut_bytes;
  logic [31:0] cut_header;
  int          cut_results;

  // pins after the restart
  bit          restart_seen;
  bit          restart_zeros;
  bit          zeros_checked;
  bit          training_checked;
  int          zero_words;
  int          other_words;
  logic [31:0] first_other;
  int          first_other_index;
  int          training_seen;

  function automatic string lock_target_name();
    if (lock_target == 0) return "the header";
    if (lock_target == FRAME_WORDS - 1) return "the CRC word";
    return $sformatf("payload word %0d", lock_target);
  endfunction

  // The bridge drops a frame in which the forwarded clock paused, as it
  // would a frame with a bad CRC. The receiver takes the header's last
  // byte 7 ns after the header's first edge.
  function automatic bit frame_paused(input realtime header_time);
    if (pause_end_time < header_time - 6.5) return 0;
    $display("[%0.3f us] result link: frame cut by a %0.3f us pause of tx_ck, dropped", $realtime / 1000.0,
             pause_length / 1000.0);
    return 1;
  endfunction

  // follow the pins a byte at a time
  always @(tx_ck) begin
    realtime edge_time;
    edge_time = $realtime;
    if (pin_edge_time > 0.0 && edge_time - pin_edge_time > PAUSE_NS) begin
      pause_end_time = edge_time;
      pause_length   = edge_time - pin_edge_time;
      if (lock_test) pins_restarted();
      pin_bytes = 0;
      pin_index = -1;
    end
    pin_edge_time = edge_time;

    #1.0;
    pin_word[8*pin_bytes +: 8] = tx_d;
    pin_bytes++;
    if (pin_bytes == 4) begin
      pin_bytes = 0;
      if (lock_test) pin_take_word(pin_word);
    end
  end

  // The frame is cut where the pins stop or start to carry zero words,
  // whichever comes first
  task automatic note_cut(input bit by_zeros);
    cut_seen     = 1;
    cut_by_zeros = by_zeros;
    cut_word     = pin_index > 0 ? pin_index - 1 : FRAME_WORDS - 1;
    cut_bytes    = by_zeros ? 0 : pin_bytes;
    cut_header   = pin_header;
    cut_results  = pin_results;
  endtask

  // Judge the cut and watch the restart. The DDR cells restart on a word
  // boundary, so the byte count starts again.
  task automatic pins_restarted();
    if (!lock_dropped || restart_seen) return;
    restart_seen = 1;
    restart_zeros = 1;
    zero_words = 0;
    other_words = 0;
    $display("[%0.3f us] tx lock: tx_ck still for %0.3f us", $realtime / 1000.0, pause_length / 1000.0);

    // placement
    if (!cut_seen && pin_index < 0) begin
      fail("the pins were not framed when the transmit edge clock stopped");
      return;
    end
    if (!cut_seen) note_cut(0);
    if (cut_by_zeros)
      $display("[%0.3f us] tx lock: zero words cut the frame after word %0d, header %08h, %0d results in it",
               $realtime / 1000.0, cut_word, cut_header, cut_results);
    else
      $display("[%0.3f us] tx lock: the stop cut the frame after word %0d, header %08h, %0d results in it, the next word after %0d of its 4 bytes",
               $realtime / 1000.0, cut_word, cut_header, cut_results, cut_bytes);
    if (cut_word == lock_target && cut_header[9:8] == FRAME_DATA && (lock_target == 0 || cut_results > 0)) begin
      passed++;
      $display("[%0.3f us] tx lock: placed after %s of a result data frame at block position %0d", $realtime / 1000.0,
               lock_target_name(), cut_header[21:19]);
    end else begin
      fail($sformatf("the frame was cut after word %0d of a frame of type %0d with %0d results, wanted after %s of a data frame with results",
                     cut_word, cut_header[9:8], cut_results, lock_target_name()));
    end
  endtask

  task automatic pin_take_word(input logic [31:0] word);
    // frame on a training header, counting the words before it after a restart
    if (pin_index < 0) begin
      if (is_training_header(word)) begin
        pin_index = 0;
        if (restart_zeros) restart_checked();
      end else begin
        if (restart_zeros && word == '0) zero_words++;
        else if (restart_zeros) begin
          if (other_words == 0) begin
            first_other = word;
            first_other_index = zero_words;
          end
          other_words++;
        end
        return;
      end
    end

    // a zero word never belongs to a frame
    if (lock_dropped && !restart_seen && !cut_seen && word == '0) begin
      note_cut(1);
      pin_index = -1;
      return;
    end

    // header, payload and CRC
    if (pin_index == 0) begin
      if (word[7:0] != FRAME_SYNC) begin
        pin_index = -1;
        return;
      end
      if (restart_seen && !training_checked && word[9:8] != FRAME_TRAINING) training_done(word);
      pin_header = word;
      pin_crc = crc_word(CRC_INIT, word);
      pin_results = 0;
    end else if (pin_index < FRAME_WORDS - 1) begin
      pin_crc = crc_word(pin_crc, word);
      if (pin_header[9:8] == FRAME_DATA && word[31:30] != LINK_NONE) pin_results++;
    end else if (restart_seen && !training_checked && pin_header[9:8] == FRAME_TRAINING && pin_crc == word) begin
      training_seen++;
    end
    pin_index = (pin_index + 1) % FRAME_WORDS;
  endtask

  // zeros from the restart up to the first training header
  task automatic restart_checked();
    restart_zeros = 0;
    zeros_checked = 1;
    training_seen = 0;
    if (other_words == 0) begin
      passed++;
      $display("[%0.3f us] tx lock: tx_d carried %0d zero words after the restart, then a training header",
               $realtime / 1000.0, zero_words);
    end else begin
      fail($sformatf("tx_d carried %0d other words among %0d zero words after the restart, the first (%08h) on word %0d after the restart",
                     other_words, zero_words, first_other, first_other_index));
    end
  endtask

  // 64 training frames, then a data frame with the loss bits of every link
  task automatic training_done(input logic [31:0] header);
    training_checked = 1;
    if (training_seen == TRAINING_FRAMES) passed++;
    else fail($sformatf("%0d good training frames after the restart, expected %0d", training_seen, TRAINING_FRAMES));
    $display("[%0.3f us] tx lock: %0d training frames, then header %08h", $realtime / 1000.0, training_seen, header);
    if (header[9:8] == FRAME_DATA && header[18:16] == 3'b111) passed++;
    else fail($sformatf("the first frame after the training frames (%08h) does not carry the loss bits of all three links",
                        header));
  endtask

  // The report after the lock loss must name the row after the link's last
  // result in a committed block, and bank 0, the case's only bank. The cut
  // frame is a data frame, so its block is not committed, and the results
  // of the block's earlier frames are replayed although they arrived whole.
  for (genvar l = 0; l < 3; l++) begin : g_lock_report
    initial forever begin
      string bank;
      @(loss_count[l]);
      if (!lock_test || !lock_dropped || lock_reports[l] != 0) continue;
      lock_reports[l]++;
      if (!loss_bank_valid[l]) bank = "none";
      else bank = loss_bank[l] ? "1" : "0";
      $display("[%0.3f us] tx lock: link %0d report names row %0d, bank %s, the last committed block ends before row %0d, %0d results of the cut block arrived whole",
               $realtime / 1000.0, l, loss_first[l], bank, pins_committed[l], pins_dropped_results[l]);
      if (loss_first[l] > pins_committed[l])
        fail($sformatf("link %0d: the report names row %0d, but the last committed block ends before row %0d, so rows %0d to %0d are neither committed nor covered",
                       l, loss_first[l], pins_committed[l], pins_committed[l], loss_first[l] - 1));
      else if (loss_first[l] < pins_committed[l])
        fail($sformatf("link %0d: the report names row %0d, but rows up to %0d were in committed blocks",
                       l, loss_first[l], pins_committed[l] - 1));
      else if (!loss_bank_valid[l] || loss_bank[l])
        fail($sformatf("link %0d: the report names no bank or bank 1, every result was in bank 0", l));
      else passed++;
    end
  end

`ifndef NO_INCLUDES
  // Place the drop from the framer's word index on a reference edge, which
  // falls between two transmit edges. A header is placed only behind an
  // idle frame in which a result waits and which is not at position 5, so
  // that the next frame is certain to be a data frame and not a parity frame.
  always @(posedge clk_ref_25) begin
    int index;
    bit same_frame, ready, frame_good;
    index = int'(dut.u_link_tx.word_index);
    lock_phase = index % 5;
    if (lock_armed) begin
      ready = lock_phase_ready && result_up == 3'b111 && dut.u_link_tx.report_pending == '0 &&
              dut.u_link_tx.report_mask == '0 && !dut.u_link_tx.flushing;
      for (int l = 0; l < 3; l++) if (expect_next[l] < LOCK_RESULTS) ready = 0;
      if (ready && lock_ready_since < 0.0) begin
        lock_ready_since = $realtime;
        $display("[%0.3f us] tx lock: armed, the framer is on word %0d mod 5 at reference edges", $realtime / 1000.0,
                 lock_phase);
      end
      same_frame = index + lock_lead < FRAME_WORDS;
      frame_good = same_frame ? dut.u_link_tx.frame_type == FRAME_DATA
                              : dut.u_link_tx.frame_type == FRAME_IDLE && dut.u_link_tx.one_ready &&
                                dut.u_link_tx.frame_pos != 3'd5;
      if (ready && frame_good && (index + lock_lead) % FRAME_WORDS == lock_target) begin
        lock_armed = 0;
        lock_start_word = index;
        lock_fire = 1;
      end else if (lock_ready_since >= 0.0 && $realtime - lock_ready_since > LOCK_ARM_LIMIT_NS) begin
        lock_armed = 0;
        fail($sformatf("no reference edge in %0.0f us could cut the frame after %s", LOCK_ARM_LIMIT_NS / 1000.0,
                       lock_target_name()));
      end
    end
  end

  // drop the lock, later by the shift when the placement check is tested
  initial begin
    string kind;
    wait (lock_fire);
    repeat (lock_shift) @(posedge clk_ref_25);
    #1.0;
    lock_drop_time = $realtime;
    lock_dropped = 1;
    if (dut.u_link_tx.frame_type == FRAME_DATA) kind = "a data";
    else kind = "an idle";
    $display("[%0.3f us] tx lock: PLL 1 lock dropped for %0.0f ns, framer on word %0d of %s frame, %0d reference cycles late",
             $realtime / 1000.0, LOCK_DROP_NS, lock_start_word, kind, lock_shift);
    dut.u_io.u_pll_tx.sim_unlock = 1'b1;
    #(LOCK_DROP_NS);
    dut.u_io.u_pll_tx.sim_unlock = 1'b0;
  end

  // show the framer at the stop and its commits after the restart
  logic [2:0][31:0] kept_at_stop;
  int               edges_after_restart;

  always @(posedge dut.tx_eclk_stop)
    if (lock_dropped && !lock_stopped) begin
      lock_stopped = 1;
      lock_stop_time = $realtime;
      kept_at_stop = dut.u_link_tx.kept_seq;
      $display("[%0.3f us] tx lock: transmit edge clock stopped %0.0f ns after the drop; framer word %0d, out_word %08h, line %08h, crc_out %0b, crc_sent %0b, transmit reset %0b",
               $realtime / 1000.0, $realtime - lock_drop_time, dut.u_link_tx.word_index, dut.u_link_tx.out_word,
               dut.u_link_tx.line, dut.u_link_tx.crc_out, dut.u_link_tx.crc_sent, dut.tx_rst);
    end

  always @(negedge dut.tx_clk)
    if (lock_stopped && $realtime > lock_stop_time + 1.0 && edges_after_restart < 6) begin
      edges_after_restart++;
      if (dut.u_link_tx.kept_seq != kept_at_stop) begin
        $display("[%0.3f us] tx lock: kept numbers committed on transmit edge %0d after the restart (%0d, %0d, %0d to %0d, %0d, %0d)",
                 $realtime / 1000.0, edges_after_restart, kept_at_stop[0], kept_at_stop[1], kept_at_stop[2],
                 dut.u_link_tx.kept_seq[0], dut.u_link_tx.kept_seq[1], dut.u_link_tx.kept_seq[2]);
        kept_at_stop = dut.u_link_tx.kept_seq;
      end
    end
`endif

  // framer word, mod 5, on the reference edge that cuts the frame at the target
  function automatic int phase_needed();
    return ((lock_target - lock_lead) % 5 + 5) % 5;
  endfunction

  function automatic bit phase_fits();
    return lock_phase == phase_needed();
  endfunction

  // A frame lasts six reference cycles and a stop is taken on a reference
  // edge, so a drop reaches only every fifth word. Move the frame's phase
  // with a transmit reset whose release lands on the register edge between
  // two reference edges.
  task automatic move_frame_phase();
    logic [31:0] status;
    qspi_acquire();
    #2000;
    @(posedge clk_ref_25);
    #25.0;
    $display("[%0.3f us] tx lock: transmit reset to move the frame phase, framer on word %0d mod 5 at reference edges",
             $realtime / 1000.0, lock_phase);
    qspi_header(8'h02, 24'h000001);
    for (int i = 7; i >= 0; i--) qspi_nibble_out(4'(32'h2 >> (4 * i)));
    qspi_end();

    // wait for both domains
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
    @(posedge clk_ref_25);
    #1.0;
    $display("[%0.3f us] tx lock: transmit reset over, framer on word %0d mod 5 at reference edges",
             $realtime / 1000.0, lock_phase);
  endtask

  // Rows still missing once every bridge has sent its stream and no row has
  // been returned in order for 20 us will never come, so end the run there.
  // The streams may end while the link is down, so the reports come first.
  task automatic lock_watchdog();
    int total, last_total;
    wait (lock_dropped);
    for (int l = 0; l < 3; l++) wait (lock_reports[l] != 0);
    last_total = -1;
    forever begin
      #20000;
      if (all_received()) return;
      total = expect_next[0] + expect_next[1] + expect_next[2];
      if (u_bridge0.finished && u_bridge1.finished && u_bridge2.finished && total == last_total) break;
      last_total = total;
    end
    $display("[%0.3f us] tx lock: no row returned in order for 20 us with every stream sent", $realtime / 1000.0);
    for (int l = 0; l < 3; l++)
      if (expect_next[l] < expect_seq[l].size()) begin
        $display("[%0.3f us] tx lock: link %0d rows %0d to %0d never returned in order", $realtime / 1000.0, l,
                 expect_next[l], expect_seq[l].size() - 1);
        fail($sformatf("link %0d: rows never returned", l));
      end
    check_accounting();
    tx_lock_summary();
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    lock_test = $value$plusargs("tx_lock=%s", lock_position);
    if (!$value$plusargs("tx_lock_shift=%d", lock_shift)) lock_shift = 0;
    if (!$value$plusargs("tx_lock_lead=%d", lock_lead)) lock_lead = LOCK_LEAD;
    if (lock_test) begin
      case (lock_position)
        "header":  lock_target = 0;
        "payload": lock_target = 15;
        "crc":     lock_target = 25;
        "crc-cut": lock_target = FRAME_WORDS - 2;
        default:   $fatal(1, "+tx_lock=%s: give header, payload, crc or crc-cut", lock_position);
      endcase
      void'($value$plusargs("tx_lock_word=%d", lock_target));
      $display("[%0.3f us] tx lock: %s, the frame to be cut after word %0d", $realtime / 1000.0, lock_position,
               lock_target);
`ifdef NO_INCLUDES
      $fatal(1, "+tx_lock needs the RTL testbench");
`else
      lock_armed = 1;
      fork lock_watchdog(); join_none

      // move the frame phase if the target needs it
      wait (links_go);
      @(posedge clk_ref_25);
      #1.0;
      if (!phase_fits()) move_frame_phase();
      if (phase_fits()) lock_phase_ready = 1;
      else fail($sformatf("no frame phase reaches word %0d: the framer is on word %0d mod 5 at reference edges, %0d is needed",
                          lock_target, lock_phase, phase_needed()));
`endif
    end
  end

  // every step must have run
  task automatic tx_lock_summary();
    if (!lock_test) return;
    if (!lock_dropped)
      fail($sformatf("PLL 1 lock was never dropped: no reference edge could cut the frame after %s", lock_target_name()));
    else if (!restart_seen) fail("the pins did not stop and restart after the drop");
    else if (!zeros_checked) fail("no training frame followed the restart");
    else if (!training_checked) fail("no data frame followed the training frames");
    for (int l = 0; l < 3; l++)
      if (lock_dropped && lock_reports[l] == 0) fail($sformatf("link %0d: no loss report after the lock loss", l));
    $display("tx lock: %s, stop %0.3f us after the drop, pins still for %0.3f us, %0d zero and %0d other words after the restart, %0d training frames",
             lock_position, (lock_stop_time - lock_drop_time) / 1000.0, pause_length / 1000.0, zero_words,
             other_words, training_seen);
  endtask
