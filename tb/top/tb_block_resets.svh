// Resets and lock losses at each block position

  // result link at the pins
  realtime     pins_edge_time = 0.0;
  int          pins_index = -1;
  int          pins_bytes = 0;
  logic [31:0] pins_word;
  logic [31:0] pins_header;
  logic [31:0] pins_crc;
  logic [31:0] pins_payload[28];
  int          pins_position = -1;
  int          pins_frame_results;
  int          pins_block_last[3];
  int          pins_block_results[3];
  int          pins_dropped_results[3];
  bit          pins_block_open;
  int          pins_committed[3];
  longint      pins_results[3];
  int          pins_report_count[3];
  logic [31:0] pins_report_first[3];
  logic [1:0]  pins_report_bank[3];
  event        pins_crc_three;

  // reports judged against the blocks committed at the pins
  bit          report_expected[3];
  bit          report_open[3];
  int          report_before[3];
  int          report_committed[3];
  int          reports_judged;

  initial
    for (int l = 0; l < 3; l++) begin
      pins_block_last[l] = -1;
      pins_committed[l] = 0;
      pins_report_count[l] = -1;
    end

  // The output cells' reset pulls tx_ck low at a stop, which is an edge
  // that carries no byte, so it is not sampled. The netlist testbench has
  // no such net and samples every edge.
  logic output_reset;

`ifdef NO_INCLUDES
  assign output_reset = 1'b0;
`else
  assign output_reset = dut.tx_ddr_rst;
