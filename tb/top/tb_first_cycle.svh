// First cycle after a reset, at the top level

  // options
  bit          first_cycle;
  int          first_cycle_shift;
  int          first_cycle_skew;

  // link probes, shared with the bridges
  int          probe_mode[3];
  int          probe_resets[3];
  bit          probe_started[3];
  logic [31:0] probe_header[3];
  logic [31:0] probe_first_lost[3];
  bit          clock_hold[3];
  int          probes_placed[3][2];
  int          probes_run[3][2];
  bit          soft_reset_due[3];

  // link internals, read by the bridges as well
  logic [2:0]           link_rx_clk;
  logic [2:0]           link_rx_arst;
  logic [2:0]           link_rx_rst;
  logic [2:0][7:0][3:0] link_rx_nib;
  logic [2:0][6:0]      link_release_count;
  logic [2:0][31:0]     link_seq_start;
  logic [2:0][1:0]      link_rx_state;
  logic [2:0][9:0]      link_pub_ptr;

  // core and transmit resets placed by the testbench
  int          domain_link;
  int          dispatch_runs;
  int          dispatch_placed;
  int          framer_runs;
  int          framer_placed;
  bit          dispatch_armed;
  bit          framer_armed;
  bit          restore_check[3];
  realtime     domain_reset_time;
  logic [31:0] waiting_result;
  logic [31:0] last_written;
  logic [2:0]  dispatch_watch;
  bit          framer_watch;

  localparam logic [1:0] RX_ALIGN_STATE = 2'd0;

  function automatic string edge_name(input int mode);
    return mode == 1 ? "first edge" : "edge before";
  endfunction

  // called by a bridge at a soft reset of its link; odd resets take the edge before
  function automatic int probe_arm(input int link);
    soft_reset_due[link] = 1;
    if (!first_cycle) return 0;
    probe_mode[link] = probe_resets[link] % 2 == 0 ? 1 : 2;
    probe_resets[link]++;
    probe_started[link] = 0;
    $display("[%0.3f us] first cycle: link %0d probe armed for the %s", $realtime / 1000.0, link,
             edge_name(probe_mode[link]));
    return 1;
  endfunction

  function automatic int bridge_resends(input int link);
    case (link)
      0: return int'(u_bridge0.resends);
      1: return int'(u_bridge1.resends);
      default: return int'(u_bridge2.resends);
    endcase
  endfunction

