// Four-state reset check of the core shell units

`timescale 1ns/1ps

module tb_core_reset;
  import rp_pkg::*;

  logic core_clk = 1'b0;
  logic core_hard_rst = 1'b1;
  logic core_rst = 1'b1;

  always #5.555 core_clk = !core_clk;

  // Idle inputs
  logic [2:0]            link_ok = '0, loss = '0, head_valid = '0;
  logic [2:0][63:0]      head_data = '0;
  logic [2:0][2:0]       head_flags = '0;
  logic [2:0][10:0]      head_avail = '0;
  logic [LANES-1:0]      row_ready = '1, res_valid = '0, res_error = '0;
  logic [LANES-1:0][8:0] res_range = '0;
  logic                  res_full = 1'b0, restore_ack = 1'b0;
  logic [2:0][31:0]      restore_seq = '0;
  bank_tag_t [2:0]       restore_bank = '0;
  logic [1:0]            bank_broken = '0;
  logic                  write_check = 1'b0, write_bank = 1'b0, collation_check = 1'b0;
  logic [1:0]            commit = '0, hist_clear = '0;
  logic [2:0]            link_release = '0;
  logic                  read_req = 1'b0, read_bank = 1'b0;
  logic [8:0]            read_range = '0;
  logic [2:0][1:0]       head_parity = '0;
  logic [2:0][8:0]       head_addr = '0;
  logic                  order_inject_arm = 1'b0;
  logic [1:0]            hist_inject_arm = '0;
  logic [6:0]            inject_bit = '0;

  // Outputs and links between the units
  logic [2:0]             head_pop, copy_busy, link_lost, loss_valid, rows_dispatched, dispatching;
  logic                   seq_ready, restore_req;
  logic [2:0][31:0]       restart_seq, loss_seq, batch_seq;
  bank_tag_t [2:0]        loss_bank;
  logic [LANES-1:0]       row_we, row_done, res_pop;
  logic [LANES-1:0][4:0]  row_waddr;
  logic [LANES-1:0][63:0] row_wdata;
  row_info_t [LANES-1:0]  row_info;
  logic                   order_we, order_full;
  logic [23:0]            order_data;
  logic [2:0]             parity_loss, ingest_error, drop_valid, drop_done;
  logic [2:0][10:0]       ingest_error_addr;
  logic [2:0][19:0]       drop_seq;
  logic                   order_inject_done, order_error, parity_core_req;
  logic [8:0]             order_error_addr;
  logic [1:0]             hist_inject_done;
  logic                   hist_error, hist_error_bank;
  logic [8:0]             hist_error_addr;
  logic                   batch_start, batch_bank, dispatch_inc, dispatch_bank;
  logic [1:0]             batch_link;
  logic                   merge_dec, merge_bank, count_valid, count_bank, error_row;
  logic [8:0]             count_range;
  logic                   res_we;
  logic [31:0]            res_word;
  bank_tag_t              res_bank;
  logic                   write_accept, collation_accept;
  logic [2:0]             link_valid, link_bank;
  logic [1:0]             bank_free, bank_loading;
  logic [2:0][1:0]        claim;
  logic                   read_valid;
  logic [31:0]            read_data;

  rp_dispatch u_dispatch (
    .core_clk, .core_rst,
    .link_ok, .loss, .head_valid, .head_data, .head_flags, .head_avail, .head_pop,
    .head_parity, .head_addr, .parity_loss, .ingest_error, .ingest_error_addr,
    .copy_busy, .seq_ready, .restart_seq, .batch_seq,
    .row_ready, .row_we, .row_waddr, .row_wdata, .row_done, .row_info,
    .order_we, .order_data, .order_full, .drop_valid, .drop_seq, .drop_done,
    .batch_start, .batch_link, .batch_bank, .dispatch_inc, .dispatch_bank, .link_lost,
    .link_valid, .link_bank, .claim, .bank_loading, .bank_broken,
    .write_check, .write_bank, .collation_check,
    .loss_valid, .loss_seq, .loss_bank, .restore_req, .restore_ack, .restore_seq,
    .rows_dispatched, .dispatching
  );

  // lane result senders, as in the top level
  logic [LANES-1:0]      res_push, res_credit;
  logic [LANES-1:0][9:0] res_data;

  for (genvar k = 0; k < LANES; k++) begin : g_send
    rp_result_send u_send (
      .core_clk, .core_rst,
      .lane_valid (res_valid[k]),
      .lane_pop   (res_pop[k]),
      .lane_range (res_range[k]),
      .lane_error (res_error[k]),
      .push       (res_push[k]),
      .push_data  (res_data[k]),
      .credit     (res_credit[k])
    );
  end

  rp_merge u_merge (
    .core_clk, .core_hard_rst, .core_rst,
    .order_we, .order_data, .order_full,
    .order_inject_arm, .inject_bit, .order_inject_done,
    .order_error, .order_error_addr, .parity_core_req,
    .res_push, .res_data, .res_credit,
    .drop_valid, .drop_seq, .drop_done,
    .res_we, .res_word, .res_bank, .res_full,
    .merge_dec, .merge_bank,
    .count_valid, .count_bank, .count_range,
    .error_row
  );

  rp_bank_ctl u_bank (
    .core_clk, .core_hard_rst, .core_rst,
    .batch_start, .batch_link, .batch_bank,
    .dispatch_inc, .dispatch_bank, .merge_dec, .merge_bank,
    .link_lost, .rows_dispatched, .seq_ready, .batch_seq,
    .restore_req, .restore_ack, .restore_seq, .restore_bank, .bank_broken,
    .write_check, .write_bank, .write_accept,
    .collation_check, .collation_accept, .commit, .link_release,
    .link_valid, .link_bank, .bank_free, .bank_loading, .claim
  );

  rp_histogram u_histogram (
    .core_clk, .core_hard_rst, .core_rst,
    .count_valid, .count_bank, .count_range,
    .clear (hist_clear),
    .read_req, .read_bank, .read_range, .read_valid, .read_data,
    .hist_inject_arm, .inject_bit, .hist_inject_done,
    .hist_error, .hist_error_bank, .hist_error_addr
  );

  // Every control output as one vector
  logic [191:0] control;

  assign control = {head_pop, copy_busy, link_lost, loss_valid, rows_dispatched, dispatching,
                    seq_ready, restore_req, row_we, row_done, row_waddr, row_info, res_pop,
                    order_we, order_full, batch_start, batch_link, batch_bank, dispatch_inc,
                    dispatch_bank, merge_dec, merge_bank, count_valid, count_bank, count_range,
                    error_row, res_we, res_bank, loss_bank, write_accept, collation_accept,
                    link_valid, link_bank, bank_free, bank_loading, claim, read_valid,
                    parity_loss, ingest_error, drop_valid, drop_done, order_inject_done,
                    order_error, parity_core_req, hist_inject_done, hist_error};

  int passed = 0;
  int failed = 0;

  task automatic check_known(string what, int n);
    int bad = 0;
    repeat (n) begin
      @(negedge core_clk);
      if ($isunknown(control)) bad++;
    end
    if (bad == 0) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s, unknown control output in %0d of %0d cycles", what, bad, n);
    end
  endtask

  // Answer the restore at once
  always @(posedge core_clk) restore_ack <= restore_req;

  initial begin
    $display("variant %s, %0d lanes", LANES == 8 ? "B" : "A", LANES);
    #1;
    check_known("in reset", 5);
    core_hard_rst = 1'b0;
    core_rst      = 1'b0;
    check_known("after reset, idle", 40);
    if (seq_ready !== 1'b1) begin
      failed++;
      $display("  FAIL: seq_ready did not rise");
    end else begin
      passed++;
      $display("  pass: restore handshake");
    end
    write_check      = 1'b1;
    read_req         = 1'b1;
    link_ok          = 3'b111;
    order_inject_arm = 1'b1;
    hist_inject_arm  = 2'b11;
    check_known("loader write, histogram read, injections armed, links up", 1);
    write_check      = 1'b0;
    read_req         = 1'b0;
    order_inject_arm = 1'b0;
    hist_inject_arm  = 2'b00;
    check_known("after the accesses", 10);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
