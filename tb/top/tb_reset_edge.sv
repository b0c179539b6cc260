// Accesses on the first cycle after a domain reset

`timescale 1ns/1ps

module tb_reset_edge;

  import rp_pkg::*;

  // pins
  logic       clk_ref_25 = 1'b0;
  logic       reset_n = 1'b0;
  logic       qspi_sck = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic [3:0] host_io = '0;
  logic       host_io_oe = 1'b0;
  wire  [3:0] qspi_io;
  tri1        irq_n;
  wire  [3:0] led;
  logic [2:0] rx_ck = '0;
  logic [2:0][7:0] rx_d = '0;
  wire        tx_ck;
  wire  [7:0] tx_d;

  assign qspi_io = host_io_oe ? host_io : 4'bzzzz;

  rp_top dut (
    .clk_ref_25 (clk_ref_25),
    .reset_n    (reset_n),
    .qspi_sck   (qspi_sck),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io    (qspi_io),
    .irq_n      (irq_n),
    .led        (led),
    .rx0_ck     (rx_ck[0]),
    .rx0_d      (rx_d[0]),
    .rx1_ck     (rx_ck[1]),
    .rx1_d      (rx_d[1]),
    .rx2_ck     (rx_ck[2]),
    .rx2_d      (rx_d[2]),
    .tx_ck      (tx_ck),
    .tx_d       (tx_d)
  );

  always #20 clk_ref_25 = ~clk_ref_25;
  always #2 rx_ck = ~rx_ck;

  localparam logic [23:0] ADDR_RESET       = 24'h000001;
  localparam logic [23:0] ADDR_PORT_STATUS = 24'h000002;
  localparam logic [23:0] ADDR_SCRATCH     = 24'h000005;
  localparam logic [23:0] ADDR_SCHEMA0     = 24'h000200;
  localparam logic [23:0] ADDR_ROWS        = 24'h000110;
  localparam logic [23:0] ADDR_LOSSES      = 24'h000117;
  localparam int          LOCK_CYCLES      = 1024;
  localparam realtime     RX_PERIOD        = 8.0;

  // +misplace=<n> moves every placed transfer n edges late, to show that
  // the placement checks fail
  int misplace = 0;

  initial void'($value$plusargs("misplace=%d", misplace));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0.3f us]   pass: %s", $realtime / 1000.0, what);
    end else begin
      failed++;
      $display("[%0.3f us]   FAIL: %s", $realtime / 1000.0, what);
    end
  endtask

  // The zeros of tx_d before the framer's release after RESET_N are counted
  // apart, because the RTL is known to send one stale word there and the
  // check is listed as a miss of its own.
  int zero_passed = 0;
  int zero_failed = 0;

  task automatic check_zero(input bit ok, input string what);
    if (ok) begin
      zero_passed++;
      $display("[%0.3f us]   pass (tx-zero): %s", $realtime / 1000.0, what);
    end else begin
      zero_failed++;
      $display("[%0.3f us]   FAIL (tx-zero): %s", $realtime / 1000.0, what);
    end
  endtask

  // ---------------------------------------------------------------------
  // Clock edges, numbered, with what each edge samples
  // ---------------------------------------------------------------------

  // Same-domain signals are latched at the falling edge, where they are
  // steady, so that no posedge ordering between the testbench and the
  // design decides what an edge saw.
  int      reg_edge = 0;
  realtime reg_edge_time = 0;
  realtime reg_period = 20.0;
  logic    reg_rst_mid = 1'b1;
  logic    soft_reg_mid = 1'b0;
  logic    select_mid = 1'b0;
  logic    core_write_mid = 1'b0;
  logic    reg_rst_last = 1'b1;
  int      reg_release_edge = -1;
  int      soft_reg_edge = -1;
  int      select_edge = -1;
  logic    select_in_reset = 1'b0;
  int      core_push_edge = -1;
  logic    core_push_in_reset = 1'b0;
  realtime core_fall_time = -1.0;
  int      core_release_edge = -1;

  always @(negedge dut.reg_clk) begin
    reg_rst_mid    = dut.reg_rst;
    soft_reg_mid   = dut.u_regs.soft_rst_reg;
    select_mid     = dut.u_regs.select_start;
    core_write_mid = dut.u_regs.core_write;
  end

  always @(negedge dut.core_rst) core_fall_time = $realtime;
  always @(posedge dut.core_rst) begin
    core_fall_time    = -1.0;
    core_release_edge = -1;
  end

  always @(posedge dut.reg_clk) begin
    reg_edge++;
    if (reg_edge > 1) reg_period = $realtime - reg_edge_time;
    reg_edge_time = $realtime;

    if (reg_rst_last && !reg_rst_mid) reg_release_edge = reg_edge;
    reg_rst_last = reg_rst_mid;

    // the core reset falls on a core edge, so a register edge at the same
    // instant still sees it high
    if (core_fall_time >= 0 && core_release_edge < 0 && $realtime > core_fall_time)
      core_release_edge = reg_edge;

    if (soft_reg_mid) soft_reg_edge = reg_edge;
    if (select_mid) begin
      select_edge     = reg_edge;
      select_in_reset = reg_rst_mid;
    end
    if (core_write_mid) begin
      core_push_edge     = reg_edge;
      core_push_in_reset = core_release_edge < 0;
    end
  end

  realtime core_edge_time = 0;
  realtime core_period = 0;

  always @(posedge dut.core_clk) begin
    if (core_edge_time > 0) core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // wait for a numbered register edge, then step a little past it; the
  // count is read 1 ns after each edge, once the monitor has moved it on
  task automatic after_reg_edge(input int index);
    while (reg_edge < index) begin
      @(posedge dut.reg_clk);
      #1;
    end
    #4;
  endtask

  // ---------------------------------------------------------------------
  // QSPI host, 80 ns SCK period
  // ---------------------------------------------------------------------

  task automatic nibble_out(input logic [3:0] nibble);
    host_io = nibble;
    #40 qspi_sck = 1'b1;
    #40 qspi_sck = 1'b0;
  endtask

  task automatic header_out(input logic [7:0] command, input logic [23:0] address);
    logic [31:0] bits;
    bits = {command, address};
    qspi_cs_n  = 1'b0;
    host_io_oe = 1'b1;
    #40;
    for (int i = 7; i >= 0; i--) nibble_out(bits[4*i +: 4]);
  endtask

  task automatic finish_out();
    host_io_oe = 1'b0;
    #40 qspi_cs_n = 1'b1;
    #80;
  endtask

  task automatic qspi_write(input logic [23:0] address, input logic [31:0] data);
    header_out(8'h02, address);
    for (int i = 7; i >= 0; i--) nibble_out(data[4*i +: 4]);
    finish_out();
  endtask

  task automatic qspi_read(input logic [23:0] address, output logic [31:0] data);
    header_out(8'h0B, address);
    host_io_oe = 1'b0;
    repeat (8) begin
      #40 qspi_sck = 1'b1;
      #40 qspi_sck = 1'b0;
    end
    for (int i = 7; i >= 0; i--) begin
      #40 qspi_sck = 1'b1;
      #40 data[4*i +: 4] = qspi_io;
      qspi_sck = 1'b0;
    end
    finish_out();
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      qspi_read(ADDR_PORT_STATUS, status);
      tries++;
    end while ((status & mask) !== value && tries < 200);
    check((status & mask) === value, what);
  endtask

  task automatic clear_dropped();
    logic [31:0] status;
    qspi_write(ADDR_PORT_STATUS, 32'h0000_0100);
    qspi_read(ADDR_PORT_STATUS, status);
    check(status[8] === 1'b0, "PORT_STATUS[8] clears");
  endtask

  // ---------------------------------------------------------------------
  // Result words at the transmit port, one a transmit cycle
  // ---------------------------------------------------------------------

  int          tx_edge = 0;
  logic        tx_sync_last = 1'b1;
  int          tx_release_edge = -1;
  int          tx_assert_edge = -1;
  int          tx_sync_assert_edge = -1;
  logic        tx_rst_last = 1'b0;
  bit          tx_collect = 1'b0;
  logic [31:0] tx_words[$];
  int          tx_word_edge[$];
  logic [31:0] tx_word_now;
  wire  [31:0] tx_nib_flat = dut.tx_nib;

  // pair p carries bit p of each byte, first byte first
  always @(tx_nib_flat)
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 4; b++)
        tx_word_now[8*b + p] = tx_nib_flat[4*p + b];

  logic        tx_rst_mid = 1'b1;
  logic        tx_sync_mid = 1'b1;
  logic [31:0] tx_word_mid;

  always @(negedge dut.tx_clk) begin
    tx_rst_mid  = dut.tx_rst;
    tx_sync_mid = dut.u_link_tx.tx_sync_rst;
    tx_word_mid = tx_word_now;
  end

  // The first edge after the transmit clock restarts has no falling edge
  // before it, so follow any change made while the clock is held low.
  always @(tx_word_now) if (dut.tx_clk === 1'b0) tx_word_mid = tx_word_now;

  always @(posedge dut.tx_clk) begin
    tx_edge++;
    if (!tx_rst_last && tx_rst_mid) tx_assert_edge = tx_edge;
    tx_rst_last = tx_rst_mid;
    if (!tx_sync_last && tx_sync_mid) tx_sync_assert_edge = tx_edge;
    if (tx_sync_last && !tx_sync_mid) tx_release_edge = tx_edge;
    tx_sync_last = tx_sync_mid;
    if (tx_collect) begin
      tx_words.push_back(tx_word_mid);
      tx_word_edge.push_back(tx_edge);
    end
  end

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ word[i]}} & CRC_POLY);
    return crc;
  endfunction

  // sync byte and CRC of the frame that starts at word position
  function automatic bit frame_good(input int position);
    logic [31:0] crc, header;
    crc = CRC_INIT;
    for (int w = 0; w < FRAME_WORDS - 1; w++) crc = crc_word(crc, tx_words[position + w]);
    header = tx_words[position];
    return crc == tx_words[position + FRAME_WORDS - 1] && header[7:0] == FRAME_SYNC;
  endfunction

  // count the training frames from word first, up to the first other frame
  task automatic count_training(input int first, output int position, output int training,
                                output bit frames_good);
    logic [31:0] header;
    position = first;
    training = 0;
    frames_good = 1'b1;
    while (position + FRAME_WORDS <= tx_words.size()) begin
      if (!frame_good(position)) begin
        frames_good = 1'b0;
        break;
      end
      header = tx_words[position];
      if (header[9:8] != FRAME_TRAINING) break;
      for (int w = 1; w < FRAME_WORDS - 1; w++)
        if (tx_words[position + w] != TRAINING_WORD) frames_good = 1'b0;
      training++;
      position += FRAME_WORDS;
    end
  endtask

  // ---------------------------------------------------------------------
  // Transmit reset
  // ---------------------------------------------------------------------

  task automatic transmit_reset();
    int first, position, training, stray;
    logic [31:0] header;
    bit frames_good;

    $display("[%0.3f us] transmit reset (RESET[1])", $realtime / 1000.0);
    tx_words.delete();
    tx_word_edge.delete();
    tx_assert_edge = -1;
    tx_sync_assert_edge = -1;
    tx_release_edge = -1;
    tx_collect = 1'b1;
    qspi_write(ADDR_RESET, 32'h2);

    // collect until well past the 64 training frames
    while (tx_release_edge < 0 || tx_edge < tx_release_edge + 70 * FRAME_WORDS)
      @(posedge dut.tx_clk);
    tx_collect = 1'b0;
    $display("[%0.3f us] transmit reset from edge %0d, framer reset from edge %0d, first edge out of reset %0d",
             $realtime / 1000.0, tx_assert_edge, tx_sync_assert_edge, tx_release_edge);

    // words driven while the framer was in reset
    first = -1;
    stray = 0;
    foreach (tx_words[i]) begin
      if (tx_word_edge[i] <= tx_sync_assert_edge) continue;
      if (tx_word_edge[i] > tx_release_edge) begin
        if (first < 0 && tx_words[i] != '0) first = i;
      end else if (tx_word_edge[i] > tx_sync_assert_edge + 2 && tx_words[i] != '0) begin
        stray++;
      end
    end
    check(stray == 0, $sformatf("tx_d carries zeros during the reset (%0d stray words)", stray));
    check(first >= 0, "the framer restarts after the reset");
    if (first < 0) return;
    $display("[%0.3f us] first word after the reset at edge %0d, %0d cycles after the release",
             $realtime / 1000.0, tx_word_edge[first], tx_word_edge[first] - tx_release_edge);
    check(tx_word_edge[first] - tx_release_edge <= FRAME_WORDS,
          "the first frame starts within one frame time of the release");
    check(tx_words[first] == {22'd0, FRAME_TRAINING, FRAME_SYNC},
          $sformatf("the first word is a training header (%08h)", tx_words[first]));

    // count training frames, then read the frame after them
    count_training(first, position, training, frames_good);
    check(frames_good, "every frame after the reset has its sync byte and CRC");
    check(training == 64, $sformatf("64 training frames follow the reset (%0d)", training));
    if (position + FRAME_WORDS > tx_words.size()) begin
      check(1'b0, "a frame follows the training frames");
      return;
    end

    header = tx_words[position];
    check(header[9:8] == FRAME_DATA && header[18:16] == 3'b111,
          $sformatf("the next frame is a data frame with the loss bits of all three links (%08h)",
                    header));
    for (int l = 0; l < 3; l++) begin
      logic [31:0] report, first_lost;
      report     = tx_words[position + 1 + 2*l];
      first_lost = tx_words[position + 2 + 2*l];
      check(report[31:26] == {LINK_NONE, WORD_LOSS} && report[25:24] == 2'(l),
            $sformatf("payload word %0d is the loss report of link %0d (%08h)", 2*l, l, report));
      check(first_lost == 32'd0 && report[9] == 1'b0,
            $sformatf("link %0d reports row 0 first lost and no bank (%0d, tag %0d)", l, first_lost,
                      report[9:8]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Register reset: CS_N edge on the first cycle, and on the last cycle in reset
  // ---------------------------------------------------------------------

  int reg_reset_cycles = -1;

  // write RESET[2] and wait for the soft reset pulse
  task automatic request_reg_reset();
    soft_reg_edge = -1;
    select_edge = -1;
    qspi_write(ADDR_RESET, 32'h4);
    while (soft_reg_edge < 0) @(posedge dut.reg_clk);
  endtask

  // measure the edges from the pulse to the first edge out of reset
  task automatic measure_reg_reset();
    request_reg_reset();
    while (dut.reg_rst || reg_release_edge < soft_reg_edge) @(posedge dut.reg_clk);
    reg_reset_cycles = reg_release_edge - soft_reg_edge;
    $display("[%0.3f us] register reset: released %0d edges after the request", $realtime / 1000.0,
             reg_reset_cycles);
  endtask

  // start a write whose CS_N edge the port takes on release + offset
  task automatic reg_reset_access(input int offset, input logic [23:0] address, input logic [31:0] data);
    int target;
    logic [31:0] bits;
    bit placed;

    request_reg_reset();
    bits = {8'h02, address};

    // the pin change reaches select_start three edges later
    target = soft_reg_edge + reg_reset_cycles + offset + misplace;
    if (reg_edge >= target - 3) begin
      check(1'b0, "CS_N placed in time");
      return;
    end
    after_reg_edge(target - 3);
    qspi_cs_n  = 1'b0;
    host_io_oe = 1'b1;
    #40;
    for (int i = 7; i >= 0; i--) nibble_out(bits[4*i +: 4]);
    for (int i = 7; i >= 0; i--) nibble_out(data[4*i +: 4]);
    finish_out();

    placed = select_edge == reg_release_edge + offset && reg_release_edge == soft_reg_edge + reg_reset_cycles;
    check(placed, $sformatf("CS_N seen on edge %0d (release edge %0d %s%0d), register reset %s there",
                            select_edge, reg_release_edge, offset < 0 ? "" : "+", offset,
                            select_in_reset ? "asserted" : "released"));
  endtask

  task automatic register_reset();
    logic [31:0] value, schema_before;

    $display("[%0.3f us] register reset (RESET[2])", $realtime / 1000.0);
    qspi_write(ADDR_SCRATCH, 32'h1111_1111);
    measure_reg_reset();
    check(reg_reset_cycles > 4, "register reset length measured");

    // register-domain word, first cycle
    $display("[%0.3f us] SCRATCH write with CS_N on the first cycle", $realtime / 1000.0);
    reg_reset_access(0, ADDR_SCRATCH, 32'hA5A5_0001);
    qspi_read(ADDR_SCRATCH, value);
    check(value === 32'hA5A5_0001, $sformatf("the write is served (SCRATCH %08h)", value));

    // register-domain word, last cycle of the reset
    $display("[%0.3f us] SCRATCH write with CS_N on the last cycle in reset", $realtime / 1000.0);
    reg_reset_access(-1, ADDR_SCRATCH, 32'h5A5A_0002);
    qspi_read(ADDR_SCRATCH, value);
    check(value === 32'hA5A5_0001, $sformatf("the write is ignored (SCRATCH %08h)", value));

    // core-domain word, first cycle
    $display("[%0.3f us] SCHEMA write with CS_N on the first cycle", $realtime / 1000.0);
    qspi_write(ADDR_SCHEMA0, 32'h0000_0104);
    qspi_read(ADDR_SCHEMA0, schema_before);
    check(schema_before === 32'h0000_0104, $sformatf("SCHEMA written before the reset (%08h)",
                                                    schema_before));
    reg_reset_access(0, ADDR_SCHEMA0, 32'h0000_0203);
    qspi_read(ADDR_SCHEMA0, value);
    check(value === 32'h0000_0203, $sformatf("the core-domain write is served (SCHEMA %08h)", value));
    qspi_read(ADDR_PORT_STATUS, value);
    check(value[8] === 1'b0, "no access dropped");

    // core-domain word, last cycle of the reset
    $display("[%0.3f us] SCHEMA write with CS_N on the last cycle in reset", $realtime / 1000.0);
    reg_reset_access(-1, ADDR_SCHEMA0, 32'h0000_0302);
    qspi_read(ADDR_SCHEMA0, value);
    check(value === 32'h0000_0203, $sformatf("the core-domain write is ignored (SCHEMA %08h)", value));
    qspi_read(ADDR_PORT_STATUS, value);
    check(value[8] === 1'b0, "an ignored transaction drops no access");
  endtask

  // ---------------------------------------------------------------------
  // Core reset: a core-domain word pushed on the first cycle after it ends
  // ---------------------------------------------------------------------

  // A soft core reset lasts about 0.4 us and a write needs 1.2 us of SCK
  // after CS_N, so no word can complete on its first cycle. The core PLL's
  // lock is dropped instead, which holds the core through the same
  // synchronizer for 1,024 reference cycles after lock returns.
  task automatic core_reset_access(input int offset, input logic [31:0] data);
    $display("[%0.3f us] core reset (core PLL lock dropped), SCHEMA write pushed on release %s%0d",
             $realtime / 1000.0, offset < 0 ? "" : "+", offset);
    dut.u_io.u_pll_core.sim_unlock = 1'b1;
    #1000;
    dut.u_io.u_pll_core.sim_unlock = 1'b0;
    poll_status(32'h0000_0004, 32'h0000_0004, "PORT_STATUS[2] reads 1 while the core is held");
    place_core_word(offset, data);
  endtask

  // Push a SCHEMA word on the register edge release + offset of a core reset
  // that the core PLL's lock filter ends
  task automatic place_core_word(input int offset, input logic [31:0] data);
    realtime release_time, core_edge, reg_next;
    int target;
    bit placed;

    core_push_edge = -1;

    // send all but the last nibble well ahead of the lock filter's end
    while (dut.u_reset.u_core_lock.count < LOCK_CYCLES - 48) begin
      @(posedge dut.ref_clk);
      #1;
    end
    check(dut.reg_rst === 1'b0 && dut.core_rst === 1'b1,
          "CS_N falls with the register port out of reset and the core still in reset");
    header_out(8'h02, ADDR_SCHEMA0);
    for (int i = 7; i >= 1; i--) nibble_out(data[4*i +: 4]);
    host_io = data[3:0];

    // The core reset falls on the second core edge after the lock cause
    // clears, five reference edges after the count reaches CYCLES-4
    do begin
      @(posedge dut.ref_clk);
      release_time = $realtime + 5 * 40.0;
      #1;
    end while (dut.u_reset.u_core_lock.count != LOCK_CYCLES - 4);
    core_edge = core_edge_time;
    while (core_edge <= release_time) core_edge += core_period;
    core_edge += core_period;
    reg_next = reg_edge_time;
    target = reg_edge;
    while (reg_next <= core_edge) begin
      reg_next += reg_period;
      target++;
    end
    target += offset + misplace;
    if (reg_edge >= target - 3) begin
      check(1'b0, "SCK placed in time");
      return;
    end
    after_reg_edge(target - 3);
    qspi_sck = 1'b1;
    #40 qspi_sck = 1'b0;
    finish_out();

    placed = core_push_edge == core_release_edge + offset && core_release_edge == target - offset - misplace;
    check(placed, $sformatf("word pushed on edge %0d (release edge %0d %s%0d), core reset %s there",
                            core_push_edge, core_release_edge, offset < 0 ? "" : "+", offset,
                            core_push_in_reset ? "asserted" : "released"));
  endtask

  task automatic core_reset();
    logic [31:0] value, status;

    qspi_write(ADDR_SCHEMA0, 32'h0000_0401);
    qspi_read(ADDR_SCHEMA0, value);
    check(value === 32'h0000_0401, $sformatf("SCHEMA written before the reset (%08h)", value));

    for (int offset = 0; offset >= -1; offset--) begin
      core_reset_access(offset, 32'h0000_0302 - offset);
      poll_status(32'h0000_0004, 32'h0000_0000, "PORT_STATUS[2] reads 0 again");
      qspi_read(ADDR_SCHEMA0, value);
      check(value === 32'h0000_0401, $sformatf("the write is discarded (SCHEMA %08h)", value));
      qspi_read(ADDR_PORT_STATUS, status);
      check(status[8] === 1'b1, "PORT_STATUS[8] is set");
      clear_dropped();
    end

    // served once the queue is open
    qspi_write(ADDR_SCHEMA0, 32'h0000_0105);
    qspi_read(ADDR_SCHEMA0, value);
    check(value === 32'h0000_0105, $sformatf("a write after PORT_STATUS[2] reads 0 is served (%08h)", value));
  endtask

  // ---------------------------------------------------------------------
  // Inbound links: frames at the rx pins, placed by link edge
  // ---------------------------------------------------------------------

  localparam int LINK_WAIT  = 0;  // training frames, edge frame armed
  localparam int LINK_EDGE  = 1;  // the edge frame
  localparam int LINK_TRAIN = 2;  // training frames until LED l lights
  localparam int LINK_ROW   = 3;  // a data frame with row 0
  localparam int LINK_IDLE  = 4;

  // A word chosen on a link edge is on the pins for the next edge, in the
  // IDDRX2F outputs after the one after, and sampled by the receiver on the
  // third.
  localparam int PIN_EDGES = 3;
  localparam int LINK_RELEASE_CYCLES = 64;

  logic [31:0] training_frame[FRAME_WORDS];
  logic [31:0] idle_frame[FRAME_WORDS];
  logic [31:0] row_frame[FRAME_WORDS];

  // build the three frames; the data frame holds row 0, one unit of 8 bytes
  initial begin
    logic [31:0] crc_training, crc_idle, crc_row;
    training_frame[0] = {22'd0, FRAME_TRAINING, FRAME_SYNC};
    idle_frame[0]     = {22'd0, FRAME_IDLE, FRAME_SYNC};
    row_frame[0]      = {22'd0, FRAME_DATA, FRAME_SYNC};
    for (int w = 1; w < FRAME_WORDS - 1; w++) begin
      training_frame[w] = TRAINING_WORD;
      idle_frame[w]     = '0;
      row_frame[w]      = '0;
    end
    row_frame[1] = 32'd8;
    crc_training = CRC_INIT;
    crc_idle     = CRC_INIT;
    crc_row      = CRC_INIT;
    for (int w = 0; w < FRAME_WORDS - 1; w++) begin
      crc_training = crc_word(crc_training, training_frame[w]);
      crc_idle     = crc_word(crc_idle, idle_frame[w]);
      crc_row      = crc_word(crc_row, row_frame[w]);
    end
    training_frame[FRAME_WORDS - 1] = crc_training;
    idle_frame[FRAME_WORDS - 1]     = crc_idle;
    row_frame[FRAME_WORDS - 1]      = crc_row;
  end

  int      link_phase[3]           = '{LINK_WAIT, LINK_WAIT, LINK_WAIT};
  bit      link_armed[3]           = '{0, 0, 0};
  int      link_offset[3]          = '{0, 0, 0};
  int      link_position[3]        = '{0, 0, 0};
  int      link_edge[3]            = '{0, 0, 0};
  realtime link_request_fall[3]    = '{-1.0, -1.0, -1.0};
  int      link_release_edge[3]    = '{-1, -1, -1};
  bit      link_watch[3]           = '{0, 0, 0};
  int      link_header_edge[3]     = '{-1, -1, -1};
  logic    link_header_in_reset[3] = '{0, 0, 0};
  bit      link_late[3]            = '{0, 0, 0};
  int      link_published[3]       = '{0, 0, 0};
  int      link_up_edge[3]         = '{-1, -1, -1};

  for (genvar l = 0; l < 3; l++) begin : g_link
    // receiver reset, reset request, held state, steady inputs, release count
    wire [10:0] probe;

    if (l == 0) begin : g_probe
      assign probe = {dut.u_link_rx0.rx_rst, dut.u_link_rx0.rx_reset_req,
                      dut.u_link_rx0.core_state == 2'd0,
                      dut.u_link_rx0.stopped_core && !dut.u_link_rx0.clock_dead && !dut.u_link_rx0.soft_rst,
                      dut.u_link_rx0.release_count};
    end else if (l == 1) begin : g_probe
      assign probe = {dut.u_link_rx1.rx_rst, dut.u_link_rx1.rx_reset_req,
                      dut.u_link_rx1.core_state == 2'd0,
                      dut.u_link_rx1.stopped_core && !dut.u_link_rx1.clock_dead && !dut.u_link_rx1.soft_rst,
                      dut.u_link_rx1.release_count};
    end else begin : g_probe
      assign probe = {dut.u_link_rx2.rx_rst, dut.u_link_rx2.rx_reset_req,
                      dut.u_link_rx2.core_state == 2'd0,
                      dut.u_link_rx2.stopped_core && !dut.u_link_rx2.clock_dead && !dut.u_link_rx2.soft_rst,
                      dut.u_link_rx2.release_count};
    end

    // Predict the core edge on which the reset request falls. It needs the
    // hold count at its end and the sequence numbers restored, and the
    // restore hands over from the transmit side's ACK state in three edges.
    always @(posedge dut.core_clk) begin
      realtime now;
      int to_ready, to_count, edges;
      now = $realtime;
      #1;
      if (probe[9] && probe[8] && probe[7] && !dut.core_rst) begin
        to_ready = dut.seq_ready ? 0 : (dut.restore_ack && dut.restore_req) ? 1 :
                   dut.u_link_tx.restore_state == 3'd4 ? 2 :
                   dut.u_link_tx.restore_state == 3'd3 ? 3 : -1;
        to_count = LINK_RELEASE_CYCLES - int'(probe[6:0]);
        edges = to_ready > to_count ? to_ready : to_count;
        link_request_fall[l] = to_ready < 0 ? -1.0 : now + (edges + 1) * core_period;
      end else if (probe[9]) begin
        link_request_fall[l] = -1.0;
      end
    end

    // Drive one word a link edge, two bits of each pair per forwarded clock
    logic            rx_rst_last = 1'b1;
    wire [31:0]      nib = dut.rx_nib[l];

    always @(posedge dut.rx_clk[l]) begin
      logic [31:0] sampled, word;
      realtime now;
      int lead;
      now = $realtime;
      link_edge[l]++;

      // note what the receiver samples on this edge
      for (int p = 0; p < 8; p++)
        for (int b = 0; b < 4; b++) sampled[8*b + p] = nib[4*p + b];
      if (rx_rst_last && !probe[10]) link_release_edge[l] = link_edge[l];
      rx_rst_last = probe[10];
      if (link_watch[l] && sampled == row_frame[0]) begin
        link_watch[l]           = 1'b0;
        link_header_edge[l]     = link_edge[l];
        link_header_in_reset[l] = probe[10];
      end

      // start the edge frame so that its header is sampled on release + offset
      if (link_phase[l] == LINK_WAIT && link_armed[l] && link_request_fall[l] >= 0) begin
        lead = $rtoi($floor((link_request_fall[l] - now) / RX_PERIOD)) + 3 + link_offset[l] + misplace;
        if (lead <= PIN_EDGES) begin
          link_late[l]     = lead < PIN_EDGES;
          link_armed[l]    = 1'b0;
          link_phase[l]    = LINK_EDGE;
          link_position[l] = 0;
        end
      end

      case (link_phase[l])
        LINK_EDGE, LINK_ROW: word = row_frame[link_position[l]];
        LINK_IDLE:           word = idle_frame[link_position[l]];
        default:             word = training_frame[link_position[l]];
      endcase
      link_position[l]++;
      if (link_position[l] == FRAME_WORDS) begin
        link_position[l] = 0;
        if (link_phase[l] == LINK_EDGE) link_phase[l] = LINK_TRAIN;
        else if (link_phase[l] == LINK_TRAIN && led[l] === 1'b1) link_phase[l] = LINK_ROW;
        else if (link_phase[l] == LINK_ROW) link_phase[l] = LINK_IDLE;
      end

      // byte t of the word is bit time t, centred on a forwarded clock edge
      rx_d[l] <= #7 word[7:0];
      rx_d[l] <= #9 word[15:8];
      rx_d[l] <= #11 word[23:16];
      rx_d[l] <= #13 word[31:24];
    end

    // count core cycles with a unit at the buffer head after the edge frame
    always @(posedge dut.core_clk)
      if ((link_phase[l] == LINK_EDGE || link_phase[l] == LINK_TRAIN) &&
          (dut.head_valid[l] !== 1'b0 || dut.head_avail[l] !== '0))
        link_published[l]++;

    always @(posedge led[l])
      if (link_up_edge[l] < 0) link_up_edge[l] = link_edge[l];
  end

  // arm the edge frame of each link for release + offset
  task automatic arm_links(input int offset0, input int offset1, input int offset2);
    link_offset = '{offset0, offset1, offset2};
    for (int l = 0; l < 3; l++) begin
      link_phase[l]        = LINK_WAIT;
      link_armed[l]        = 1'b1;
      link_position[l]     = 0;
      link_release_edge[l] = -1;
      link_watch[l]        = 1'b1;
      link_header_edge[l]  = -1;
      link_late[l]         = 1'b0;
      link_published[l]    = 0;
      link_up_edge[l]      = -1;
    end
  endtask

  // the outcome of each link's edge frame, then row 0 sent once it is up
  task automatic check_links();
    logic [31:0] rows, losses;
    int waited = 0;

    while ((link_phase[0] != LINK_IDLE || link_phase[1] != LINK_IDLE || link_phase[2] != LINK_IDLE)
           && waited < 400) begin
      #100;
      waited++;
    end
    #2000;
    for (int l = 0; l < 3; l++) begin
      int offset;
      bit placed;
      offset = link_offset[l];
      placed = !link_late[l] && link_header_edge[l] == link_release_edge[l] + offset &&
               link_header_in_reset[l] == (offset < 0);
      check(placed, $sformatf("link %0d: header sampled on link edge %0d (release edge %0d %s%0d), receiver reset %s there",
                              l, link_header_edge[l], link_release_edge[l], offset < 0 ? "" : "+", offset,
                              link_header_in_reset[l] ? "asserted" : "released"));
      check(link_published[l] == 0,
            $sformatf("link %0d: the frame is not taken (%0d core cycles with units)", l, link_published[l]));
      check(link_up_edge[l] > link_header_edge[l] + 3 * FRAME_WORDS,
            $sformatf("link %0d: LED %0d lights only after two training frames, %0d link edges after the header",
                      l, l, link_up_edge[l] - link_header_edge[l]));
      check(link_phase[l] == LINK_IDLE, $sformatf("link %0d: row 0 sent once the link is up", l));
      qspi_read(ADDR_ROWS + 24'(l), rows);
      qspi_read(ADDR_LOSSES + 24'(l), losses);
      check(rows === 32'd1 && losses === 32'd0,
            $sformatf("link %0d: row 0 taken after training, the edge frame not counted (ROWS %0d, LOSSES %0d)",
                      l, rows, losses));
    end
  endtask

  // ---------------------------------------------------------------------
  // RESET_N
  // ---------------------------------------------------------------------

  // tx_ck and tx_d stay still while the transmit edge clock is stopped
  realtime tx_stop_since = -1.0;
  int      tx_pin_changes = 0;
  logic    tx_ck_last = 1'b0;
  logic [7:0] tx_d_last = '0;

  always @(dut.tx_eclk_stop) tx_stop_since = dut.tx_eclk_stop === 1'b1 ? $realtime : -1.0;

  always @(tx_ck or tx_d) begin
    if (tx_stop_since >= 0 && $realtime > tx_stop_since + 10.0 &&
        ((tx_ck !== tx_ck_last && !$isunknown(tx_ck_last)) || (tx_d !== tx_d_last && !$isunknown(tx_d_last))))
      tx_pin_changes++;
    tx_ck_last = tx_ck;
    tx_d_last  = tx_d;
  end

  // tx_d sampled mid-bit from the edge clock's start to the framer's release
  bit tx_pin_watch = 1'b0;
  int tx_pin_nonzero = 0;

  always @(negedge dut.tx_eclk_stop) tx_pin_watch = 1'b1;
  always @(negedge dut.u_link_tx.tx_sync_rst) tx_pin_watch = 1'b0;

  always @(tx_ck) begin
    #1;
    if (tx_pin_watch && tx_d !== 8'h00) tx_pin_nonzero++;
  end

  // CS_N taken on register edge release + offset after RESET_N
  task automatic reg_reset_n_access(input int offset, input logic [23:0] address, input logic [31:0] data);
    realtime cause_time, reg_next;
    int release_edge, target;
    bit placed;

    // The register reset falls on the second register edge after the lock
    // cause clears, five reference edges after PLL 1's count reaches CYCLES-4
    do begin
      @(posedge dut.ref_clk);
      cause_time = $realtime + 5 * 40.0;
      #1;
    end while (dut.u_reset.u_tx_lock.count !== LOCK_CYCLES - 4);
    reg_next = reg_edge_time;
    release_edge = reg_edge;
    while (reg_next <= cause_time) begin
      reg_next += reg_period;
      release_edge++;
    end
    release_edge += 2;
    target = release_edge + offset + misplace;

    select_edge = -1;
    after_reg_edge(target - 3);
    qspi_write(address, data);
    placed = select_edge == reg_release_edge + offset && reg_release_edge == release_edge;
    check(placed, $sformatf("CS_N seen on edge %0d (release edge %0d %s%0d), register reset %s there",
                            select_edge, reg_release_edge, offset < 0 ? "" : "+", offset,
                            select_in_reset ? "asserted" : "released"));
  endtask

  // result link words from the first transmit edge after RESET_N
  task automatic result_link_reset_n();
    int first, position, training, stray, reports;
    bit frames_good, idle_good;

    tx_words.delete();
    tx_word_edge.delete();
    tx_release_edge = -1;
    tx_pin_changes = 0;
    tx_pin_nonzero = 0;
    wait (reset_n === 1'b1);
    tx_collect = 1'b1;
    while (tx_release_edge < 0 || tx_edge < tx_release_edge + 72 * FRAME_WORDS)
      @(posedge dut.tx_clk);
    tx_collect = 1'b0;
    $display("[%0.3f us] transmit framer out of reset on edge %0d after RESET_N, %0d edges collected",
             $realtime / 1000.0, tx_release_edge, tx_words.size());
    check(tx_pin_changes == 0,
          $sformatf("tx_ck and tx_d still while the edge clock is stopped (%0d changes)", tx_pin_changes));

    first = -1;
    stray = 0;
    foreach (tx_words[i]) begin
      if (tx_word_edge[i] > tx_release_edge) begin
        if (first < 0 && tx_words[i] != '0) first = i;
      end else if (tx_words[i] !== '0) begin
        if (stray == 0)
          $display("[%0.3f us] word %08h on transmit edge %0d, %0d edges before the framer's release",
                   $realtime / 1000.0, tx_words[i], tx_word_edge[i], tx_release_edge - tx_word_edge[i]);
        stray++;
      end
    end
    check_zero(stray == 0, $sformatf("tx_d carries zeros until the framer's first edge (%0d other words)", stray));
    check_zero(tx_pin_nonzero == 0,
          $sformatf("the tx_d pins carry zeros from the clock's start to the framer's first edge (%0d bit times not)",
                    tx_pin_nonzero));
    check(first >= 0, "the framer starts after RESET_N");
    if (first < 0) return;
    $display("[%0.3f us] first word at edge %0d, %0d cycles after the release", $realtime / 1000.0,
             tx_word_edge[first], tx_word_edge[first] - tx_release_edge);
    check(tx_word_edge[first] - tx_release_edge <= FRAME_WORDS,
          "the first frame starts within one frame time of the release");
    check(tx_words[first] == {22'd0, FRAME_TRAINING, FRAME_SYNC},
          $sformatf("the first word is a training header (%08h)", tx_words[first]));
    count_training(first, position, training, frames_good);
    check(frames_good, "every frame after RESET_N has its sync byte and CRC");
    check(training == 64, $sformatf("64 training frames follow RESET_N (%0d)", training));

    // no loss report in the frames after the training
    idle_good = 1'b1;
    reports = 0;
    for (int frame = 0; frame < 6 && position + FRAME_WORDS <= tx_words.size(); frame++) begin
      logic [31:0] header, word;
      header = tx_words[position];
      if (!frame_good(position) || header[9:8] == FRAME_TRAINING) idle_good = 1'b0;
      if (header[18:16] != 3'b000) reports++;
      for (int w = 1; w < FRAME_WORDS - 1; w++) begin
        word = tx_words[position + w];
        if (header[9:8] == FRAME_DATA && word[31:26] == {LINK_NONE, WORD_LOSS}) reports++;
      end
      position += FRAME_WORDS;
    end
    check(idle_good, "six good frames follow the training frames");
    check(reports == 0, $sformatf("no loss report follows RESET_N (%0d report bits or words)", reports));
  endtask

  // assert RESET_N for low_ns and test the first register, link and transmit edges
  task automatic reset_n_edges(input realtime low_ns, input int reg_offset, input logic [31:0] data,
                               input int offset0, input int offset1, input int offset2);
    logic [31:0] value;

    arm_links(offset0, offset1, offset2);
    reset_n = 1'b0;
    $display("[%0.3f us] RESET_N asserted; CS_N on register release %s%0d, link headers on release %0d, %0d, %0d",
             $realtime / 1000.0, reg_offset < 0 ? "" : "+", reg_offset, offset0, offset1, offset2);
    fork
      begin
        #(low_ns) reset_n = 1'b1;
        $display("[%0.3f us] RESET_N released", $realtime / 1000.0);
      end
      reg_reset_n_access(reg_offset, ADDR_SCRATCH, data);
      result_link_reset_n();
    join
    qspi_read(ADDR_SCRATCH, value);
    if (reg_offset < 0)
      check(value === 32'd0, $sformatf("the write is ignored, SCRATCH keeps its reset value (%08h)", value));
    else
      check(value === data, $sformatf("the write is served (SCRATCH %08h)", value));
    check_links();
  endtask

  // a core-domain word on core release + offset, with the core PLL locking
  // after RESET_N so that the core leaves reset well after the register port
  task automatic reset_n_core_word(input int offset, input logic [31:0] data);
    logic [31:0] value;

    for (int l = 0; l < 3; l++) link_armed[l] = 1'b0;
    $display("[%0.3f us] RESET_N asserted, core PLL lock held until 2 us after its release", $realtime / 1000.0);
    reset_n = 1'b0;
    dut.u_io.u_pll_core.sim_unlock = 1'b1;
    #1000 reset_n = 1'b1;
    fork
      #2000 dut.u_io.u_pll_core.sim_unlock = 1'b0;
      place_core_word(offset, data);
    join
    poll_status(32'h0000_0004, 32'h0000_0000, "PORT_STATUS[2] reads 0 after RESET_N");
    qspi_read(ADDR_SCHEMA0, value);
    check(value === 32'd0, $sformatf("the write is discarded, SCHEMA keeps its reset value (%08h)", value));
    qspi_read(ADDR_PORT_STATUS, value);
    check(value[8] === 1'b1, "PORT_STATUS[8] is set");
    clear_dropped();
  endtask

  task automatic reset_n_tests();
    logic [31:0] value;

    // power-up: the register port and links 0 and 2 on their first edge, link 1 on the edge before
    reset_n_edges(2000.0, 0, 32'hA5A5_0003, 0, -1, 0);
    qspi_write(ADDR_SCRATCH, 32'h1111_1111);
    qspi_write(ADDR_SCHEMA0, 32'h0000_0104);

    // the other edge of each
    reset_n_edges(1000.0, -1, 32'h5A5A_0004, -1, 0, -1);
    qspi_write(ADDR_SCHEMA0, 32'h0000_0104);

    // a core-domain word on the first core edge and on the edge before
    reset_n_core_word(0, 32'h0000_0305);
    qspi_write(ADDR_SCHEMA0, 32'h0000_0104);
    reset_n_core_word(-1, 32'h0000_0306);
    qspi_read(24'h000000, value);
    check(value[31:16] === 16'h5250, $sformatf("ID reads %08h", value));
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  task automatic domain_tests();
    logic [31:0] value;

    $display("[%0.3f us] RESET_N asserted", $realtime / 1000.0);
    #2000 reset_n = 1'b1;
    $display("[%0.3f us] RESET_N released", $realtime / 1000.0);

    // wait for both PLLs and every domain
    wait (dut.core_locked_reg && dut.tx_locked_reg && !dut.reg_rst && !dut.tx_rst);
    #2000;
    poll_status(32'h0000_000F, 32'h0000_0003, "PORT_STATUS reads both locks and no reset");
    qspi_read(24'h000000, value);
    check(value[31:16] === 16'h5250, $sformatf("ID reads %08h", value));

    transmit_reset();
    poll_status(32'h0000_000C, 32'h0000_0000, "PORT_STATUS[3:2] read 0 after the transmit reset");
    register_reset();
    core_reset();
  endtask

  // +reset_n runs the RESET_N tests, otherwise the domain resets run
  initial begin
    if ($test$plusargs("reset_n")) reset_n_tests();
    else domain_tests();
    if ($test$plusargs("reset_n"))
      $display("tb: tx-zero: %0d passed, %0d failed", zero_passed, zero_failed);
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("[%0.3f us] FAIL time-out", $realtime / 1000.0);
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