`endif

  always @(tx_ck) begin
    realtime edge_time;
    edge_time = $realtime;
    if (!output_reset) begin
      if (pins_edge_time > 0.0 && edge_time - pins_edge_time > 100.0) pins_stopped();
      pins_edge_time = edge_time;

      #1.0;
      pins_word[8*pins_bytes +: 8] = tx_d;
      pins_bytes++;
      if (pins_bytes == 3 && pins_index == FRAME_WORDS - 1 && pins_position == 7) -> pins_crc_three;
      if (pins_bytes == 4) begin
        pins_bytes = 0;
        pins_take_word(pins_word);
      end
    end
  end

  // The commit edge is the tx_ck edge that starts the third bit time of the
  // CRC word of position 7. A stop after that edge leaves the block
  // committed, even when the word's last bytes are lost with it.
  bit          pins_crc_cut;

  task automatic pins_stopped();
    if (pins_crc_cut || (pins_index == FRAME_WORDS - 1 && pins_position == 7 && pins_bytes >= 3)) pins_commit();
    pins_crc_cut = 0;
    pins_block_dropped();
    pins_bytes = 0;
    pins_index = -1;
    pins_position = -1;
  endtask

  task automatic pins_take_word(input logic [31:0] word);
    // frame on a training header
    if (pins_index < 0) begin
      if (!is_training_header(word)) return;
      pins_index = 0;
    end

    if (pins_index == 0) begin
      if (word[7:0] != FRAME_SYNC) begin
        pins_index = -1;
        pins_position = -1;
        pins_block_dropped();
        return;
      end
      pins_header = word;
      pins_crc = crc_word(CRC_INIT, word);
      pins_frame_results = 0;
      if (word[9:8] == FRAME_TRAINING) begin
        pins_crc_cut = 0;
        pins_block_dropped();
        pins_position = -1;
      end else begin
        pins_position = word[21:19];
        pins_block_open = 1;
      end
    end else if (pins_index < FRAME_WORDS - 1) begin
      pins_crc = crc_word(pins_crc, word);
      pins_payload[pins_index - 1] = word;
      if (pins_header[9:8] == FRAME_DATA && word[31:30] != LINK_NONE) pins_frame_results++;
    end else if (pins_crc != word) begin
      if (pins_position == 7) pins_crc_cut = 1;
      else pins_block_dropped();
      pins_index = -1;
      pins_position = -1;
      return;
    end else begin
      pins_frame_done();
    end
    pins_index = (pins_index + 1) % FRAME_WORDS;
  endtask

  // results and reports of a whole frame
  task automatic pins_frame_done();
    int link;
    if (pins_header[9:8] == FRAME_DATA)
      for (int i = 0; i < 28; i++) begin
        if (pins_payload[i][31:30] != LINK_NONE) begin
          link = pins_payload[i][31:30];
          pins_block_last[link] = int'(pins_payload[i][19:0]);
          pins_block_results[link]++;
          pins_results[link]++;
        end else if (pins_payload[i][29:26] == 4'd1 && i < 27) begin
          pins_report(pins_payload[i], pins_payload[i+1]);
          i++;
        end
      end
    if (pins_header[9:8] == FRAME_PARITY && pins_position == 7) pins_commit();
  endtask

  // A report must name the row after the link's last result in a committed
  // block. Results in the report's own block that came before it count only
  // if that block is committed later, so the judgement waits for its end.
  task automatic pins_report(input logic [31:0] word, input logic [31:0] first);
    int link;
    link = word[25:24];
    if (link > 2 || int'(word[23:16]) == pins_report_count[link]) return;
    pins_report_count[link] = word[23:16];
    pins_report_first[link] = first;
    pins_report_bank[link] = word[9:8];
    if (!report_expected[link]) return;
    report_expected[link] = 0;
    report_open[link] = 1;
    report_before[link] = pins_block_last[link];
    report_committed[link] = pins_committed[link];
    $display("[%0.3f us] block resets: link %0d report %0d at the pins names row %0d, bank %s", $realtime / 1000.0,
             link, word[23:16], first, !word[9] ? "none" : word[8] ? "1" : "0");
  endtask

  task automatic pins_commit();
    for (int l = 0; l < 3; l++) begin
      if (report_open[l]) report_judge(l, report_before[l] >= 0 ? report_before[l] + 1 : report_committed[l]);
      if (pins_block_last[l] >= 0) pins_committed[l] = pins_block_last[l] + 1;
      pins_block_last[l] = -1;
      pins_block_results[l] = 0;
    end
    pins_block_open = 0;
  endtask

  task automatic pins_block_dropped();
    if (!pins_block_open) return;
    for (int l = 0; l < 3; l++) begin
      if (report_open[l]) report_judge(l, report_committed[l]);
      pins_dropped_results[l] = pins_block_results[l];
      pins_block_last[l] = -1;
      pins_block_results[l] = 0;
    end
    pins_block_open = 0;
  endtask

  task automatic report_judge(input int link, input int expected);
    report_open[link] = 0;
    reports_judged++;
    if (pins_report_first[link] != expected)
      fail($sformatf("link %0d: the report names row %0d, the row after the last result in a committed block is %0d",
                     link, pins_report_first[link], expected));
    else if (pins_report_bank[link] != 2'b10)
      fail($sformatf("link %0d: the report names no bank or bank 1, every result was in bank 0", link));
    else passed++;
  endtask

`ifdef NO_INCLUDES
  initial if ($test$plusargs("block_resets")) $fatal(1, "+block_resets needs the RTL testbench");
