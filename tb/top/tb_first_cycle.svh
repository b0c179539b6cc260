// First cycle after a reset, at the top level

  // options
  bit          first_cycle;
  bit          first_cycle_probes;
  int          first_cycle_shift;
  int          first_cycle_skew;
  int          probe_lock_count;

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
  bit          probe_core[3];
  int          core_probes[3];
  int          core_placed[3][2];
  int          core_run[3][2];

  // link internals, read by the bridges as well
  logic [2:0]           link_rx_clk;
  logic [2:0]           link_rx_arst;
  logic [2:0]           link_rx_rst;
  logic [2:0][7:0][3:0] link_rx_nib;
  logic [2:0][6:0]      link_release_count;
  logic [2:0][31:0]     link_seq_start;
  logic [2:0][1:0]      link_rx_state;
  logic [2:0][9:0]      link_pub_ptr;
  logic [2:0]           link_release_near;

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
    probe_core[link] = 0;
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
  // The receiver copies the dispatcher's restart number a core cycle late,
  // and after a core reset the restore can land a cycle before the release
  assign link_seq_start     = dut.restart_seq;
  assign link_rx_state      = {dut.u_link_rx2.rx_state, dut.u_link_rx1.rx_state, dut.u_link_rx0.rx_state};
  assign link_pub_ptr       = {dut.u_link_rx2.pub_ptr, dut.u_link_rx1.pub_ptr, dut.u_link_rx0.pub_ptr};

  // After a core reset the receiver also waits for the core and for the
  // numbers that the transmit domain restores
  for (genvar l = 0; l < 3; l++) begin : g_release_near
    assign link_release_near[l] = link_release_count[l] >= 7'd56 && !dut.core_rst && dut.seq_ready;
  end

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
          if (probe_core[l]) core_run[l][mode-1]++;
          else probes_run[l][mode-1]++;
          if (header_edge - release_edge == (mode == 1 ? 0 : -1) && header_in_reset == (mode == 2)) begin
            passed++;
            if (probe_core[l]) core_placed[l][mode-1]++;
            else probes_placed[l][mode-1]++;
            $display("[%0.3f us] first cycle: link %0d data frame header (%08h) sampled on the %s after its %s, edge %0d, release edge %0d",
                     $realtime / 1000.0, l, probe_header[l], edge_name(mode),
                     probe_core[l] ? "core reset" : "soft reset", header_edge, release_edge);
          end else if (probe_core[l]) begin
            fail($sformatf("link %0d: core reset probe for the %s sampled on edge %0d, release edge %0d, rx_rst %0b",
                           l, edge_name(mode), header_edge, release_edge, header_in_reset));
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

  // Core and transmit resets with probes (+first_cycle_probes)
  localparam int          PROBE_LOCK_COUNT           = 6;
  localparam int          PROBE_LOCK_TRAINING        = 64;
  localparam logic [31:0] PROBE_LOCK_TRAINING_HEADER = {22'd0, FRAME_TRAINING, FRAME_SYNC};

  bit          probe_lock_armed;
  bit          probe_lock_fired;
  bit          probe_lock_stopped;
  bit          probe_lock_seen_reset;
  int          probe_lock_first_edges;
  realtime     probe_lock_shift_ns;
  int          probe_lock_runs;
  int          probe_lock_placed;
  int          probe_lock_restarts_good;

  // result link pins after the restart
  int          probe_lock_pin_state;
  realtime     probe_lock_pin_edge;
  int          probe_lock_pin_bytes;
  int          probe_lock_pin_index;
  logic [31:0] probe_lock_pin_word;
  int          probe_lock_zero_words;
  int          probe_lock_other_words;
  int          probe_lock_training_seen;

  // RESET[0] with a probe frame on the requesting link at the end of its
  // receiver's reset, which follows the core's restore of its numbers
  task automatic core_reset_probe(input int link);
    logic [31:0] status;
    probe_mode[link] = core_probes[link] % 2 == 0 ? 1 : 2;
    core_probes[link]++;
    probe_started[link] = 0;
    probe_core[link] = 1;
    for (int l = 0; l < 3; l++) restore_check[l] = 1;
    domain_reset_time = $realtime;
    $display("[%0.3f us] first cycle: core reset, link %0d probe armed for the %s of its receiver", $realtime / 1000.0,
             link, edge_name(probe_mode[link]));
    qspi_write(24'h000001, 32'h1);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
    $display("[%0.3f us] first cycle: core reset over", $realtime / 1000.0);
  endtask

`ifndef NO_INCLUDES
  // RESET[1], and a lock loss of PLL 1 whose stop of the transmit edge clock
  // comes right after the framer's first edge out of that reset.
  //
  // The transmit stretcher holds the reset until a register edge H, and the
  // framer's first edge out of reset is 36 ns after H when H is a reference
  // edge (two synchronizer edges at 4 and 12 ns, the framer's two at 20 and
  // 28 ns). A drop 1 ns after reference edge E stops the edge clock on the
  // fourth reference edge, E + 160 ns, whose last transmit edge is 4 ns
  // earlier. The drop therefore goes 1 ns after the register edge at which
  // the stretcher's count reads 6 (H - 120 ns), when that edge is a
  // reference edge. When it is not, the next attempt starts its RESET word
  // 20 ns later, which moves H by one register cycle.
  task automatic probe_lock_reset(input int link);
    logic [31:0] data, status;
    data = 32'h2;
    for (int l = 0; l < 3; l++) restore_check[l] = 1;
    qspi_acquire();
    @(posedge clk_ref_25);
    #(5.0 + probe_lock_shift_ns);
    domain_reset_time = $realtime;
    probe_lock_fired = 0;
    probe_lock_stopped = 0;
    probe_lock_seen_reset = 0;
    probe_lock_first_edges = 0;
    probe_lock_armed = 1;
    probe_lock_runs++;
    $display("[%0.3f us] first cycle: transmit reset %0d with a PLL 1 lock probe, RESET word started %0.0f ns after a reference edge",
             $realtime / 1000.0, probe_lock_runs, 5.0 + probe_lock_shift_ns);
    qspi_header(8'h02, 24'h000001);
    for (int i = 7; i >= 0; i--) qspi_nibble_out(data[4*i +: 4]);
    qspi_end();
    wait (!probe_lock_armed);

    // wait for the lock to return and for the first data frame after the
    // training, so that the next reset does not cut the restart under test
    if (probe_lock_fired) begin
      realtime give_up;
      wait (probe_lock_stopped);
      wait (dut.u_reset.tx_lock_ok);
      give_up = $realtime + 200000.0;
      while (probe_lock_pin_state != 0 && $realtime < give_up) #1000;
      if (probe_lock_pin_state != 0) fail("no data frame within 200 us of the relock of PLL 1");
    end
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] !== 2'b00);
    $display("[%0.3f us] first cycle: transmit reset %0d over", $realtime / 1000.0, probe_lock_runs);
  endtask

  always @(posedge dut.reg_clk)
    if (probe_lock_armed && dut.u_reset.u_tx_soft.hold && int'(dut.u_reset.u_tx_soft.count) == probe_lock_count) begin
      realtime phase;
      probe_lock_armed = 0;
      phase = $realtime - 20.0 - 40.0 * $floor(($realtime - 20.0) / 40.0);
      if (phase > 0.5 && phase < 39.5) begin
        probe_lock_shift_ns = probe_lock_shift_ns == 0.0 ? 20.0 : 0.0;
        $display("[%0.3f us] first cycle: the transmit reset ends %0.0f ns off a reference edge, lock probe not placed, the next RESET word starts %0.0f ns later",
                 $realtime / 1000.0, phase, probe_lock_shift_ns);
      end else begin
        probe_lock_fired = 1;
        #1.0;
        $display("[%0.3f us] first cycle: PLL 1 lock dropped, the transmit reset ends in %0d register cycles",
                 $realtime / 1000.0, probe_lock_count);
        dut.u_io.u_pll_tx.sim_unlock = 1'b1;
        #1000.0;
        dut.u_io.u_pll_tx.sim_unlock = 1'b0;
      end
    end

  // count the framer's edges out of reset until the edge clock stops
  always @(posedge dut.tx_clk)
    if (probe_lock_fired && !probe_lock_stopped) begin
      if (dut.u_link_tx.tx_sync_rst) probe_lock_seen_reset = 1;
      else if (probe_lock_seen_reset) probe_lock_first_edges++;
    end

  always @(posedge dut.tx_eclk_stop)
    if (probe_lock_fired && !probe_lock_stopped) begin
      probe_lock_stopped = 1;
      probe_lock_pin_state = 1;
      probe_lock_pin_edge = $realtime;
      probe_lock_zero_words = 0;
      probe_lock_other_words = 0;
      probe_lock_training_seen = 0;
      if (probe_lock_seen_reset && probe_lock_first_edges == 1) begin
        probe_lock_placed++;
        passed++;
        $display("[%0.3f us] first cycle: the transmit edge clock stopped after the framer's first edge out of reset",
                 $realtime / 1000.0);
      end else begin
        fail($sformatf("the lock loss stopped the transmit edge clock after %0d edges out of reset (reset seen %0b), wanted 1",
                       probe_lock_first_edges, probe_lock_seen_reset));
      end
    end

  // After the restart the pins carry zero words up to the first training
  // header, then the training frames, then a data frame that carries every
  // link's loss bit. Edges of the output cells' reset carry no byte.
  always @(tx_ck)
    if (probe_lock_pin_state != 0 && !dut.tx_ddr_rst) begin
      if (probe_lock_pin_state == 1 && $realtime - probe_lock_pin_edge > 100.0) begin
        probe_lock_pin_state = 2;
        probe_lock_pin_bytes = 0;
      end
      probe_lock_pin_edge = $realtime;
      #1.0;
      if (probe_lock_pin_state >= 2) begin
        probe_lock_pin_word[8*probe_lock_pin_bytes +: 8] = tx_d;
        probe_lock_pin_bytes++;
        if (probe_lock_pin_bytes == 4) begin
          probe_lock_pin_bytes = 0;
          probe_lock_pin_take(probe_lock_pin_word);
        end
      end
    end

  task automatic probe_lock_pin_take(input logic [31:0] word);
    int expected;
    if (probe_lock_pin_state == 2) begin
      if (word[9:0] == PROBE_LOCK_TRAINING_HEADER[9:0] && word[31:19] == '0) begin
        probe_lock_pin_state = 3;
        probe_lock_pin_index = 0;
      end else if (word == '0) begin
        probe_lock_zero_words++;
        return;
      end else begin
        probe_lock_other_words++;
        return;
      end
    end
    if (probe_lock_pin_index == 0) begin
      if (word[9:8] == FRAME_TRAINING) begin
        probe_lock_training_seen++;
      end else begin
        probe_lock_pin_state = 0;
        expected = PROBE_LOCK_TRAINING + first_cycle_skew;
        $display("[%0.3f us] first cycle: after the restart %0d zero words, %0d other words, %0d training frames, then header %08h",
                 $realtime / 1000.0, probe_lock_zero_words, probe_lock_other_words, probe_lock_training_seen, word);
        if (probe_lock_other_words == 0 && probe_lock_training_seen == expected && word[9:8] == FRAME_DATA &&
            word[18:16] == 3'b111) begin
          probe_lock_restarts_good++;
          passed++;
        end else begin
          fail($sformatf("after the lock loss: %0d other words before the training, %0d training frames (expected %0d), then header %08h",
                         probe_lock_other_words, probe_lock_training_seen, expected, word));
        end
      end
    end
    probe_lock_pin_index = (probe_lock_pin_index + 1) % FRAME_WORDS;
  endtask
`endif

  initial forever begin
    int request;
    wait (domain_requests.size() > 0);
    request = domain_requests[0];
    domain_link = request % 4;
    if (!first_cycle_probes) timed_reset_write(request / 4, request % 4);
    else if (request / 4 == 0) core_reset_probe(request % 4);
`ifndef NO_INCLUDES
    else probe_lock_reset(request % 4);
`endif
    void'(domain_requests.pop_front());
  end

  initial begin
    first_cycle = $test$plusargs("first_cycle");
    first_cycle_probes = $test$plusargs("first_cycle_probes");
    if (!$value$plusargs("first_cycle_lock_count=%d", probe_lock_count)) probe_lock_count = PROBE_LOCK_COUNT;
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
      probe_core[l] = 0;
      core_probes[l] = 0;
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
    if (first_cycle_probes) begin
      for (int l = 0; l < 3; l++)
        if (core_probes[l] != 0)
          for (int mode = 1; mode <= 2; mode++) begin
            $display("first cycle: link %0d core reset, header on the %s: %0d placed of %0d",
                     l, edge_name(mode), core_placed[l][mode-1], core_run[l][mode-1]);
            if (core_placed[l][mode-1] == 0)
              fail($sformatf("link %0d: no core reset probe placed on the %s", l, edge_name(mode)));
          end
      if (core_probes[0] + core_probes[1] + core_probes[2] == 0) fail("no core reset probe was asked for");
      $display("first cycle: PLL 1 lock loss on the first transmit edge after RESET[1]: %0d placed of %0d, %0d clean restarts",
               probe_lock_placed, probe_lock_runs, probe_lock_restarts_good);
      if (probe_lock_placed == 0) fail("no PLL 1 lock loss placed on the first transmit edge after RESET[1]");
      else if (probe_lock_restarts_good != probe_lock_placed)
        fail($sformatf("%0d clean restarts of the result link after %0d placed lock losses", probe_lock_restarts_good,
                       probe_lock_placed));
    end else begin
      $display("first cycle: core reset, row at the dispatcher on the first edge: %0d placed of %0d",
               dispatch_placed, dispatch_runs);
      $display("first cycle: transmit reset, result at the framer on the first edge: %0d placed of %0d",
               framer_placed, framer_runs);
      if (dispatch_placed == 0) fail("no core reset placed a row at the dispatcher");
      if (framer_placed == 0) fail("no transmit reset placed a result at the framer");
    end
    if (dispatch_watch || framer_watch) fail("a first-cycle row or result was still being watched at the end");
    for (int l = 0; l < 3; l++)
      if (probe_mode[l] != 0) fail($sformatf("link %0d: a probe was armed and never placed", l));
  endtask
