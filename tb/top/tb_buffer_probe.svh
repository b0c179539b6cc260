  // Row buffers of each lane at a core reset in traffic. With
  // +expect_full_buffers every such reset must find a lane whose buffers
  // all hold a row, and there must be one.
`ifndef NO_INCLUDES
  logic [rp_pkg::LANES-1:0] lane_full;
  string                    lane_states [rp_pkg::LANES];
  logic                     buffer_rst = 1'b1;
  logic                     buffer_rows = 1'b0;
  int                       buffer_resets = 0;
  int                       buffer_full_resets = 0;

  for (genvar k = 0; k < rp_pkg::LANES; k++) begin : g_buffer_probe
    always @(negedge dut.core_clk) begin
      logic  full;
      string states;
      full   = 1'b1;
      states = "";
      for (int b = 0; b < rp_pkg::ROW_BUFFERS; b++) begin
        states = {states, $sformatf("%0d", dut.g_lane[k].u_lane.u_key_asm.buf_state[b])};
        if (dut.g_lane[k].u_lane.u_key_asm.buf_state[b] == 3'd0) full = 1'b0;
      end
      lane_full[k]   <= full;
      lane_states[k] <= states;
    end
  end

  // Report the states of the cycle before the reset
  always @(negedge dut.core_clk) begin
    if (dut.core_rst && !buffer_rst && buffer_rows) begin
      string text;
      text = "";
      for (int k = 0; k < rp_pkg::LANES; k++)
        text = {text, $sformatf(" %0s", lane_states[k])};
      $display("[%0.3f us] core reset: row buffer states of lanes 0 to %0d:%0s, %0d lanes full",
               $realtime / 1000.0, rp_pkg::LANES - 1, text, $countones(lane_full));
      buffer_resets++;
      if (lane_full != '0) buffer_full_resets++;
    end
    if (dut.core_rst)        buffer_rows <= 1'b0;
    else if (|dut.row_we)    buffer_rows <= 1'b1;
    buffer_rst <= dut.core_rst;
  end

  task automatic buffer_probe_summary();
    if (!$test$plusargs("expect_full_buffers")) return;
    $display("buffer probe: %0d of %0d core resets in traffic found a lane with every row buffer holding a row",
             buffer_full_resets, buffer_resets);
    if (buffer_resets == 0) fail("no core reset in traffic");
    else if (buffer_full_resets < buffer_resets) fail("a core reset found no lane with every row buffer full");
    else passed++;
  endtask
`else
  task automatic buffer_probe_summary();
    if ($test$plusargs("expect_full_buffers")) fail("+expect_full_buffers needs the RTL testbench");
  endtask
`endif
