// Inbound link receiver testbench

module tb_link_rx;
  import rp_pkg::*;

  localparam int ITEMS = 1500;

  // Clocks; the link clock can be stopped
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  bit   rx_running = 1'b1;

  always begin
    #4.0;
    if (rx_running) rx_clk = ~rx_clk;
  end

  always #5.556 core_clk = ~core_clk;

  // Device under test
  logic            rx_hard_rst = 1'b1;
  logic            core_hard_rst = 1'b1;
  logic            core_rst = 1'b0;
  logic            soft_rst = 1'b0;
  logic            seq_ready = 1'b0;
  logic [31:0]     restart_seq = '0;
  logic            copy_busy = 1'b0;
  logic            head_pop = 1'b0;
  logic            parity_loss = 1'b0;
  logic            inject_arm = 1'b0;
  logic [6:0]      inject_bit = '0;
  logic [7:0][3:0] rx_nib = '0;
  logic            link_up, link_ok, loss, resumed, xoff, head_valid, inject_done;
  logic [3:0]      loss_cause;
  logic [63:0]     head_data;
  logic [2:0]      head_flags;
  logic [1:0]      head_parity;
  logic [8:0]      head_addr;
  logic [10:0]     head_avail;

  rp_link_rx #(.LINK(0)) dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ data[i]}} & CRC_POLY);
    return crc;
  endfunction

  // ---------------------------------------------------------------------
  // Host row stream
  // ---------------------------------------------------------------------

  int          item_units[ITEMS];
  int          item_seq[ITEMS];
  bit          item_control[ITEMS];
  bit          item_oversize[ITEMS];
  int          item_first[ITEMS];
  logic [63:0] units[$];

  task automatic build_items();
    int seq = 0;
    for (int i = 0; i < ITEMS; i++) begin
      int          length;
      int          kind = $urandom_range(0, 99);
      logic [63:0] header;
      item_control[i] = kind < 8;
      if (item_control[i])      length = 8;
      else if (kind < 12)       length = $urandom_range(1, 7);
      else if (kind < 15)       length = $urandom_range(257, 700);
      else if (kind < 40)       length = $urandom_range(8, 40);
      else                      length = $urandom_range(41, 256);
      item_oversize[i] = length > MAX_ROW_BYTES;
      item_units[i]    = (length + 7) / 8;
      item_seq[i]      = item_control[i] ? -1 : seq;
      if (!item_control[i]) seq++;
      item_first[i] = units.size();
      header = {8'h00, 8'($urandom_range(0, 1)), 16'($urandom), 6'd0,
                item_control[i] && kind < 4, item_control[i], 8'($urandom_range(1, 16)),
                16'(length)};
      units.push_back(header);
      for (int u = 1; u < item_units[i]; u++)
        units.push_back({$urandom, $urandom});
    end
  endtask

  // Position to resume from: the item after data row seq - 1
  function automatic int resume_item(input int seq);
    if (seq == 0) return 0;
    for (int i = 0; i < ITEMS; i++)
      if (item_seq[i] == seq - 1) return i + 1;
    return ITEMS;
  endfunction

  // ---------------------------------------------------------------------
  // Bridge: frames, faults, XOFF, replay on loss
  // ---------------------------------------------------------------------

  typedef enum int { FAULT_NONE, FAULT_CRC, FAULT_SYNC, FAULT_SEQ, FAULT_TYPE } fault_e;

  int          pair_delay[8];
  logic [31:0] stream[8];
  int          rx_cycle = 0;
  logic [31:0] frame[30];
  int          frame_pos = 0;
  bit          training = 1'b1;
  int          send_item = 0;
  int          send_unit = 0;
  int          host_count = 0;
  fault_e      fault = FAULT_NONE;
  bit          ignore_xoff = 1'b0;
  bit          pause_data = 1'b0;
  int          pause_request = 0;
  int          xoff_timer = 0;
  bit          xoff_seen = 1'b0;
  bit          replay = 1'b0;
  int          replay_seq = 0;
  int          data_frames = 0;
  int          frames_after_xoff = 0;
  int          good_units = 0;
  int          popped_units = 0;
  bit          epoch_fault = 1'b0;

  task automatic build_frame();
    bit ended = 1'b0;
    bit send_data;
    int written = 0;

    // Start a new epoch of the buffer; the receiver has emptied it
    if (replay) begin
      replay       = 1'b0;
      training     = 1'b1;
      send_item    = resume_item(replay_seq);
      send_unit    = 0;
      host_count   = replay_seq;
      good_units   = 0;
      popped_units = 0;
      epoch_fault  = 1'b0;
    end
    if (training && link_up) training = 1'b0;

    send_data = !training && !pause_data && (!xoff_seen || ignore_xoff)
                && (send_item < ITEMS || send_unit != 0);

    if (training) begin
      frame[0] = {22'd0, FRAME_TRAINING, FRAME_SYNC};
      for (int w = 1; w < 29; w++) frame[w] = TRAINING_WORD;
    end else if (!send_data) begin
      frame[0] = {22'd0, FRAME_IDLE, FRAME_SYNC};
      for (int w = 1; w < 29; w++) frame[w] = '0;
    end else begin
      data_frames++;
      if (xoff_seen) frames_after_xoff++;
      frame[0] = {22'(host_count), FRAME_DATA, FRAME_SYNC};
      for (int u = 0; u < 14; u++) begin
        logic [63:0] unit = '0;
        if (!ended && send_unit == 0 && (send_item >= ITEMS || $urandom_range(0, 99) < 4 ||
                                         (pause_request == 1 && u > 0))) begin
          ended = 1'b1;
        end else if (!ended) begin
          unit = units[item_first[send_item] + send_unit];
          if (send_unit == 0 && !item_control[send_item]) host_count++;
          if (send_unit == 0 || !item_oversize[send_item]) written++;
          send_unit++;
          if (send_unit == item_units[send_item]) begin
            send_unit = 0;
            send_item++;
          end
        end
        frame[1 + 2*u] = unit[31:0];
        frame[2 + 2*u] = unit[63:32];
      end

      // Pause before a row header (1) or before a written continuation unit (2)
      if (pause_request == 1 && send_unit == 0) pause_data = 1'b1;
      if (pause_request == 2 && send_unit != 0 && !item_oversize[send_item]) pause_data = 1'b1;

      case (fault)
        FAULT_SYNC: frame[0][7:0] = 8'hB0;
        FAULT_SEQ:  frame[0][31:10] = frame[0][31:10] + 1'b1;
        FAULT_TYPE: frame[0][9:8] = FRAME_RESERVED;
        default: ;
      endcase
    end

    frame[29] = CRC_INIT;
    for (int w = 0; w < 29; w++) frame[29] = crc_word(frame[29], frame[w]);
    if (send_data && fault == FAULT_CRC) frame[2][31] = ~frame[2][31];
    // Count no frame after a faulty one, which the receiver drops
    if (send_data && fault != FAULT_NONE) epoch_fault = 1'b1;
    if (send_data && !epoch_fault) good_units += written;
    if (send_data) fault = FAULT_NONE;
  endtask

  // React to XOFF after a fixed delay, inside the bridge's allowance
  always @(posedge rx_clk) begin
    if (xoff != xoff_seen) xoff_timer++;
    else xoff_timer = 0;
    if (xoff_timer == 200) begin
      xoff_seen  = xoff;
      xoff_timer = 0;
      if (xoff_seen) frames_after_xoff = 0;
    end
  end

  // Data frame sent so that its header reaches the receiver on the edge
  // release + edge_offset, where release is the first link edge at which
  // the domain reset is low
  bit          edge_armed = 1'b0;
  int          edge_offset = 0;
  int          edge_pos = -1;
  logic [31:0] edge_frame[30];

  task automatic build_edge_frame(input int seq);
    int first = item_first[resume_item(seq)];
    edge_frame[0] = {22'(seq), FRAME_DATA, FRAME_SYNC};
    for (int w = 1; w < 29; w++) begin
      int          index = first + (w - 1) / 2;
      logic [63:0] unit = index < units.size() ? units[index] : '0;
      edge_frame[w] = (w - 1) % 2 == 0 ? unit[31:0] : unit[63:32];
    end
    edge_frame[29] = CRC_INIT;
    for (int w = 0; w < 29; w++) edge_frame[29] = crc_word(edge_frame[29], edge_frame[w]);
  endtask

  // Serialize, then deliver each pair with its own delay in bit times
  always @(posedge rx_clk) begin
    int          bit_time;
    int          word;
    logic [31:0] nibbles;

    // the word written now is sampled on the next edge; the reset chain
    // reads 10 one edge before the release and 11 with its input low two
    // edges before it
    if (edge_armed && !dut.rx_arst &&
        dut.rx_reset_chain == (edge_offset == 0 ? 2'b10 : 2'b11)) begin
      edge_armed = 1'b0;
      edge_pos   = 0;
    end
    if (edge_pos >= 0) begin
      stream[rx_cycle % 8] = edge_frame[edge_pos];
      edge_pos = (edge_pos == 29) ? -1 : edge_pos + 1;
    end else begin
      if (frame_pos == 0) build_frame();
      stream[rx_cycle % 8] = frame[frame_pos];
      frame_pos = (frame_pos == 29) ? 0 : frame_pos + 1;
    end

    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 4; b++) begin
        bit_time = 4 * rx_cycle + b - pair_delay[p];
        word     = bit_time >> 2;
        nibbles[4*p + b] = bit_time >= 0 ? stream[word % 8][8 * (bit_time & 3) + p] : 1'b0;
      end
    rx_nib <= nibbles;
    rx_cycle++;
  end

  // Note the edge on which the receiver samples the edge frame's header
  int   rx_edge = 0;
  int   rx_release = -1;
  int   header_edge = -1;
  bit   header_watch = 1'b0;
  logic header_in_reset = 1'b0;
  logic rx_rst_last = 1'b1;

  always @(posedge rx_clk) begin
    logic [31:0] sampled;
    logic [31:0] nibbles;
    rx_edge++;
    nibbles = rx_nib;
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 4; b++) sampled[8*b + p] = nibbles[4*p + b];
    if (rx_rst_last && !dut.rx_rst) rx_release = rx_edge;
    if (header_watch && sampled == edge_frame[0]) begin
      header_watch    = 1'b0;
      header_edge     = rx_edge;
      header_in_reset = dut.rx_rst;
    end
    rx_rst_last = dut.rx_rst;
  end

  // Note when each ingest buffer address was last written, and the first
  // unit written after an injection request
  realtime write_time[512];
  realtime arm_time = 0;
  realtime done_time = 0;
  bit      watch_write = 1'b0;
  int      first_write = -1;
  int      done_pulses = 0;

  always @(posedge rx_clk) begin
    if (dut.u_even.write_en) begin
      write_time[dut.u_even.write_addr] = $realtime;
      if (watch_write) begin
        watch_write = 1'b0;
        first_write = int'(dut.u_even.write_addr);
      end
    end
  end

  always @(posedge core_clk) begin
    if (inject_done) begin
      done_pulses++;
      done_time = $realtime;
    end
  end

  task automatic set_skew(input int base, input int spread);
    for (int p = 0; p < 8; p++) pair_delay[p] = base + $urandom_range(0, spread);
    pair_delay[$urandom_range(0, 7)] = base;
    pair_delay[$urandom_range(0, 7)] = base + spread;
    $display("%t pair delays %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             pair_delay[0], pair_delay[1], pair_delay[2], pair_delay[3],
             pair_delay[4], pair_delay[5], pair_delay[6], pair_delay[7]);
  endtask

  // ---------------------------------------------------------------------
  // Dispatcher: copies whole rows, checks every unit
  // ---------------------------------------------------------------------

  int  disp_item = 0;
  int  disp_unit = 0;
  int  disp_count = 0;
  bit  in_row = 1'b0;
  bit  stall = 1'b0;
  bit  hold_row = 1'b0;
  int  stall_rate = 10;
  bit  in_reset = 1'b0;
  int  losses = 0;
  int  loss_seen[128];
  int  resumes = 0;
  bit  expect_loss = 1'b0;
  int  rows_checked = 0;
  int  unit_errors = 0;

  // Parity state: the link is halted from a bad unit until its loss, and
  // one flipped bit is expected while an injection is pending
  bit          halted = 1'b0;
  bit          flip_pending = 1'b0;
  logic [68:0] flip_mask = '0;
  int          flips_seen = 0;
  int          header_cases = 0;
  int          row_cases = 0;
  int          next_addr = -1;
  int          units_checked = 0;

  function automatic int head_units();
    if (head_flags[2]) return 1;
    return (int'(head_data[15:0]) + 7) / 8;
  endfunction

  // Units as stored, bits numbered as for injection
  function automatic logic [68:0] stored_unit(input logic [63:0] data, input logic [2:0] flags);
    return {^data[63:32], data[63:32], ^{flags, data[31:0]}, flags, data[31:0]};
  endfunction

  function automatic logic [68:0] head_stored();
    return {head_parity[1], head_data[63:32], head_parity[0], head_flags, head_data[31:0]};
  endfunction

  function automatic bit head_bad();
    return (^{head_parity[0], head_flags, head_data[31:0]}) || (^{head_parity[1], head_data[63:32]});
  endfunction

  // The unit the stream expects at the head, as stored
  function automatic logic [68:0] expected_stored();
    logic [2:0] flags;
    flags = {item_oversize[disp_item] && disp_unit == 0,
             item_oversize[disp_item] || disp_unit == item_units[disp_item] - 1,
             disp_unit == 0};
    return stored_unit(units[item_first[disp_item] + disp_unit], flags);
  endfunction

  // Decide the pop in mid-cycle from the current head, like a real dispatcher.
  // A bad unit halts the link and asks for the loss. Inside a row it is
  // copied a cycle later with the rest of the row, and the row's number
  // becomes the first lost one; a bad header is never taken.
  always @(negedge core_clk) begin
    #1;
    head_pop    <= 1'b0;
    parity_loss <= 1'b0;
    copy_busy   <= in_row;
    if (!in_reset && head_valid && !halted && head_bad()) begin
      halted = 1'b1;
      parity_loss <= 1'b1;
      if (in_row) begin
        $display("%t bad unit at the head inside a row, address %0d", $realtime, head_addr);
        disp_count--;
        row_cases++;
      end else begin
        $display("%t bad row header at the head, address %0d", $realtime, head_addr);
        header_cases++;
        check(flip_pending && (head_stored() ^ expected_stored()) == flip_mask,
              "bad header differs from the stream in the injected bit only");
        check(head_addr == 9'(first_write) && write_time[head_addr] > arm_time &&
              write_time[head_addr] < done_time,
              $sformatf("flipped header at %0d is the first written after the request (%0d)",
                        head_addr, first_write));
        flip_pending = 1'b0;
        flips_seen++;
      end
    end else if (!in_reset && head_valid && $urandom_range(0, 99) >= stall_rate) begin
      if (in_row)
        head_pop <= !hold_row;
      else if (!stall && !halted && link_ok && head_flags[0] && head_avail >= 11'(head_units()))
        head_pop <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    // Only units of frames sent without a fault are ever published
    if (popped_units + int'(head_avail) > good_units)
      check(1'b0, $sformatf("%0d units published, %0d sent in good frames",
                            popped_units + int'(head_avail), good_units));

    if (head_pop && head_valid) begin
      int          index;
      logic [63:0] expected;
      logic [2:0]  flags;
      popped_units++;
      if (!in_row && disp_item < ITEMS && !item_control[disp_item]) begin
        check(item_seq[disp_item] == disp_count, "row sequence number");
        disp_count++;
      end
      if (disp_item >= ITEMS) begin
        check(1'b0, "unit beyond the end of the stream");
      end else begin
        logic [68:0] stored;
        logic [68:0] difference;
        index      = item_first[disp_item] + disp_unit;
        expected   = units[index];
        flags      = {item_oversize[disp_item] && disp_unit == 0,
                      item_oversize[disp_item] || disp_unit == item_units[disp_item] - 1,
                      disp_unit == 0};
        stored     = head_stored();
        difference = stored ^ stored_unit(expected, flags);
        units_checked++;

        // Compare data, flags and parity bits; the injected unit differs in
        // its flipped bit, and must have been the first unit written after
        // the request and before the answer
        if (difference != '0 && flip_pending && difference == flip_mask) begin
          flip_pending = 1'b0;
          flips_seen++;
          check(head_addr == 9'(first_write) && write_time[head_addr] > arm_time &&
                write_time[head_addr] < done_time,
                $sformatf("flipped unit at %0d is the first written after the request (%0d)",
                          head_addr, first_write));
        end else if (difference != '0) begin
          unit_errors++;
          check(1'b0, $sformatf("item %0d unit %0d: %h/%b/%b, expected %h/%b, parity %b",
                                disp_item, disp_unit, head_data, head_flags, head_parity,
                                expected, flags, {^expected[63:32], ^{flags, expected[31:0]}}));
        end

        // The unit was read from the address shown, which follows the last one
        if (dut.u_even.mem[head_addr] != stored[35:0] || dut.u_odd.mem[head_addr] != stored[68:36])
          check(1'b0, $sformatf("unit at address %0d differs from the RAM", head_addr));
        if (next_addr >= 0 && int'(head_addr) != next_addr)
          check(1'b0, $sformatf("unit address %0d, expected %0d", head_addr, next_addr));
        next_addr = (int'(head_addr) + 1) % 512;
        in_row = !flags[1];
        disp_unit++;
        if (flags[1]) begin
          rows_checked++;
          disp_unit = 0;
          disp_item++;
        end
      end
    end

    if (resumed) resumes++;

    if (loss) begin
      $display("%t loss, cause %0d, first lost row %0d", $realtime, loss_cause, disp_count);
      check(expect_loss, "loss only when one is caused");
      check(!in_row, "loss pulse only after the row in progress is copied");
      if (losses < 128) loss_seen[losses] = int'(loss_cause);
      losses++;
      halted    = 1'b0;
      next_addr = -1;
      if (loss_cause != 4'd8) begin
        disp_item    = resume_item(disp_count);
        disp_unit    = 0;
        restart_seq <= 32'(disp_count);
        replay_seq   = disp_count;
        replay       = 1'b1;
      end
    end
  end

  // Count the cycles from the end of the row copy to the loss pulse
  logic ok_last = 1'b0;
  bit   draining = 1'b0;
  int   drain_cycles = 0;
  int   drain_worst = 0;

  always @(posedge core_clk) begin
    if (ok_last && !link_ok) begin
      draining     = 1'b1;
      drain_cycles = 0;
    end
    if (draining && !copy_busy) drain_cycles++;
    if (loss && draining) begin
      check(drain_cycles <= 12, $sformatf("loss %0d cycles after the copy ends", drain_cycles));
      if (drain_cycles > drain_worst) drain_worst = drain_cycles;
      draining = 1'b0;
    end
    ok_last <= link_ok;
  end

  // Buffer is empty right after every loss
  logic loss_last = 1'b0;

  always @(posedge core_clk) begin
    if (loss_last) check(!head_valid && head_avail == 0, "buffer emptied on loss");
    loss_last <= loss;
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_rows(input int count);
    int target = rows_checked + count;
    int guard = 0;
    while (rows_checked < target && guard < 400000) begin
      @(posedge core_clk);
      guard++;
    end
    check(rows_checked >= target, $sformatf("%0d more rows arrive", count));
  endtask

  task automatic wait_up();
    int guard = 0;
    while (!link_up && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    check(link_up, "link comes up");
    $display("%t link up after %0d core cycles", $realtime, guard);
  endtask

  task automatic expect_cause(input int cause, input string what);
    int losses_before = losses;
    int guard = 0;
    expect_loss = 1'b1;
    while (losses == losses_before && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    expect_loss = 1'b0;
    check(losses == losses_before + 1 && loss_seen[losses_before] == cause,
          $sformatf("%s gives loss cause %0d", what, cause));
  endtask

  task automatic inject(input fault_e kind, input int cause, input string what);
    $display("%t %s", $realtime, what);
    @(posedge rx_clk);
    fault = kind;
    expect_cause(cause, what);
    wait_up();
    wait_rows(40);
  endtask

  // Flip one bit of the next unit written, with the bridge paused before a
  // row header (where 1) or inside a row (where 2), and follow the loss that
  // the bad unit causes when it reaches the head. With hold set the arm stays
  // high until the link has carried rows again, which must flip nothing more.
  task automatic inject_parity(input int bit_index, input int where, input string what,
                               input bit hold = 1'b0, input int rows = 40);
    int losses_before = losses;
    int pulses_before = done_pulses;
    int guard = 0;
    $display("%t parity: %s", $realtime, what);

    // pause the bridge and let its last data frame be written
    pause_request = where;
    while (!pause_data && guard < 100000) begin
      @(posedge core_clk);
      guard++;
    end
    check(pause_data, "bridge pauses for the injection");
    repeat (100) @(posedge rx_clk);

    // request the flip while no unit is written, then resume
    @(negedge core_clk);
    flip_mask    = 69'(1) << bit_index;
    flip_pending = 1'b1;
    inject_bit   = 7'(bit_index);
    inject_arm   = 1'b1;
    arm_time     = $realtime;
    watch_write  = 1'b1;
    expect_loss  = 1'b1;
    core_cycles(30);
    pause_request = 0;
    pause_data    = 1'b0;

    // clear the request after the answer, as the register block does
    guard = 0;
    while (done_pulses == pulses_before && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    @(negedge core_clk);
    if (!hold) begin
      inject_arm = 1'b0;
      inject_bit = '0;
    end
    check(done_pulses == pulses_before + 1, "inject_done answers the request");

    guard = 0;
    while (losses == losses_before && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    expect_loss = 1'b0;
    check(losses == losses_before + 1 && loss_seen[losses_before] == 9,
          $sformatf("%s gives loss cause 9", what));
    check(!flip_pending, "the flipped unit reached the head");
    wait_up();
    wait_rows(rows);
    @(negedge core_clk);
    inject_arm = 1'b0;
    inject_bit = '0;
    check(done_pulses == pulses_before + 1, "one inject_done pulse for one request");
  endtask

  initial begin
    int peak;
    int losses_before;

    $timeformat(-6, 2, " us", 9);
    build_items();
    set_skew(0, 0);
    $display("%t reset, package of variant %s", $realtime, VARIANT_ID == 'h0B ? "B" : "A");
    core_cycles(5);
    rx_hard_rst   = 1'b0;
    core_hard_rst = 1'b0;
    @(negedge core_clk);
    check(!link_up && !link_ok && !loss && !head_valid && !xoff && head_avail == 0,
          "outputs idle after reset");
    seq_ready = 1'b1;

    // Train and carry rows
    $display("%t training and rows", $realtime);
    wait_up();
    wait_rows(60);
    check(resumes == 1, "resumed after the first data frame");

    inject(FAULT_CRC,  4, "bad CRC");
    inject(FAULT_SYNC, 2, "bad sync byte");
    inject(FAULT_SEQ,  5, "wrong header sequence number");
    inject(FAULT_TYPE, 3, "reserved frame type");

    // Stop the link clock, come back with a wide skew across a nibble edge
    $display("%t link clock stop", $realtime);
    core_cycles(37);
    rx_running = 1'b0;
    expect_loss = 1'b1;
    #2000;
    check(losses > 0 && loss_seen[losses - 1] == 1, "clock stop gives loss cause 1");
    expect_loss = 1'b0;
    set_skew(1, 3);
    rx_running = 1'b1;
    wait_up();
    wait_rows(40);

    // Soft reset while a row is stalled half way through the copy
    $display("%t soft reset inside a row", $realtime);
    while (!(in_row && disp_unit >= 1 && item_units[disp_item] > 2)) @(posedge core_clk);
    hold_row = 1'b1;
    losses_before   = losses;
    @(negedge core_clk);
    soft_rst = 1'b1;
    @(negedge core_clk);
    soft_rst = 1'b0;
    check(!link_ok, "link_ok falls in the cycle after the soft reset");
    core_cycles(40);
    check(losses == losses_before && copy_busy, "no loss pulse while the row is still being copied");
    hold_row = 1'b0;
    expect_cause(7, "soft reset");
    set_skew(6, 3);
    wait_up();
    wait_rows(40);

    // Fill the buffer until XOFF, then drain it
    $display("%t XOFF", $realtime);
    stall = 1'b1;
    peak = 0;
    for (int i = 0; i < 4000 && !xoff_seen; i++) begin
      @(posedge core_clk);
      if (xoff) peak = 1;
    end
    check(peak == 1 && xoff_seen, "XOFF rises as the buffer fills");
    check(head_avail >= 11'(XOFF_ON_WORDS / 2), "XOFF at 512 words or more");
    core_cycles(3000);
    check(!loss && head_avail < 11'(INGEST_WORDS / 2), "no overflow while the bridge obeys XOFF");
    $display("%t buffer holds %0d units, %0d data frames after XOFF", $realtime,
             head_avail, frames_after_xoff);
    stall = 1'b0;
    while (xoff) begin
      @(posedge core_clk);
      check(!xoff || head_avail >= 11'(XOFF_OFF_WORDS / 2), "XOFF held down to 384 words");
    end
    check(head_avail < 11'(XOFF_OFF_WORDS / 2), "XOFF falls below 384 words");
    wait_rows(60);

    // Core reset: restart three rows back, as after a restore
    $display("%t core reset", $realtime);
    @(negedge core_clk);
    expect_loss = 1'b1;
    in_reset   = 1'b1;
    in_row     = 1'b0;
    core_rst  = 1'b1;
    seq_ready = 1'b0;
    core_cycles(30);
    @(negedge core_clk);
    core_rst = 1'b0;
    disp_count   = disp_count - 3;
    restart_seq = 32'(disp_count);
    disp_item    = resume_item(disp_count);
    disp_unit    = 0;
    in_reset     = 1'b0;
    @(posedge core_clk);
    check(losses > 0 && loss_seen[losses - 1] == 8, "core reset gives loss cause 8");
    expect_loss = 1'b0;

    // Pop in the first cycle after the reset ends
    @(negedge core_clk);
    force head_pop = 1'b1;
    @(negedge core_clk);
    release head_pop;
    check(head_avail == 0 && !head_valid, "pop in the first cycle after reset is ignored");
    core_cycles(200);
    check(!link_up, "link stays down until seq_ready");
    replay_seq = disp_count;
    replay     = 1'b1;
    seq_ready = 1'b1;
    wait_up();
    wait_rows(60);

    // Overflow: the bridge ignores XOFF
    $display("%t overflow", $realtime);
    ignore_xoff = 1'b1;
    stall       = 1'b1;
    expect_cause(6, "overflow");
    ignore_xoff = 1'b0;
    stall       = 1'b0;
    set_skew(3, 2);
    wait_up();

    // Data frame on the first link edge out of a soft reset, and on the
    // last edge in it; the receiver must take neither
    for (int offset = 0; offset >= -1; offset--) begin
      int published;
      bit came_up;
      $display("%t data frame on release %s%0d of a soft reset", $realtime, offset < 0 ? "" : "+",
               offset);
      wait_rows(20);
      @(negedge core_clk);
      soft_rst = 1'b1;
      @(negedge core_clk);
      soft_rst = 1'b0;
      expect_cause(7, "soft reset");
      set_skew(0, 0);
      build_edge_frame(disp_count);
      edge_offset  = offset;
      header_edge  = -1;
      header_watch = 1'b1;
      edge_armed   = 1'b1;
      while (edge_armed || edge_pos >= 0) @(posedge rx_clk);
      check(header_edge == rx_release + offset && header_in_reset == (offset < 0),
            $sformatf("header sampled on link edge %0d, release edge %0d", header_edge, rx_release));

      // watch past the frame's CRC and the next header, and no longer,
      // because two training frames can bring the link up after that
      published = 0;
      came_up = 1'b0;
      repeat (40) begin
        @(posedge core_clk);
        if (head_valid || head_avail != 0) published++;
        if (link_up) came_up = 1'b1;
      end
      check(published == 0 && !came_up,
            $sformatf("the frame is not taken (%0d cycles with units, link up %0d)", published, came_up));
      wait_up();
      wait_rows(40);
    end

    // Parity: a flipped bit in each word and in each parity bit, in a row
    // header that is never taken and inside a row whose copy has started
    inject_parity(20, 1, "even word bit 20 of a row header");
    inject_parity(46, 2, "odd word bit 10 of a continuation unit, arm held", 1'b1);
    inject_parity(35, 2, "even word parity bit of a continuation unit");
    inject_parity(68, 1, "odd word parity bit of a row header");

    // every other bit, alternately in a header and inside a row
    for (int b = 0; b < 69; b++)
      if (b != 20 && b != 46 && b != 35 && b != 68)
        inject_parity(b, b % 2 == 0 ? 1 : 2, $sformatf("bit %0d", b), 1'b0, 4);
    check(header_cases == 34 && row_cases == 35 && flips_seen == 69,
          $sformatf("bad units: %0d headers, %0d inside rows, %0d flips seen",
                    header_cases, row_cases, flips_seen));

    // Run the rest of the stream with stalls
    $display("%t remaining rows", $realtime);
    stall_rate = 30;
    for (int i = 0; i < 200000 && disp_item < ITEMS; i++) @(posedge core_clk);
    check(disp_item == ITEMS, $sformatf("every row delivered (%0d of %0d)", disp_item, ITEMS));
    check(unit_errors == 0, "every unit matches");
    check(resumes == 80, $sformatf("resumed once per start (%0d)", resumes));
    check(losses == 79, $sformatf("79 losses (%0d)", losses));
    check(done_pulses == 69, $sformatf("69 inject_done pulses (%0d)", done_pulses));
    $display("%0d rows checked, %0d units checked with their parity and address, %0d data frames,",
             rows_checked, units_checked, data_frames);
    $display("loss at most %0d cycles after the copy", drain_worst);

    // Soft reset while the link is held after a loss. The second request
    // must restart the hold and cause no loss of its own.
    $display("%t soft reset while the link is held", $realtime);
    losses_before = losses;
    @(negedge core_clk);
    soft_rst = 1'b1;
    @(negedge core_clk);
    soft_rst = 1'b0;
    expect_cause(7, "soft reset");
    core_cycles(20);
    check(dut.rx_reset_req && !link_ok, "link held 20 cycles after the loss");
    @(negedge core_clk);
    soft_rst = 1'b1;
    @(negedge core_clk);
    soft_rst = 1'b0;
    peak = 0;
    while (dut.rx_reset_req && peak < 1000) begin
      @(posedge core_clk);
      peak++;
    end
    $display("%t link released %0d cycles after the second soft reset", $realtime, peak);
    check(peak >= 64 && peak < 80,
          $sformatf("hold restarted by the second soft reset (%0d cycles after it)", peak));
    wait_up();
    check(losses == losses_before + 1, "one loss for a soft reset inside the hold");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
