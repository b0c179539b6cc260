// Four-state check of the top level after reset

`timescale 1ns/1ps

module tb_four_state;

  logic       clk_ref_25 = 1'b0;
  logic       reset_n = 1'b0;
  wire  [3:0] qspi_io;
  tri1        irq_n;            // pulled up on the board
  wire  [3:0] led;
  logic [2:0] rx_ck = '0;
  logic [2:0][7:0] rx_d = '0;
  wire        tx_ck;
  wire  [7:0] tx_d;
  int         passed = 0;
  int         failed = 0;

  rp_top dut (
    .clk_ref_25 (clk_ref_25),
    .reset_n    (reset_n),
    .qspi_sck   (1'b0),
    .qspi_cs_n  (1'b1),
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

  // reference and idle link clocks
  always #20 clk_ref_25 = ~clk_ref_25;
  always #2 rx_ck = ~rx_ck;

  // check one group of outputs for unknown values
  task automatic check(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ((^(value & mask)) === 1'bx) begin
      failed++;
      if (failed <= 20)
        $display("[%0.3f us] FAIL %s has an unknown bit: %b", $realtime / 1000.0, name, value & mask);
    end else begin
      passed++;
    end
  endtask

  // check a value exactly, z and x included
  task automatic check_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      failed++;
      if (failed <= 20)
        $display("[%0.3f us] FAIL %s is %b, expected %b", $realtime / 1000.0, name, value, expected);
    end else begin
      passed++;
    end
  endtask

  // count forwarded clock edges
  int tx_ck_edges = 0;

  always @(tx_ck) if (tx_ck === 1'b0 || tx_ck === 1'b1) tx_ck_edges++;

  initial begin
    int edges_before;

    $display("[%0.3f us] reset asserted", $realtime / 1000.0);
    #2000 reset_n = 1'b1;
    $display("[%0.3f us] reset released, waiting for lock and the reset sequence", $realtime / 1000.0);

    // wait for the PLL models to lock and the domains to leave reset
    #80000;
    check_value("core, transmit and register resets", {29'd0, dut.core_rst, dut.tx_rst, dut.reg_rst}, 32'd0);
    $display("[%0.3f us] domains out of reset, checking every output pin", $realtime / 1000.0);

    // Sample every 3 ns, so that both phases of the 4 ns forwarded clock
    // are seen
    edges_before = tx_ck_edges;
    repeat (2000) begin
      #3;
      check("tx_ck", {31'd0, tx_ck}, 1);
      check("tx_d", {24'd0, tx_d}, 8);
      check_value("led", {28'd0, led}, 32'b1000);
      check_value("irq_n", {31'd0, irq_n}, 32'd1);
      check_value("irq_n driver", {31'd0, dut.irq_n_out}, 32'd1);
      check_value("qspi_io", {28'd0, qspi_io}, {28'd0, 4'bzzzz});
      check_value("qspi_io enable", {31'd0, dut.qspi_io_oe}, 32'd0);
      check("dispatcher grant", {29'd0, dut.head_pop}, 3);
      check("lane writes", 32'(dut.row_we), rp_pkg::LANES);
      check("result writes", {31'd0, dut.res_we}, 1);
      check("loader writes", 32'({dut.spl_we, dut.col_we}), rp_pkg::LANES + 1);
    end
    $display("[%0.3f us] tx_ck made %0d edges in 6 us", $realtime / 1000.0, tx_ck_edges - edges_before);
    if (tx_ck_edges - edges_before >= 2900) passed++;
    else begin
      failed++;
      $display("[%0.3f us] FAIL tx_ck is not running at 250 MHz", $realtime / 1000.0);
    end
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