`ifndef NO_INCLUDES
  // The netlist testbench (built with NO_INCLUDES) has none of these nets.
  assign link_rx_clk        = dut.rx_clk;
  assign link_rx_nib        = dut.rx_nib;
  assign link_rx_arst       = {dut.u_link_rx2.rx_arst, dut.u_link_rx1.rx_arst, dut.u_link_rx0.rx_arst};
  assign link_rx_rst        = {dut.u_link_rx2.rx_rst, dut.u_link_rx1.rx_rst, dut.u_link_rx0.rx_rst};
  assign link_release_count = {dut.u_link_rx2.release_count, dut.u_link_rx1.release_count,
                               dut.u_link_rx0.release_count};
  assign link_seq_start     = {dut.u_link_rx2.seq_start, dut.u_link_rx1.seq_start, dut.u_link_rx0.seq_start};
  assign link_rx_state      = {dut.u_link_rx2.rx_state, dut.u_link_rx1.rx_state, dut.u_link_rx0.rx_state};
  assign link_pub_ptr       = {dut.u_link_rx2.pub_ptr, dut.u_link_rx1.pub_ptr, dut.u_link_rx0.pub_ptr};

  // Each link probe: find the release edge and the edge that sampled the probe
  // header, then watch the receiver until the bridge replays after its report.
  for (genvar l = 0; l < 3; l++) begin : g_link_probe
    longint     edges = 0;
    longint     release_edge = -1;
    longint     header_edge = -1;
    logic       header_in_reset;
    logic       rst_last = 1'b1;
    bit         watching = 0;
    int         resends_start;
    logic [9:0] pub_start;
    int         mode;

    always @(posedge link_rx_clk[l]) begin
      logic [31:0] sampled;
      edges++;
      for (int p = 0; p < 8; p++)
        for (int b = 0; b < 4; b++) sampled[8*b + p] = link_rx_nib[l][p][b];

      // the value of rx_rst read at an edge is the one that the edge samples
      if (probe_mode[l] != 0) begin
        if (rst_last && !link_rx_rst[l] && release_edge < 0 && probe_started[l]) release_edge = edges;
        if (probe_started[l] && header_edge < 0 && sampled == probe_header[l]) begin
          header_edge     = edges;
          header_in_reset = link_rx_rst[l];
        end

        // judge the placement once both edges are known
        if (header_edge >= 0 && release_edge >= 0) begin
          mode = probe_mode[l];
          probes_run[l][mode-1]++;
          if (header_edge - release_edge == (mode == 1 ? 0 : -1) && header_in_reset == (mode == 2)) begin
            passed++;
            probes_placed[l][mode-1]++;
            $display("[%0.3f us] first cycle: link %0d data frame header (%08h) sampled on the %s, edge %0d, release edge %0d",
                     $realtime / 1000.0, l, probe_header[l], edge_name(mode), header_edge, release_edge);
          end else begin
            fail($sformatf("link %0d: probe for the %s sampled on edge %0d, release edge %0d, rx_rst %0b",
                           l, edge_name(mode), header_edge, release_edge, header_in_reset));
          end
          probe_mode[l]  = 0;
          watching       = 1;
          resends_start  = bridge_resends(l);
          pub_start      = link_pub_ptr[l];
          release_edge   = -1;
          header_edge    = -1;
        end
      end
      rst_last = link_rx_rst[l];

      // the frame must not be taken, and the link stays down until the bridge trains it
      if (watching) begin
        if (bridge_resends(l) != resends_start) begin
          watching = 0;
          passed++;
          $display("[%0.3f us] first cycle: link %0d stayed unframed and published nothing until its replay",
                   $realtime / 1000.0, l);
        end else if (link_rx_state[l] != RX_ALIGN_STATE || link_pub_ptr[l] != pub_start ||
                     dut.link_up[l]) begin
          watching = 0;
          fail($sformatf("link %0d: receiver left alignment (state %0d, publish pointer %0d to %0d, up %0b) before the bridge trained it",
                         l, link_rx_state[l], pub_start, link_pub_ptr[l], dut.link_up[l]));
        end
      end
    end

    // A link reset reports the first row not dispatched, which the receiver
    // restarts from. After a core or transmit reset it is the row after the
    // link's last result in a committed block at the pins: results that the
    // bridge received from a block cut by training are replayed.
    initial forever begin
      logic [31:0] expected;
      @(loss_count[l]);
      if (!first_cycle || loss_count[l] < 0) continue;
      if (restore_check[l]) begin
        restore_check[l] = 0;
        expected = 32'(pins_committed[l] + first_cycle_skew);
        if (loss_first[l] == expected) passed++;
        else fail($sformatf("link %0d: first lost row %0d after a domain reset, expected %0d, the row after the last result in a committed block (%0d results received)",
                            l, loss_first[l], expected, expect_next[l]));
        $display("[%0.3f us] first cycle: link %0d report after the domain reset names row %0d, the last committed block ends before row %0d, %0d results received",
                 $realtime / 1000.0, l, loss_first[l], pins_committed[l], expect_next[l]);
      end else if (probe_first_lost[l] != '1) begin
        expected = probe_first_lost[l] + 32'(first_cycle_skew);
        probe_first_lost[l] = '1;
        if (loss_first[l] == expected) passed++;
        else fail($sformatf("link %0d: first lost row %0d after the soft reset, the first row not dispatched was %0d",
                            l, loss_first[l], expected));
        $display("[%0.3f us] first cycle: link %0d report after its soft reset names row %0d", $realtime / 1000.0,
                 l, loss_first[l]);
      end
    end
  end

  // every loss must have a cause that the case made
  always @(posedge dut.core_clk)
    if (first_cycle)
      for (int l = 0; l < 3; l++)
        if (dut.link_loss[l]) begin
          if (dut.loss_cause[l] == 4'd7 && soft_reset_due[l]) begin
            soft_reset_due[l] = 0;
            probe_first_lost[l] = dut.restart_seq[l];
          end
          else if (!(dut.loss_cause[l] == 4'd8 && $realtime - domain_reset_time < 20000.0))
            fail($sformatf("link %0d: loss with cause %0d, which no reset of this case explains", l,
                           dut.loss_cause[l]));
        end

  // results written into the result buffer
  always @(posedge dut.core_clk)
    if (dut.res_we && !dut.res_full) last_written = dut.res_word;

  // A row at the dispatcher in the last core cycle of the reset and the first
  // one after it must not be taken, and must leave with its buffer.
  bit         dispatch_seen_reset;
  logic [2:0] dispatch_before;

  always @(posedge dut.core_clk) begin
    logic [2:0] placed;
    if (dispatch_armed) begin
      if (dut.core_rst) begin
        dispatch_seen_reset = 1;
        for (int l = 0; l < 3; l++) dispatch_before[l] = dut.head_valid[l] && dut.head_flags[l][0];
        if (dut.head_pop != '0) fail("the dispatcher took a unit during the core reset");
      end else if (dispatch_seen_reset) begin
        dispatch_armed = 0;
        dispatch_seen_reset = 0;
        dispatch_runs++;
        for (int l = 0; l < 3; l++) placed[l] = dut.head_valid[l] && dut.head_flags[l][0];
        for (int l = 0; l < 3; l++)
          $display("[%0.3f us] first cycle: link %0d at the dispatcher on the first core edge after the reset: %0s (head %016h, %0d units), on the edge before: %0s",
                   $realtime / 1000.0, l, placed[l] ? "row header" : !dut.head_valid[l] ? "nothing" :
                   "a row's later unit", dut.head_data[l], dut.head_avail[l], dispatch_before[l] ? "row header" : "no row header");
        if (placed != '0) begin
          dispatch_placed++;
          dispatch_watch = dut.head_valid;
          if (dut.head_pop != '0) fail("the dispatcher took a unit on the first core edge after the reset");
          else passed++;
        end else begin
          $display("[%0.3f us] first cycle: no row header at the dispatcher after the core reset, attempt not placed",
                   $realtime / 1000.0);
        end
      end
    end else begin
      for (int l = 0; l < 3; l++)
        if (dispatch_watch[l]) begin
          if (!dut.head_valid[l]) begin
            dispatch_watch[l] = 0;
            passed++;
            $display("[%0.3f us] first cycle: link %0d buffer emptied, its head untaken", $realtime / 1000.0, l);
          end else if (dut.head_pop[l]) begin
            dispatch_watch[l] = 0;
            fail($sformatf("link %0d: the dispatcher took a unit that was at its input after the core reset", l));
          end
        end
    end
  end

  // A result in the result buffer on the last transmit edge of the reset and
  // the first one after it must never be sent; the flush discards it.
  bit   framer_seen_reset;
  logic framer_before_ready;
  logic framer_before_pop;
  realtime framer_release_time;

  always @(posedge dut.tx_clk) begin
    if (framer_armed) begin
      if (dut.u_link_tx.tx_sync_rst) begin
        framer_seen_reset   = 1;
        framer_before_ready = dut.u_link_tx.one_ready;
        framer_before_pop   = dut.u_link_tx.pop;
      end else if (framer_seen_reset) begin
        framer_armed = 0;
        framer_seen_reset = 0;
        framer_runs++;
        if (dut.u_link_tx.one_ready) begin
          framer_placed++;
          framer_watch = 1;
          framer_release_time = $realtime;
          $display("[%0.3f us] first cycle: result %08h waits in the result buffer on the first transmit edge after the reset (fill %0d), and on the edge before: %0b",
                   $realtime / 1000.0, waiting_result, dut.u_link_tx.read_fill, framer_before_ready);
          if (dut.u_link_tx.pop || framer_before_pop) fail("the framer read a result at the end of the transmit reset");
          else passed++;
        end else begin
          $display("[%0.3f us] first cycle: the result buffer was empty after the transmit reset, attempt not placed",
                   $realtime / 1000.0);
        end
      end
    end else if (framer_watch) begin
      if (dut.u_link_tx.flush_load) begin
        framer_watch = 0;
        passed++;
        $display("[%0.3f us] first cycle: the flush discarded the waiting results unsent", $realtime / 1000.0);
      end else if (dut.u_link_tx.pop) begin
        framer_watch = 0;
        fail("the framer sent a result that waited through the transmit reset");
      end else if ($realtime - framer_release_time > 20000.0) begin
        framer_watch = 0;
        fail("no flush within 20 us of the transmit reset");
      end
    end
  end
`endif

  // Write RESET (core or transmit). For the core every bridge stops its clock
  // just before the word completes and restarts it after the reset, so that the
  // ingest buffers are not emptied before the core comes out of reset. For the transmit
  // domain the last SCK edge waits until a result has just arrived in an idle
  // frame, where it will wait for the next header.
  task automatic timed_reset_write(input int domain, input int link);
    int          frames_seen, idle_frames, late_results;
    logic [31:0] data;
    logic [31:0] status;
    realtime     give_up;
    data = 32'h1 << domain;
    qspi_acquire();
    qspi_header(8'h02, 24'h000001);
    for (int i = 7; i >= 1; i--) qspi_nibble_out(data[4*i +: 4]);
    host_io = data[3:0];
    #40;
    if (domain == 0) begin
      for (int l = 0; l < 3; l++) clock_hold[l] = 1;
    end else begin
      // The reset reaches the framer about 0.17 us after the SCK edge, and a
      // result seen in word 1 or 2 of an idle frame waits 0.22 us for the next header.
      give_up = $realtime + 200000.0;
      frames_seen = 0;
      idle_frames = 0;
      late_results = 0;
