// Range partitioner top level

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

  // clocks and resets
  logic       ref_clk;
  logic [2:0] rx_clk;
  logic       tx_clk;
  logic       core_clk;
  logic       reg_clk;
  logic       pll_lock_tx;
  logic       pll_lock_core;
  logic       tx_eclk_stop;
  logic       tx_ddr_rst;
  logic       rx_eclk_stop;
  logic       rx_ddr_rst;
  logic       core_hard_rst;
  logic       tx_hard_rst;
  logic       reg_hard_rst;
  logic [2:0] rx_hard_rst;
  logic       core_rst;
  logic       tx_rst;
  logic       reg_rst;
  logic       core_locked_reg;
  logic       tx_locked_reg;
  logic       soft_rst_core;
  logic       soft_rst_tx;
  logic       soft_rst_reg;
  logic       parity_core_req;
  logic       parity_tx_req;

  // pins as seen by the fabric
  logic                 reset_n_in;
  logic                 qspi_sck_in;
  logic                 qspi_cs_n_in;
  logic [3:0]           qspi_io_in;
  logic [3:0]           qspi_io_out;
  logic                 qspi_io_oe;
  logic                 irq_n_out;
  logic [2:0][7:0][3:0] rx_nib;
  logic [7:0][3:0]      tx_nib;
  logic [3:0]           led_status;
  logic [2:0]           link_up;

  rp_io_ring u_io (
    .clk_ref_25    (clk_ref_25),
    .reset_n       (reset_n),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_io       (qspi_io),
    .irq_n         (irq_n),
    .led           (led),
    .rx0_ck        (rx0_ck),
    .rx0_d         (rx0_d),
    .rx1_ck        (rx1_ck),
    .rx1_d         (rx1_d),
    .rx2_ck        (rx2_ck),
    .rx2_d         (rx2_d),
    .tx_ck         (tx_ck),
    .tx_d          (tx_d),
    .ref_clk       (ref_clk),
    .rx_clk        (rx_clk),
    .tx_clk        (tx_clk),
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .pll_lock_tx   (pll_lock_tx),
    .pll_lock_core (pll_lock_core),
    .tx_eclk_stop  (tx_eclk_stop),
    .tx_ddr_rst    (tx_ddr_rst),
    .rx_eclk_stop  (rx_eclk_stop),
    .rx_ddr_rst    (rx_ddr_rst),
    .rx_nib        (rx_nib),
    .tx_nib        (tx_nib),
    .reset_n_in    (reset_n_in),
    .qspi_sck_in   (qspi_sck_in),
    .qspi_cs_n_in  (qspi_cs_n_in),
    .qspi_io_in    (qspi_io_in),
    .qspi_io_out   (qspi_io_out),
    .qspi_io_oe_n  ({4{~qspi_io_oe}}),
    .irq_n_out     (irq_n_out),
    .led_out       (led_status)
  );

  rp_reset_ctl u_reset (
    .reset_n         (reset_n_in),
    .ref_clk         (ref_clk),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .reg_clk         (reg_clk),
    .rx_clk          (rx_clk),
    .pll_lock_core   (pll_lock_core),
    .pll_lock_tx     (pll_lock_tx),
    .soft_rst_core   (soft_rst_core),
    .soft_rst_tx     (soft_rst_tx),
    .soft_rst_reg    (soft_rst_reg),
    .parity_core_req (parity_core_req),
    .parity_tx_req   (parity_tx_req),
    .core_hard_rst   (core_hard_rst),
    .tx_hard_rst     (tx_hard_rst),
    .reg_hard_rst    (reg_hard_rst),
    .rx_hard_rst     (rx_hard_rst),
    .core_rst        (core_rst),
    .tx_rst          (tx_rst),
    .reg_rst         (reg_rst),
    .tx_eclk_stop    (tx_eclk_stop),
    .tx_ddr_rst      (tx_ddr_rst),
    .rx_eclk_stop    (rx_eclk_stop),
    .rx_ddr_rst      (rx_ddr_rst),
    .core_locked_reg (core_locked_reg),
    .tx_locked_reg   (tx_locked_reg)
  );

  // parity injection, shared bit number and one arm a target
  logic [6:0]        inject_bit;
  logic [2:0]        ingest_inject_arm;
  logic [2:0]        ingest_inject_done;

  // inbound links
  logic [2:0]        link_ok;
  logic [2:0]        link_loss;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][3:0]   loss_cause;        // seen in the testbench only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        resumed;
  logic [2:0]        xoff;
  logic [2:0]        head_valid;
  logic [2:0][63:0]  head_data;
  logic [2:0][2:0]   head_flags;
  logic [2:0][10:0]  head_avail;
  logic [2:0]        head_pop;
  logic [2:0][1:0]   head_parity;
  logic [2:0][8:0]   head_addr;
  logic [2:0]        parity_loss;
  logic [2:0]        copy_busy;
  logic              seq_ready;
  logic [2:0][31:0]  restart_seq;
  logic [2:0]        link_soft_rst;

  rp_link_rx #(.LINK(0)) u_link_rx0 (
    .rx_clk        (rx_clk[0]),
    .rx_hard_rst   (rx_hard_rst[0]),
    .rx_nib        (rx_nib[0]),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .soft_rst      (link_soft_rst[0]),
    .seq_ready     (seq_ready),
    .restart_seq   (restart_seq[0]),
    .copy_busy     (copy_busy[0]),
    .link_up       (link_up[0]),
    .link_ok       (link_ok[0]),
    .loss          (link_loss[0]),
    .loss_cause    (loss_cause[0]),
    .resumed       (resumed[0]),
    .xoff          (xoff[0]),
    .head_valid    (head_valid[0]),
    .head_data     (head_data[0]),
    .head_flags    (head_flags[0]),
    .head_avail    (head_avail[0]),
    .head_parity   (head_parity[0]),
    .head_addr     (head_addr[0]),
    .head_pop      (head_pop[0]),
    .parity_loss   (parity_loss[0]),
    .inject_arm    (ingest_inject_arm[0]),
    .inject_bit    (inject_bit),
    .inject_done   (ingest_inject_done[0])
  );

  rp_link_rx #(.LINK(1)) u_link_rx1 (
    .rx_clk        (rx_clk[1]),
    .rx_hard_rst   (rx_hard_rst[1]),
    .rx_nib        (rx_nib[1]),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .soft_rst      (link_soft_rst[1]),
    .seq_ready     (seq_ready),
    .restart_seq   (restart_seq[1]),
    .copy_busy     (copy_busy[1]),
    .link_up       (link_up[1]),
    .link_ok       (link_ok[1]),
    .loss          (link_loss[1]),
    .loss_cause    (loss_cause[1]),
    .resumed       (resumed[1]),
    .xoff          (xoff[1]),
    .head_valid    (head_valid[1]),
    .head_data     (head_data[1]),
    .head_flags    (head_flags[1]),
    .head_avail    (head_avail[1]),
    .head_parity   (head_parity[1]),
    .head_addr     (head_addr[1]),
    .head_pop      (head_pop[1]),
    .parity_loss   (parity_loss[1]),
    .inject_arm    (ingest_inject_arm[1]),
    .inject_bit    (inject_bit),
    .inject_done   (ingest_inject_done[1])
  );

  rp_link_rx #(.LINK(2)) u_link_rx2 (
    .rx_clk        (rx_clk[2]),
    .rx_hard_rst   (rx_hard_rst[2]),
    .rx_nib        (rx_nib[2]),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .soft_rst      (link_soft_rst[2]),
    .seq_ready     (seq_ready),
    .restart_seq   (restart_seq[2]),
    .copy_busy     (copy_busy[2]),
    .link_up       (link_up[2]),
    .link_ok       (link_ok[2]),
    .loss          (link_loss[2]),
    .loss_cause    (loss_cause[2]),
    .resumed       (resumed[2]),
    .xoff          (xoff[2]),
    .head_valid    (head_valid[2]),
    .head_data     (head_data[2]),
    .head_flags    (head_flags[2]),
    .head_avail    (head_avail[2]),
    .head_parity   (head_parity[2]),
    .head_addr     (head_addr[2]),
    .head_pop      (head_pop[2]),
    .parity_loss   (parity_loss[2]),
    .inject_arm    (ingest_inject_arm[2]),
    .inject_bit    (inject_bit),
    .inject_done   (ingest_inject_done[2])
  );

  // dispatch
  logic [LANES-1:0]            row_ready;
  logic [LANES-1:0]            row_we;
  logic [LANES-1:0][4:0]       row_waddr;
  logic [LANES-1:0][63:0]      row_wdata;
  logic [LANES-1:0]            row_done;
  row_info_t [LANES-1:0]       row_info;
  logic                        order_we;
  logic [23:0]                 order_data;
  logic                        order_full;
  logic                        batch_start;
  logic [1:0]                  batch_link;
  logic                        batch_bank;
  logic                        dispatch_inc;
  logic                        dispatch_bank;
  logic [2:0]                  link_lost;
  logic [2:0]                  link_valid;
  logic [2:0]                  link_bank;
  logic [1:0]                  bank_free;
  logic [1:0]                  bank_loading;
  logic [2:0][1:0]             claim;
  logic [2:0]                  loss_valid;
  logic [2:0][31:0]            loss_seq;
  bank_tag_t [2:0]             loss_bank;
  logic                        restore_req;
  logic                        restore_ack;
  logic [2:0][31:0]            restore_seq;
  bank_tag_t [2:0]             restore_bank;
  logic [2:0][31:0]            batch_seq;
  logic [1:0]                  bank_broken;
  logic [2:0]                  rows_dispatched;
  logic [2:0]                  dispatching;
  logic                        write_check;
  logic                        write_bank;
  logic                        collation_check;
  logic [2:0]                  drop_valid;
  logic [2:0][19:0]            drop_seq;
  logic [2:0]                  drop_done;
  logic [2:0]                  ingest_error;
  logic [2:0][10:0]            ingest_error_addr;

  rp_dispatch u_dispatch (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .link_ok           (link_ok),
    .loss              (link_loss),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_flags        (head_flags),
    .head_avail        (head_avail),
    .head_parity       (head_parity),
    .head_addr         (head_addr),
    .head_pop          (head_pop),
    .copy_busy         (copy_busy),
    .seq_ready         (seq_ready),
    .restart_seq       (restart_seq),
    .batch_seq         (batch_seq),
    .row_ready         (row_ready),
    .row_we            (row_we),
    .row_waddr         (row_waddr),
    .row_wdata         (row_wdata),
    .row_done          (row_done),
    .row_info          (row_info),
    .order_we          (order_we),
    .order_data        (order_data),
    .order_full        (order_full),
    .drop_valid        (drop_valid),
    .drop_seq          (drop_seq),
    .drop_done         (drop_done),
    .batch_start       (batch_start),
    .batch_link        (batch_link),
    .batch_bank        (batch_bank),
    .dispatch_inc      (dispatch_inc),
    .dispatch_bank     (dispatch_bank),
    .link_lost         (link_lost),
    .link_valid        (link_valid),
    .link_bank         (link_bank),
    .claim             (claim),
    .bank_loading      (bank_loading),
    .bank_broken       (bank_broken),
    .write_check       (write_check),
    .write_bank        (write_bank),
    .collation_check   (collation_check),
    .loss_valid        (loss_valid),
    .loss_seq          (loss_seq),
    .loss_bank         (loss_bank),
    .restore_req       (restore_req),
    .restore_ack       (restore_ack),
    .restore_seq       (restore_seq),
    .rows_dispatched   (rows_dispatched),
    .dispatching       (dispatching),
    .parity_loss       (parity_loss),
    .ingest_error      (ingest_error),
    .ingest_error_addr (ingest_error_addr)
  );

  // banks
  logic       write_accept;
  logic       collation_accept;
  logic [1:0] commit;
  logic [2:0] link_release;
  logic       merge_dec;
  logic       merge_bank;

  rp_bank_ctl u_bank (
    .core_clk         (core_clk),
    .core_hard_rst    (core_hard_rst),
    .core_rst         (core_rst),
    .batch_start      (batch_start),
    .batch_link       (batch_link),
    .batch_bank       (batch_bank),
    .dispatch_inc     (dispatch_inc),
    .dispatch_bank    (dispatch_bank),
    .merge_dec        (merge_dec),
    .merge_bank       (merge_bank),
    .link_lost        (link_lost),
    .rows_dispatched  (rows_dispatched),
    .seq_ready        (seq_ready),
    .batch_seq        (batch_seq),
    .restore_req      (restore_req),
    .restore_ack      (restore_ack),
    .restore_seq      (restore_seq),
    .restore_bank     (restore_bank),
    .bank_broken      (bank_broken),
    .write_check      (write_check),
    .write_bank       (write_bank),
    .write_accept     (write_accept),
    .collation_check  (collation_check),
    .collation_accept (collation_accept),
    .commit           (commit),
    .link_release     (link_release),
    .link_valid       (link_valid),
    .link_bank        (link_bank),
    .bank_free        (bank_free),
    .bank_loading     (bank_loading),
    .claim            (claim)
  );

  // lanes
  schema_t [1:0]              schema;
  logic [LANES-1:0]           col_we;
  logic [11:0]                col_addr;
  logic [17:0]                col_word;
  logic                       spl_we;
  logic                       spl_bank;
  logic [8:0]                 spl_node;
  logic [SPLITTER_BITS-1:0]   spl_data;
  logic [LANES-1:0]           res_valid;
  logic [LANES-1:0]           res_pop;
  logic [LANES-1:0][8:0]      res_range;
  logic [LANES-1:0]           res_error;
  logic [LANES-1:0]           res_push;
  logic [LANES-1:0][9:0]      res_data;
  logic [LANES-1:0]           res_credit;
  logic [LANES-1:0]           ecc_corrected;
  logic [LANES-1:0]           ecc_fatal;
  logic [LANES-1:0][9:0]      ecc_fatal_addr;
  logic [LANES-1:0]           coll_error;
  logic [LANES-1:0][11:0]     coll_error_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rp_lane #(.LANE(lane)) u_lane (
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .row_ready       (row_ready[lane]),
      .row_we          (row_we[lane]),
      .row_waddr       (row_waddr[lane]),
      .row_wdata       (row_wdata[lane]),
      .row_done        (row_done[lane]),
      .row_info        (row_info[lane]),
      .schema          (schema),
      .col_we          (col_we[lane]),
      .col_addr        (col_addr),
      .col_word        (col_word),
      .coll_error      (coll_error[lane]),
      .coll_error_addr (coll_error_addr[lane]),
      .spl_we          (spl_we),
      .spl_bank        (spl_bank),
      .spl_node        (spl_node),
      .spl_data        (spl_data),
      .res_valid       (res_valid[lane]),
      .res_pop         (res_pop[lane]),
      .res_range       (res_range[lane]),
      .res_error       (res_error[lane]),
      .ecc_corrected   (ecc_corrected[lane]),
      .ecc_fatal       (ecc_fatal[lane]),
      .ecc_fatal_addr  (ecc_fatal_addr[lane])
    );

    rp_result_send u_send (
      .core_clk   (core_clk),
      .core_rst   (core_rst),
      .lane_valid (res_valid[lane]),
      .lane_pop   (res_pop[lane]),
      .lane_range (res_range[lane]),
      .lane_error (res_error[lane]),
      .push       (res_push[lane]),
      .push_data  (res_data[lane]),
      .credit     (res_credit[lane])
    );
  end

  // merge and histogram
  logic        res_we;
  logic [31:0] res_word;
  bank_tag_t   res_bank;
  logic        res_full;
  logic        count_valid;
  logic        count_bank;
  logic [8:0]  count_range;
  logic        error_row;
  logic [1:0]  hist_clear;
  logic        read_req;
  logic        read_bank;
  logic [8:0]  read_range;
  logic        read_valid;
  logic [31:0] read_data;
  logic        order_inject_arm;
  logic        order_inject_done;
  logic        order_error;
  logic [8:0]  order_error_addr;
  logic [1:0]  hist_inject_arm;
  logic [1:0]  hist_inject_done;
  logic        hist_error;
  logic        hist_error_bank;
  logic [8:0]  hist_error_addr;

  rp_merge u_merge (
    .core_clk          (core_clk),
    .core_hard_rst     (core_hard_rst),
    .core_rst          (core_rst),
    .order_we          (order_we),
    .order_data        (order_data),
    .order_full        (order_full),
    .order_inject_arm  (order_inject_arm),
    .inject_bit        (inject_bit),
    .order_inject_done (order_inject_done),
    .order_error       (order_error),
    .order_error_addr  (order_error_addr),
    .parity_core_req   (parity_core_req),
    .drop_valid        (drop_valid),
    .drop_seq          (drop_seq),
    .drop_done         (drop_done),
    .res_push          (res_push),
    .res_data          (res_data),
    .res_credit        (res_credit),
    .res_we            (res_we),
    .res_word          (res_word),
    .res_bank          (res_bank),
    .res_full          (res_full),
    .merge_dec         (merge_dec),
    .merge_bank        (merge_bank),
    .count_valid       (count_valid),
    .count_bank        (count_bank),
    .count_range       (count_range),
    .error_row         (error_row)
  );

  rp_histogram u_histogram (
    .core_clk         (core_clk),
    .core_hard_rst    (core_hard_rst),
    .core_rst         (core_rst),
    .count_valid      (count_valid),
    .count_bank       (count_bank),
    .count_range      (count_range),
    .clear            (hist_clear),
    .read_req         (read_req),
    .read_bank        (read_bank),
    .read_range       (read_range),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .hist_inject_arm  (hist_inject_arm),
    .inject_bit       (inject_bit),
    .hist_inject_done (hist_inject_done),
    .hist_error       (hist_error),
    .hist_error_bank  (hist_error_bank),
    .hist_error_addr  (hist_error_addr)
  );

  // result link
  logic [2:0] loss_pending;
  logic       result_inject_arm;
  logic       result_inject_done;
  logic       result_error;
  logic [9:0] result_error_addr;

  rp_link_tx u_link_tx (
    .core_clk           (core_clk),
    .core_hard_rst      (core_hard_rst),
    .core_rst           (core_rst),
    .res_we             (res_we),
    .res_word           (res_word),
    .res_bank           (res_bank),
    .res_full           (res_full),
    .loss_valid         (loss_valid),
    .loss_seq           (loss_seq),
    .loss_bank          (loss_bank),
    .resumed            (resumed),
    .xoff               (xoff),
    .link_up            (link_up),
    .restore_req        (restore_req),
    .restore_ack        (restore_ack),
    .restore_seq        (restore_seq),
    .restore_bank       (restore_bank),
    .loss_pending       (loss_pending),
    .result_inject_arm  (result_inject_arm),
    .inject_bit         (inject_bit),
    .result_inject_done (result_inject_done),
    .result_error       (result_error),
    .result_error_addr  (result_error_addr),
    .tx_clk             (tx_clk),
    .tx_hard_rst        (tx_hard_rst),
    .tx_rst             (tx_rst),
    .tx_ddr_rst         (tx_ddr_rst),
    .tx_nib             (tx_nib),
    .parity_tx_req      (parity_tx_req)
  );

  // register port
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [23:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic [6:0]  irq_event;
  logic        load_dropped;

  rp_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_hard_rst  (reg_hard_rst),
    .reg_rst       (reg_rst),
    .qspi_sck      (qspi_sck_in),
    .qspi_cs_n     (qspi_cs_n_in),
    .qspi_io_in    (qspi_io_in),
    .qspi_io_out   (qspi_io_out),
    .qspi_io_oe    (qspi_io_oe),
    .irq_n         (irq_n_out),
    .soft_rst_core (soft_rst_core),
    .soft_rst_tx   (soft_rst_tx),
    .soft_rst_reg  (soft_rst_reg),
    .core_locked   (core_locked_reg),
    .tx_locked     (tx_locked_reg),
    .tx_rst        (tx_rst),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .irq_event     (irq_event),
    .load_dropped  (load_dropped),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  // parity registers
  logic        clear_counters;
  logic [7:0]  control_offset;
  logic [31:0] parity_word;
  logic        parity_event;

  rp_core_regs u_core_regs (
    .core_clk           (core_clk),
    .core_hard_rst      (core_hard_rst),
    .core_rst           (core_rst),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .write_check        (write_check),
    .write_bank         (write_bank),
    .write_accept       (write_accept),
    .collation_check    (collation_check),
    .collation_accept   (collation_accept),
    .commit             (commit),
    .link_release       (link_release),
    .link_valid         (link_valid),
    .bank_free          (bank_free),
    .bank_loading       (bank_loading),
    .claim              (claim),
    .bank_broken        (bank_broken),
    .hist_clear         (hist_clear),
    .read_req           (read_req),
    .read_bank          (read_bank),
    .read_range         (read_range),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .link_soft_rst      (link_soft_rst),
    .link_up            (link_up),
    .dispatching        (dispatching),
    .xoff               (xoff),
    .loss_pending       (loss_pending),
    .link_lost          (link_lost),
    .rows_dispatched    (rows_dispatched),
    .error_row          (error_row),
    .ecc_corrected      (ecc_corrected),
    .ecc_fatal          (ecc_fatal),
    .ecc_fatal_addr     (ecc_fatal_addr),
    .schema             (schema),
    .spl_we             (spl_we),
    .spl_bank           (spl_bank),
    .spl_node           (spl_node),
    .spl_data           (spl_data),
    .col_we             (col_we),
    .col_addr           (col_addr),
    .col_word           (col_word),
    .load_dropped       (load_dropped),
    .inject_bit         (inject_bit),
    .ingest_inject_arm  (ingest_inject_arm),
    .ingest_inject_done (ingest_inject_done),
    .order_inject_arm   (order_inject_arm),
    .order_inject_done  (order_inject_done),
    .result_inject_arm  (result_inject_arm),
    .result_inject_done (result_inject_done),
    .hist_inject_arm    (hist_inject_arm),
    .hist_inject_done   (hist_inject_done),
    .clear_counters     (clear_counters),
    .control_offset     (control_offset),
    .parity_word        (parity_word),
    .parity_event       (parity_event),
    .irq_event          (irq_event)
  );

  rp_parity_regs u_parity (
    .core_clk          (core_clk),
    .core_hard_rst     (core_hard_rst),
    .clear_counters    (clear_counters),
    .hist_clear        (hist_clear),
    .control_offset    (control_offset),
    .parity_word       (parity_word),
    .coll_error        (coll_error),
    .coll_error_addr   (coll_error_addr),
    .ingest_error      (ingest_error),
    .ingest_error_addr (ingest_error_addr),
    .order_error       (order_error),
    .order_error_addr  (order_error_addr),
    .result_error      (result_error),
    .result_error_addr (result_error_addr),
    .hist_error        (hist_error),
    .hist_error_bank   (hist_error_bank),
    .hist_error_addr   (hist_error_addr),
    .parity_event      (parity_event)
  );

  // status lights
  assign led_status = {core_locked_reg & tx_locked_reg, link_up};

endmodule
