// Walker length prefix select

module rp_key_lane_select (
  input  logic         clk,
  input  logic [255:0] window,
  input  logic [15:0]  spill,
  input  logic         load,
  input  logic [1:0]   load_buffer,
  input  logic         step,
  input  logic         step_var,
  input  logic         step_buf,
  input  logic [3:0]   step_lane,
  output logic [7:0]   prefix_low,
  output logic         prefix_high_set
);

  logic [7:0]  lane_byte [32];
  logic        lane_next_set [32];

  // Register the next step's select in two halves, so that one LUT level
  // sits behind the adder and one in front of the byte select, beside the
  // RAM read. The first half matches the slot and the low two lane bits,
  // the second decodes the high two. A load reads lane 8, the first byte
  // after the header unit. The enables are kept so that every bit of the
  // first half stays one LUT4 behind the adder.
  (* keep *) logic [1:0] step_enable;
  (* keep *) logic [1:0] load_enable;
  logic [7:0]  lane_match;
  logic [3:0]  lane_high;

  assign step_enable[0] = !load && step && step_var && !step_buf;
  assign step_enable[1] = !load && step && step_var && step_buf;
  assign load_enable    = load ? load_buffer : 2'b00;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int j = 0; j < 4; j++)
        lane_match[4*b + j] <= (j == 0 && load_enable[b])
                            || (step_enable[b] && step_lane[1:0] == 2'(j));
    lane_high <= load ? 4'b0100 : 4'b0001 << step_lane[3:2];
  end

  // Combine the halves into a one-hot select over the sixteen lanes of
  // both walker slots, all zero for a fixed-width column
  (* keep *) logic [31:0] select;

  always_comb
    for (int i = 0; i < 32; i++)
      select[i] = lane_match[4*(i/16) + i%4] && lane_high[(i % 16) / 4];

  // Select the low prefix byte in a tree of three LUT levels: pairs of
  // lanes, then groups of eight and the whole 32
  (* keep *) logic [7:0] low_pair [16];
  (* keep *) logic [7:0] low_group [4];

  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 16; i++) begin
        lane_byte[16*b + i]     = window[128*b + 8*i +: 8];
        lane_next_set[16*b + i] = i < 15 ? |window[128*b + 8*(i+1) +: 8] : |spill[8*b +: 8];
      end
    for (int j = 0; j < 16; j++)
      low_pair[j] = (lane_byte[2*j] & {8{select[2*j]}})
                  | (lane_byte[2*j+1] & {8{select[2*j+1]}});
    for (int g = 0; g < 4; g++)
      low_group[g] = low_pair[4*g] | low_pair[4*g+1] | low_pair[4*g+2] | low_pair[4*g+3];
    prefix_low = low_group[0] | low_group[1] | low_group[2] | low_group[3];
  end

  // Only a nonzero high byte matters, so reduce each byte before the
  // select. The lane terms and groups are kept, because ABC otherwise maps
  // the 32-input AND-OR as a chain of up to nine LUTs behind the RAM read.
  (* keep *) logic [31:0] high_lane;
  (* keep *) logic [7:0]  high_group;

  always_comb begin
    for (int i = 0; i < 32; i++)
      high_lane[i] = select[i] && lane_next_set[i];
    for (int g = 0; g < 8; g++)
      high_group[g] = |high_lane[4*g +: 4];
    prefix_high_set = |high_group;
  end

endmodule