`ifndef NO_INCLUDES
      forever begin
        @(posedge dut.tx_clk);
        if (dut.u_link_tx.word_index == 0) begin
          frames_seen++;
          if (dut.u_link_tx.type_next == FRAME_IDLE) idle_frames++;
        end
        if (dut.u_link_tx.one_ready && dut.u_link_tx.frame_type == FRAME_IDLE) begin
          if (dut.u_link_tx.word_index inside {[1:2]}) break;
          if (dut.u_link_tx.word_index == 3) late_results++;
        end
        if ($realtime > give_up) break;

        // Results arrive at a nearly fixed phase of the result frame, because
        // every link runs within 200 ppm of the transmit clock, so hold every
        // forwarded clock for 27 ns after four frames without a hit.
        if (dut.u_link_tx.word_index == 0 && frames_seen % 4 == 0) begin
          for (int l = 0; l < 3; l++) clock_hold[l] = 1;
          #27;
          for (int l = 0; l < 3; l++) clock_hold[l] = 0;
        end
      end
`endif
      $display("[%0.3f us] first cycle: %0d result frames, %0d idle, %0d results seen one word too late in an idle frame",
               $realtime / 1000.0, frames_seen, idle_frames, late_results);
      waiting_result = last_written;
    end
    for (int l = 0; l < 3; l++) restore_check[l] = 1;
    domain_reset_time = $realtime;
    if (domain == 0) dispatch_armed = 1;
    else framer_armed = 1;
    $display("[%0.3f us] first cycle: %0s reset word completes%0s", $realtime / 1000.0,
             domain == 0 ? "core" : "transmit", domain == 0 ? ", link clocks held" : "");
    qspi_sck = 1;
    #40 qspi_sck = 0;
    qspi_end();

    // restart the held clock 0.15 us after the reset, well inside the clock monitor's 1 us
