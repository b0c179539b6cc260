// Netlist shell of the top level

module rp_top
  import rp_pkg::*;
(
  input  logic       clk_ref_25,
  input  logic       reset_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output wire        irq_n,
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

  // internal nets that the testbench watches
  logic                  core_clk;
  logic [LANES-1:0]      row_we;
  logic [LANES-1:0][4:0] row_waddr;
  logic [2:0]            link_loss;
  logic [2:0][3:0]       loss_cause;
  logic [2:0][10:0]      head_avail;
  logic [LANES-1:0]      lane_free;

  // Read only by the held batch-start review test, which the netlist run
  // does not run, so they are not brought out of the netlist.
  logic [1:0]            bank_loading    = '0;
  logic [2:0]            rows_dispatched = '0;

  // The probe ports are nets of the flat netlist renamed to outputs before
  // it was written, so that every probe is the synthesized net itself.
  rp_top_netlist u_netlist (
    .clk_ref_25          (clk_ref_25),
    .reset_n             (reset_n),
    .qspi_sck            (qspi_sck),
    .qspi_cs_n           (qspi_cs_n),
    .qspi_io             (qspi_io),
    .irq_n               (irq_n),
    .led                 (led),
    .rx0_ck              (rx0_ck),
    .rx0_d               (rx0_d),
    .rx1_ck              (rx1_ck),
    .rx1_d               (rx1_d),
    .rx2_ck              (rx2_ck),
    .rx2_d               (rx2_d),
    .tx_ck               (tx_ck),
    .tx_d                (tx_d),
    .probe_core_clk      (core_clk),
    .probe_row_we        (row_we),
    .probe_row_waddr     (row_waddr),
    .probe_link_loss     (link_loss),
    .probe_loss_cause    (loss_cause),
    .probe_head_avail    (head_avail),
`ifdef RP_VARIANT_B
    .probe_buffer_free_7 (lane_free[7]),
    .probe_buffer_free_6 (lane_free[6]),
    .probe_buffer_free_5 (lane_free[5]),
    .probe_buffer_free_4 (lane_free[4]),
`endif
    .probe_buffer_free_3 (lane_free[3]),
    .probe_buffer_free_2 (lane_free[2]),
    .probe_buffer_free_1 (lane_free[1]),
    .probe_buffer_free_0 (lane_free[0])
  );

  // lane scopes with the RTL's names
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (1) begin : u_lane
      wire buffer_free = lane_free[lane];
    end
  end

  // PLL scopes with the RTL's names
  if (1) begin : u_io
    if (1) begin : u_pll_core
      logic sim_unlock = 1'b0;
    end
    if (1) begin : u_pll_tx
      logic sim_unlock = 1'b0;
    end
  end

  // Pass a lock drop on to the PLL cells of the netlist, whose model keeps
  // sim_unlock as a variable of its own.
  always @(u_io.u_pll_core.sim_unlock) u_netlist.pll_core.sim_unlock = u_io.u_pll_core.sim_unlock;
  always @(u_io.u_pll_tx.sim_unlock) u_netlist.pll_tx.sim_unlock = u_io.u_pll_tx.sim_unlock;

endmodule
