// Reset controller

module rp_reset_ctl #(
  parameter int LOCK_CYCLES   = 1024,
  parameter int SOFT_CYCLES   = 16,
  parameter int PARITY_CYCLES = 32
) (
  input  logic       reset_n,
  input  logic       ref_clk,
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       reg_clk,
  input  logic [2:0] rx_clk,
  input  logic       pll_lock_core,
  input  logic       pll_lock_tx,
  input  logic       soft_rst_core,
  input  logic       soft_rst_tx,
  input  logic       soft_rst_reg,
  input  logic       parity_core_req,
  input  logic       parity_tx_req,

  output logic       core_hard_rst,
  output logic       tx_hard_rst,
  output logic       reg_hard_rst,
  output logic [2:0] rx_hard_rst,
  output logic       core_rst,
  output logic       tx_rst,
  output logic       reg_rst,
  output logic       tx_eclk_stop,
  output logic       tx_ddr_rst,
  output logic       rx_eclk_stop,
  output logic       rx_ddr_rst,
  output logic       core_locked_reg,
  output logic       tx_locked_reg
);

  // Edge clock start sequence, in reference clock cycles
  localparam int SEQ_DDR_RELEASE  = 4;
  localparam int SEQ_STOP_RELEASE = 8;
  localparam int SEQ_DONE         = 12;

  // Board reset in the reference domain
  logic ref_rst;

  rp_reset_sync u_ref_rst_sync (.clk(ref_clk), .arst(~reset_n), .rst(ref_rst));

  // Debounce PLL lock
  logic core_lock_ok, tx_lock_ok;

  rp_lock_filter #(.CYCLES(LOCK_CYCLES)) u_core_lock (
    .clk (ref_clk), .rst (ref_rst), .lock (pll_lock_core), .locked (core_lock_ok)
  );

  rp_lock_filter #(.CYCLES(LOCK_CYCLES)) u_tx_lock (
    .clk (ref_clk), .rst (ref_rst), .lock (pll_lock_tx), .locked (tx_lock_ok)
  );

  // Start the transmit edge clock once PLL 1 is locked
  logic [3:0] tx_step;
  logic       tx_clk_ready;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst)                  tx_step <= '0;
    else if (!tx_lock_ok)         tx_step <= '0;
    else if (tx_step != SEQ_DONE) tx_step <= tx_step + 1'b1;
  end

  // Stop the edge clock first and release the divider while it is stopped, so
  // the divided clock starts in phase with the edge clock.
  // At a lock loss tx_ddr_rst rises a reference cycle after the stop. It
  // clears the framer's commit flags asynchronously, and tx_clk must have
  // stopped by then, or the clear could tear the kept numbers.
  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      tx_ddr_rst   <= 1'b1;
      tx_eclk_stop <= 1'b1;
      tx_clk_ready <= 1'b0;
    end else begin
      tx_ddr_rst   <= tx_eclk_stop && (!tx_lock_ok || tx_step < SEQ_DDR_RELEASE);
      tx_eclk_stop <= !tx_lock_ok || tx_step < SEQ_STOP_RELEASE;
      tx_clk_ready <= tx_lock_ok && tx_step == SEQ_DONE;
    end
  end

  // Run the same sequence on the receive edge clocks after the board reset
  logic [3:0] rx_step;
  logic       rx_clk_ready;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst)                  rx_step <= '0;
    else if (rx_step != SEQ_DONE) rx_step <= rx_step + 1'b1;
  end

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      rx_ddr_rst   <= 1'b1;
      rx_eclk_stop <= 1'b1;
      rx_clk_ready <= 1'b0;
    end else begin
      rx_ddr_rst   <= rx_step < SEQ_DDR_RELEASE;
      rx_eclk_stop <= rx_step < SEQ_STOP_RELEASE;
      rx_clk_ready <= rx_step == SEQ_DONE;
    end
  end

  // Reset causes, each a flop so that no combinational glitch reaches a reset
  logic core_hard_cause, tx_hard_cause, reg_hard_cause, rx_hard_cause;
  logic core_pll_down, tx_pll_down, tx_clk_down;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      core_hard_cause <= 1'b1;
      tx_hard_cause   <= 1'b1;
      reg_hard_cause  <= 1'b1;
      rx_hard_cause   <= 1'b1;
      core_pll_down   <= 1'b1;
      tx_pll_down     <= 1'b1;
      tx_clk_down     <= 1'b1;
    end else begin
      if (core_lock_ok) core_hard_cause <= 1'b0;
      if (tx_clk_ready) tx_hard_cause   <= 1'b0;
      if (tx_lock_ok)   reg_hard_cause  <= 1'b0;
      if (rx_clk_ready) rx_hard_cause   <= 1'b0;
      core_pll_down <= !core_lock_ok;
      tx_pll_down   <= !tx_lock_ok;
      tx_clk_down   <= !tx_clk_ready;
    end
  end

  // Hard resets; the core's comes below
  rp_reset_sync u_tx_hard_sync   (.clk(tx_clk),   .arst(tx_hard_cause),   .rst(tx_hard_rst));
  rp_reset_sync u_reg_hard_sync  (.clk(reg_clk),  .arst(reg_hard_cause),  .rst(reg_hard_rst));

  for (genvar l = 0; l < 3; l++) begin : g_rx_hard
    rp_reset_sync u_sync (.clk(rx_clk[l]), .arst(rx_hard_cause), .rst(rx_hard_rst[l]));
  end

  // Stretch soft requests in the register domain
  logic core_soft_hold, tx_soft_hold, reg_soft_hold;

  rp_pulse_stretch #(.CYCLES(SOFT_CYCLES)) u_core_soft (
    .clk (reg_clk), .rst (reg_hard_rst), .pulse (soft_rst_core), .hold (core_soft_hold)
  );

  rp_pulse_stretch #(.CYCLES(SOFT_CYCLES)) u_tx_soft (
    .clk (reg_clk), .rst (reg_hard_rst), .pulse (soft_rst_tx), .hold (tx_soft_hold)
  );

  rp_pulse_stretch #(.CYCLES(SOFT_CYCLES)) u_reg_soft (
    .clk (reg_clk), .rst (reg_hard_rst), .pulse (soft_rst_reg), .hold (reg_soft_hold)
  );

  // Stretch parity requests in their own domains
  // Only the hard reset clears these stretchers. The domain reset that a
  // request causes would otherwise cut the request short after two cycles.
  logic core_parity_hold, tx_parity_hold;

  rp_pulse_stretch #(.CYCLES(PARITY_CYCLES)) u_core_parity (
    .clk (core_clk), .rst (core_hard_rst), .pulse (parity_core_req), .hold (core_parity_hold)
  );

  rp_pulse_stretch #(.CYCLES(PARITY_CYCLES)) u_tx_parity (
    .clk (tx_clk), .rst (tx_hard_rst), .pulse (parity_tx_req), .hold (tx_parity_hold)
  );

  // Domain resets; a transmit reset also resets the core
  logic tx_cause, core_cause, reg_cause;

  assign tx_cause   = tx_hard_cause | tx_clk_down | tx_soft_hold | tx_parity_hold;
  assign core_cause = core_hard_cause | core_pll_down | core_soft_hold | core_parity_hold | tx_cause;
  assign reg_cause  = reg_hard_cause | tx_pll_down | reg_soft_hold;

  rp_reset_sync u_tx_sync   (.clk(tx_clk),   .arst(tx_cause),   .rst(tx_rst));

  // Register reset, asserted and released on register clock edges
  // A lock loss of PLL 1 would otherwise clear the port's decode between two
  // edges and tear the registers that only the hard reset clears. RESET_N
  // sets it asynchronously two reference cycles later, as for the core.
  logic [1:0] reg_board_wait;

  always_ff @(posedge ref_clk or negedge reg_hard_cause)
    if (!reg_hard_cause) reg_board_wait <= '0;
    else                 reg_board_wait <= {reg_board_wait[0], 1'b1};

  /* verilator lint_off PINCONNECTEMPTY */
  rp_edge_reset_sync u_reg_sync (
    .clk (reg_clk), .board (reg_board_wait[1]), .cause (reg_cause), .also (1'b0),
    .first (), .rst (reg_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Core resets, asserted and released on core clock edges
  // Flops that steer the state a core reset keeps (the result buffer's write
  // pointer, the splitter, collation and histogram RAMs, the counters) take
  // these resets synchronously, so a reset asserted between two edges would
  // tear that state. Every cause is therefore synchronized first. RESET_N
  // also sets both resets asynchronously two reference cycles later, which
  // only acts while the core clock is stopped. A lock loss of PLL 2 has no
  // such path: a stopped core clock changes no state, and the reset lands on
  // its second edge once it runs again.
  logic [1:0] core_board_wait;
  logic       core_hard_meta;

  // The wait clears with the cause, so it never delays a release
  always_ff @(posedge ref_clk or negedge core_hard_cause)
    if (!core_hard_cause) core_board_wait <= '0;
    else                  core_board_wait <= {core_board_wait[0], 1'b1};

  rp_edge_reset_sync u_core_hard_sync (
    .clk (core_clk), .board (core_board_wait[1]), .cause (core_hard_cause), .also (1'b0),
    .first (core_hard_meta), .rst (core_hard_rst)
  );

  // Take the hard reset's first stage too, so that the core reset never
  // asserts later than the hard reset
  /* verilator lint_off PINCONNECTEMPTY */
  rp_edge_reset_sync u_core_sync (
    .clk (core_clk), .board (core_board_wait[1]), .cause (core_cause), .also (core_hard_meta),
    .first (), .rst (core_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Lock status for the register file
  rp_sync_bit #(.WIDTH(2)) u_lock_status (
    .clk (reg_clk),
    .rst (reg_hard_rst),
    .d   ({core_lock_ok, tx_lock_ok}),
    .q   ({core_locked_reg, tx_locked_reg})
  );

endmodule

// PLL lock filter: locked rises after lock has been high for CYCLES clocks
module rp_lock_filter #(
  parameter int CYCLES = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic lock,
  output logic locked
);

  logic                         lock_sync;
  logic [$clog2(CYCLES+1)-1:0]  count;

  rp_sync_bit u_sync (.clk(clk), .rst(rst), .d(lock), .q(lock_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count  <= '0;
      locked <= 1'b0;
    end else if (!lock_sync) begin
      count  <= '0;
      locked <= 1'b0;
    end else if (count != CYCLES - 1) begin
      count  <= count + 1'b1;
    end else begin
      locked <= 1'b1;
    end
  end

endmodule

// Pulse stretcher: hold stays high for CYCLES clocks after a pulse
module rp_pulse_stretch #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic pulse,
  output logic hold
);

  logic [$clog2(CYCLES+1)-1:0] count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      hold  <= 1'b0;
    end else if (pulse) begin
      count <= CYCLES - 1;
      hold  <= 1'b1;
    end else if (count != 0) begin
      count <= count - 1'b1;
    end else begin
      hold  <= 1'b0;
    end
  end

endmodule

// Reset synchronizer that asserts and releases on the clock; the board
// input sets it at once
module rp_edge_reset_sync (
  input  logic clk,
  input  logic board,
  input  logic cause,
  input  logic also,
  output logic first,
  output logic rst
);

  (* keep, async_reg = "true" *) logic meta;

  always_ff @(posedge clk or posedge board) begin
    if (board) begin
      meta <= 1'b1;
      rst  <= 1'b1;
    end else begin
      meta <= cause;
      rst  <= meta | also;
    end
  end

  assign first = meta;

endmodule
