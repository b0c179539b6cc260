// Parity counters and status

module rp_parity_regs (
  input  logic                           core_clk,
  input  logic                           core_hard_rst,

  input  logic                           clear_counters,
  input  logic [1:0]                     hist_clear,
  input  logic [7:0]                     control_offset,
  output logic [31:0]                    parity_word,

  input  logic [rp_pkg::LANES-1:0]       coll_error,
  input  logic [rp_pkg::LANES-1:0][11:0] coll_error_addr,
  input  logic [2:0]                     ingest_error,
  input  logic [2:0][10:0]               ingest_error_addr,
  input  logic                           order_error,
  input  logic [8:0]                     order_error_addr,
  input  logic                           result_error,
  input  logic [9:0]                     result_error_addr,
  input  logic                           hist_error,
  input  logic                           hist_error_bank,
  input  logic [8:0]                     hist_error_addr,

  output logic                           parity_event
);

  import rp_pkg::*;

  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  // Control block offsets from 0x000100
  localparam logic [7:0] REG_PARITY_STATUS = 8'h05;
  localparam logic [7:0] REG_PARITY_LAST   = 8'h06;
  localparam logic [7:0] REG_PARITY_COUNT  = 8'h20;

  // Block RAM codes of PARITY_LAST
  localparam logic [4:0] RAM_ORDER     = 5'd2;
  localparam logic [4:0] RAM_RESULT    = 5'd3;
  localparam logic [4:0] RAM_HISTOGRAM = 5'd4;
  localparam logic [4:0] RAM_INGEST    = 5'd8;
  localparam logic [4:0] RAM_COLLATION = 5'd16;

  logic [6:0][31:0] parity_count;
  logic             parity_recorded;
  logic [4:0]       parity_last_code;
  logic [15:0]      parity_last_addr;
  logic [4:0]       queue_failed;
  logic [1:0]       hist_failed;

  // Register the parity events
  // These stages take only the hard reset. A FIFO or result buffer error comes
  // with its own request for a core reset, which asserts a cycle later and
  // would otherwise clear the event before it is counted.
  logic [LANES-1:0]        coll_q;
  logic [LANES-1:0][11:0]  coll_addr_q;
  logic [2:0]              ingest_q;
  logic [2:0][10:0]        ingest_addr_q;
  logic                    order_q, result_q, hist_q, hist_bank_q;
  logic [8:0]              order_addr_q, hist_addr_q;
  logic [9:0]              result_addr_q;
  logic                    event_now;

  assign event_now = coll_q != '0 || ingest_q != '0 || order_q || result_q || hist_q;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      coll_q        <= '0;
      coll_addr_q   <= '0;
      ingest_q      <= '0;
      ingest_addr_q <= '0;
      order_q       <= 1'b0;
      order_addr_q  <= '0;
      result_q      <= 1'b0;
      result_addr_q <= '0;
      hist_q        <= 1'b0;
      hist_bank_q   <= 1'b0;
      hist_addr_q   <= '0;
    end else begin
      coll_q        <= coll_error;
      coll_addr_q   <= coll_error_addr;
      ingest_q      <= ingest_error;
      ingest_addr_q <= ingest_error_addr;
      order_q       <= order_error;
      order_addr_q  <= order_error_addr;
      result_q      <= result_error;
      result_addr_q <= result_error_addr;
      hist_q        <= hist_error;
      hist_bank_q   <= hist_error_bank;
      hist_addr_q   <= hist_error_addr;
    end
  end

  // Pick the error with the lowest RAM code for PARITY_LAST
  // The checks below run from the highest code to the lowest, so the last
  // one that fires wins, and among lanes the lowest lane.
  logic [20:0] parity_pick_now;

  always_comb begin
    parity_pick_now = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (coll_q[lane]) parity_pick_now = {RAM_COLLATION + 5'(lane), 4'd0, coll_addr_q[lane]};
    for (int l = 2; l >= 0; l--)
      if (ingest_q[l]) parity_pick_now = {RAM_INGEST + 5'(l), 5'd0, ingest_addr_q[l]};
    if (hist_q)   parity_pick_now = {RAM_HISTOGRAM + 5'(hist_bank_q), 7'd0, hist_addr_q};
    if (result_q) parity_pick_now = {RAM_RESULT, 6'd0, result_addr_q};
    if (order_q)  parity_pick_now = {RAM_ORDER, 7'd0, order_addr_q};
  end

  // Sum the lanes and delay the rest
  // The registered event is also the interrupt pulse, so that it keeps the
  // timing of the other irq_event bits.
  logic [LANE_COUNT_BITS-1:0] coll_sum;
  logic [2:0]                 ingest_count_q;
  logic                       order_count_q, result_count_q, hist_count_q;
  logic [20:0]                parity_pick;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      coll_sum       <= '0;
      ingest_count_q <= '0;
      order_count_q  <= 1'b0;
      result_count_q <= 1'b0;
      hist_count_q   <= 1'b0;
      parity_event   <= 1'b0;
      parity_pick    <= '0;
    end else begin
      coll_sum       <= LANE_COUNT_BITS'($countones(coll_q));
      ingest_count_q <= ingest_q;
      order_count_q  <= order_q;
      result_count_q <= result_q;
      hist_count_q   <= hist_q;
      parity_event   <= event_now;
      parity_pick    <= parity_pick_now;
    end
  end

  // Count parity errors and keep the last one
  always_ff @(posedge core_clk) begin
    if (core_hard_rst || clear_counters) begin
      parity_count     <= '0;
      parity_recorded  <= 1'b0;
      parity_last_code <= '0;
      parity_last_addr <= '0;
    end else begin
      parity_count[0] <= parity_count[0] + 32'(coll_sum);
      for (int l = 0; l < 3; l++)
        parity_count[1 + l] <= parity_count[1 + l] + 32'(ingest_count_q[l]);
      parity_count[4] <= parity_count[4] + 32'(order_count_q);
      parity_count[5] <= parity_count[5] + 32'(result_count_q);
      parity_count[6] <= parity_count[6] + 32'(hist_count_q);
      if (parity_event) begin
        parity_recorded  <= 1'b1;
        parity_last_code <= parity_pick[20:16];
        parity_last_addr <= parity_pick[15:0];
      end
    end
  end

  // Mark a queue failed on a repeated address
  // An ingest error matches only when it names the same unit and one of the
  // same words, even or odd, which sit in different EBRs.
  logic [2:0][10:0] ingest_previous;
  logic [8:0]       order_previous;
  logic [9:0]       result_previous;
  logic [4:0]       previous_valid;
  logic [2:0]       ingest_repeat;

  for (genvar l = 0; l < 3; l++) begin : g_ingest_repeat
    assign ingest_repeat[l] = previous_valid[l] &&
                              ingest_addr_q[l][8:0] == ingest_previous[l][8:0] &&
                              (ingest_addr_q[l][10:9] & ingest_previous[l][10:9]) != '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_hard_rst || clear_counters) begin
      queue_failed   <= '0;
      previous_valid <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (ingest_q[l] && ingest_repeat[l]) queue_failed[l] <= 1'b1;
        if (ingest_q[l])                     previous_valid[l] <= 1'b1;
      end
      if (order_q && previous_valid[3] && order_addr_q == order_previous)
        queue_failed[3] <= 1'b1;
      if (result_q && previous_valid[4] && result_addr_q == result_previous)
        queue_failed[4] <= 1'b1;
      if (order_q)  previous_valid[3] <= 1'b1;
      if (result_q) previous_valid[4] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 3; l++)
      if (ingest_q[l]) ingest_previous[l] <= ingest_addr_q[l];
    if (order_q)  order_previous  <= order_addr_q;
    if (result_q) result_previous <= result_addr_q;
  end

  // Set the histogram error bits, which only a clear of the bank resets
  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      hist_failed <= '0;
    end else begin
      for (int b = 0; b < 2; b++)
        hist_failed[b] <= (hist_failed[b] && !hist_clear[b]) || (hist_q && hist_bank_q == b[0]);
    end
  end

  // Read back, registered for the path to u_core_regs
  always_ff @(posedge core_clk)
    case (control_offset)
      REG_PARITY_STATUS:       parity_word <= {22'd0, hist_failed, 3'd0, queue_failed};
      REG_PARITY_LAST:         parity_word <= {parity_recorded, 10'd0, parity_last_code,
                                               parity_last_addr};
      REG_PARITY_COUNT:        parity_word <= parity_count[0];
      REG_PARITY_COUNT + 8'd1: parity_word <= parity_count[1];
      REG_PARITY_COUNT + 8'd2: parity_word <= parity_count[2];
      REG_PARITY_COUNT + 8'd3: parity_word <= parity_count[3];
      REG_PARITY_COUNT + 8'd4: parity_word <= parity_count[4];
      REG_PARITY_COUNT + 8'd5: parity_word <= parity_count[5];
      REG_PARITY_COUNT + 8'd6: parity_word <= parity_count[6];
      default:                 parity_word <= '0;
    endcase

endmodule