`else
  // options
  bit          placement_test;
  string       placement_kind;
  string       placement_list;
  bit          placement_done;

  // Targets 0 to 7 are block positions. The stop in the last bit time of
  // the CRC word of position 7 and the core reset in the commit window of a
  // block's frame 0 are extra targets.
  localparam int TARGET_CRC_LAST = 8;
  localparam int TARGET_WINDOW   = 9;

  localparam int      PLACEMENT_ATTEMPTS  = 3;
  localparam int      WINDOW_ATTEMPTS     = 10;
  localparam int      SETTLE_RESULTS      = 30;
  localparam realtime SETTLE_LIMIT_NS     = 200000.0;
  localparam realtime DROP_NS             = 1000.0;
  localparam realtime REBUILD_LIMIT_NS    = 20000.0;
  localparam int      STOP_LEAD           = 14;

  int          targets[$];
  bit          target_hit[10];
  int          target_tries[10];
  int          placements;
  int          placement_word[2] = '{12, 22};

  // Lead from the start to the landing, in transmit edges, for each start:
  // a class of reference edges and a delay of the register write in 8 ns
  // steps. The first placement from a start lands where it lands and
  // measures it.
  int          start_choice;
  bit          probe;
  int          leads[25];
  bit          leads_known[25];
  int          start_class;
  realtime     start_delay;

  // framer state and transmit edges
  longint      tx_edges;

  always @(posedge dut.tx_clk) tx_edges++;

  // The core clock comes back to the same phase of the reference every
  // fifth reference edge, so a start on one class of edges lands on the
  // same framer word every time
  function automatic int reference_class();
    return int'(longint'($floor($realtime / 40.0)) % 5);
  endfunction

  function automatic int framer_position();
    return dut.u_link_tx.word_index == 0 ? int'(dut.u_link_tx.block_pos) : int'(dut.u_link_tx.frame_pos);
  endfunction

  function automatic string target_name(input int target);
    if (target == TARGET_CRC_LAST) return "the last bit time of the CRC word of position 7";
    if (target == TARGET_WINDOW) return "words 2 to 5 of frame 0 with the previous block's commit due";
    return $sformatf("position %0d", target);
  endfunction

  function automatic string kind_name();
    case (placement_kind)
      "core":      return "RESET[0]";
      "tx":        return "RESET[1]";
      "tx-lock":   return "PLL 1 lock loss";
      default:     return "PLL 2 lock loss";
    endcase
  endfunction

  // where the effect lands, in framer words from a reference edge
  function automatic bit landing_fits(input int target, input int ahead, input bit same_frame);
    int total, word, position;
    total = int'(dut.u_link_tx.word_index) + ahead;
    word = total % FRAME_WORDS;
    position = (framer_position() + total / FRAME_WORDS) % 8;
    if (same_frame && total >= FRAME_WORDS) return 0;
    if (target == TARGET_WINDOW) return position == 0 && word >= 2 && word <= 5;
    if (target == TARGET_CRC_LAST) return position == 7 && word >= 24 && word <= 28;
    return position == target && word >= placement_word[0] && word <= placement_word[1];
  endfunction

  function automatic bit framer_settled();
    return dut.u_link_tx.training_left == 0 && !dut.u_link_tx.flushing && dut.u_link_tx.report_pending == '0 &&
           pins_position >= 0 && pins_header[18:16] == 3'b000 && pins_header[15:13] == 3'b111;
  endfunction

  // wait for every link to return results again
  task automatic placement_settle(output bit ready);
    longint base[3];
    realtime give_up;
    bit enough;
    give_up = $realtime + SETTLE_LIMIT_NS;
    for (int l = 0; l < 3; l++) base[l] = pins_results[l];
    ready = 0;
    while ($realtime < give_up) begin
      #500;
      enough = framer_settled();
      for (int l = 0; l < 3; l++) if (pins_results[l] < base[l] + SETTLE_RESULTS) enough = 0;
      if (enough) begin
        ready = 1;
        break;
      end
      if (!framer_settled()) for (int l = 0; l < 3; l++) base[l] = pins_results[l];
    end
    if (u_bridge0.finished || u_bridge1.finished || u_bridge2.finished) begin
      fail("a link sent the last row of its stream before every placement ran");
      ready = 0;
    end
  endtask

  // reset through the register port, timed from a reference edge
  task automatic placement_reset_write(input int domain);
    #(25.0 + start_delay);
    qspi_header(8'h02, 24'h000001);
    for (int i = 7; i >= 0; i--) qspi_nibble_out(4'((32'h1 << domain) >> (4 * i)));
    qspi_end();
  endtask

  task automatic placement_reset_wait();
    logic [31:0] status;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
  endtask

  // the landing of one placement
  int          landing_word;
  int          landing_position;
  bit          landing_window;
  int          landing_pins_position;
  int          landing_pins_index;
  int          landing_pins_bytes;
  int          landing_pins_type;
  int          landing_pins_results;
  int          landing_block_results;
  longint      landing_edges;

  // The framer starts its flush for a core reset, or takes its own reset
  // for a transmit reset, in the first cycle seen here. The core reset
  // itself comes earlier and is shown with the frame on the pins then.
  bit          landed;

  task automatic watch_landing();
    bit core_seen;
    core_seen = 0;
    forever begin
      @(negedge dut.tx_clk);
      if (!core_seen && dut.core_rst && placement_kind != "tx") begin
        core_seen = 1;
        $display("[%0.3f us] block resets: core reset with the pins on word %0d of position %0d (type %0d, %0d results)",
                 $realtime / 1000.0, pins_index, pins_position, pins_header[9:8], pins_frame_results);
      end
      if (placement_kind == "tx" ? dut.u_link_tx.tx_sync_rst : dut.u_link_tx.flushing) break;
    end
    note_landing();
    landed = 1;
  endtask

  task automatic note_landing();
    landing_word = dut.u_link_tx.word_index;
    landing_position = framer_position();
    landing_window = dut.u_link_tx.open_current && dut.u_link_tx.open_previous;
    landing_pins_position = pins_position;
    landing_pins_index = pins_index;
    landing_pins_bytes = pins_bytes;
    landing_pins_type = pins_header[9:8];
    landing_pins_results = pins_frame_results;
    landing_block_results = pins_block_results[0] + pins_block_results[1] + pins_block_results[2];
    landing_edges = tx_edges;
  endtask

  // Hold the stop off past the reference edge that would take it, so that
  // it lands in the last bit time of the CRC word of position 7, as a stop
  // asynchronous to tx_clk can. The models keep the reference edges at a
  // fixed phase of tx_clk, which puts every natural stop one bit time into
  // a word.
  bit          crc_hold_armed;
  bit          crc_hold_fired;

  always @(pins_crc_three)
    if (crc_hold_armed) begin
      crc_hold_armed = 0;
      #1.5;
      if (dut.tx_rst) fail("the transmit reset came before the held stop");
      force dut.tx_eclk_stop = 1'b1;
      force dut.tx_ddr_rst = 1'b1;
      note_landing();
      crc_hold_fired = 1;
    end

  task automatic stop_in_crc_last(input realtime natural_stop);
    #(natural_stop - $realtime - 10.0);
    force dut.tx_eclk_stop = 1'b0;
    force dut.tx_ddr_rst = 1'b0;
    crc_hold_fired = 0;
    crc_hold_armed = 1;
    for (int i = 0; i < 100 && !crc_hold_fired; i++) #1;
    if (!crc_hold_fired) begin
      crc_hold_armed = 0;
      fail("the CRC word of position 7 did not reach the pins within 90 ns of the reference edge");
      release dut.tx_eclk_stop;
      release dut.tx_ddr_rst;
      wait (dut.tx_ddr_rst);
      note_landing();
      return;
    end
    $display("[%0.3f us] block resets: stop held %0.1f ns past the reference edge, kept numbers %0d, %0d, %0d",
             $realtime / 1000.0, $realtime - natural_stop, dut.u_link_tx.kept_seq[0], dut.u_link_tx.kept_seq[1],
             dut.u_link_tx.kept_seq[2]);
    @(posedge clk_ref_25);
    #1.0;
    release dut.tx_eclk_stop;
    release dut.tx_ddr_rst;
  endtask

  // One bad frame in the first block after the reset: the first frame of
  // the group that the reset cut, which holds the reports after training
  function automatic int bad_position(input int target);
    if (target < 6) return target % 2;
    if (target == 6) return 2;
    if (target == 7) return 3;
    return target == TARGET_CRC_LAST ? 0 : 1;
  endfunction

  function automatic int bad_word();
    case (placements % 4)
      0: return 1;
      1: return 0;
      2: return FRAME_WORDS - 1;
      default: return 14;
    endcase
  endfunction

  int          bad_frame_position;
  int          bad_frame_word;
  logic [31:0] bad_frame_mask;
  bit          bad_requested;
  longint      bad_base_rebuilt;
  longint      bad_base_lost;
  longint      bad_base_unrebuildable;
  longint      bad_base_corrupted;

  // ask for the bad frame after the training, or in the first block that
  // starts after the flush
  task automatic request_bad_frame(input int target);
    bad_frame_position = bad_position(target);
    bad_frame_word = bad_word();
    bad_frame_mask = 32'h1 << ((7 * placements + 3) % 32);
    if (placement_kind == "core" || placement_kind == "core-lock") begin
      do @(negedge dut.tx_clk); while (!dut.u_link_tx.flush_done);
      do @(negedge dut.tx_clk); while (!(dut.u_link_tx.word_index == 0 && dut.u_link_tx.block_pos == 0));
    end
    bad_base_rebuilt = bridge_rebuilt;
    bad_base_lost = bridge_rows_lost;
    bad_base_unrebuildable = bridge_unrebuildable;
    bad_base_corrupted = bridge_corrupted;
    bridge_corrupt(bad_frame_position, bad_frame_word, bad_frame_mask,
                   placement_kind == "tx" || placement_kind == "tx-lock");
    bad_requested = 1;
  endtask

  // the bad frame must be rebuilt, and no group or row lost
  task automatic check_bad_frame();
    realtime give_up;
    give_up = $realtime + SETTLE_LIMIT_NS;
    while (!bad_requested && $realtime < give_up) #100;
    while (bridge_corrupted == bad_base_corrupted && $realtime < give_up) #100;
    if (!bad_requested || bridge_corrupted == bad_base_corrupted) begin
      fail($sformatf("the bad frame at position %0d after %s %0d was never sent", bad_frame_position, kind_name(),
                     placements));
      return;
    end
    $display("[%0.3f us] block resets: word %0d of the frame at position %0d made bad (mask %08h), %0d frames after training",
             $realtime / 1000.0, bad_frame_word, bad_frame_position, bad_frame_mask, bridge_frames);
    give_up = $realtime + REBUILD_LIMIT_NS;
    while (bridge_rebuilt == bad_base_rebuilt && $realtime < give_up) #100;
    if (bridge_rebuilt == bad_base_rebuilt)
      fail($sformatf("the bad frame at position %0d was not rebuilt", bad_frame_position));
    else if (bridge_unrebuildable != bad_base_unrebuildable)
      fail($sformatf("%0d groups could not be rebuilt after the bad frame at position %0d",
                     bridge_unrebuildable - bad_base_unrebuildable, bad_frame_position));
    else if (bridge_rows_lost != bad_base_lost)
      fail($sformatf("%0d rows lost by the bridge after the bad frame at position %0d",
                     bridge_rows_lost - bad_base_lost, bad_frame_position));
    else begin
      passed++;
      $display("[%0.3f us] block resets: the bad frame was rebuilt, %0d rebuilt in all, no group lost",
               $realtime / 1000.0, bridge_rebuilt);
    end
  endtask

  // one reset or stop, aimed at a target
  task automatic place_one(input int target, output bit fired, output bit hit);
    int ahead, edges_waited;
    bit same_frame;
    longint start_edges;
    int start_word, start_position;
    realtime start_time;

    fired = 0;
    hit = 0;

    // find the reference edge
    same_frame = placement_kind == "tx-lock";
    start_class = start_choice % 5;
    start_delay = 8.0 * (start_choice / 5);
    probe = placement_kind != "tx-lock" && !leads_known[start_choice];
    target_tries[target]++;
    ahead = placement_kind == "tx-lock" ? STOP_LEAD : leads[start_choice];
    qspi_acquire();
    edges_waited = 0;
    while (!fired && edges_waited < 400) begin
      @(posedge clk_ref_25);
      edges_waited++;
      if (!framer_settled() || reference_class() != start_class) continue;
      if (target < 6 && same_frame && !(dut.u_link_tx.word_index != 0 && dut.u_link_tx.frame_type == FRAME_DATA))
        continue;
      if (probe || landing_fits(target, ahead, same_frame)) fired = 1;
    end
    if (!fired) begin
      qspi_busy = 0;
      $display("[%0.3f us] block resets: no reference edge in 400 lands on %s with %0d words of lead",
               $realtime / 1000.0, target_name(target), ahead);
      return;
    end
    placements++;
    bad_requested = 0;
    for (int l = 0; l < 3; l++) report_expected[l] = 1;
    start_time = $realtime;
    start_edges = tx_edges;
    start_word = dut.u_link_tx.word_index;
    start_position = framer_position();
    if (probe)
      $display("[%0.3f us] block resets: %s %0d for %s measures its lead (edge class %0d, %0.0f ns later), framer on word %0d of position %0d",
               $realtime / 1000.0, kind_name(), placements, target_name(target), start_class, start_delay,
               start_word, start_position);
    else
      $display("[%0.3f us] block resets: %s %0d aimed at %s, framer on word %0d of position %0d, %0d words ahead",
               $realtime / 1000.0, kind_name(), placements, target_name(target), start_word, start_position, ahead);

    // fire and wait for the landing
    landed = 0;
    case (placement_kind)
      "core": begin
        fork watch_landing(); join_none
        placement_reset_write(0);
        wait (landed);
      end
      "tx": begin
        fork watch_landing(); join_none
        placement_reset_write(1);
        wait (landed);
      end
      "tx-lock": begin
        #1.0;
        dut.u_io.u_pll_tx.sim_unlock = 1'b1;
        fork
          begin
            #(DROP_NS);
            dut.u_io.u_pll_tx.sim_unlock = 1'b0;
          end
        join_none
        if (target == TARGET_CRC_LAST) begin
          stop_in_crc_last(start_time + 4.0 * 40.0);
        end else begin
          wait (dut.tx_ddr_rst);
          note_landing();
        end
        landing_edges = start_edges + ahead;
        landing_word = (start_word + ahead) % FRAME_WORDS;
        landing_position = (start_position + (start_word + ahead) / FRAME_WORDS) % 8;
      end
      default: begin
        qspi_busy = 0;
        #1.0;
        fork watch_landing(); join_none
        dut.u_io.u_pll_core.sim_unlock = 1'b1;
        #(DROP_NS);
        dut.u_io.u_pll_core.sim_unlock = 1'b0;
        wait (landed);
      end
    endcase
    fork request_bad_frame(target); join_none

    // learn the lead from the landing
    if (placement_kind != "tx-lock") begin
      if (!probe && int'(landing_edges - start_edges) != ahead)
        $display("[%0.3f us] block resets: landed %0d words after the reference edge, %0d expected",
                 $realtime / 1000.0, landing_edges - start_edges, ahead);
      leads[start_choice] = landing_edges - start_edges;
      leads_known[start_choice] = 1;
    end

    // judge the landing from the pins
    if (placement_kind == "tx-lock")
      $display("[%0.3f us] block resets: the stop cut the pins after word %0d of position %0d (type %0d, %0d results), the next word after %0d of its 4 bytes, %0d results in the block",
               $realtime / 1000.0, landing_pins_index - 1, landing_pins_position, landing_pins_type,
               landing_pins_results, landing_pins_bytes, landing_block_results);
    else
      $display("[%0.3f us] block resets: landed on framer word %0d of position %0d, the pins on word %0d of position %0d (type %0d, %0d results), %0d results in the block",
               $realtime / 1000.0, landing_word, landing_position, landing_pins_index, landing_pins_position,
               landing_pins_type, landing_pins_results, landing_block_results);
    if (target == TARGET_WINDOW) begin
      hit = landing_position == 0 && landing_word >= 2 && landing_word <= 5 && landing_window;
      $display("[%0.3f us] block resets: a result popped in frame 0 with the previous block's commit due: %0d",
               $realtime / 1000.0, landing_window);
    end else if (target == TARGET_CRC_LAST) begin
      hit = landing_pins_position == 7 && landing_pins_index == FRAME_WORDS - 1 && landing_pins_bytes == 3;
    end else begin
      hit = landing_pins_position == target && pins_frame_fits(target);
    end
    if (target < 8 && !hit && landing_pins_position >= 0 && !target_hit[landing_pins_position] &&
        pins_frame_fits(landing_pins_position)) begin
      target_hit[landing_pins_position] = 1;
      $display("[%0.3f us] block resets: %s placed at position %0d instead", $realtime / 1000.0, kind_name(),
               landing_pins_position);
    end
    if (hit) target_hit[target] = 1;
    $display("[%0.3f us] block resets: %s %0d %s %s", $realtime / 1000.0, kind_name(), placements,
             hit ? "placed at" : "missed", target_name(target));

    // wait for the domains to leave reset
    if (placement_kind == "core" || placement_kind == "tx") placement_reset_wait();
  endtask

  // A transmit reset or stop must cut a result frame with results in it,
  // or a parity frame. A core reset lands when the framer starts its flush,
  // which comes after the core's reset has stopped new results, so the
  // frame then is often idle, and its block's results count instead.
  function automatic bit pins_frame_fits(input int position);
    if (position >= 6) return landing_pins_type == FRAME_PARITY;
    if (placement_kind == "core" || placement_kind == "core-lock") return 1;
    return landing_pins_type == FRAME_DATA && landing_pins_results > 0;
  endfunction


  // wait for every link's report and its judgement
  task automatic wait_reports();
    realtime give_up;
    bit open;
    give_up = $realtime + SETTLE_LIMIT_NS;
    do begin
      #500;
      open = 0;
      for (int l = 0; l < 3; l++) if (report_expected[l] || report_open[l]) open = 1;
    end while (open && $realtime < give_up);
    for (int l = 0; l < 3; l++) begin
      if (report_expected[l]) fail($sformatf("link %0d: no loss report after %s %0d", l, kind_name(), placements));
      if (report_open[l]) fail($sformatf("link %0d: the block of the report after %s %0d never ended", l,
                                        kind_name(), placements));
      report_expected[l] = 0;
      report_open[l] = 0;
    end
  endtask

  task automatic run_placements();
    bit ready, fired, hit;
    int target;
    wait (links_go);
    for (int l = 0; l < 3; l++) wait (pins_results[l] >= 100);
    while (targets.size() > 0) begin
      target = targets.pop_front();
      if (target < 8 && target_hit[target]) continue;
      placement_settle(ready);
      if (!ready) begin
        fail($sformatf("the result link did not settle for %0.0f us before %s", SETTLE_LIMIT_NS / 1000.0,
                       target_name(target)));
        break;
      end
      place_one(target, fired, hit);
      if (fired) begin
        fork
          check_bad_frame();
          wait_reports();
        join
        if (placement_kind == "tx-lock") qspi_busy = 0;
      end
      if (hit) begin
        passed++;
        continue;
      end
      if (target_tries[target] < (target == TARGET_WINDOW ? WINDOW_ATTEMPTS : PLACEMENT_ATTEMPTS))
        targets.push_front(target);
      else fail($sformatf("%s never placed at %s in %0d tries", kind_name(), target_name(target),
                          target_tries[target]));

      // another class of reference edges or start delay gives other landing words
      if (target == TARGET_WINDOW && !(fired && probe)) start_choice = (start_choice + 1) % 25;
    end
    placement_done = 1;
    $display("[%0.3f us] block resets: %s done, %0d placements, %0d reports judged, %0d bad frames rebuilt in all, %0d duplicates dropped, %0d rows lost by the bridge",
             $realtime / 1000.0, kind_name(), placements, reports_judged, bridge_rebuilt, bridge_duplicates,
             bridge_rows_lost);
  endtask

  initial begin
    placement_test = $value$plusargs("block_resets=%s", placement_kind);
    if (placement_test) begin
      if (placement_kind != "core" && placement_kind != "tx" && placement_kind != "tx-lock" &&
          placement_kind != "core-lock")
        $fatal(1, "+block_resets=%s: give core, tx, tx-lock or core-lock", placement_kind);
      if (!$value$plusargs("block_targets=%s", placement_list)) placement_list = "0,1,2,3,4,5,6,7,extra";
      for (int i = 0; i < placement_list.len(); i++)
        if (placement_list[i] >= "0" && placement_list[i] <= "7") targets.push_back(placement_list[i] - "0");
      if (placement_list.len() >= 5 && placement_list.substr(placement_list.len() - 5, placement_list.len() - 1) == "extra") begin
        if (placement_kind == "core") targets.push_back(TARGET_WINDOW);
        if (placement_kind == "tx-lock") targets.push_back(TARGET_CRC_LAST);
      end
      start_choice = 0;
      $display("[%0.3f us] block resets: %s at %0d targets", $realtime / 1000.0, kind_name(), targets.size());
      run_placements();
    end
  end

  // every placement must have run before the streams ended
  final
    if (placement_test && !placement_done) begin
      $display("FAIL block resets: %s stopped after %0d placements, the run ended first", kind_name(), placements);
      $display("block resets: not done");
    end
`endif
