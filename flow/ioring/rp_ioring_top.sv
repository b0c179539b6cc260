// I/O ring check top

module rp_top (
  input  logic       clk_ref_25,
  input  logic       reset_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic       irq_n,
  output logic [3:0] led,
  input  logic       rx0_ck,
  input  logic [7:0] rx0_d,
  input  logic       rx1_ck,
  input  logic [7:0] rx1_d,
  input  logic       rx2_ck,
  input  logic [7:0] rx2_d,
  output logic       tx_ck,
  output logic [7:0] tx_d
);

  logic                 ref_clk, tx_clk, core_clk, reg_clk;
  logic [2:0]           rx_clk;
  logic                 pll_lock_tx, pll_lock_core;
  logic                 tx_eclk_stop, tx_ddr_rst, rx_eclk_stop, rx_ddr_rst;
  logic [2:0][7:0][3:0] rx_nib;
  logic [7:0][3:0]      tx_nib;
  logic                 reset_n_in, qspi_sck_in, qspi_cs_n_in;
  logic [3:0]           qspi_io_in, qspi_io_out, qspi_io_oe_n, led_out;
  logic                 irq_n_out;

  logic                 core_hard_rst, tx_hard_rst, reg_hard_rst;
  logic [2:0]           rx_hard_rst;
  logic                 core_rst, tx_rst, reg_rst;
  logic                 core_locked_reg, tx_locked_reg;
  logic                 soft_rst_core, soft_rst_tx, soft_rst_reg;
  logic                 parity_core_req, parity_tx_req;

  // The ring check has no parity checkers to request resets
  assign parity_core_req = 1'b0;
  assign parity_tx_req   = 1'b0;

  rp_io_ring u_io (.*);

  rp_reset_ctl u_reset (
    .reset_n (reset_n_in),
    .*
  );

  // Trivial units under the shell's instance names, so the placement regions apply
  logic [2:0][3:0] rx_fold;
  logic            dispatch_bit, merge_bit;
  logic            reg_bit;

  rp_ioring_link u_link_rx0 (.clk(rx_clk[0]), .rst(rx_hard_rst[0]), .nib(rx_nib[0]), .fold(rx_fold[0]));
  rp_ioring_link u_link_rx1 (.clk(rx_clk[1]), .rst(rx_hard_rst[1]), .nib(rx_nib[1]), .fold(rx_fold[1]));
  rp_ioring_link u_link_rx2 (.clk(rx_clk[2]), .rst(rx_hard_rst[2]), .nib(rx_nib[2]), .fold(rx_fold[2]));

  rp_ioring_tx u_link_tx (.clk(tx_clk), .rst(tx_rst), .fold(rx_fold), .nib(tx_nib));

  rp_ioring_lfsr #(.SEED(16'h0001)) u_dispatch (.clk(core_clk), .rst(core_rst), .out(dispatch_bit));
  rp_ioring_lfsr #(.SEED(16'h8001)) u_merge    (.clk(core_clk), .rst(core_rst), .out(merge_bit));

  rp_ioring_regs u_regs (
    .clk           (reg_clk),
    .rst           (reg_rst),
    .sck           (qspi_sck_in),
    .cs_n          (qspi_cs_n_in),
    .io_in         (qspi_io_in),
    .io_out        (qspi_io_out),
    .io_oe_n       (qspi_io_oe_n),
    .locked        (core_locked_reg & tx_locked_reg),
    .irq_n         (irq_n_out),
    .soft_rst_core (soft_rst_core),
    .soft_rst_tx   (soft_rst_tx),
    .soft_rst_reg  (soft_rst_reg),
    .count_msb     (reg_bit)
  );

  assign led_out = {reg_bit, dispatch_bit ^ merge_bit, core_hard_rst | tx_hard_rst, reg_hard_rst};

endmodule

// Fold a link word to a nibble in its own domain
module rp_ioring_link (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0][3:0] nib,
  output logic [3:0]      fold
);

  logic [7:0][3:0] word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word <= '0;
      fold <= '0;
    end else begin
      word <= nib;
      fold <= word[0] ^ word[1] ^ word[2] ^ word[3] ^ word[4] ^ word[5] ^ word[6] ^ word[7];
    end
  end

endmodule

// Bring the folds into the transmit domain and mix with a counter
module rp_ioring_tx (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0][3:0] fold,
  output logic [7:0][3:0] nib
);

  logic [2:0][3:0] fold_sync;
  logic [3:0]      count;

  rp_sync_bit #(.WIDTH(12)) u_fold_sync (.clk(clk), .rst(rst), .d(fold), .q(fold_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      nib   <= '0;
    end else begin
      count <= count + 1'b1;
      for (int p = 0; p < 8; p++) nib[p] <= fold_sync[p % 3] ^ count ^ 4'(p);
    end
  end

endmodule

// Free-running LFSR
module rp_ioring_lfsr #(
  parameter logic [15:0] SEED = 16'h0001
) (
  input  logic clk,
  input  logic rst,
  output logic out
);

  logic [15:0] state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= SEED;
    else     state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  end

  assign out = state[15];

endmodule

// Sample the host port and drive it back
module rp_ioring_regs (
  input  logic       clk,
  input  logic       rst,
  input  logic       sck,
  input  logic       cs_n,
  input  logic [3:0] io_in,
  output logic [3:0] io_out,
  output logic [3:0] io_oe_n,
  input  logic       locked,
  output logic       irq_n,
  output logic       soft_rst_core,
  output logic       soft_rst_tx,
  output logic       soft_rst_reg,
  output logic       count_msb
);

  logic [3:0]  io_sync;
  logic        sck_sync, cs_n_sync, cs_n_last;
  logic [23:0] count;

  rp_sync_bit #(.WIDTH(6), .RESET_VALUE(6'b110000)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({cs_n, sck, io_in}),
    .q   ({cs_n_sync, sck_sync, io_sync})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count         <= '0;
      cs_n_last     <= 1'b1;
      io_out        <= '0;
      io_oe_n       <= '1;
      irq_n         <= 1'b1;
      soft_rst_core <= 1'b0;
      soft_rst_tx   <= 1'b0;
      soft_rst_reg  <= 1'b0;
    end else begin
      count         <= count + 1'b1;
      cs_n_last     <= cs_n_sync;
      io_out        <= io_sync ^ count[3:0];
      io_oe_n       <= {4{cs_n_sync | sck_sync}};
      irq_n         <= ~locked;
      soft_rst_core <= cs_n_last & ~cs_n_sync & io_sync[0];
      soft_rst_tx   <= cs_n_last & ~cs_n_sync & io_sync[1];
      soft_rst_reg  <= cs_n_last & ~cs_n_sync & io_sync[2];
    end
  end

  assign count_msb = count[23];

endmodule