`ifndef NO_INCLUDES
    if (domain == 0) begin
      give_up = $realtime + 2000.0;
      while (!dut.core_rst && $realtime < give_up) #1;
      while (dut.core_rst && $realtime < give_up) #1;
      #150;
      clock_hold[link] = 0;
      for (int l = 0; l < 3; l++) clock_hold[l] = 0;
      $display("[%0.3f us] first cycle: link clocks restarted", $realtime / 1000.0);
    end
`endif
    for (int l = 0; l < 3; l++) clock_hold[l] = 0;

    // keep the port until the domains are out of reset
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
    $display("[%0.3f us] first cycle: %s reset over", $realtime / 1000.0, domain == 0 ? "core" : "transmit");
  endtask

  // called by a bridge at a core or transmit reset of its stream
  int domain_requests[$];

  function automatic bit first_cycle_domain_reset(input int domain, input int link);
    if (!first_cycle || domain > 1) return 0;
    domain_requests.push_back(4 * domain + link);
    return 1;
  endfunction

  initial forever begin
    int request;
    wait (domain_requests.size() > 0);
    request = domain_requests[0];
    domain_link = request % 4;
    timed_reset_write(request / 4, request % 4);
    void'(domain_requests.pop_front());
  end

  initial begin
    first_cycle = $test$plusargs("first_cycle");
    if (!$value$plusargs("first_cycle_shift=%d", first_cycle_shift)) first_cycle_shift = 0;
    if (!$value$plusargs("first_cycle_skew=%d", first_cycle_skew)) first_cycle_skew = 0;
    domain_link = -1;
    domain_reset_time = -1.0e9;
    for (int l = 0; l < 3; l++) begin
      probe_mode[l] = 0;
      probe_resets[l] = 0;
      probe_started[l] = 0;
      probe_first_lost[l] = '1;
      clock_hold[l] = 0;
      soft_reset_due[l] = 0;
      restore_check[l] = 0;
    end
  end

  // Every probe that the case asks for must have run and been placed.
  task automatic first_cycle_summary();
    if (!first_cycle) return;
    for (int l = 0; l < 3; l++)
      for (int mode = 1; mode <= 2; mode++) begin
        $display("first cycle: link %0d soft reset, header on the %s: %0d placed of %0d",
                 l, edge_name(mode), probes_placed[l][mode-1], probes_run[l][mode-1]);
        if (probes_placed[l][mode-1] == 0) fail($sformatf("link %0d: no probe placed on the %s", l, edge_name(mode)));
      end
    $display("first cycle: core reset, row at the dispatcher on the first edge: %0d placed of %0d",
             dispatch_placed, dispatch_runs);
    $display("first cycle: transmit reset, result at the framer on the first edge: %0d placed of %0d",
             framer_placed, framer_runs);
    if (dispatch_placed == 0) fail("no core reset placed a row at the dispatcher");
    if (framer_placed == 0) fail("no transmit reset placed a result at the framer");
    if (dispatch_watch || framer_watch) fail("a first-cycle row or result was still being watched at the end");
    for (int l = 0; l < 3; l++)
      if (probe_mode[l] != 0) fail($sformatf("link %0d: a probe was armed and never placed", l));
  endtask
