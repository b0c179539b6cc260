// Loss reports over lost and busy result frames

`ifdef NO_INCLUDES
  initial if ($test$plusargs("report_lost") || $test$plusargs("report_busy"))
    $fatal(1, "+report_lost and +report_busy need the RTL testbench");

  task automatic report_runs_summary();
  endtask
`else
  // options
  bit          rr_lost_test;
  int          rr_lost_frames;
  int          rr_phases;
  int          rr_shift;
  realtime     rr_derived_cap_ns;
  bit          rr_busy_test;
  int          rr_busy_skew;
  int          rr_fill_bound;
  realtime     rr_span_ns;

  localparam realtime RR_FRAME_NS       = 240.0;
  localparam realtime RR_BLOCK_NS       = 8 * 240.0;
  localparam realtime RR_REPORT_NS      = 2530.0;
  localparam realtime RR_HOLD_LIMIT_NS  = 20000.0;
  localparam realtime RR_RESUME_NS      = 300000.0;
  localparam realtime RR_BUSY_NS        = 200000.0;
  localparam int      RR_FILL_FIGURE    = 28;
  localparam int      RR_RESUME_RESULTS = 20;
  localparam int      RR_PHASES         = 32;

  // The specification's time to report is 2.53 us at the pins, and with k
  // frames in a row lost the next copy leaves at most k + 2 frames later.
  function automatic realtime rr_derived(input int lost);
    return lost == 0 ? RR_REPORT_NS : RR_REPORT_NS + (lost + 2) * RR_FRAME_NS;
  endfunction

  function automatic string rr_us(input realtime t);
    return $sformatf("%0.3f us", t / 1000.0);
  endfunction

  function automatic void rr_note(input string text);
    $display("[%0.3f us] report runs: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void rr_check(input bit ok, input string what);
    if (ok) begin
      passed++;
      rr_note({"ok, ", what});
    end else fail({"report runs: ", what});
  endfunction

  // a result frame header with link 0's loss bit
  function automatic bit rr_carries_report(input logic [31:0] header);
    return header[7:0] == FRAME_SYNC && header[9:8] == FRAME_DATA && header[16];
  endfunction

  // payload index of link 0's loss word, -1 if none
  function automatic int rr_report_index(input logic [31:0] payload[28]);
    for (int i = 0; i < 27; i++) begin
      if (payload[i][31:30] != LINK_NONE) continue;
      if (payload[i][29:26] != WORD_LOSS) continue;
      if (payload[i][25:24] == 2'd0) return i;
      i++;
    end
    return -1;
  endfunction

  // headers at the pins, as the bridge model frames them
  logic [31:0] rr_header;
  realtime     rr_header_time;
  bit          rr_run_armed;

  always @(tx_ck) begin
    #1.5;
    if (bridge_aligned && frame_fill == 4) begin
      rr_header = {frame_raw[3], frame_raw[2], frame_raw[1], frame_raw[0]};
      rr_header_time = frame_word_times[0];
      if (rr_run_armed) rr_arm_run();
    end
  end

  // one placement of the lost-frame runs
  realtime     rr_stop_time;
  realtime     rr_loss_time;
  realtime     rr_first_time;
  int          rr_first_position;
  longint      rr_first_frames;
  longint      rr_bad_before;
  int          rr_reports_before;
  logic [7:0]  rr_count_before;
  bit          rr_measuring;
  realtime     rr_known_time;
  realtime     rr_arrival_pins;
  realtime     rr_arrival_bridge;
  int          rr_arrival_position;
  longint      rr_arrival_frames;
  longint      rr_arrival_bad;

  // results of the runs
  int          rr_placed;
  int          rr_reported;
  bit          rr_done;
  realtime     rr_worst_pins;
  realtime     rr_worst_bridge;
  realtime     rr_worst_known;
  realtime     rr_worst_loss;
  string       rr_notes[$];

  // Corrupt k frames in a row on the wire, parity frames included, from the
  // first result frame that carries link 0's report
  function automatic void rr_arm_run();
    int n;
    if (!rr_carries_report(rr_header) || rr_header_time < rr_stop_time) return;
    rr_run_armed = 0;
    rr_first_time = rr_header_time;
    rr_first_position = int'(rr_header[21:19]);
    rr_first_frames = frames_received;
    for (int j = 0; j < rr_lost_frames; j++) begin
      n = j + rr_shift;
      bridge_corrupt_after((rr_first_position + n) % 8, 1 + n % 28, 32'h1 << ((7 * n + 3) % 32),
                           rr_header_time + n * RR_FRAME_NS - RR_FRAME_NS / 2);
    end
  endfunction

  always @(posedge dut.core_clk)
    if (rr_measuring && rr_loss_time < 0 && dut.link_loss[0]) rr_loss_time = $realtime;

  // the first good frame after the stop that carries the new report
  always @(bridge_frame_seen) if (rr_measuring) rr_frame_checked();

  function automatic void rr_frame_checked();
    int position, index;
    logic [31:0] payload[28];
    if (new_reports[0] != rr_reports_before && rr_known_time < 0) rr_known_time = $realtime;
    if (rr_first_time < 0 || frames_received <= rr_first_frames) return;
    position = bridge_position;
    if (position < 0 || position > 5 || !block_good[position]) return;
    payload = block_payload[position];
    index = rr_report_index(payload);
    if (index < 0 || payload[index][23:16] == rr_count_before) return;
    rr_arrival_pins = block_times[position][index + 1];
    rr_arrival_bridge = $realtime;
    rr_arrival_position = position;
    rr_arrival_frames = frames_received - 1 - rr_first_frames;
    rr_arrival_bad = frames_bad - rr_bad_before;
    rr_measuring = 0;
  endfunction

  // wait until link 0 has retrained and its replayed rows come back
  task automatic rr_wait_resumed();
    realtime give_up;
    int target;
    give_up = $realtime + RR_RESUME_NS;
    target = loss_count[0] < 0 ? RR_RESUME_RESULTS : int'(loss_first[0]) + RR_RESUME_RESULTS;
    if (target > rows_expected[0]) target = rows_expected[0];
    while ((result_loss[0] || !result_up[0] || corrupt_requests.size() != 0 || expect_next[0] < target) &&
           $realtime < give_up)
      #500;
    if ($realtime >= give_up)
      fail($sformatf("report runs: link 0 not back with its results %s after the last stop", rr_us(RR_RESUME_NS)));
  endtask

  task automatic rr_place(input int index, input realtime phase);
    realtime derived, pins, bridge, known, loss;
    string   line;

    // stop link 0's clock a given time after the framer starts a block
    do @(posedge dut.tx_clk);
    while (!(dut.u_link_tx.word_index == 0 && dut.u_link_tx.training_left == 0 && dut.u_link_tx.block_pos == 0));
    #(phase);
    rr_count_before = 8'(loss_count[0]);
    rr_reports_before = new_reports[0];
    rr_bad_before = frames_bad;
    rr_first_time = -1.0;
    rr_loss_time = -1.0;
    rr_known_time = -1.0;
    rr_stop_time = $realtime;
    rr_run_armed = 1;
    rr_measuring = 1;
    clock_hold[0] = 1;
    fault_time[0] = rr_stop_time;
    faults_made[0]++;
    clock_stops[0]++;
    rr_note($sformatf("placement %0d: link 0 clock stopped %0.0f ns into a block, %0d frames to lose", index, phase,
                      rr_lost_frames));

    // keep the clock stopped until the report has come through
    while (rr_measuring && $realtime < rr_stop_time + RR_HOLD_LIMIT_NS) #10;
    clock_hold[0] = 0;
    if (rr_measuring) begin
      rr_measuring = 0;
      rr_run_armed = 0;
      fail($sformatf("report runs: placement %0d: no good frame with link 0's report %s after the stop", index,
                     rr_us(RR_HOLD_LIMIT_NS)));
      return;
    end
    rr_reported++;

    // the k frames must be the first k that carried the report, and the only bad ones
    rr_placed += rr_arrival_frames >= rr_lost_frames && rr_arrival_bad == rr_lost_frames;
    rr_check(rr_arrival_frames >= rr_lost_frames && rr_arrival_bad == rr_lost_frames,
             $sformatf("placement %0d: report in frame %0d after its first frame, %0d bad frames, %0d lost asked",
                       index, rr_arrival_frames, rr_arrival_bad, rr_lost_frames));

    pins = rr_arrival_pins - rr_stop_time;
    bridge = rr_arrival_bridge - rr_stop_time;
    known = rr_known_time - rr_stop_time;
    loss = rr_loss_time - rr_stop_time;
    derived = rr_derived(rr_lost_frames);
    if (rr_derived_cap_ns < derived) derived = rr_derived_cap_ns;
    if (pins > rr_worst_pins) rr_worst_pins = pins;
    if (bridge > rr_worst_bridge) rr_worst_bridge = bridge;
    if (known > rr_worst_known) rr_worst_known = known;
    if (loss > rr_worst_loss) rr_worst_loss = loss;
    line = $sformatf("phase %4.0f ns: loss taken %s, first frame at position %0d %s, report at position %0d %0d frames later, at the pins %s, at the bridge %s, known %s",
                     phase, rr_us(loss), rr_first_position, rr_us(rr_first_time - rr_stop_time),
                     rr_arrival_position, rr_arrival_frames, rr_us(pins), rr_us(bridge), rr_us(known));
    rr_notes.push_back(line);
    rr_note($sformatf("placement %0d: %s", index, line));
    rr_check(pins <= derived, $sformatf("placement %0d: report at the pins %s after the stop, derived %s", index,
                                        rr_us(pins), rr_us(derived)));
    rr_check(bridge <= report_bound_ns, $sformatf("placement %0d: report at the bridge %s after the stop, limit %s",
                                                  index, rr_us(bridge), rr_us(report_bound_ns)));
  endtask

  // report in every frame while link 0 is down
  bit          rr_window_open;
  bit          rr_window_closed;
  realtime     rr_window_start;
  realtime     rr_window_last;
  realtime     rr_window_end;
  logic [31:0] rr_window_first;
  logic [7:0]  rr_window_count;
  longint      rr_window_frames;
  longint      rr_window_parity;
  longint      rr_window_missing;
  int          rr_fill_window;
  int          rr_fill_outside;
  realtime     rr_busy_stop;
  realtime     rr_fill_outside_time;

  always @(bridge_frame_seen) if (rr_busy_test) rr_busy_frame();

  function automatic void rr_busy_frame();
    int position, index;
    logic [31:0] payload[28];
    position = bridge_position;
    if (position < 0 || rr_window_closed) return;
    payload = block_true_payload[position];

    // open at the first result frame with the report
    if (!rr_window_open) begin
      if (position > 5 || !rr_carries_report(rr_header)) return;
      index = rr_report_index(payload);
      if (index < 0) begin
        fail($sformatf("report runs: header %08h has link 0's loss bit, its payload no report", rr_header));
        return;
      end
      rr_window_open = 1;
      rr_window_start = rr_header_time;
      rr_window_first = payload[index + 1];
      rr_window_count = payload[index][23:16];
      rr_note($sformatf("first frame with link 0's report %0d, first lost row %0d, at position %0d, %s after the stop",
                        rr_window_count, rr_window_first, position, rr_us(rr_window_start - rr_busy_stop)));
    end

    // close when the loss bit falls
    if (!rr_header[16]) begin
      rr_window_open = 0;
      rr_window_closed = 1;
      rr_window_end = rr_header_time;
      rr_note($sformatf("link 0's loss bit cleared after %0d result frames and %0d parity frames with it",
                        rr_window_frames, rr_window_parity));
      return;
    end
    if (position > 5) begin
      rr_window_parity++;
      return;
    end

    rr_window_frames++;
    rr_window_last = rr_header_time;
    index = rr_report_index(payload);
    if (rr_header[9:8] != FRAME_DATA || index < 0 || payload[index][23:16] != rr_window_count ||
        payload[index + 1] != rr_window_first + rr_busy_skew) begin
      rr_window_missing++;
      if (rr_window_missing <= 5)
        fail($sformatf("report runs: frame at position %0d (header %08h) without link 0's report %0d of row %0d, word %0d: %08h %08h",
                       position, rr_header, rr_window_count, rr_window_first + rr_busy_skew, index,
                       index < 0 ? 32'd0 : payload[index], index < 0 ? 32'd0 : payload[index + 1]));
    end
  endfunction

  // result buffer fill, from both pointers at either clock
  function automatic void rr_sample_fill();
    int fill;
    fill = int'(11'(dut.u_link_tx.write_ptr - dut.u_link_tx.read_ptr));
    if (rr_window_open) begin
      if (fill > rr_fill_window) rr_fill_window = fill;
    end else if (fill > rr_fill_outside) begin
      rr_fill_outside = fill;
      rr_fill_outside_time = $realtime;
    end
  endfunction

  always @(posedge dut.core_clk) if (rr_busy_test && links_go) rr_sample_fill();
  always @(posedge dut.tx_clk) if (rr_busy_test && links_go) rr_sample_fill();

  initial begin
    rr_lost_test = $value$plusargs("report_lost=%d", rr_lost_frames);
    rr_busy_test = $test$plusargs("report_busy");
    if (!$value$plusargs("report_phases=%d", rr_phases)) rr_phases = RR_PHASES;
    if (!$value$plusargs("report_lost_shift=%d", rr_shift)) rr_shift = 0;
    if (!$value$plusargs("report_busy_skew=%d", rr_busy_skew)) rr_busy_skew = 0;

    // bounds can be tightened, never eased
    if (!$value$plusargs("report_derived_ns=%f", rr_derived_cap_ns)) rr_derived_cap_ns = 1.0e9;
    if (!$value$plusargs("report_fill_bound=%d", rr_fill_bound) || rr_fill_bound > RR_FILL_FIGURE)
      rr_fill_bound = RR_FILL_FIGURE;
    if (!$value$plusargs("report_busy_ns=%f", rr_span_ns) || rr_span_ns < RR_BUSY_NS) rr_span_ns = RR_BUSY_NS;

    rr_stop_time = 1.0e18;
    if (rr_lost_test) begin
      if (rr_lost_frames < 0 || rr_phases < 1) $fatal(1, "+report_lost=%0d +report_phases=%0d", rr_lost_frames,
                                                      rr_phases);
      wait (links_go);
      rr_note($sformatf("%0d frames lost after the first one with the report, %0d placements over a block",
                        rr_lost_frames, rr_phases));
      for (int l = 0; l < 3; l++)
        while (expect_next[l] < 50 && expect_next[l] < rows_expected[l]) #1000;
      for (int i = 0; i < rr_phases; i++) begin
        rr_place(i, i * RR_BLOCK_NS / rr_phases);
        rr_wait_resumed();
      end
      rr_done = 1;
      rr_note($sformatf("%0d placements done", rr_phases));
    end

    // the stop comes from the case's own clock fault on link 0
    if (rr_busy_test) begin
      wait (clock_stops[0] > 0);
      rr_busy_stop = fault_time[0];
    end
  end

  // closing checks, called as the last result has arrived
  task automatic report_runs_summary();
    realtime derived;
    if (rr_lost_test) begin
      derived = rr_derived(rr_lost_frames);
      foreach (rr_notes[i]) rr_note(rr_notes[i]);
      rr_check(rr_done, $sformatf("%0d of %0d placements made before the run ended", rr_reported, rr_phases));
      rr_check(rr_placed == rr_phases, $sformatf("%0d of %0d placements lost exactly their %0d frames", rr_placed,
                                                 rr_phases, rr_lost_frames));
      rr_note($sformatf("%0d frames lost: worst of %0d placements, loss taken %s, report at the pins %s (derived %s), at the bridge %s (limit %s), known to the bridge %s",
                        rr_lost_frames, rr_reported, rr_us(rr_worst_loss), rr_us(rr_worst_pins), rr_us(derived),
                        rr_us(rr_worst_bridge), rr_us(report_bound_ns), rr_us(rr_worst_known)));
    end

    if (rr_busy_test) begin
      rr_check(rr_window_closed, "link 0's report cleared after it retrained");
      rr_check(rr_window_frames > 0 && rr_window_missing == 0,
               $sformatf("%0d of %0d result frames carried link 0's report", rr_window_frames - rr_window_missing,
                         rr_window_frames));
      rr_check(rr_window_last - rr_window_start >= rr_span_ns,
               $sformatf("report in every result frame for %s, at least %s asked", rr_us(rr_window_last - rr_window_start),
                         rr_us(rr_span_ns)));
      rr_check(rr_fill_window <= rr_fill_bound,
               $sformatf("result buffer held at most %0d results while the report was pending, figure %0d",
                         rr_fill_window, rr_fill_bound));
      rr_note($sformatf("report pending at the pins from %s to %s after the stop, %0d result and %0d parity frames, result buffer at most %0d with the report and %0d without (%s after the stop)",
                        rr_us(rr_window_start - rr_busy_stop), rr_us(rr_window_end - rr_busy_stop),
                        rr_window_frames, rr_window_parity, rr_fill_window, rr_fill_outside,
                        rr_us(rr_fill_outside_time - rr_busy_stop)));
    end
  endtask
`endif
