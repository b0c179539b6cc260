// Training headers, interrupts and counts across resets

`ifdef NO_INCLUDES
  initial begin
    string kind;
    if ($value$plusargs("reset_counts=%s", kind)) $fatal(1, "+reset_counts needs the RTL testbench");
  end
`else
  localparam realtime     RC_FRAME_NS      = 240.0;
  localparam realtime     RC_LAG_NS        = 500.0;
  localparam realtime     RC_LIMIT_NS      = 400000.0;
  localparam realtime     RC_TX_RESET_NS   = 3000.0;
  localparam realtime     RC_LOCK_DROP_NS  = 1000.0;
  localparam realtime     RC_IRQ_WAIT_NS   = 20000.0;
  localparam realtime     RC_STOP_NS       = 3000.0;
  localparam realtime     RC_REPORT_NS     = 10000.0;
  localparam realtime     RC_FIRST_LAND_NS = 200.0;
  localparam realtime     RC_LAST_LAND_NS  = 1700.0;
  localparam realtime     RC_PLACE_NS      = 100.0;
  localparam realtime     RC_SETTLE_NS     = 5000.0;
  localparam int          RC_RESULTS       = 40;
  localparam int          RC_ROUNDS        = 16;
  localparam int          RC_ROUND_ROWS    = 60;
  localparam int          RC_LONG_RUN      = 64;
  localparam int          RC_SHORT_RUN     = 4;
  localparam logic [23:0] RC_RESET         = 24'h000001;
  localparam logic [23:0] RC_PORT_STATUS   = 24'h000002;
  localparam logic [23:0] RC_IRQ_ENABLE    = 24'h000003;
  localparam logic [23:0] RC_PARITY_INJECT = 24'h000104;
  localparam logic [23:0] RC_ERROR_ROWS    = 24'h000113;
  localparam logic [23:0] RC_LOSSES        = 24'h000117;
  localparam logic [23:0] RC_RANGE_511     = 24'h030000 + 24'd511;

  // PARITY_INJECT: bit 5 of the next result buffer word (RAM code 3)
  localparam logic [31:0] RC_RESULT_INJECT = 32'h0000_0305;

  string       rc_kind = "";

  function automatic void rc_note(input string text);
    $display("[%0.3f us] reset counts: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void rc_check(input bit ok, input string what);
    if (ok) begin
      passed++;
      rc_note({"ok, ", what});
    end else fail({"reset counts: ", what});
  endfunction

  // register access while this test holds the port

  task automatic rc_read(input logic [23:0] address, output logic [31:0] data);
    qspi_header(8'h0B, address);
    host_io_oe = 0;
    for (int i = 0; i < 8; i++) begin
      #40 qspi_sck = 1;
      #40 qspi_sck = 0;
    end
    for (int i = 7; i >= 0; i--) begin
      #40 qspi_sck = 1;
      #40 data[4*i +: 4] = qspi_io;
      qspi_sck = 0;
    end
    qspi_end();
  endtask

  // Stop a write before the rising SCK edge of its last nibble, so that the
  // word can take effect at a chosen time
  task automatic rc_write_arm(input logic [23:0] address, input logic [31:0] data);
    qspi_header(8'h02, address);
    for (int i = 7; i > 0; i--) qspi_nibble_out(data[4*i +: 4]);
    host_io = data[3:0];
  endtask

  task automatic rc_write_fire();
    #40 qspi_sck = 1;
    #40 qspi_sck = 0;
    qspi_end();
  endtask

  task automatic rc_write(input logic [23:0] address, input logic [31:0] data);
    rc_write_arm(address, data);
    rc_write_fire();
  endtask

  // wait until both PLLs are locked and no domain is in reset
  task automatic rc_port_ready();
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + RC_LIMIT_NS;
    do begin
      #1000;
      rc_read(RC_PORT_STATUS, status);
    end while (status[3:0] !== 4'b0011 && $realtime < give_up);
    if (status[3:0] !== 4'b0011) fail($sformatf("reset counts: PORT_STATUS reads %08h after %0.0f us", status,
                                                RC_LIMIT_NS / 1000.0));
  endtask

  function automatic int rc_held(input int link);
    return highest_sent[link] - int'(bridge_freed[link]) + 1;
  endfunction

  // result link at the pins, framed on every good training frame whatever
  // its header, and the pending reports that its headers must show

  bit          rc_monitor = 0;
  logic [7:0]  rc_window[120];
  realtime     rc_times[120];
  int          rc_head = 0;
  longint      rc_bytes = 0;
  bit          rc_aligned = 0;
  int          rc_fill = 0;
  logic [31:0] rc_last_header = '0;
  realtime     rc_loss_header_time = 0.0;

  realtime     rc_pending_time[$];
  logic [2:0]  rc_pending_value[$];

  // training runs
  string       rc_event = "RESET_N";
  int          rc_event_frames = 0;
  bit          rc_in_run = 0;
  int          rc_runs = 0;
  string       rc_run_event;
  realtime     rc_run_start;
  int          rc_run_expect;
  int          rc_run_frames;
  logic [2:0]  rc_run_loss;
  logic [2:0]  rc_run_last;
  int          rc_run_judged;
  int          rc_run_pending;
  int          rc_run_wrong;
  realtime     rc_run_wrong_time;
  logic [2:0]  rc_run_wrong_bits;
  logic [2:0]  rc_run_wrong_pending;
  longint      rc_other_judged = 0;
  longint      rc_other_wrong = 0;
  longint      rc_unjudged = 0;

  // rows that a bridge following rule 7 would drop
  int          rc_held_low[3];
  int          rc_held_top[3];
  bit          rc_drop_armed[3];
  int          rc_dropped = 0;
  int          rc_dropped_needed = 0;

  always @(dut.loss_pending)
    if (rc_monitor) begin
      rc_pending_time.push_back($realtime);
      rc_pending_value.push_back(dut.loss_pending);
    end

  always @(tx_ck)
    if (rc_monitor) begin
      #1.0;
      rc_take_byte(tx_d);
    end

  function automatic logic [7:0] rc_byte(input int index);
    return rc_window[(rc_head + index) % 120];
  endfunction

  function automatic void rc_words(output logic [31:0] words[30]);
    for (int i = 0; i < 30; i++)
      words[i] = {rc_byte(4*i+3), rc_byte(4*i+2), rc_byte(4*i+1), rc_byte(4*i)};
  endfunction

  // a good training frame ends at this byte, with any header state
  function automatic bit rc_training_window();
    logic [7:0]  type_byte;
    logic [31:0] words[30];
    type_byte = rc_byte(1);
    if (rc_byte(0) != FRAME_SYNC || type_byte[1:0] != FRAME_TRAINING) return 0;
    if (rc_byte(4) != 8'hFF || rc_byte(5) != 8'h00 || rc_byte(112) != 8'hFF) return 0;
    rc_words(words);
    for (int i = 1; i < 29; i++) if (words[i] != TRAINING_WORD) return 0;
    return frame_crc(words) == words[29];
  endfunction

  task automatic rc_take_byte(input logic [7:0] value);
    rc_window[rc_head] = value;
    rc_times[rc_head] = $realtime;
    rc_head = (rc_head + 1) % 120;
    rc_bytes++;
    if (rc_aligned) begin
      rc_fill++;
      if (rc_fill == 120) begin
        rc_fill = 0;
        rc_take_frame();
        return;
      end
    end
    if (rc_bytes >= 120 && rc_training_window()) begin
      rc_aligned = 1;
      rc_fill = 0;
      rc_take_frame();
    end
  endtask

  // The pending state at a time, and whether it held for the lag before it.
  // The interface gives 0.5 us from a loss to the first frame that carries
  // its loss bit, so a header is judged only against a state that old.
  function automatic void rc_pending_at(input realtime at, output logic [2:0] value, output bit steady);
    value = 3'b000;
    steady = 1;
    for (int i = rc_pending_time.size() - 1; i >= 0; i--)
      if (rc_pending_time[i] <= at) begin
        value = rc_pending_value[i];
        steady = rc_pending_time[i] <= at - RC_LAG_NS;
        return;
      end
  endfunction

  task automatic rc_take_frame();
    logic [31:0] words[30];
    logic [31:0] header;
    logic [2:0]  pending;
    realtime     start;
    bit          training, steady;
    rc_words(words);
    start = rc_times[rc_head];
    header = words[0];
    if (header[7:0] != FRAME_SYNC || frame_crc(words) != words[29]) return;
    training = header[9:8] == FRAME_TRAINING;
    for (int i = 1; i < 29; i++) if (training && words[i] != TRAINING_WORD) training = 0;

    if (training && !rc_in_run) rc_open_run(start);
    if (!training && rc_in_run) rc_close_run();

    // loss bits against the reports pending when the header was chosen
    rc_pending_at(start, pending, steady);
    if (!steady) rc_unjudged++;
    else if (training) begin
      rc_run_judged++;
      if (pending != 0) rc_run_pending++;
      if (header[18:16] != pending) begin
        if (rc_run_wrong == 0) begin
          rc_run_wrong_time = start;
          rc_run_wrong_bits = header[18:16];
          rc_run_wrong_pending = pending;
        end
        rc_run_wrong++;
      end
    end else begin
      rc_other_judged++;
      if (header[18:16] != pending) begin
        rc_other_wrong++;
        fail($sformatf("reset counts: header %08h at %0.3f us has loss bits %03b, reports pending %03b", header,
                       start / 1000.0, header[18:16], pending));
      end
    end

    if (training) begin
      rc_run_frames++;
      rc_run_loss |= header[18:16];
      rc_run_last = header[18:16];
    end else begin
      rc_last_header = header;
      if (header[18:16] != 0) rc_loss_header_time = start;
    end
  endtask

  function automatic void rc_open_run(input realtime start);
    rc_in_run = 1;
    rc_run_start = start;
    rc_run_event = rc_event;
    rc_run_expect = rc_event_frames;
    rc_event = "";
    rc_event_frames = 0;
    rc_run_frames = 0;
    rc_run_loss = '0;
    rc_run_last = '0;
    rc_run_judged = 0;
    rc_run_pending = 0;
    rc_run_wrong = 0;
  endfunction

  // when reports were first pending after the start of a run
  function automatic string rc_queued_line();
    for (int i = 0; i < rc_pending_time.size(); i++)
      if (rc_pending_value[i] != 0 && rc_pending_time[i] >= rc_run_start)
        return $sformatf("reports pending from %0.3f us into the run", (rc_pending_time[i] - rc_run_start) / 1000.0);
    return "no report queued during the run";
  endfunction

  function automatic void rc_close_run();
    int held[3];
    rc_in_run = 0;
    rc_runs++;
    rc_note($sformatf("training run %0d after %s: %0d frames over %0.3f us, %s, loss bits %03b in the last, %0d frames judged, %0d of them while reports were pending, %0d wrong",
                      rc_runs, rc_run_event == "" ? "no reset" : rc_run_event, rc_run_frames,
                      rc_run_frames * RC_FRAME_NS / 1000.0, rc_queued_line(), rc_run_last, rc_run_judged,
                      rc_run_pending, rc_run_wrong));
    if (rc_run_wrong != 0)
      fail($sformatf("reset counts: training run %0d after %s: %0d of %0d judged frames carry other loss bits than the pending reports, the first at %0.3f us loss bits %03b with %03b pending",
                     rc_runs, rc_run_event, rc_run_wrong, rc_run_judged, rc_run_wrong_time / 1000.0,
                     rc_run_wrong_bits, rc_run_wrong_pending));
    else if (rc_run_judged > 0) passed++;
    if (rc_run_event == "") begin
      fail($sformatf("reset counts: training run %0d follows no reset of this test", rc_runs));
      return;
    end
    if (rc_run_event == "RESET_N") return;

    if (rc_run_expect != 0) rc_check(rc_run_frames == rc_run_expect,
                                     $sformatf("training run %0d after %s has %0d frames, %0d expected", rc_runs,
                                               rc_run_event, rc_run_frames, rc_run_expect));
    if (rc_run_expect == RC_LONG_RUN)
      rc_check(rc_run_pending > 0, $sformatf("training run %0d after %s: frames judged while reports were pending",
                                             rc_runs, rc_run_event));

    // A bridge that follows rule 7 takes a run without loss bits for RESET_N
    if (rc_run_loss != 0) begin
      rc_check(1, $sformatf("training run %0d after %s carries loss bits %03b, so a bridge keeps its rows", rc_runs,
                            rc_run_event, rc_run_loss));
      return;
    end
    for (int l = 0; l < 3; l++) begin
      held[l] = rc_held(l) > 0 ? rc_held(l) : 0;
      rc_held_low[l] = int'(bridge_freed[l]);
      rc_held_top[l] = highest_sent[l];
      rc_drop_armed[l] = held[l] > 0;
      rc_dropped += held[l];
    end
    fail($sformatf("reset counts: training run %0d after %s carries no loss bits, so a bridge following rule 7 takes it for RESET_N and drops the %0d, %0d and %0d rows that it holds on links 0 to 2",
                   rc_runs, rc_run_event, held[0], held[1], held[2]));
  endfunction

  // rows that the first report after such a run asks for again
  for (genvar l = 0; l < 3; l++) begin : g_rc_report
    initial forever begin
      int first, needed;
      @(loss_count[l]);
      if (!rc_drop_armed[l]) continue;
      rc_drop_armed[l] = 0;
      first = int'(loss_first[l]) > rc_held_low[l] ? int'(loss_first[l]) : rc_held_low[l];
      needed = rc_held_top[l] - first + 1;
      if (needed < 0) needed = 0;
      rc_dropped_needed += needed;
      rc_note($sformatf("link %0d: the report names row %0d, so %0d of the rows that rule 7 drops must be replayed", l,
                        loss_first[l], needed));
    end
  end

  // wait for a training run to close with every link resumed
  task automatic rc_wait_recovered(input int runs, input string what);
    realtime give_up;
    give_up = $realtime + RC_LIMIT_NS;
    while ((rc_runs < runs || rc_in_run || rc_last_header[15:13] != 3'b111 || rc_last_header[18:16] != 3'b000) &&
           $realtime < give_up)
      #500;
    rc_check($realtime < give_up, $sformatf("links resumed after %s", what));
  endtask

  // wait for new results on every link with the streams still running
  task automatic rc_wait_traffic();
    int base[3];
    bit ready;
    realtime give_up;
    give_up = $realtime + RC_LIMIT_NS;
    for (int l = 0; l < 3; l++) base[l] = expect_next[l];
    do begin
      #500;
      ready = 1;
      for (int l = 0; l < 3; l++) if (expect_next[l] < base[l] + RC_RESULTS) ready = 0;
    end while (!ready && $realtime < give_up);
    if (!ready || u_bridge0.finished || u_bridge1.finished || u_bridge2.finished)
      fail("reset counts: no traffic on every link before the next reset");
  endtask

  function automatic string rc_held_line();
    return $sformatf("the bridge holds %0d, %0d and %0d rows", rc_held(0), rc_held(1), rc_held(2));
  endfunction

  // transmit reset, PLL 1 lock loss and result buffer parity error
  task automatic rc_train();
    realtime due, start, give_up;
    due = $realtime + RC_TX_RESET_NS - 40.0;
    rc_write_arm(RC_RESET, 32'h2);
    while ($realtime < due) #10;
    rc_event = "RESET = 0x2";
    rc_event_frames = RC_LONG_RUN;
    rc_write_fire();
    rc_note($sformatf("RESET = 0x2 written, %s", rc_held_line()));
    rc_port_ready();
    rc_wait_recovered(2, "RESET = 0x2");

    rc_wait_traffic();
    rc_event = "PLL 1 lock loss";
    rc_event_frames = RC_LONG_RUN;
    rc_note($sformatf("PLL 1 lock dropped for %0.0f ns, %s", RC_LOCK_DROP_NS, rc_held_line()));
    dut.u_io.u_pll_tx.sim_unlock = 1'b1;
    #(RC_LOCK_DROP_NS);
    dut.u_io.u_pll_tx.sim_unlock = 1'b0;
    rc_port_ready();
    rc_wait_recovered(3, "PLL 1 lock loss");

    rc_wait_traffic();
    rc_event = "result buffer parity error";
    rc_event_frames = RC_SHORT_RUN;
    rc_write(RC_PARITY_INJECT, RC_RESULT_INJECT);
    rc_note($sformatf("result buffer parity error injected, %s", rc_held_line()));
    rc_wait_recovered(4, "result buffer parity error");
    rc_port_ready();

    // A core reset sends no training frames, and its reports show in the
    // headers of the frames that go on
    rc_wait_traffic();
    start = $realtime;
    rc_write(RC_RESET, 32'h1);
    rc_note($sformatf("RESET = 0x1 written, %s", rc_held_line()));
    rc_port_ready();
    give_up = $realtime + RC_LIMIT_NS;
    while (rc_loss_header_time < start && $realtime < give_up) #500;
    rc_check(rc_loss_header_time >= start, "loss bits in the headers after RESET = 0x1");
    rc_wait_recovered(4, "RESET = 0x1");

    rc_check(rc_runs == 4, $sformatf("%0d training runs, 4 expected", rc_runs));
    rc_note($sformatf("%0d other frames judged, %0d wrong, %0d frames not judged within %0.0f ns of a change of the pending reports",
                      rc_other_judged, rc_other_wrong, rc_unjudged, RC_LAG_NS));
    if (rc_dropped != 0)
      rc_note($sformatf("a bridge following rule 7 drops %0d rows, of which the reports ask for %0d again", rc_dropped,
                        rc_dropped_needed));
  endtask

  // interrupts at a core or transmit reset, then a real link loss
  bit          rc_irq_watch = 0;
  bit          rc_irq_low = 0;

  // The pin is open drain with no pull-up here, so its driver is watched
  always @(dut.irq_n_out) if (rc_irq_watch && dut.irq_n_out === 1'b0) rc_irq_low = 1;

  function automatic string rc_irq_pin();
    return dut.irq_n_out === 1'b0 ? "driven low" : "released";
  endfunction

  task automatic rc_irq(input int domain);
    logic [31:0] value, earlier[3], later[3];
    realtime     start, give_up;

    // links up and idle
    give_up = $realtime + RC_LIMIT_NS;
    while (!(all_received() && result_up == 3'b111 && result_loss == 3'b000) && $realtime < give_up) #500;
    rc_check($realtime < give_up, "every row returned, links up and idle");
    rc_write(IRQ_STATUS, 32'h7F);
    rc_write(RC_IRQ_ENABLE, 32'h7);
    rc_read(IRQ_STATUS, value);
    rc_check(value == 0 && dut.irq_n_out === 1'b1, $sformatf("IRQ_STATUS reads %08h before the reset, IRQ_N %s",
                                                             value, rc_irq_pin()));
    for (int l = 0; l < 3; l++) rc_read(RC_LOSSES + 24'(l), earlier[l]);

    // the reset, and IRQ_STATUS 20 us later
    rc_irq_low = dut.irq_n_out !== 1'b1;
    rc_irq_watch = 1;
    start = $realtime;
    rc_write(RC_RESET, 32'h1 << domain);
    rc_note($sformatf("RESET = 0x%0h written with IRQ_ENABLE = 0x7", 1 << domain));
    while ($realtime < start + RC_IRQ_WAIT_NS) #100;
    rc_read(IRQ_STATUS, value);
    rc_irq_watch = 0;
    rc_check(value == 0, $sformatf("IRQ_STATUS reads %08h 20 us after RESET = 0x%0h, 0 expected", value, 1 << domain));
    rc_check(!rc_irq_low, $sformatf("IRQ_N %s after RESET = 0x%0h", rc_irq_low ? "driven low" : "released throughout",
                                    1 << domain));
    rc_port_ready();
    for (int l = 0; l < 3; l++) begin
      rc_read(RC_LOSSES + 24'(l), later[l]);
      rc_check(later[l] == earlier[l], $sformatf("LOSSES_%0d reads %0d after RESET = 0x%0h, %0d before", l, later[l],
                                                1 << domain, earlier[l]));
    end

    // a real loss of link 2 must still raise its interrupt
    rc_write(IRQ_STATUS, 32'h7F);
    rc_read(IRQ_STATUS, value);
    rc_check(value == 0 && dut.irq_n_out === 1'b1, $sformatf("IRQ_STATUS reads %08h once cleared, IRQ_N %s", value,
                                                             rc_irq_pin()));
    give_up = $realtime + RC_LIMIT_NS;
    while (result_up != 3'b111 && $realtime < give_up) #500;
    rc_check($realtime < give_up, "links up again after the reset");
    rc_note($sformatf("link 2 clock stopped for %0.0f ns", RC_STOP_NS));
    fault_time[2] = $realtime;
    clock_hold[2] = 1;
    #(RC_STOP_NS);
    clock_hold[2] = 0;
    #(RC_REPORT_NS);
    rc_read(IRQ_STATUS, value);
    rc_check(value == 32'h4, $sformatf("IRQ_STATUS reads %08h after the loss of link 2, 00000004 expected", value));
    rc_check(dut.irq_n_out === 1'b0, $sformatf("IRQ_N %s after the loss of link 2", rc_irq_pin()));
    for (int l = 0; l < 3; l++) begin
      rc_read(RC_LOSSES + 24'(l), value);
      rc_check(value == later[l] + (l == 2 ? 1 : 0),
               $sformatf("LOSSES_%0d reads %0d after the loss of link 2, %0d before", l, value, later[l]));
    end
    rc_write(IRQ_STATUS, 32'h4);
    rc_read(IRQ_STATUS, value);
    rc_check(value == 0 && dut.irq_n_out === 1'b1, $sformatf("IRQ_STATUS reads %08h once cleared, IRQ_N %s", value,
                                                             rc_irq_pin()));
  endtask

  // counts of delivered results across core resets placed in each round
  realtime     rc_core_reset_time = 0.0;
  longint      rc_written_good = 0;
  longint      rc_written_error = 0;

  always @(posedge dut.core_rst) rc_core_reset_time = $realtime;

  // results as they enter the result buffer, where the merge counts them
  always @(posedge dut.core_clk)
    if (rc_kind == "rounds" && dut.u_link_tx.accept) begin
      if (dut.u_link_tx.res_word[29]) rc_written_error++;
      else if (dut.u_link_tx.res_bank == 2'b10 && dut.u_link_tx.res_word[28:20] == 9'd511) rc_written_good++;
    end

  task automatic rc_rounds();
    realtime latency, aim, queued, fired, landed, give_up;
    int      first;
    longint  good, bad, good_dups, bad_dups, good_sends, bad_sends, replayed;
    logic [31:0] histogram, errors;

    latency = 150.0;
    for (int k = 0; k < RC_ROUNDS; k++) begin
      aim = RC_FIRST_LAND_NS + k * (RC_LAST_LAND_NS - RC_FIRST_LAND_NS) / (RC_ROUNDS - 1);
      first = RC_ROUND_ROWS * k;
      rc_write_arm(RC_RESET, 32'h1);

      // the round is queued once every bridge has put its first row in a frame
      give_up = $realtime + RC_LIMIT_NS;
      while (!(highest_sent[0] >= first && highest_sent[1] >= first && highest_sent[2] >= first) &&
             $realtime < give_up)
        #10;
      if ($realtime >= give_up) begin
        fail($sformatf("reset counts: round %0d: the rows were never sent", k));
        rc_write_fire();
        return;
      end
      queued = $realtime;
      while ($realtime < queued + aim - latency) #1;
      fired = $realtime;
      rc_write_fire();
      while (rc_core_reset_time < fired && $realtime < fired + 2000.0) #10;
      landed = rc_core_reset_time;
      if (landed >= fired) latency = landed - fired;
      rc_check(landed >= fired && landed - queued >= aim - RC_PLACE_NS && landed - queued <= aim + RC_PLACE_NS,
               $sformatf("round %0d: RESET = 0x1 landed %0.3f us after the round's rows were queued, aimed at %0.3f us",
                         k, (landed - queued) / 1000.0, aim / 1000.0));
      rc_port_ready();
    end

    // read the counts once every round has drained
    give_up = $realtime + RC_LIMIT_NS;
    while (!all_received() && $realtime < give_up) #1000;
    rc_check(all_received(), "every round drained");
    #(RC_SETTLE_NS);
    rc_read(RC_RANGE_511, histogram);
    rc_read(RC_ERROR_ROWS, errors);

    // results delivered once each, duplicates dropped, and sends
    good = 0;
    bad = 0;
    good_dups = 0;
    bad_dups = 0;
    good_sends = 0;
    bad_sends = 0;
    replayed = 0;
    for (int l = 0; l < 3; l++)
      for (int r = 0; r < rows_expected[l]; r++) begin
        longint key;
        int dups;
        key = {32'(l), 32'(r)};
        dups = dup_count.exists(key) ? dup_count[key] : 0;
        if (sent_count[key] > 1) replayed++;
        if (expect_error[l][r]) begin
          bad += result_count[key];
          bad_dups += dups;
          bad_sends += sent_count[key];
        end else begin
          good += result_count[key];
          good_dups += dups;
          good_sends += sent_count[key];
        end
      end
    rc_note($sformatf("HISTOGRAM bank 0 range 511 reads %0d, ERROR_ROWS %0d; delivered %0d good and %0d error results, %0d and %0d duplicates dropped, %0d and %0d sends, %0d rows sent more than once",
                      histogram, errors, good, bad, good_dups, bad_dups, good_sends, bad_sends, replayed));

    // Every result that entered the result buffer is counted, and a row is
    // counted at most once for each time it was sent
    rc_check(histogram >= good + good_dups,
             $sformatf("HISTOGRAM bank 0 range 511 reads %0d, the good results delivered are %0d and %0d duplicates",
                       histogram, good, good_dups));
    rc_check(histogram <= good_sends,
             $sformatf("HISTOGRAM bank 0 range 511 reads %0d, the good rows were sent %0d times", histogram, good_sends));
    rc_check(errors >= bad + bad_dups,
             $sformatf("ERROR_ROWS reads %0d, the error results delivered are %0d and %0d duplicates", errors, bad,
                       bad_dups));
    rc_check(errors <= bad_sends,
             $sformatf("ERROR_ROWS reads %0d, the error rows were sent %0d times", errors, bad_sends));
    rc_check(histogram == rc_written_good,
             $sformatf("HISTOGRAM bank 0 range 511 reads %0d, %0d good results of bank 0 entered the result buffer",
                       histogram, rc_written_good));
    rc_check(errors == rc_written_error,
             $sformatf("ERROR_ROWS reads %0d, %0d error results entered the result buffer", errors, rc_written_error));
  endtask

  // Hold the register port from the links' start until the test is done.
  // The host waits for results then, so the run cannot end before the test.
  initial begin
    if ($value$plusargs("reset_counts=%s", rc_kind)) begin
      if (rc_kind != "train" && rc_kind != "irq-core" && rc_kind != "irq-tx" && rc_kind != "rounds")
        $fatal(1, "+reset_counts=%s: give train, irq-core, irq-tx or rounds", rc_kind);
      rc_monitor = rc_kind == "train";
      if (rc_monitor) begin
        rc_pending_time.push_back(0.0);
        rc_pending_value.push_back(3'b000);
      end
      wait (links_go);
      qspi_acquire();
      rc_note($sformatf("%s: register port taken", rc_kind));
      case (rc_kind)
        "train":    rc_train();
        "irq-core": rc_irq(0);
        "irq-tx":   rc_irq(1);
        default:    rc_rounds();
      endcase
      rc_note($sformatf("%s done, %0d passed and %0d failed so far", rc_kind, passed, failed));
      qspi_busy = 0;
    end
  end
`endif
