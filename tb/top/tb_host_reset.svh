// Host reset and result link training in traffic

  // state shared with the bridges
  bit          host_reset_pending = 0;
  logic [2:0]  host_restart = '0;
  string       host_next_folder = "";
  int          host_next_marker = 0;

`ifdef NO_INCLUDES
  function automatic bit host_reset_busy();
    return 0;
  endfunction

  task automatic host_reset_power_up();
  endtask

  function automatic void host_reset_result(input int link, input realtime pin_time);
  endfunction

  initial begin
    string list;
    if ($value$plusargs("host_reset=%s", list)) $fatal(1, "+host_reset needs the RTL testbench");
  end

  task automatic host_reset_summary();
  endtask
`else
  localparam int          HOST_AIM_WORD      = 14;
  localparam int          HOST_LATE_WORDS    = 16;
  localparam realtime     HOST_LATE_NS       = 20000.0;
  localparam realtime     HOST_RESET_LOW_NS  = 1000.0;
  localparam realtime     HOST_LIMIT_NS      = 300000.0;
  localparam realtime     HOST_RECOVER_NS    = 100000.0;
  localparam int          HOST_BATCH_RESULTS = 300;
  localparam int          HOST_SETTLE        = 30;
  localparam int          HOST_MARKER_BASE   = 100;
  localparam int          HOST_COUNT_FRAMES  = 16;
  localparam int          HOST_HISTOGRAM     = 8;
  localparam logic [31:0] HOST_SCRATCH       = 32'h5A5A_A5A5;
  localparam logic [31:0] HOST_IRQ_ENABLE    = 32'h0000_0040;
  localparam logic [31:0] HOST_INJECT        = 32'h0000_0081;
  localparam logic [23:0] PORT_STATUS        = 24'h000002;
  localparam logic [23:0] SCHEMA_BASE        = 24'h000200;
  localparam logic [23:0] HISTOGRAM_BASE     = 24'h030000;

  // options
  bit          host_test;
  string       host_list;
  string       host_places[$];
  bit          host_late;
  string       host_bad;
  bit          host_stop;
  bit          host_closed = 0;
  string       host_first_folder;

  // batches and resets
  int          host_resets = 0;
  int          host_power_ups = 0;
  int          host_batch = 1;
  int          host_batch_bank = 0;
  realtime     host_reset_time = 0.0;
  int          host_cut_delivered[3];
  int          host_early = 0;
  int          host_stale = 0;
  int          host_placed = 0;
  int          host_flips = 0;
  int          host_recovered = 0;
  string       host_lines[$];

  // schema words of both banks
  logic [31:0] host_schema[2][16];
  bit          host_schema_read = 0;

  // histogram counts before a reset
  int          host_histogram_bank;
  int          host_ranges[HOST_HISTOGRAM];
  logic [31:0] host_counts[HOST_HISTOGRAM];

  // result link at the pins
  realtime     host_edge_time = 0.0;
  int          host_bytes = 0;
  int          host_index = -1;
  logic [31:0] host_word;
  logic [31:0] host_previous = '1;
  logic [31:0] host_header;
  logic [31:0] host_crc;
  int          host_results;
  int          host_run = 0;
  int          host_training;
  int          host_since = 0;
  int          host_frame_since;
  logic [31:0] host_masks[30];
  event        host_word_done;
  event        host_frame_done;

  // the last complete frame
  logic [31:0] host_last_header;
  bit          host_last_good;
  int          host_last_training;
  int          host_last_since;
  bit          host_last_flipped;

  // one bit error at the pins
  int          host_flip_training;
  int          host_flip_after;
  int          host_flip_word;
  logic [7:0]  host_flip_mask;
  bit          host_flip_armed = 0;
  bit          host_flip_due = 0;
  bit          host_flip_landed = 0;
  logic [7:0]  host_flip_value;
  logic [31:0] host_land_header;
  bit          host_land_good;
  int          host_land_training;
  int          host_land_since;

  // a training header carries the links' state bits and position 0
  function automatic bit host_is_training(input logic [31:0] header);
    return header[9:0] == {FRAME_TRAINING, FRAME_SYNC} && header[31:19] == '0;
  endfunction

  function automatic logic [31:0] host_training_crc(input logic [31:0] header);
    logic [31:0] crc;
    crc = crc_word(CRC_INIT, header);
    for (int i = 1; i < 29; i++) crc = crc_word(crc, TRAINING_WORD);
    return crc;
  endfunction

  function automatic string host_time();
    return $sformatf("[%0.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void host_fail(input string message);
    fail($sformatf("host reset: %s", message));
  endfunction

  // Stop the run after a failure when asked, so that a bad input ends as
  // soon as its check has failed
  task automatic host_stop_if_failed();
    if (!host_stop || failed == 0) return;
    $display("%s host reset: stopped after the first failure", host_time());
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // sample the pins
  always @(tx_ck) begin
    realtime edge_time;
    edge_time = $realtime;
    if (!dut.tx_ddr_rst) begin
      if (host_edge_time > 0.0 && edge_time - host_edge_time > 100.0) host_unframe();
      host_edge_time = edge_time;
      #1.0;
      host_word[8*host_bytes +: 8] = tx_d;
      host_bytes++;
      if (host_bytes == 4) begin
        host_bytes = 0;
        host_take_word(host_word);
      end
    end
  end

  task automatic host_unframe();
    host_bytes = 0;
    host_index = -1;
    host_run = 0;
    host_since = 0;
    foreach (host_masks[i]) host_masks[i] = '0;
  endtask

  // A transmit reset cuts the frame and sends zeros before its training.
  // RESET_N stops the pins instead, which the sampler sees as a pause.
  always @(posedge dut.u_link_tx.tx_sync_rst)
    if (reset_n === 1'b1) begin
      host_index = -1;
      host_run = 0;
      host_since = 0;
    end

  task automatic host_take_word(input logic [31:0] word);
    logic [31:0] previous, truth;
    previous = host_previous;
    host_previous = word;

    // A result word can equal a training header, so the header frames the
    // sampler only after zeros or after another training frame.
    if (host_index < 0) begin
      if (!host_is_training(word) || !(previous == '0 || previous == host_training_crc(word))) return;
      host_index = 0;
    end
    truth = word ^ host_masks[host_index];

    if (host_index == 0) begin
      if (truth[7:0] != FRAME_SYNC) begin
        host_unframe();
        return;
      end
      host_header = word;
      host_crc = crc_word(CRC_INIT, word);
      host_results = 0;
      if (host_is_training(truth)) begin
        host_run++;
        host_since = 0;
        host_training = host_run;
      end else begin
        host_run = 0;
        host_since++;
        host_training = 0;
      end
      host_frame_since = host_since;
      if (host_flip_armed && host_flip_training > 0 && host_training == host_flip_training) begin
        host_flip_armed = 0;
        host_flip_due = 1;
      end
    end else if (host_index < FRAME_WORDS - 1) begin
      logic [31:0] header_truth;
      header_truth = host_header ^ host_masks[0];
      host_crc = crc_word(host_crc, word);
      if (header_truth[9:8] == FRAME_DATA && truth[31:30] != LINK_NONE) host_results++;
    end else begin
      host_last_header = host_header ^ host_masks[0];
      host_last_good = host_crc == word;
      host_last_training = host_training;
      host_last_since = host_frame_since;
      host_last_flipped = 0;
      foreach (host_masks[i]) if (host_masks[i] != 0) host_last_flipped = 1;
      foreach (host_masks[i]) host_masks[i] = '0;
      if (host_last_flipped) begin
        host_land_header = host_last_header;
        host_land_good = host_last_good;
        host_land_training = host_last_training;
        host_land_since = host_last_since;
        host_flip_landed = 1;
      end

      // the header of the frame after a given one
      if (host_flip_armed && host_flip_training == 0 &&
          (host_flip_after == 1 ? host_last_training == LONG_TRAINING : host_last_since == host_flip_after - 1)) begin
        host_flip_armed = 0;
        host_flip_due = 1;
      end
      -> host_frame_done;
    end
    host_index = (host_index + 1) % FRAME_WORDS;
    -> host_word_done;
  endtask

  // Flip a bit of byte 1 of the chosen word on the wire, between the edge
  // that drives the byte and the bridge's sample 1 ns later
  always @(tx_ck)
    if (host_flip_due && host_index == host_flip_word && host_bytes == 1) begin
      host_flip_due = 0;
      #0.25;
      host_flip_value = tx_d ^ host_flip_mask;
      host_masks[host_flip_word] = {16'd0, host_flip_mask, 8'd0};
      force tx_d = host_flip_value;
      @(tx_ck);
      #0.25;
      release tx_d;
    end

  function automatic int host_position(input logic [31:0] header);
    return int'(header[21:19]);
  endfunction

  function automatic string host_verdict(input bit hit);
    if (hit) return "placed at";
    return "missed";
  endfunction

  function automatic string host_frame_name(input logic [31:0] header);
    if (host_is_training(header)) return "training frame";
    case (header[9:8])
      FRAME_DATA:   return $sformatf("result frame at position %0d", host_position(header));
      FRAME_IDLE:   return $sformatf("idle frame at position %0d", host_position(header));
      FRAME_PARITY: return $sformatf("parity frame at position %0d", host_position(header));
      default:      return "training frame";
    endcase
  endfunction

  // register checks

  task automatic host_expect(input logic [23:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] value;
    qspi_read(address, value);
    if ((value & mask) !== (expected & mask))
      host_fail($sformatf("RESET_N %0d: %s reads %08h, expected %08h under mask %08h", host_resets, name, value,
                          expected, mask));
    else passed++;
  endtask

  // Write registers that only RESET_N clears, and read the values that it
  // must clear, the histogram counts that it must keep and the schemas
  task automatic host_before_reset();
    logic [31:0] rows[3];
    qspi_write(24'h000005, HOST_SCRATCH);
    qspi_write(24'h000003, HOST_IRQ_ENABLE);
    qspi_write(24'h000103, HOST_INJECT);
    for (int l = 0; l < 3; l++) qspi_read(24'h000110 + 24'(l), rows[l]);
    $display("%s host reset: before RESET_N %0d, ROWS %0d %0d %0d, SCRATCH, IRQ_ENABLE and INJECT written", host_time(),
             host_resets + 1, rows[0], rows[1], rows[2]);

    if (!host_schema_read) begin
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 8 + KEY_COLS; w++)
          if (w < 3 || w >= 8) qspi_read(SCHEMA_BASE + 24'(32 * b + w), host_schema[b][w]);
          else host_schema[b][w] = '0;
      host_schema_read = 1;
      $display("%s host reset: schema word 0 of bank 0 %08h, of bank 1 %08h", host_time(), host_schema[0][0],
               host_schema[1][0]);
    end

    // read the ranges of early results
    host_histogram_bank = host_batch_bank;
    for (int i = 0; i < HOST_HISTOGRAM; i++) begin
      host_ranges[i] = expect_range[0][i];
      qspi_read(HISTOGRAM_BASE + 24'(512 * host_histogram_bank + host_ranges[i]), host_counts[i]);
    end
  endtask

  // Every register that RESET_N restores, except the live status bits
  task automatic host_check_registers();
    logic [31:0] value;
    host_expect(24'h000000, {16'h5250, 8'(IMAGE_VERSION), 8'(VARIANT_ID)}, '1, "ID");
    host_expect(PORT_STATUS, 32'h3, 32'h10F, "PORT_STATUS");
    host_expect(24'h000003, 32'h0, '1, "IRQ_ENABLE");
    host_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    host_expect(24'h000005, 32'h0, '1, "SCRATCH");
    host_expect(BANK_STATUS, 32'h3, '1, "BANK_STATUS");
    host_expect(24'h000102, 32'h0, 32'hFC0, "LINK_STATUS");
    host_expect(24'h000103, 32'h0, '1, "INJECT");
    host_expect(24'h000104, 32'h0, '1, "PARITY_INJECT");
    host_expect(24'h000105, 32'h0, '1, "PARITY_STATUS");
    host_expect(PARITY_LAST, 32'h0, '1, "PARITY_LAST");
    for (int l = 0; l < 3; l++) host_expect(24'h000110 + 24'(l), 32'h0, '1, $sformatf("ROWS_%0d", l));
    host_expect(24'h000113, 32'h0, '1, "ERROR_ROWS");
    host_expect(24'h000114, 32'h0, '1, "ECC_CORRECTED");
    host_expect(24'h000115, 32'h0, '1, "ECC_FATAL");
    host_expect(24'h000116, 32'h0, '1, "ECC_FATAL_ADDR");
    for (int l = 0; l < 3; l++) host_expect(24'h000117 + 24'(l), 32'h0, '1, $sformatf("LOSSES_%0d", l));
    host_expect(REFUSED, 32'h0, '1, "REFUSED");
    for (int i = 0; i < 7; i++) host_expect(24'h000120 + 24'(i), 32'h0, '1, $sformatf("PARITY_COUNT word %0d", i));
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 8 + KEY_COLS; w++)
        if (w < 3 || w >= 8) host_expect(SCHEMA_BASE + 24'(32 * b + w), 32'h0, '1, $sformatf("SCHEMA bank %0d word %0d", b, w));
    if (dut.irq_n_out !== 1'b1) host_fail($sformatf("RESET_N %0d: IRQ_N is driven low", host_resets));
    else passed++;

    // check the kept histogram counts
    for (int i = 0; i < HOST_HISTOGRAM; i++) begin
      qspi_read(HISTOGRAM_BASE + 24'(512 * host_histogram_bank + host_ranges[i]), value);
      if (value == 0 || value < host_counts[i])
        host_fail($sformatf("RESET_N %0d: histogram count of bank %0d range %0d reads %0d, %0d before the reset",
                            host_resets, host_histogram_bank, host_ranges[i], value, host_counts[i]));
      else passed++;
    end
    $display("%s host reset: RESET_N %0d, registers read, histogram of bank %0d range %0d %0d before and %0d after",
             host_time(), host_resets, host_histogram_bank, host_ranges[HOST_HISTOGRAM - 1],
             host_counts[HOST_HISTOGRAM - 1], value);
  endtask

  // The splitters survive RESET_N, so only the schemas are written again
  // before both banks are committed.
  task automatic host_reload();
    logic [31:0] words[$];
    for (int b = 0; b < 2; b++) begin
      words.delete();
      for (int w = 0; w < 3; w++) words.push_back(host_schema[b][w]);
      qspi_write_burst(SCHEMA_BASE + 24'(32 * b), words);
      words.delete();
      for (int w = 8; w < 8 + KEY_COLS; w++) words.push_back(host_schema[b][w]);
      qspi_write_burst(SCHEMA_BASE + 24'(32 * b + 8), words);
      host_expect(BANK_STATUS, 32'h1 << (2 + b), 32'h1_000C, $sformatf("BANK_STATUS with bank %0d open", b));
      qspi_write(CONTROL, 32'h1 << b);
    end
    host_expect(BANK_STATUS, 32'h3, 32'h1_000F, "BANK_STATUS after both commits");
  endtask

  // wait for the register port after a reset
  task automatic host_port_ready(output bit ready);
    logic [31:0] value;
    realtime give_up;
    give_up = $realtime + HOST_LIMIT_NS;
    ready = 0;
    do begin
      #2000;
      qspi_read(PORT_STATUS, value);
      ready = value[3:0] == 4'b0011;
    end while (!ready && $realtime < give_up);
    if (!ready) host_fail($sformatf("RESET_N %0d: the register port not ready, PORT_STATUS %08h", host_resets, value));
  endtask

  // soft reset through the register port
  task automatic host_domain_reset(input int domain);
    logic [31:0] status;
    qspi_write(24'h000001, 32'h1 << domain);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(PORT_STATUS, status);
    end while (status[3:2] != 2'b00);
  endtask

  // scoreboard

  // Results delivered between RESET_N and the first header without loss bits
  // come from the block that the reset cut and reached the pins before it.
  // After that header every result must have reached the pins after the
  // reset.
  function automatic void host_reset_result(input int link, input realtime pin_time);
    if (!host_test || host_resets == 0) return;
    if (host_reset_pending) begin
      host_cut_delivered[link]++;
      if (pin_time >= host_reset_time) begin
        host_early++;
        if (host_early == 1)
          host_fail($sformatf("RESET_N %0d: link %0d result from the pins after the reset delivered before training",
                              host_resets, link));
      end
    end else if (pin_time < host_reset_time) begin
      host_stale++;
      if (host_stale == 1)
        host_fail($sformatf("RESET_N %0d: link %0d result of the earlier batch (at the pins %0.3f us) delivered after the training without loss bits",
                            host_resets, link, pin_time / 1000.0));
    end
  endfunction

  // Called at the first header without loss bits. The bridge must hold
  // nothing of the earlier batch, and the scoreboard turns to the next one.
  task automatic host_reset_power_up();
    int held_rows;
    bit clean;
    if (!host_test || !host_reset_pending) return;
    host_power_ups++;
    clean = held.size() == 0 && held_truth.size() == 0 && !uncertain;
    for (int l = 0; l < 3; l++)
      if (bridge_next[l] != 0 || bridge_freed[l] != 0 || held_waits_report[l] || gap_allowed[l]) clean = 0;
    if (!clean)
      host_fail($sformatf("RESET_N %0d: the bridge still holds rows of the earlier batch after training without loss bits (next rows %0d %0d %0d, %0d results and %0d rows held)",
                          host_resets, bridge_next[0], bridge_next[1], bridge_next[2], held.size(), held_truth.size()));
    else passed++;

    // report the ended batch
    for (int l = 0; l < 3; l++) begin
      host_lines.push_back($sformatf("batch %0d link %0d: %0d of %0d rows delivered once and in order, %0d of them after RESET_N %0d from the block it cut",
                                     host_batch, l, expect_next[l], expect_seq[l].size(), host_cut_delivered[l],
                                     host_resets));
      $display("%s host reset: %s", host_time(), host_lines[$]);
    end
    host_switch_batch();
    host_reset_pending = 0;
  endtask

  // load the next batch's rows and results
  task automatic host_switch_batch();
    sent_count.delete();
    result_count.delete();
    lost_count.delete();
    dup_count.delete();
    bridge_lost_count.delete();
    expect_bridge_lost.delete();
    returned_then_reported.delete();
    reported_sends.delete();
    for (int l = 0; l < 3; l++) begin
      expect_seq[l].delete();
      expect_range[l].delete();
      expect_error[l].delete();
      expect_next[l] = 0;
      rows_expected[l] = 0;
      highest_sent[l] = -1;
      loss_count[l] = -1;
      loss_new[l] = 0;
      fault_bound[l] = -1;
      fault_time[l] = 0;
      host_cut_delivered[l] = 0;
    end
    host_batch++;
    host_batch_bank = host_batch_bank ^ 1;
    case_dir = host_next_folder;
    $display("%s host reset: batch %0d from %s, bank %0d", host_time(), host_batch, case_dir, host_batch_bank);
    for (int l = 0; l < 3; l++) load_expect(l);
  endtask

  // placements

  function automatic bit host_batch_ended();
    return u_bridge0.finished || u_bridge1.finished || u_bridge2.finished;
  endfunction

  function automatic bit host_link_settled();
    return dut.u_link_tx.training_left == 0 && !dut.u_link_tx.flushing && dut.u_link_tx.report_pending == '0 &&
           result_up == 3'b111 && result_loss == 3'b000 && !host_reset_pending;
  endfunction

  // wait for traffic to settle
  task automatic host_settle(input int results, output bit ready);
    int base[3];
    realtime give_up;
    give_up = $realtime + HOST_LIMIT_NS;
    for (int l = 0; l < 3; l++) base[l] = expect_next[l];
    ready = 0;
    while ($realtime < give_up && !ready) begin
      #500;
      ready = host_link_settled();
      for (int l = 0; l < 3; l++) if (expect_next[l] < base[l] + results) ready = 0;
    end
    if (!ready) host_fail($sformatf("the link did not settle with %0d new results of each link", results));
    if (host_batch_ended()) begin
      host_fail("a link sent the last row of its batch before the placement");
      ready = 0;
    end
  endtask

  // measure the bridges' send rates
  task automatic host_rates(output string line);
    longint start[3], stop[3];
    start = '{u_bridge0.rows_sent, u_bridge1.rows_sent, u_bridge2.rows_sent};
    #20000;
    stop = '{u_bridge0.rows_sent, u_bridge1.rows_sent, u_bridge2.rows_sent};
    line = $sformatf("%0.2f, %0.2f and %0.2f M rows/s sent over 20 us", (stop[0] - start[0]) / 20.0,
                     (stop[1] - start[1]) / 20.0, (stop[2] - start[2]) / 20.0);
  endtask

  // Assert RESET_N, point every bridge at the next batch and hold the pin
  // low for 1 us
  task automatic host_assert();
    host_resets++;
    host_reset_time = $realtime;
    host_reset_pending = 1;
    host_next_folder = host_first_folder;
    if (host_batch % 2 == 1) host_next_folder = {host_first_folder, "_next"};
    host_next_marker = HOST_MARKER_BASE + host_resets;
    reset_n = 0;
    result_up = '0;
    result_xoff = '0;
    result_loss = '0;
    for (int l = 0; l < 3; l++) loss_new[l] = 0;
    host_restart = 3'b111;
    #(HOST_RESET_LOW_NS);
    reset_n = 1;
  endtask

  // Aim at word 14 of a result frame at positions 2 to 5 that holds
  // results, or of a parity frame, as the pins carry it
  task automatic host_aim_frame(input bit parity);
    logic [31:0] truth;
    forever begin
      @(host_word_done);
      if (host_index != HOST_AIM_WORD) continue;
      truth = host_header ^ host_masks[0];
      if (parity ? truth[9:8] == FRAME_PARITY
                 : truth[9:8] == FRAME_DATA && host_position(truth) >= 2 && host_position(truth) < 6 &&
                   host_results > 0)
        break;
    end
    if (host_late) repeat (HOST_LATE_WORDS) @(host_word_done);
  endtask

  // one RESET_N at a placement
  task automatic host_reset_one(input string place);
    bit ready, hit;
    int base[3];
    string rates, landing;
    logic [31:0] truth;
    realtime give_up;

    host_settle(HOST_BATCH_RESULTS, ready);
    if (!ready) return;
    host_before_reset();
    host_rates(rates);
    $display("%s host reset: RESET_N %0d aimed at %s, batch %0d, %s", host_time(), host_resets + 1, place, host_batch,
             rates);

    // start a training placement
    if (place == "inbound-training" || place == "result-training") begin
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      fork host_domain_reset(place == "inbound-training" ? 0 : 1); join_none
    end

    case (place)
      "frame", "parity": host_aim_frame(place == "parity");
      "inbound-training": begin
        give_up = $realtime + HOST_LIMIT_NS;
        do #50;
        while (!(new_reports[0] > base[0] && new_reports[1] > base[1] && new_reports[2] > base[2] &&
                 !loss_new[0] && !loss_new[1] && !loss_new[2]) && $realtime < give_up);
        #500;
        if (host_late) #(HOST_LATE_NS);
      end
      default: begin
        @(posedge dut.u_link_tx.tx_sync_rst);
        give_up = $realtime + HOST_LIMIT_NS;
        while (!(host_run >= 8 && host_index == HOST_AIM_WORD) && $realtime < give_up) @(host_word_done);
        if (host_late) #(HOST_LATE_NS);
      end
    endcase

    // judge training placements first
    if (place == "inbound-training") begin
      hit = 1;
      for (int l = 0; l < 3; l++) if (result_up[l] || new_reports[l] == base[l] || loss_new[l]) hit = 0;
      landing = $sformatf("bridges 0 to 2 had taken %0d, %0d and %0d new reports, the headers showed links %03b up, LEDs %04b",
                          new_reports[0] - base[0], new_reports[1] - base[1], new_reports[2] - base[2], result_up, led);
    end
    if (place == "result-training") begin
      truth = host_header ^ host_masks[0];
      hit = host_is_training(truth) && in_training && held_waits_report[0] && held_waits_report[1] &&
            held_waits_report[2];
      landing = $sformatf("the pins were on the %s, %0d training frames after RESET[1], the bridge waiting for the reports of links %0d%0d%0d",
                          host_frame_name(truth), host_run, held_waits_report[2], held_waits_report[1],
                          held_waits_report[0]);
    end

    // a transmit reset in place of RESET_N, a bad input for the training check
    if (host_bad == "tx-reset" && host_resets == 0) begin
      host_resets++;
      host_reset_time = $realtime;
      host_reset_pending = 1;
      $display("%s host reset: RESET[1] written in place of RESET_N 1", host_time());
      fork qspi_write(24'h000001, 32'h2); join_none
      #30;
    end else begin
      fork host_assert(); join_none
      #30;
    end

    // judge the landing
    truth = host_header ^ host_masks[0];
    case (place)
      "frame": begin
        hit = truth[9:8] == FRAME_DATA && host_position(truth) < 6 && host_results > 0 && host_index >= 8 &&
              host_index <= 20;
        landing = $sformatf("the pins stopped in word %0d of the %s with %0d results", host_index,
                            host_frame_name(truth), host_results);
        if (host_index == 0) landing = $sformatf("the pins stopped after the %s", host_frame_name(truth));
      end
      "parity": begin
        hit = truth[9:8] == FRAME_PARITY && host_index >= 8 && host_index <= 20;
        landing = $sformatf("the pins stopped in word %0d of the %s", host_index, host_frame_name(truth));
        if (host_index == 0) landing = $sformatf("the pins stopped after the %s", host_frame_name(truth));
      end
      default: ;
    endcase
    if (!hit) host_fail($sformatf("RESET_N %0d missed %s: %s", host_resets, place, landing));
    else begin
      passed++;
      host_placed++;
    end
    host_lines.push_back($sformatf("RESET_N %0d %s %s: %s", host_resets, host_verdict(hit), place, landing));
    $display("%s host reset: %s", host_time(), host_lines[$]);
    host_stop_if_failed();

    // wait for the header without loss bits
    give_up = $realtime + HOST_LIMIT_NS;
    while (host_reset_pending && $realtime < give_up) #1000;
    if (host_reset_pending) begin
      host_fail($sformatf("RESET_N %0d: no training without loss bits within %0.0f us", host_resets,
                          HOST_LIMIT_NS / 1000.0));
      host_stop_if_failed();
      return;
    end
    host_port_ready(ready);
    if (!ready) return;
    if (host_bad == "histogram-clear") begin
      qspi_write(CONTROL, 32'h1 << (5 + host_histogram_bank));
      #8000;
    end

    // A bad input checks late, with the next batch running
    if (host_bad == "late-check") begin
      host_reload();
      host_marker = host_next_marker;
      host_settle(HOST_SETTLE, ready);
    end
    host_check_registers();
    host_stop_if_failed();
    if (host_bad != "late-check") begin
      host_reload();
      host_marker = host_next_marker;
    end
    $display("%s host reset: batch %0d released (marker %0d)", host_time(), host_batch, host_marker);
  endtask

  // One bit error at the pins in the training after RESET[1], or in the
  // header of the first frame after it
  task automatic host_training_one(input string place);
    bit ready, hit;
    int base_reports[3], base_results[3];
    longint base_rebuilt, base_report_frames, base_unrebuildable, base_lost;
    int compared, mismatched;
    string landing;
    realtime give_up;

    host_settle(host_flips == 0 ? HOST_BATCH_RESULTS : HOST_SETTLE, ready);
    if (!ready) return;
    host_flips++;
    case (place)
      "training-first": begin
        host_flip_training = 1;
        host_flip_word = 14;
      end
      "training-middle": begin
        host_flip_training = LONG_TRAINING / 2;
        host_flip_word = 1;
      end
      "training-last": begin
        host_flip_training = LONG_TRAINING;
        host_flip_word = FRAME_WORDS - 1;
      end
      default: begin
        host_flip_training = 0;
        host_flip_after = 1;
        host_flip_word = 0;
      end
    endcase
    if (host_late) begin
      if (host_flip_training > 0) host_flip_training++;
      else host_flip_after++;
    end

    // bit 9 turns a result header's type into the training type
    host_flip_mask = place == "header" ? 8'h02 : 8'h10;
    for (int l = 0; l < 3; l++) begin
      base_reports[l] = new_reports[l];
      base_results[l] = expect_next[l];
    end
    base_rebuilt = bridge_rebuilt;
    base_report_frames = report_frames_rebuilt;
    base_unrebuildable = bridge_unrebuildable;
    base_lost = bridge_rows_lost;
    host_flip_landed = 0;
    $display("%s host reset: RESET[1] %0d with a bit error aimed at %s", host_time(), host_flips, place);

    fork
      host_domain_reset(1);
      begin
        @(posedge dut.u_link_tx.tx_sync_rst);
        host_flip_armed = 1;
      end
    join_none
    give_up = $realtime + HOST_LIMIT_NS;
    while (!host_flip_landed && $realtime < give_up) #100;
    if (!host_flip_landed) begin
      host_fail($sformatf("the bit error aimed at %s never reached the pins", place));
      host_flip_armed = 0;
      host_flip_due = 0;
      return;
    end

    // judge the landing
    if (place == "header") begin
      hit = host_land_header[9:8] == FRAME_DATA && host_position(host_land_header) == 0 && host_land_since == 1 &&
            host_land_header[18:16] == 3'b111 && !host_land_good;
      landing = $sformatf("the bit error hit the header of the %s, frame %0d after the training, loss bits %03b",
                          host_frame_name(host_land_header), host_land_since, host_land_header[18:16]);
    end else begin
      hit = host_is_training(host_land_header) && host_land_training == host_flip_training - (host_late ? 1 : 0) &&
            !host_land_good;
      landing = host_is_training(host_land_header)
              ? $sformatf("the bit error hit word %0d of training frame %0d", host_flip_word, host_land_training)
              : $sformatf("the bit error hit word %0d of the %s", host_flip_word, host_frame_name(host_land_header));
    end
    if (!hit) host_fail($sformatf("RESET[1] %0d missed %s: %s", host_flips, place, landing));
    else begin
      passed++;
      host_placed++;
    end
    host_lines.push_back($sformatf("RESET[1] %0d %s %s: %s", host_flips, host_verdict(hit), place, landing));
    $display("%s host reset: %s", host_time(), host_lines[$]);
    host_stop_if_failed();

    // a second bad frame in the group, a bad input for the loss check
    if (host_bad == "second-error" && place == "header") begin
      host_flip_after = 3;
      host_flip_armed = 1;
    end

    // wait for reports and replay
    give_up = $realtime + HOST_RECOVER_NS;
    do begin
      #500;
      ready = 1;
      for (int l = 0; l < 3; l++)
        if (new_reports[l] == base_reports[l] || !result_up[l] || loss_new[l] ||
            expect_next[l] < base_results[l] + HOST_SETTLE)
          ready = 0;
    end while (!ready && $realtime < give_up);
    for (int l = 0; l < 3; l++)
      if (new_reports[l] == base_reports[l])
        host_fail($sformatf("RESET[1] %0d: no loss report of link %0d reached the bridge within %0.0f us", host_flips,
                            l, HOST_RECOVER_NS / 1000.0));
    if (!ready) host_fail($sformatf("RESET[1] %0d: the links did not replay within %0.0f us", host_flips,
                                    HOST_RECOVER_NS / 1000.0));
    if (bridge_unrebuildable != base_unrebuildable || bridge_rows_lost != base_lost)
      host_fail($sformatf("RESET[1] %0d: %0d groups and %0d rows lost by the bridge", host_flips,
                          bridge_unrebuildable - base_unrebuildable, bridge_rows_lost - base_lost));
    if (place == "header" && !(bridge_rebuilt > base_rebuilt && report_frames_rebuilt > base_report_frames))
      host_fail($sformatf("RESET[1] %0d: the frame with the bad header was not rebuilt with its reports", host_flips));

    // compare the count with the pins
    compared = 0;
    mismatched = 0;
    give_up = $realtime + HOST_RECOVER_NS;
    while (compared < HOST_COUNT_FRAMES && $realtime < give_up) begin
      @(host_frame_done);
      #0.5;
      if (!host_last_good || host_last_training != 0) continue;
      compared++;
      if (bridge_position != host_position(host_last_header)) begin
        mismatched++;
        if (mismatched == 1)
          host_fail($sformatf("RESET[1] %0d: the bridge counts position %0d for the %s", host_flips, bridge_position,
                              host_frame_name(host_last_header)));
      end
    end
    if (compared < HOST_COUNT_FRAMES) host_fail($sformatf("RESET[1] %0d: only %0d frames compared", host_flips, compared));
    if (ready && mismatched == 0 && compared == HOST_COUNT_FRAMES && bridge_unrebuildable == base_unrebuildable &&
        bridge_rows_lost == base_lost && (place != "header" || report_frames_rebuilt > base_report_frames)) begin
      passed++;
      host_recovered++;
    end
    host_lines.push_back($sformatf("RESET[1] %0d %s: reports of links 0 to 2 at the bridge, replay under way, %0d frames rebuilt (%0d with reports), bridge count matched %0d of %0d frames",
                                   host_flips, place, bridge_rebuilt - base_rebuilt,
                                   report_frames_rebuilt - base_report_frames, compared - mismatched, compared));
    $display("%s host reset: %s", host_time(), host_lines[$]);
    host_stop_if_failed();
  endtask

  function automatic bit host_reset_busy();
    return host_test && !host_closed;
  endfunction

  initial begin
    host_test = $value$plusargs("host_reset=%s", host_list);
    if (host_test) begin
      string part;
      host_late = $test$plusargs("host_reset_late");
      host_stop = $test$plusargs("host_reset_stop");
      if (!$value$plusargs("host_reset_bad=%s", host_bad)) host_bad = "";
      if (!(host_bad inside {"", "late-check", "histogram-clear", "tx-reset", "second-error"}))
        $fatal(1, "+host_reset_bad=%s: give late-check, histogram-clear, tx-reset or second-error", host_bad);
      part = "";
      for (int i = 0; i <= host_list.len(); i++)
        if (i == host_list.len() || host_list[i] == ",") begin
          if (!(part inside {"frame", "parity", "inbound-training", "result-training", "training-first",
                             "training-middle", "training-last", "header"}))
            $fatal(1, "+host_reset: unknown placement %s", part);
          host_places.push_back(part);
          part = "";
        end else part = {part, host_list[i]};
      wait (links_go);
      host_first_folder = case_dir;
      part = "";
      if (host_late) part = ", each late";
      if (host_bad != "") part = {part, ", bad input ", host_bad};
      $display("%s host reset: %0d placements: %s%s", host_time(), host_places.size(), host_list, part);
      foreach (host_places[i]) begin
        if (host_places[i] inside {"frame", "parity", "inbound-training", "result-training"})
          host_reset_one(host_places[i]);
        else host_training_one(host_places[i]);
      end
      host_closed = 1;
      $display("%s host reset: placements closed, %0d of %0d placed", host_time(), host_placed, host_places.size());
    end
  end

  task automatic host_reset_summary();
    if (!host_test) return;

    // require no row lost by the bridge
    if (bridge_rows_lost != 0 || bridge_unrebuildable != 0)
      host_fail($sformatf("%0d groups and %0d rows lost by the bridge in the run", bridge_unrebuildable,
                          bridge_rows_lost));
    else passed++;
    if (host_early != 0 || host_stale != 0)
      $display("host reset: %0d results from after a reset delivered before its training, %0d results of an earlier batch after it",
               host_early, host_stale);
    foreach (host_lines[i]) $display("host reset: %s", host_lines[i]);
    $display("host reset: %0d RESET_N with %0d trainings without loss bits, %0d transmit resets with a bit error, %0d placed, %0d recovered, batch %0d ran to its end",
             host_resets, host_power_ups, host_flips, host_placed, host_recovered, host_batch);
  endtask
`endif
