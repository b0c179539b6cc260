// Key assembler row buffers

module rp_key_rowbuf #(
  parameter int BUFFERS = 2,
  parameter int BB      = $clog2(BUFFERS)
) (
  input  logic            clk,
  input  logic            we,
  input  logic [BB-1:0]   wbuf,
  input  logic            wslot,
  input  logic [4:0]      waddr,
  input  logic [63:0]     wdata,
  input  logic [1:0][3:0] even_pair,
  input  logic [1:0][3:0] odd_pair,
  output logic [255:0]    walk_window,
  output logic [15:0]     walk_spill,
  input  logic [BB-1:0]   read_buf,
  input  logic [3:0]      read_even,
  input  logic [3:0]      read_odd,
  output logic [127:0]    read_window
);

  // The walker reads two slots, each an even and an odd bank with an
  // address register for each bank. A window holds stream byte p at byte
  // p[3:0], so no reader needs a swap.
  for (genvar b = 0; b < 2; b++) begin : g_walk
    logic [63:0] walk_even [16];
    logic [63:0] walk_odd  [16];

    // Byte 0 of even unit 2a+2 is kept at pair a, for a length prefix that
    // starts on the last byte of the walker's window
    logic [7:0]  walk_head [16];

    always_ff @(posedge clk)
      if (we && wslot == 1'(b) && waddr[0]) walk_odd[waddr[4:1]] <= wdata;

    always_ff @(posedge clk)
      if (we && wslot == 1'(b) && !waddr[0]) walk_even[waddr[4:1]] <= wdata;

    always_ff @(posedge clk)
      if (we && wslot == 1'(b) && !waddr[0] && waddr[4:1] != 4'd0)
        walk_head[waddr[4:1] - 4'd1] <= wdata[7:0];

    assign walk_window[128*b +: 128] = {walk_odd[odd_pair[b]], walk_even[even_pair[b]]};
    assign walk_spill[8*b +: 8]      = walk_head[even_pair[b]];
  end

  if (BUFFERS == 2) begin : g_shared
    // With two buffers the slots are the buffers. The walker and the
    // extraction never use the same buffer at once, so both read through
    // the same RAMs and the extraction's address is in the walker's
    // address registers.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BB+7:0] unused_ports;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_ports = {wbuf, read_even, read_odd};
    assign read_window  = walk_window[128*read_buf +: 128];
  end else begin : g_copy
    // With more buffers the walker reads its own copy of the row, written
    // alongside the extraction's buffer, so that its step loop selects
    // from two windows and drives its address registers directly
    logic [127:0] read_windows [BUFFERS];

    for (genvar b = 0; b < BUFFERS; b++) begin : g_read
      logic [63:0] read_even_unit [16];
      logic [63:0] read_odd_unit  [16];

      always_ff @(posedge clk)
        if (we && wbuf == BB'(b) && waddr[0]) read_odd_unit[waddr[4:1]] <= wdata;

      always_ff @(posedge clk)
        if (we && wbuf == BB'(b) && !waddr[0]) read_even_unit[waddr[4:1]] <= wdata;

      assign read_windows[b] = {read_odd_unit[read_odd], read_even_unit[read_even]};
    end

    assign read_window = read_windows[read_buf];
  end

endmodule
