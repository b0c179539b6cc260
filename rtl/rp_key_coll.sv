// Collation table

module rp_key_coll (
  input  logic        clk,
  input  logic        enable,
  input  logic        col_we,
  input  logic [11:0] col_addr,
  input  logic [17:0] col_word,
  input  logic [3:0]  collation,
  input  logic [7:0]  first_char,
  input  logic [7:0]  second_char,
  output logic [17:0] first_word,
  output logic [17:0] second_word
);

  // Add even parity of each weight byte in bits 17:16, as the loader does
  function automatic logic [17:0] stored_word(input logic [15:0] weight);
    return {^weight[15:8], ^weight[7:0], weight};
  endfunction

  // Weight x+1 for entry 256*c+x, with its parity. Every EBR holds four
  // collations, so the same sixteen initial rows repeat in every quarter.
  function automatic logic [319:0] initial_weights(input int row);
    logic [319:0] bits;
    bits = '0;
    for (int word = 0; word < 16; word++)
      bits[20*word +: 18] = stored_word(16'((16*row + word) % 256 + 1));
    return bits;
  endfunction

  // Port A writes and looks up the first byte, port B looks up the second.
  // The address bits below ADA4 are byte enables in the 18-bit mode.
  logic [13:0] port_a_addr, port_b_addr;
  logic [17:0] port_a_wdata;

  assign port_a_addr  = col_we ? {col_addr[9:0], 4'b0011} : {collation[1:0], first_char, 4'b0000};
  assign port_b_addr  = {collation[1:0], second_char, 4'b0000};
  assign port_a_wdata = col_word;

  logic [3:0][17:0] port_a_rdata, port_b_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_ebr
    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED"),
      .INITVAL_00 (initial_weights(0)), .INITVAL_01 (initial_weights(1)),
      .INITVAL_02 (initial_weights(2)), .INITVAL_03 (initial_weights(3)),
      .INITVAL_04 (initial_weights(4)), .INITVAL_05 (initial_weights(5)),
      .INITVAL_06 (initial_weights(6)), .INITVAL_07 (initial_weights(7)),
      .INITVAL_08 (initial_weights(8)), .INITVAL_09 (initial_weights(9)),
      .INITVAL_0A (initial_weights(10)), .INITVAL_0B (initial_weights(11)),
      .INITVAL_0C (initial_weights(12)), .INITVAL_0D (initial_weights(13)),
      .INITVAL_0E (initial_weights(14)), .INITVAL_0F (initial_weights(15)),
      .INITVAL_10 (initial_weights(16)), .INITVAL_11 (initial_weights(17)),
      .INITVAL_12 (initial_weights(18)), .INITVAL_13 (initial_weights(19)),
      .INITVAL_14 (initial_weights(20)), .INITVAL_15 (initial_weights(21)),
      .INITVAL_16 (initial_weights(22)), .INITVAL_17 (initial_weights(23)),
      .INITVAL_18 (initial_weights(24)), .INITVAL_19 (initial_weights(25)),
      .INITVAL_1A (initial_weights(26)), .INITVAL_1B (initial_weights(27)),
      .INITVAL_1C (initial_weights(28)), .INITVAL_1D (initial_weights(29)),
      .INITVAL_1E (initial_weights(30)), .INITVAL_1F (initial_weights(31)),
      .INITVAL_20 (initial_weights(32)), .INITVAL_21 (initial_weights(33)),
      .INITVAL_22 (initial_weights(34)), .INITVAL_23 (initial_weights(35)),
      .INITVAL_24 (initial_weights(36)), .INITVAL_25 (initial_weights(37)),
      .INITVAL_26 (initial_weights(38)), .INITVAL_27 (initial_weights(39)),
      .INITVAL_28 (initial_weights(40)), .INITVAL_29 (initial_weights(41)),
      .INITVAL_2A (initial_weights(42)), .INITVAL_2B (initial_weights(43)),
      .INITVAL_2C (initial_weights(44)), .INITVAL_2D (initial_weights(45)),
      .INITVAL_2E (initial_weights(46)), .INITVAL_2F (initial_weights(47)),
      .INITVAL_30 (initial_weights(48)), .INITVAL_31 (initial_weights(49)),
      .INITVAL_32 (initial_weights(50)), .INITVAL_33 (initial_weights(51)),
      .INITVAL_34 (initial_weights(52)), .INITVAL_35 (initial_weights(53)),
      .INITVAL_36 (initial_weights(54)), .INITVAL_37 (initial_weights(55)),
      .INITVAL_38 (initial_weights(56)), .INITVAL_39 (initial_weights(57)),
      .INITVAL_3A (initial_weights(58)), .INITVAL_3B (initial_weights(59)),
      .INITVAL_3C (initial_weights(60)), .INITVAL_3D (initial_weights(61)),
      .INITVAL_3E (initial_weights(62)), .INITVAL_3F (initial_weights(63))
    ) u_ebr (
      .CLKA (clk), .CEA (enable || col_we), .OCEA (1'b1),
      .WEA (col_we && col_addr[11:10] == 2'(i)), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (port_a_addr[13]), .ADA12 (port_a_addr[12]), .ADA11 (port_a_addr[11]), .ADA10 (port_a_addr[10]),
      .ADA9 (port_a_addr[9]), .ADA8 (port_a_addr[8]), .ADA7 (port_a_addr[7]), .ADA6 (port_a_addr[6]),
      .ADA5 (port_a_addr[5]), .ADA4 (port_a_addr[4]), .ADA3 (port_a_addr[3]), .ADA2 (port_a_addr[2]),
      .ADA1 (port_a_addr[1]), .ADA0 (port_a_addr[0]),
      .DIA17 (port_a_wdata[17]), .DIA16 (port_a_wdata[16]), .DIA15 (port_a_wdata[15]), .DIA14 (port_a_wdata[14]),
      .DIA13 (port_a_wdata[13]), .DIA12 (port_a_wdata[12]), .DIA11 (port_a_wdata[11]), .DIA10 (port_a_wdata[10]),
      .DIA9 (port_a_wdata[9]), .DIA8 (port_a_wdata[8]), .DIA7 (port_a_wdata[7]), .DIA6 (port_a_wdata[6]),
      .DIA5 (port_a_wdata[5]), .DIA4 (port_a_wdata[4]), .DIA3 (port_a_wdata[3]), .DIA2 (port_a_wdata[2]),
      .DIA1 (port_a_wdata[1]), .DIA0 (port_a_wdata[0]),
      .DOA17 (port_a_rdata[i][17]), .DOA16 (port_a_rdata[i][16]), .DOA15 (port_a_rdata[i][15]),
      .DOA14 (port_a_rdata[i][14]), .DOA13 (port_a_rdata[i][13]), .DOA12 (port_a_rdata[i][12]),
      .DOA11 (port_a_rdata[i][11]), .DOA10 (port_a_rdata[i][10]), .DOA9 (port_a_rdata[i][9]),
      .DOA8 (port_a_rdata[i][8]), .DOA7 (port_a_rdata[i][7]), .DOA6 (port_a_rdata[i][6]),
      .DOA5 (port_a_rdata[i][5]), .DOA4 (port_a_rdata[i][4]), .DOA3 (port_a_rdata[i][3]),
      .DOA2 (port_a_rdata[i][2]), .DOA1 (port_a_rdata[i][1]), .DOA0 (port_a_rdata[i][0]),
      .CLKB (clk), .CEB (enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (port_b_addr[13]), .ADB12 (port_b_addr[12]), .ADB11 (port_b_addr[11]), .ADB10 (port_b_addr[10]),
      .ADB9 (port_b_addr[9]), .ADB8 (port_b_addr[8]), .ADB7 (port_b_addr[7]), .ADB6 (port_b_addr[6]),
      .ADB5 (port_b_addr[5]), .ADB4 (port_b_addr[4]), .ADB3 (port_b_addr[3]), .ADB2 (port_b_addr[2]),
      .ADB1 (port_b_addr[1]), .ADB0 (port_b_addr[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (port_b_rdata[i][17]), .DOB16 (port_b_rdata[i][16]), .DOB15 (port_b_rdata[i][15]),
      .DOB14 (port_b_rdata[i][14]), .DOB13 (port_b_rdata[i][13]), .DOB12 (port_b_rdata[i][12]),
      .DOB11 (port_b_rdata[i][11]), .DOB10 (port_b_rdata[i][10]), .DOB9 (port_b_rdata[i][9]),
      .DOB8 (port_b_rdata[i][8]), .DOB7 (port_b_rdata[i][7]), .DOB6 (port_b_rdata[i][6]),
      .DOB5 (port_b_rdata[i][5]), .DOB4 (port_b_rdata[i][4]), .DOB3 (port_b_rdata[i][3]),
      .DOB2 (port_b_rdata[i][2]), .DOB1 (port_b_rdata[i][1]), .DOB0 (port_b_rdata[i][0])
    );
  end

  // Select the EBR of the collation looked up one cycle earlier
  logic [1:0] quarter;

  always_ff @(posedge clk)
    if (enable) quarter <= collation[3:2];

  always_comb
    case (quarter)
      2'd0:    {first_word, second_word} = {port_a_rdata[0], port_b_rdata[0]};
      2'd1:    {first_word, second_word} = {port_a_rdata[1], port_b_rdata[1]};
      2'd2:    {first_word, second_word} = {port_a_rdata[2], port_b_rdata[2]};
      default: {first_word, second_word} = {port_a_rdata[3], port_b_rdata[3]};
    endcase

endmodule
