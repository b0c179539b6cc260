// Reset steering cases
//
// A mapped netlist with a board reset, a hard reset and a core reset whose
// cause includes a flop of the register clock. Each PLANT_ define adds one
// hazard to the clean design.

// Library cells, with the ports and parameters that the cases use
(* blackbox *)
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output Q);
  parameter GSR = "ENABLED";
  parameter CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
endmodule

(* blackbox *)
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
endmodule

(* blackbox *)
module DP16KD (input CLKA, CEA, WEA, ADA4, DIA0, CLKB, CEB, WEB, ADB4, output DOA0);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
endmodule

(* blackbox *)
module TRELLIS_DPR16X4 (input WCK, WRE, input [3:0] WAD, DI, RAD, output [3:0] DO);
endmodule

(* blackbox *)
module MYSTERY (input I, output O);
endmodule

// Two-flop reset synchronizer
module rs_sync (input clk, input arst, output rst);
  wire first;

  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("SET"))
    u_first (.CLK(clk), .LSR(arst), .CE(1'b1), .DI(1'b0), .M(1'b0), .Q(first));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("SET"))
    u_second (.CLK(clk), .LSR(arst), .CE(1'b1), .DI(first), .M(1'b0), .Q(rst));
endmodule

module top (
  input  rst_n, ref_clk, reg_clk, clk, lock, soft, data,
  output pointer, count, held, read_word, other, kept, kept_local
);
  wire reset_pin, ref_rst, hard_cause, soft_hold, core_cause, hard_rst, core_rst;
  wire valid, ready, enable_source, enable, pointer_next, count_next, write_source, write_stage;
  wire local_rst, local_cleared, local_enable, kept_local_next;
  wire [3:0] lutram_out;

  // Board reset, hard cause and the two resets of the core clock
  LUT4 #(.INIT(16'h5555)) u_invert (.A(rst_n), .B(1'b0), .C(1'b0), .D(1'b0), .Z(reset_pin));
  rs_sync u_ref_sync (.clk(ref_clk), .arst(reset_pin), .rst(ref_rst));

  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("SET"))
    u_hard_cause (.CLK(ref_clk), .LSR(ref_rst), .CE(lock), .DI(1'b0), .M(1'b0), .Q(hard_cause));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    u_soft_hold (.CLK(reg_clk), .LSR(1'b0), .CE(1'b1), .DI(soft), .M(1'b0), .Q(soft_hold));
  LUT4 #(.INIT(16'hEEEE)) u_core_cause (.A(hard_cause), .B(soft_hold), .C(1'b0), .D(1'b0), .Z(core_cause));

  rs_sync u_hard_sync (.clk(clk), .arst(hard_cause), .rst(hard_rst));
  rs_sync u_core_sync (.clk(clk), .arst(core_cause), .rst(core_rst));

  // Control flops: valid is cleared by the core reset, ready only by the hard reset
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_valid (.CLK(clk), .LSR(core_rst), .CE(1'b1), .DI(data), .M(1'b0), .Q(valid));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_ready (.CLK(clk), .LSR(hard_rst), .CE(1'b1), .DI(data), .M(1'b0), .Q(ready));

  // Pointer kept through the core reset, stepped on its enable
`ifdef PLANT_FLOP
  assign enable_source = valid;
`else
  assign enable_source = ready;
`endif
  LUT4 #(.INIT(16'h8888)) u_enable (.A(enable_source), .B(data), .C(1'b0), .D(1'b0), .Z(enable));
  LUT4 #(.INIT(16'h5555)) u_pointer_next (.A(pointer), .B(1'b0), .C(1'b0), .D(1'b0), .Z(pointer_next));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_pointer (.CLK(clk), .LSR(hard_rst), .CE(enable), .DI(pointer_next), .M(1'b0), .Q(pointer));

  // Count that the core reset clears along with its enable
  LUT4 #(.INIT(16'h5555)) u_count_next (.A(count), .B(1'b0), .C(1'b0), .D(1'b0), .Z(count_next));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_count (.CLK(clk), .LSR(core_rst), .CE(valid), .DI(count_next), .M(1'b0), .Q(count));

  // Data register without a reset, loaded on valid
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    u_held (.CLK(clk), .LSR(1'b0), .CE(valid), .DI(data), .M(1'b0), .Q(held));

  // Reset asserted by a flop of its own clock
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_local_rst (.CLK(clk), .LSR(hard_rst), .CE(1'b1), .DI(data), .M(1'b0), .Q(local_rst));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_local_cleared (.CLK(clk), .LSR(local_rst), .CE(1'b1), .DI(data), .M(1'b0), .Q(local_cleared));
  LUT4 #(.INIT(16'h6666)) u_kept_local_next (.A(kept_local), .B(local_cleared), .C(1'b0), .D(1'b0), .Z(kept_local_next));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_kept_local (.CLK(clk), .LSR(hard_rst), .CE(1'b1), .DI(kept_local_next), .M(1'b0), .Q(kept_local));

  // Block RAM written through one register stage, LUT RAM written directly
`ifdef PLANT_RAM
  assign write_source = valid;
`else
  assign write_source = ready;
`endif
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    u_write_stage (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(write_source), .M(1'b0), .Q(write_stage));
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18))
    u_ram (.CLKA(clk), .CEA(1'b1), .WEA(write_stage), .ADA4(data), .DIA0(data), .DOA0(read_word),
           .CLKB(clk), .CEB(1'b1), .WEB(1'b0), .ADB4(data));
  TRELLIS_DPR16X4 u_lutram (.WCK(clk), .WRE(ready), .WAD({3'b000, write_source}), .DI({3'b000, data}),
                            .RAD(4'b0000), .DO(lutram_out));
  assign other = lutram_out[0];

  // Commit flags cleared from the reference clock, as at an edge clock stop
`ifdef PLANT_STOP
  wire lock_lost, stop_cause, stop_rst, crc_sent, end_sent, commit;
  LUT4 #(.INIT(16'h5555)) u_lock_lost (.A(lock), .B(1'b0), .C(1'b0), .D(1'b0), .Z(lock_lost));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("SET"))
    u_stop_cause (.CLK(ref_clk), .LSR(ref_rst), .CE(1'b1), .DI(lock_lost), .M(1'b0), .Q(stop_cause));
  rs_sync u_stop_sync (.clk(clk), .arst(stop_cause), .rst(stop_rst));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_crc_sent (.CLK(clk), .LSR(stop_rst), .CE(1'b1), .DI(data), .M(1'b0), .Q(crc_sent));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_end_sent (.CLK(clk), .LSR(stop_rst), .CE(1'b1), .DI(ready), .M(1'b0), .Q(end_sent));
  LUT4 #(.INIT(16'h8888)) u_commit (.A(crc_sent), .B(end_sent), .C(1'b0), .D(1'b0), .Z(commit));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_kept (.CLK(clk), .LSR(hard_rst), .CE(commit), .DI(data), .M(1'b0), .Q(kept));
`elsif PLANT_UNKNOWN
  wire mystery;
  MYSTERY u_mystery (.I(valid), .O(mystery));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("RESET"))
    u_kept (.CLK(clk), .LSR(hard_rst), .CE(mystery), .DI(data), .M(1'b0), .Q(kept));
`else
  assign kept = 1'b0;
`endif

endmodule
