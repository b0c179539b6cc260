// I/O ring and reset controller testbench

`timescale 1ns / 1ps

module tb_io_ring;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  pass  %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endtask

  // Board side
  logic       clk_ref_25 = 1'b0;
  logic       reset_n = 1'b0;
  logic       rx0_ck = 1'b0;
  logic [7:0] rx0_d = '0;
  logic       rx1_ck = 1'b0;
  logic [7:0] rx1_d = '0;
  logic       rx2_ck = 1'b0;
  logic [7:0] rx2_d = '0;
  wire  [3:0] qspi_io;
  wire        irq_n;
  logic [3:0] led;
  logic       tx_ck;
  logic [7:0] tx_d;

  always #20.0 clk_ref_25 = ~clk_ref_25;

  // Fabric side
  logic                 ref_clk, tx_clk, core_clk, reg_clk;
  logic [2:0]           rx_clk;
  logic                 pll_lock_tx, pll_lock_core;
  logic                 tx_eclk_stop, tx_ddr_rst, rx_eclk_stop, rx_ddr_rst;
  logic [2:0][7:0][3:0] rx_nib;
  logic [7:0][3:0]      tx_nib = '0;
  logic                 reset_n_in, qspi_sck_in, qspi_cs_n_in;
  logic [3:0]           qspi_io_in;
  logic                 core_hard_rst, tx_hard_rst, reg_hard_rst;
  logic [2:0]           rx_hard_rst;
  logic                 core_rst, tx_rst, reg_rst;
  logic                 core_locked_reg, tx_locked_reg;
  logic                 soft_rst_core = 1'b0, soft_rst_tx = 1'b0, soft_rst_reg = 1'b0;
  logic                 parity_core_req = 1'b0, parity_tx_req = 1'b0;

  rp_io_ring u_io_ring (
    .clk_ref_25, .reset_n, .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io, .irq_n, .led,
    .rx0_ck, .rx0_d, .rx1_ck, .rx1_d, .rx2_ck, .rx2_d, .tx_ck, .tx_d,
    .ref_clk, .rx_clk, .tx_clk, .core_clk, .reg_clk, .pll_lock_tx, .pll_lock_core,
    .tx_eclk_stop, .tx_ddr_rst, .rx_eclk_stop, .rx_ddr_rst, .rx_nib, .tx_nib,
    .reset_n_in, .qspi_sck_in, .qspi_cs_n_in, .qspi_io_in, .qspi_io_out(4'b0),
    .qspi_io_oe_n(4'b1111), .irq_n_out(1'b1), .led_out(4'b0101)
  );

  rp_reset_ctl u_reset_ctl (
    .reset_n (reset_n_in),
    .ref_clk, .core_clk, .tx_clk, .reg_clk, .rx_clk, .pll_lock_core, .pll_lock_tx,
    .soft_rst_core, .soft_rst_tx, .soft_rst_reg, .parity_core_req, .parity_tx_req,
    .core_hard_rst, .tx_hard_rst, .reg_hard_rst, .rx_hard_rst, .core_rst, .tx_rst, .reg_rst,
    .tx_eclk_stop, .tx_ddr_rst, .rx_eclk_stop, .rx_ddr_rst, .core_locked_reg, .tx_locked_reg
  );

  // Inbound link 0: forwarded 250 MHz clock, data centred between its edges
  localparam int BITS = 128;
  logic [BITS-1:0] pattern;
  bit              link_on = 1'b0;

  always begin
    if (link_on) begin
      for (int i = 0; i < BITS; i++) begin
        rx0_ck = ~rx0_ck;
        #1.0;
        rx0_d = {8{pattern[i]}};
        #1.0;
      end
    end else begin
      #2.0;
    end
  end

  // Collect what pair 3 of link 0 delivers
  logic [4*BITS-1:0] rx_stream;
  int                rx_count = 0;

  always @(posedge rx_clk[0]) begin
    if (link_on && rx_count + 4 <= 4 * BITS) begin
      rx_stream[rx_count +: 4] = rx_nib[0][3];
      rx_count += 4;
    end
  end

  // Drive the outbound link and sample pair 5 mid-bit, with the forwarded clock
  logic [BITS-1:0] tx_stream;
  logic [BITS-1:0] tx_clock_stream;
  int              tx_sent = 0;
  int              tx_count = 0;
  bit              tx_on = 1'b0;

  always @(posedge tx_clk) begin
    if (tx_on && tx_sent + 4 <= BITS) begin
      tx_nib[5] <= pattern[tx_sent +: 4];
      tx_sent += 4;
    end
  end

  always @(u_io_ring.tx_eclk) begin
    if (tx_on && tx_count < BITS) begin
      #1.0;
      tx_stream[tx_count] = tx_d[5];
      tx_clock_stream[tx_count] = tx_ck;
      tx_count++;
    end
  end

  function automatic int find_offset(input logic [4*BITS-1:0] stream, input int length,
                                     input logic [BITS-1:0] reference, input int span);
    int found;
    int mismatches;
    found = -1;
    for (int offset = 0; offset + span <= length; offset++) begin
      mismatches = 0;
      for (int i = 0; i < span; i++)
        if (stream[offset + i] !== reference[i]) mismatches++;
      if (mismatches == 0 && found < 0) found = offset;
    end
    return found;
  endfunction

  // Length of a reset pulse in cycles of its own clock (0 core, 1 tx, 2 reg)
  task automatic wait_clock(input int domain);
    case (domain)
      0:       @(posedge core_clk);
      1:       @(posedge tx_clk);
      default: @(posedge reg_clk);
    endcase
  endtask

  function automatic logic reset_of(input int domain);
    case (domain)
      0:       return core_rst;
      1:       return tx_rst;
      default: return reg_rst;
    endcase
  endfunction

  task automatic pulse_length(input int domain, output int cycles);
    cycles = 0;
    while (!reset_of(domain)) wait_clock(domain);
    while (reset_of(domain)) begin
      wait_clock(domain);
      cycles++;
    end
  endtask

  // Pulse a soft request for one register clock cycle
  task automatic soft_request(input int domain);
    @(posedge reg_clk);
    case (domain)
      0:       soft_rst_core <= 1'b1;
      1:       soft_rst_tx <= 1'b1;
      default: soft_rst_reg <= 1'b1;
    endcase
    @(posedge reg_clk);
    {soft_rst_core, soft_rst_tx, soft_rst_reg} <= 3'b000;
  endtask

  // Pulse a parity request for one cycle of its own clock (0 core, 1 tx)
  task automatic parity_request(input int domain);
    wait_clock(domain);
    if (domain == 0) parity_core_req <= 1'b1;
    else             parity_tx_req <= 1'b1;
    wait_clock(domain);
    {parity_core_req, parity_tx_req} <= 2'b00;
  endtask

  function automatic logic parity_hold(input int domain);
    return domain == 0 ? u_reset_ctl.core_parity_hold : u_reset_ctl.tx_parity_hold;
  endfunction

  // Watch one parity request from its pulse to the end of the reset it causes
  int  hold_cycles, hold_in_reset;
  bit  others_in_reset, edge_clock_stopped, hard_in_reset;

  task automatic watch_parity(input int domain);
    hold_cycles        = 0;
    hold_in_reset      = 0;
    others_in_reset    = 1'b0;
    edge_clock_stopped = 1'b0;
    hard_in_reset      = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8 && !parity_hold(domain) && !reset_of(domain); wait_cycles++)
      wait_clock(domain);
    while (parity_hold(domain) || reset_of(domain)) begin
      if (parity_hold(domain)) hold_cycles++;
      if (parity_hold(domain) && reset_of(domain)) hold_in_reset++;
      if (reg_rst || (domain == 0 && tx_rst)) others_in_reset = 1'b1;
      if (tx_eclk_stop || tx_ddr_rst) edge_clock_stopped = 1'b1;
      if (core_hard_rst || tx_hard_rst || reg_hard_rst) hard_in_reset = 1'b1;
      wait_clock(domain);
    end
  endtask

  realtime lock_time, stop_time, ddr_time, tx_clock_time;
  bit      ddr_before_stop = 1'b0;

  // Order of the transmit edge clock start
  always @(negedge tx_ddr_rst) ddr_time = $realtime;
  always @(negedge tx_eclk_stop) begin
    stop_time = $realtime;
    ddr_before_stop = ddr_time > 0.0 && ddr_time < stop_time;
  end

  // Order of the stop at a lock loss of PLL 1: the last transmit edge before
  // tx_ddr_rst, which clears the framer's commit flags asynchronously
  bit      unlock_watch = 1'b0;
  realtime unlock_stop_time = -1.0, unlock_ddr_time = -1.0, last_tx_edge = -1.0, ddr_edge_gap = -1.0;

  always @(posedge tx_clk) last_tx_edge = $realtime;
  always @(posedge tx_eclk_stop) if (unlock_watch) unlock_stop_time = $realtime;
  always @(posedge tx_ddr_rst)
    if (unlock_watch) begin
      unlock_ddr_time = $realtime;
      ddr_edge_gap    = $realtime - last_tx_edge;
    end

  initial begin
    int      cycles, offset;
    bit      core_seen;
    realtime start;

    $display("tb_io_ring: start");
    for (int i = 0; i < BITS; i++) pattern[i] = $urandom_range(1, 0);
    ddr_time = 0.0;

    // Board reset; the core resets follow two reference cycles later
    #100.0;
    check(tx_hard_rst && reg_hard_rst && rx_hard_rst == 3'b111,
          "the transmit, register and receive hard resets are asserted while RESET_N is low");
    repeat (3) @(posedge ref_clk);
    #1.0;
    check(core_hard_rst && core_rst && reg_rst,
          "the core and register resets are asserted within three reference cycles while RESET_N is low");
    check(tx_eclk_stop && tx_ddr_rst, "transmit edge clock stopped and divider reset before lock");
    reset_n = 1'b1;

    // PLL lock and the debounce
    wait (pll_lock_tx && pll_lock_core);
    lock_time = $realtime;
    $display("tb_io_ring: PLLs locked at %.0f ns", lock_time);
    check(tx_rst && core_rst && reg_rst, "domain resets held while the lock is debounced");
    wait (!reg_rst);
    check($realtime - lock_time >= 1024 * 40.0,
          $sformatf("reg_rst released %.0f ns after lock, at least 1,024 reference cycles", $realtime - lock_time));
    wait (!tx_rst && !core_rst);
    check(ddr_before_stop, "CLKDIVF reset released while the edge clock is still stopped");
    check(!tx_hard_rst && !core_hard_rst && !reg_hard_rst, "hard resets released after the first lock");
    check(core_locked_reg && tx_locked_reg, "lock status reaches the register domain");

    // Soft resets
    $display("tb_io_ring: soft resets");
    repeat (10) @(posedge reg_clk);
    fork
      soft_request(0);
      pulse_length(0, cycles);
    join
    check(cycles >= 16, $sformatf("soft core reset lasts %0d core cycles", cycles));
    check(!tx_rst && !reg_rst, "soft core reset leaves transmit and register domains running");

    repeat (10) @(posedge reg_clk);
    core_seen = 1'b0;
    fork
      soft_request(1);
      pulse_length(1, cycles);
      begin
        wait (tx_rst);
        repeat (3) @(posedge core_clk);
        #1.0;
        core_seen = core_rst;
      end
    join
    check(cycles >= 16, $sformatf("soft transmit reset lasts %0d transmit cycles", cycles));
    check(core_seen, "a transmit reset also resets the core");
    check(!tx_hard_rst, "soft transmit reset leaves the hard reset alone");

    repeat (10) @(posedge reg_clk);
    fork
      soft_request(2);
      pulse_length(2, cycles);
    join
    check(cycles >= 16, $sformatf("soft register reset lasts %0d register cycles", cycles));
    check(!reg_hard_rst && !core_rst, "soft register reset leaves the hard reset and the core alone");

    // Parity requests, stretched by flops that the resets they cause leave alone
    $display("tb_io_ring: parity requests");
    repeat (10) @(posedge core_clk);
    fork
      parity_request(0);
      watch_parity(0);
      pulse_length(0, cycles);
    join
    check(hold_cycles == 32, $sformatf("core parity request held %0d core cycles", hold_cycles));
    check(hold_in_reset >= 28, $sformatf("core parity request held through %0d cycles of its own reset",
                                         hold_in_reset));
    check(cycles >= 32 && cycles <= 36, $sformatf("parity core reset lasts %0d core cycles", cycles));
    check(!others_in_reset && !hard_in_reset, "parity core reset leaves transmit, register and hard resets alone");
    check(!core_rst, "parity core reset released");

    repeat (10) @(posedge tx_clk);
    core_seen = 1'b0;
    fork
      parity_request(1);
      watch_parity(1);
      pulse_length(1, cycles);
      begin
        wait (tx_rst);
        repeat (3) @(posedge core_clk);
        #1.0;
        core_seen = core_rst;
      end
    join
    check(hold_cycles == 32, $sformatf("transmit parity request held %0d transmit cycles", hold_cycles));
    check(hold_in_reset >= 28, $sformatf("transmit parity request held through %0d cycles of its own reset",
                                         hold_in_reset));
    check(cycles >= 32 && cycles <= 36, $sformatf("parity transmit reset lasts %0d transmit cycles", cycles));
    check(core_seen, "parity transmit reset also resets the core");
    check(!others_in_reset && !hard_in_reset, "parity transmit reset leaves register and hard resets alone");
    check(!edge_clock_stopped, "transmit edge clock runs through the parity transmit reset");
    wait (!core_rst);
    check(!tx_rst && !core_rst, "parity transmit reset released");

    // Loss of lock
    $display("tb_io_ring: loss of lock");
    wait (!reg_rst && !tx_rst && !core_rst);
    u_io_ring.u_pll_core.sim_unlock = 1'b1;
    #400.0;
    check(core_rst && !tx_rst && !reg_rst, "PLL 2 unlock resets only the core");
    u_io_ring.u_pll_core.sim_unlock = 1'b0;
    wait (!core_rst);
    unlock_watch = 1'b1;
    u_io_ring.u_pll_tx.sim_unlock = 1'b1;
    #400.0;
    unlock_watch = 1'b0;
    check(tx_rst && core_rst && reg_rst && tx_eclk_stop, "PLL 1 unlock resets transmit, core and register domains");
    $display("tb_io_ring: PLL 1 unlock: tx_eclk_stop at %.1f ns, tx_ddr_rst %.1f ns later, last transmit edge %.1f ns before it",
             unlock_stop_time, unlock_ddr_time - unlock_stop_time, ddr_edge_gap);
    check(unlock_stop_time > 0.0 && unlock_ddr_time - unlock_stop_time > 39.0,
          "PLL 1 unlock raises tx_ddr_rst a reference cycle after tx_eclk_stop");
    check(ddr_edge_gap > 30.0, "no transmit edge within 30 ns before tx_ddr_rst at a PLL 1 unlock");
    check(!tx_hard_rst && !core_hard_rst && !reg_hard_rst, "an unlock leaves the hard resets alone");
    u_io_ring.u_pll_tx.sim_unlock = 1'b0;
    wait (!tx_rst && !core_rst && !reg_rst);
    check(1'b1, "every domain returns after relock");

    // Inbound link
    $display("tb_io_ring: inbound link 0");
    check(rx_hard_rst[0], "link 0 hard reset held while its clock is absent");
    link_on = 1'b1;
    wait (!rx_hard_rst[0]);
    check(1'b1, "link 0 hard reset released once its clock runs");
    rx_count = 0;
    wait (rx_count == 4 * BITS);
    offset = find_offset(rx_stream, rx_count, pattern, BITS);
    check(offset >= 0, $sformatf("rx_nib carries the link bits in order, bit 0 first (offset %0d)", offset));

    // Outbound link
    $display("tb_io_ring: outbound link");
    @(posedge tx_clk);
    tx_on = 1'b1;
    wait (tx_sent == BITS && tx_count == BITS);
    offset = find_offset({{(3 * BITS){1'b0}}, tx_stream}, tx_count, pattern, BITS - 16);
    check(offset >= 0, $sformatf("tx_d sends tx_nib with bit 0 first (latency %0d bits)", offset));
    check(tx_clock_stream[BITS-16 +: 8] == 8'b01010101 || tx_clock_stream[BITS-16 +: 8] == 8'b10101010,
          "tx_ck toggles every bit");
    check(offset >= 0 && tx_clock_stream[offset] == 1'b1,
          "tx_ck is high during bit 0 of each nibble, so it rises with the nibble");

    // Board reset asserts at once, the core and register resets on their
    // clock edges or two reference cycles later
    $display("tb_io_ring: board reset");
    #3.0;
    reset_n = 1'b0;
    #1.0;
    check(tx_hard_rst && reg_hard_rst && rx_hard_rst == 3'b111 && tx_rst,
          "RESET_N asserts the transmit, register hard and receive resets within 1 ns, without a clock edge");
    repeat (2) @(posedge ref_clk);
    #1.0;
    check(core_hard_rst && core_rst && reg_rst,
          "RESET_N asserts the core and register resets within two reference cycles");

    $display("tb_io_ring: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_io_ring: FAIL");
    $finish;
  end

  initial begin
    #2000000.0;
    $display("tb_io_ring: FAIL, time-out");
    $display("tb_io_ring: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_io_ring: FAIL");
  end

endmodule
