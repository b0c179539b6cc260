// Dispatch, merge, bank control and histogram testbench

`timescale 1ns/1ps

module tb_core;
  import rp_pkg::*;

  localparam real CORE_MHZ = 90.0;

  // Clock and resets
  logic core_clk      = 1'b0;
  logic core_hard_rst = 1'b1;
  logic core_rst      = 1'b1;

  always #5.555 core_clk = !core_clk;

  // Link receivers
  logic [2:0]       link_ok, loss;
  logic [2:0]       link_ok_model = '0;
  logic [2:0]       loss_model = '0;
  logic [2:0]       early_ok = '0;
  logic [2:0]       loss_force = '0;
  logic [2:0]       head_valid = '0;
  logic [2:0][63:0] head_data = '0;
  logic [2:0][2:0]  head_flags = '0;
  logic [2:0][10:0] head_avail = '0;
  logic [2:0]       head_pop, copy_busy;
  logic             seq_ready;
  logic [2:0][31:0] restart_seq;

  // Lanes
  logic [LANES-1:0]        row_ready = '1;
  logic [LANES-1:0]        row_we, row_done;
  logic [LANES-1:0][4:0]   row_waddr;
  logic [LANES-1:0][63:0]  row_wdata;
  row_info_t [LANES-1:0]   row_info;
  logic [LANES-1:0]        res_valid = '0;
  logic [LANES-1:0]        res_error = '0;
  logic [LANES-1:0][8:0]   res_range = '0;
  logic [LANES-1:0]        res_pop;

  // Between the units
  logic        order_we, order_full;
  logic [23:0] order_data;
  logic        batch_start, batch_bank;
  logic [1:0]  batch_link;
  logic        dispatch_inc, dispatch_bank, merge_dec, merge_bank;
  logic [2:0]  link_lost;
  logic        count_valid, count_bank;
  logic [8:0]  count_range;

  // Loader and register block
  logic            drive_write_check = 1'b0;
  logic            drive_write_bank = 1'b0;
  logic            write_check, write_bank, write_accept;
  logic            collation_check = 1'b0;
  logic            collation_accept;
  logic [1:0]      commit = '0;
  logic [2:0]      link_release = '0;
  logic [2:0]      link_valid, link_bank;
  logic [1:0]      bank_free, bank_loading;
  logic [2:0][1:0] claim;
  logic [1:0]      hist_clear = '0;
  logic            hist_read_req = 1'b0;
  logic            hist_read_bank = 1'b0;
  logic [8:0]      hist_read_range = '0;
  logic            hist_read_valid;
  logic [31:0]     hist_read_data;
  logic [2:0]      rows_dispatched, dispatching;
  logic            error_row;

  // Result link
  logic                  res_we;
  logic                  res_full = 1'b0;
  logic [31:0]           res_word;
  bank_tag_t             res_bank;
  logic [2:0]            loss_valid;
  logic [2:0][31:0]      loss_seq;
  bank_tag_t [2:0]       loss_bank;
  logic                  restore_req;
  logic                  restore_ack = 1'b0;
  logic [2:0][31:0]      restore_seq = '0;
  bank_tag_t [2:0]       restore_bank = '0;
  logic [2:0][31:0]      batch_seq;
  logic [1:0]            bank_broken = '0;

  // Parity, injection and drops
  logic [2:0][1:0]  head_parity;
  logic [2:0][8:0]  head_addr = '0;
  logic [2:0]       parity_loss;
  logic [2:0]       ingest_error;
  logic [2:0][10:0] ingest_error_addr;
  logic [2:0]       disp_drop_valid, drop_valid, drop_done;
  logic [2:0][19:0] disp_drop_seq, drop_seq;
  logic [2:0]       force_drop_valid = '0;
  logic [2:0][19:0] force_drop_seq = '0;
  logic             order_inject_arm = 1'b0;
  logic [6:0]       order_inject_bit = '0;
  logic             order_inject_done;
  logic             order_error, parity_core_req;
  logic [8:0]       order_error_addr;
  logic             hist_error;
  logic             hist_error_bank;
  logic [8:0]       hist_error_addr;
  logic [1:0]       hist_inject_done;

  assign link_ok = link_ok_model | early_ok;
  assign loss    = loss_model | loss_force;

  // Receivers give good parity on every unit
  for (genvar l = 0; l < 3; l++) begin : g_parity
    assign head_parity[l] = {^head_data[l][63:32], ^{head_flags[l], head_data[l][31:0]}};
  end

  // A drop forced by the testbench goes to the merge alone
  for (genvar l = 0; l < 3; l++) begin : g_drop
    assign drop_valid[l] = disp_drop_valid[l] || force_drop_valid[l];
    assign drop_seq[l]   = force_drop_valid[l] ? force_drop_seq[l] : disp_drop_seq[l];
  end

  // Fire a loader write check in the same cycle as a batch-start when armed
  assign write_check = drive_write_check;
  assign write_bank  = drive_write_bank;

  rp_dispatch u_dispatch (
    .core_clk, .core_rst,
    .link_ok, .loss, .head_valid, .head_data, .head_flags, .head_avail, .head_pop,
    .head_parity, .head_addr, .parity_loss, .ingest_error, .ingest_error_addr,
    .copy_busy, .seq_ready, .restart_seq, .batch_seq,
    .row_ready, .row_we, .row_waddr, .row_wdata, .row_done, .row_info,
    .order_we, .order_data, .order_full,
    .drop_valid (disp_drop_valid), .drop_seq (disp_drop_seq), .drop_done (drop_done & ~force_drop_valid),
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
    .order_inject_arm, .inject_bit (order_inject_bit), .order_inject_done,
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
    .read_req (hist_read_req), .read_bank (hist_read_bank), .read_range (hist_read_range),
    .read_valid (hist_read_valid), .read_data (hist_read_data),
    .hist_inject_arm (2'b00), .inject_bit (7'd0), .hist_inject_done,
    .hist_error, .hist_error_bank, .hist_error_addr
  );

  // Histogram alone, driven directly
  logic        alone_hard_rst = 1'b1;
  logic        alone_rst = 1'b1;
  logic        alone_count = 1'b0;
  logic        alone_count_bank = 1'b0;
  logic [8:0]  alone_count_range = '0;
  logic [1:0]  alone_clear = '0;
  logic        alone_read_req = 1'b0;
  logic        alone_read_bank = 1'b0;
  logic [8:0]  alone_read_range = '0;
  logic        alone_read_valid;
  logic [31:0] alone_read_data;
  logic [1:0]  alone_inject_arm = '0;
  logic [6:0]  alone_inject_bit = '0;
  logic [1:0]  alone_inject_done;
  logic        alone_error;
  logic        alone_error_bank;
  logic [8:0]  alone_error_addr;

  rp_histogram u_hist_alone (
    .core_clk, .core_hard_rst (alone_hard_rst), .core_rst (alone_rst),
    .count_valid (alone_count), .count_bank (alone_count_bank), .count_range (alone_count_range),
    .clear (alone_clear),
    .read_req (alone_read_req), .read_bank (alone_read_bank), .read_range (alone_read_range),
    .read_valid (alone_read_valid), .read_data (alone_read_data),
    .hist_inject_arm (alone_inject_arm), .inject_bit (alone_inject_bit),
    .hist_inject_done (alone_inject_done),
    .hist_error (alone_error), .hist_error_bank (alone_error_bank), .hist_error_addr (alone_error_addr)
  );

  // Test bookkeeping
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string test_name = "reset";
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("  error at cycle %0d: %s", cycle, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors    = 0;
    $display("[cycle %0d] %s", cycle, name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL %s, %0d errors", test_name, errors);
    end
  endtask

  // Stimulus and expectations
  typedef struct packed {
    logic [2:0]  flags;
    logic [63:0] data;
  } unit_t;

  // dropped: 1 when the merge is asked to drop the row, 2 once drop_done came
  typedef struct {
    int unsigned seq;
    logic [8:0]  range;
    bit          error;
    bit          bank_valid;
    bit          bank;
    int          dropped;
  } expect_t;

  // Queues are rings of fixed arrays, because this Verilator loses queue
  // pushes made inside a task to an element of an array of queues
  localparam int RING = 65536;

  unit_t       pend_ring [3][RING];
  int unsigned pend_head [3], pend_tail [3];
  unit_t       vis_ring [3][RING];
  int unsigned vis_head [3], vis_tail [3];
  expect_t     exp_ring [3][RING];
  int unsigned exp_head [3], exp_tail [3];

  function automatic int pend_count(int l);
    return int'(pend_tail[l] - pend_head[l]);
  endfunction

  function automatic void pend_push(int l, unit_t u);
    pend_ring[l][pend_tail[l] % RING] = u;
    pend_tail[l]++;
  endfunction

  function automatic unit_t pend_pop(int l);
    pend_head[l]++;
    return pend_ring[l][(pend_head[l] - 1) % RING];
  endfunction

  function automatic int vis_count(int l);
    return int'(vis_tail[l] - vis_head[l]);
  endfunction

  function automatic void vis_push(int l, unit_t u);
    vis_ring[l][vis_tail[l] % RING] = u;
    vis_tail[l]++;
  endfunction

  function automatic unit_t vis_pop(int l);
    vis_head[l]++;
    return vis_ring[l][(vis_head[l] - 1) % RING];
  endfunction

  function automatic unit_t vis_front(int l);
    return vis_ring[l][vis_head[l] % RING];
  endfunction

  function automatic int exp_count(int l);
    return int'(exp_tail[l] - exp_head[l]);
  endfunction

  function automatic void exp_push(int l, expect_t e);
    exp_ring[l][exp_tail[l] % RING] = e;
    exp_tail[l]++;
  endfunction

  function automatic expect_t exp_pop(int l);
    exp_head[l]++;
    return exp_ring[l][(exp_head[l] - 1) % RING];
  endfunction

  function automatic expect_t exp_last(int l);
    return exp_ring[l][(exp_tail[l] - 1) % RING];
  endfunction

  // Take dropped rows off the front once their drop has been answered
  function automatic void pop_dropped(int l);
    while (exp_count(l) != 0 && exp_ring[l][exp_head[l] % RING].dropped == 2) void'(exp_pop(l));
  endfunction
  int unsigned gen_next [3];
  bit          gen_valid [3];
  bit          gen_bank [3];
  int unsigned disp_next [3];
  bit          disp_valid [3];
  bit          disp_bank [3];
  int unsigned kept_seq [3];
  bank_tag_t   kept_bank [3];
  bit          commit_hold = 0;
  int unsigned row_counter = 0;

  // Link model: 0 down, 1 up, 2 losing, 3 loss pulse
  int  link_state [3];
  bit  up_request [3];
  bit  loss_request [3];
  bit  loss_pending [3];
  int  loss_timer [3];
  int unsigned loss_expect_seq [3];
  bit  loss_expect_valid [3];
  bit  loss_expect_bank [3];
  bit  loss_seen [3];
  bit  loss_mid_row [3];
  bit  losing_first [3];
  int  loss_count [3];
  bit  full_rate = 0;
  int  publish_timer [3];
  int  auto_length = 0;


  // Lanes
  int  svc_min = 9, svc_max = 9, lat_min = 4, lat_max = 30;
  int  taken [LANES];
  longint unsigned free_ring [LANES][8];
  int unsigned     free_head [LANES], free_tail [LANES];
  longint unsigned last_free [LANES];
  longint unsigned last_result [LANES];
  logic [63:0] lane_units [LANES][32];
  int          unit_count [LANES];
  typedef struct {
    longint unsigned ready;
    logic [8:0]      range;
    bit              error;
  } lane_result_t;
  localparam int RESULTS = 4096;
  lane_result_t result_ring [LANES][RESULTS];
  int unsigned  result_head [LANES], result_tail [LANES];
  int  rotation = 0;

  // Result link
  int  full_percent = 0;
  int  restore_delay = 20;
  int  restore_timer = -1;

  // Counters seen
  longint unsigned starts_per_link [3];
  longint unsigned starts_total = 0;
  longint unsigned triple_copies = 0;
  longint unsigned results_total = 0;
  longint unsigned error_results = 0;
  longint unsigned error_pulses = 0;
  longint unsigned errors_written = 0;
  longint unsigned inc_count [2];
  longint unsigned dec_count [2];

  // Histogram reference
  longint unsigned hist_ref [2][512];
  typedef struct { bit bank; logic [8:0] range; } count_t;
  typedef struct { bit error; bit bank; logic [8:0] range; } written_t;
  written_t written_queue [$];
  written_t counted_queue [$];
  count_t count_last [3];
  bit     count_last_valid [3];
  longint unsigned hit_distance [4];
  bit     order_full_seen = 0;

  // Bank control reference
  logic [2:0][1:0] ref_claim;
  logic [2:0]      ref_valid;
  logic [1:0]      ref_loading;
  int              ref_in_flight [2];

  // Settle time after a merge, the batch-start marks and the replay holds.
  // Places stop at 15, which stands for that batch-start or a later one.
  localparam int SETTLE = 2047;
  localparam int PLACE_TOP = 15;
  int              ref_settle [2];
  int unsigned     ref_mark_seq [3];
  int              ref_mark_place [3];
  int              ref_rows_since [3];
  bit              ref_hold [3];
  bit              ref_hold_bank [3];
  int unsigned     ref_hold_seq [3];
  int              ref_hold_place [3];
  bit              ref_passed [3];
  bit              ref_lead_due [3];
  int              ref_count_place [3];
  bit              ref_mark_bank [3];
  bit              ref_busy_kept [2];
  int unsigned     ref_granted [3];
  int              holds_started = 0;
  int              holds_at_loss = 0;
  int              holds_at_top = 0;
  int              holds_kept = 0;
  int              holds_passed = 0;
  int              holds_numbered = 0;
  int              holds_released = 0;

  // Dispatch order of every row, for the FIFO parity cases
  longint unsigned order_count = 0;
  longint unsigned order_index [3][RING];
  longint unsigned addr_index [512];
  longint unsigned last_order_index = 0;

  // FIFO parity: the entry found bad, what the test expects and what was seen
  bit              parity_expected = 0;
  bit              stuck_on = 0;
  int              stuck_bit = 23;
  bit              bad_pending = 0;
  longint unsigned bad_index = 0;
  bit              inject_waiting = 0;
  bit              injected_valid = 0;
  longint unsigned injected_index = 0;
  int              inject_dones = 0;
  int              order_errors = 0;
  int              parity_requests = 0;
  bit              parity_seen = 0;
  longint unsigned blocked_cycles = 0;
  bit              blocked_first = 0;

  // Drops asked of the merge: 1 the next row of the link, 2 its next error row,
  // 3 a decoy that names the next row's number for another link
  int              drop_arm [3];
  bit              decoy_active = 0;
  int              decoy_link, decoy_from;
  int unsigned     decoy_seq;
  int              decoys_set = 0;
  int              decoys_passed = 0;
  bit              decoy_cancel = 0;
  int              drops_asked = 0;
  int              drops_error = 0;
  int              drops_done = 0;

  function automatic int row_units(int length, bit oversize);
    if (oversize || length < 8) return 1;
    return (length + 7) / 8;
  endfunction

  function automatic logic [63:0] header_unit(int l, int length, logic [7:0] flags, bit bank,
                                              logic [23:0] id);
    logic [63:0] h;
    h[15:0]  = 16'(length);
    h[23:16] = id[7:0];
    h[31:24] = flags;
    h[47:32] = id[23:8];
    h[55:48] = {7'd0, bank};
    h[63:56] = 8'(l);
    return h;
  endfunction

  function automatic logic [63:0] body_unit(int l, int index, logic [23:0] id);
    return {id, 8'(l), 8'(index), 24'hABCDEF};
  endfunction

  // Queue one data row; length above 256 makes an oversize row
  function automatic void gen_row(int l, int length, logic [8:0] range);
    unit_t       u;
    expect_t     e;
    logic [23:0] id;
    bit          oversize;
    int          n;

    oversize = length > MAX_ROW_BYTES;
    n        = row_units(length, oversize);
    id       = {row_counter[14:0], range};
    row_counter++;
    for (int i = 0; i < n; i++) begin
      u.flags = {oversize, i == n - 1, i == 0};
      u.data  = i == 0 ? header_unit(l, length, 8'h00, 1'b0, id) : body_unit(l, i, id);
      pend_push(l, u);
    end
    e.seq        = gen_next[l];
    e.range      = range;
    e.bank_valid = gen_valid[l];
    e.bank       = gen_bank[l];
    e.error      = oversize || length < 8 || !gen_valid[l];
    e.dropped    = 0;
    exp_push(l, e);
    gen_next[l]++;
  endfunction

  // Queue one control row
  function automatic void gen_control(int l, bit batch, bit bank);
    unit_t u;
    u.flags = 3'b011;
    u.data  = header_unit(l, 8, {6'd0, batch, 1'b1}, bank, 24'd0);
    pend_push(l, u);
    if (batch) begin
      gen_valid[l] = 1'b1;
      gen_bank[l]  = bank;
    end
  endfunction

  function automatic int random_length();
    int pick = int'($urandom_range(0, 99));
    if (pick < 3)  return int'($urandom_range(1, 7));
    if (pick < 6)  return int'($urandom_range(257, 4000));
    if (pick < 30) return int'($urandom_range(8, 32));
    return int'($urandom_range(8, 256));
  endfunction

  function automatic void gen_mix(int l, int rows);
    for (int i = 0; i < rows; i++) begin
      if ($urandom_range(0, 99) < 4) gen_control(l, 1'b0, 1'b0);
      gen_row(l, random_length(), 9'($urandom));
    end
  endfunction

  // Drop what a link had not dispatched, as the receiver does on a loss
  function automatic void drop_undispatched(int l, int unsigned first_lost);
    while (exp_count(l) != 0 && exp_last(l).seq >= first_lost) exp_tail[l]--;
    pend_head[l] = pend_tail[l];
    vis_head[l]  = vis_tail[l];
    gen_next[l]  = first_lost;
    gen_valid[l] = 1'b0;
  endfunction

  // Lane model: check each row, then return its result in order
  task automatic lane_step(int k);
    logic [63:0] h;
    int          length, n;
    bit          oversize;
    longint unsigned start, ready;
    lane_result_t r;

    while (free_tail[k] != free_head[k] && free_ring[k][free_head[k] % 8] <= cycle) begin
      free_head[k]++;
      taken[k]--;
    end

    if (res_pop[k]) begin
      if (!res_valid[k] || result_tail[k] == result_head[k]) fail($sformatf("lane %0d popped while empty", k));
      else result_head[k]++;
    end

    if (row_we[k]) begin
      if (row_waddr[k] == 5'd0) begin
        if (taken[k] >= 2) fail($sformatf("lane %0d written with both buffers full", k));
        if (k != rotation) fail($sformatf("row went to lane %0d, rotation expects %0d", k, rotation));
        rotation = rotation == LANES - 1 ? 0 : rotation + 1;
        taken[k]++;
        unit_count[k] = 0;
      end
      if (int'(row_waddr[k]) != unit_count[k] || unit_count[k] >= 32)
        fail($sformatf("lane %0d unit address %0d, expected %0d", k, row_waddr[k], unit_count[k]));
      else begin
        lane_units[k][unit_count[k]] = row_wdata[k];
        unit_count[k]++;
      end
    end

    if (row_done[k]) begin
      if (!row_we[k]) fail($sformatf("lane %0d row_done without a write", k));
      h        = lane_units[k][0];
      length   = int'(h[15:0]);
      oversize = length > MAX_ROW_BYTES;
      n        = row_info[k].error ? 1 : row_units(length, oversize);
      if (unit_count[k] != n)
        fail($sformatf("lane %0d got %0d units for a row of %0d bytes, error %0d",
                       k, unit_count[k], length, row_info[k].error));
      for (int i = 1; i < unit_count[k]; i++)
        if (lane_units[k][i] != body_unit(int'(h[57:56]), i, {h[47:32], h[23:16]}))
          fail($sformatf("lane %0d unit %0d of a row holds %h", k, i, lane_units[k][i]));
      start        = last_free[k] > cycle ? last_free[k] : cycle;
      last_free[k] = start + longint'($urandom_range(svc_min, svc_max));
      free_ring[k][free_tail[k] % 8] = last_free[k];
      free_tail[k]++;
      ready = last_free[k] + longint'($urandom_range(lat_min, lat_max));
      if (ready <= last_result[k]) ready = last_result[k] + 1;
      last_result[k] = ready;
      r.ready = ready;
      r.error = row_info[k].error;
      r.range = row_info[k].error ? 9'h1A5 : {h[32], h[23:16]};
      result_ring[k][result_tail[k] % RESULTS] = r;
      result_tail[k]++;
    end

    row_ready[k] <= taken[k] < 2;
    if (result_tail[k] != result_head[k]) begin
      r = result_ring[k][result_head[k] % RESULTS];
      res_valid[k] <= r.ready <= cycle + 1;
      res_range[k] <= r.range;
      res_error[k] <= r.error;
    end else begin
      res_valid[k] <= 1'b0;
    end
  endtask

  // Take the units that the dispatcher pops from a link
  task automatic pop_step(int l);
    if (!head_pop[l]) return;
    if (!head_valid[l] || vis_count(l) == 0) fail($sformatf("link %0d popped while empty", l));
    else void'(vis_pop(l));
  endtask

  // Follow row starts: batch-starts when granted, data rows by their order entry
  task automatic start_step();
    int l;

    if ($countones(u_dispatch.grant) > 1) fail("more than one row start in a cycle");
    if (batch_start) begin
      disp_valid[batch_link] = 1'b1;
      disp_bank[batch_link]  = batch_bank;
    end
    if (rows_dispatched != (order_we ? 3'b001 << order_data[21:20] : 3'b000))
      fail($sformatf("rows_dispatched %b with order entry %0d", rows_dispatched, order_we));
    if (order_we) begin
      l = int'(order_data[21:20]);
      if (order_data[19:0] != disp_next[l][19:0])
        fail($sformatf("link %0d row dispatched with %0d, expected %0d", l, order_data[19:0], disp_next[l][19:0]));
      order_step(l, disp_next[l]);
      disp_next[l]++;
      starts_per_link[l]++;
      starts_total++;
    end
  endtask

  // Mark the row that the merge is asked to drop, by sequence bits 19:0
  function automatic bit mark_dropped(int l, logic [19:0] seq, int from, int to);
    for (int unsigned i = exp_head[l]; i != exp_tail[l]; i++)
      if (exp_ring[l][i % RING].seq[19:0] == seq && exp_ring[l][i % RING].dropped == from) begin
        exp_ring[l][i % RING].dropped = to;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit has_seq(int l, logic [19:0] seq);
    for (int unsigned i = exp_head[l]; i != exp_tail[l]; i++)
      if (exp_ring[l][i % RING].seq[19:0] == seq) return 1'b1;
    return 1'b0;
  endfunction

  // Record each dispatch-order entry and arm the drops asked for
  task automatic order_step(int l, int unsigned seq);
    bit is_error;

    order_index[l][seq % RING] = order_count;
    addr_index[u_merge.write_ptr] = order_count;
    last_order_index = order_count;
    order_count++;

    is_error = 1'b0;
    for (int unsigned i = exp_head[l]; i != exp_tail[l]; i++)
      if (exp_ring[l][i % RING].seq == seq) is_error = exp_ring[l][i % RING].error;
    if (drop_arm[l] == 3) begin
      drop_arm[l] = 0;
      for (int m = 0; m < 3; m++)
        if (!decoy_active && m != l && !force_drop_valid[m] && drop_arm[m] == 0 && gen_next[m] > seq &&
            !has_seq(m, seq[19:0])) begin
          decoy_active = 1'b1;
          decoy_link   = m;
          decoy_from   = l;
          decoy_seq    = seq;
          decoys_set++;
          force_drop_valid[m] <= 1'b1;
          force_drop_seq[m]   <= seq[19:0];
        end
    end
    if (drop_arm[l] == 1 || (drop_arm[l] == 2 && is_error)) begin
      if (!mark_dropped(l, seq[19:0], 0, 1)) fail($sformatf("link %0d row %0d to drop has no expectation", l, seq));
      force_drop_valid[l] <= 1'b1;
      force_drop_seq[l]   <= seq[19:0];
      drop_arm[l] = 0;
      drops_asked++;
      if (is_error) drops_error++;
    end
  endtask

  // The bad entry at the head with its lane's result ready and room to write
  function automatic bit bad_head_ready();
    return u_merge.ahead_count != 0 && !u_merge.ahead_good[u_merge.ahead_head] &&
           u_merge.res_valid[u_merge.merge_lane] && u_merge.out_used != 2'd3;
  endfunction

  // Follow FIFO injections, parity errors and drops
  task automatic parity_step();
    if (order_inject_done) begin
      inject_dones++;
      if (!inject_waiting) fail("order_inject_done without an armed injection");
      injected_index = last_order_index;
      injected_valid = 1'b1;
      inject_waiting = 1'b0;
    end

    if (parity_core_req != order_error) fail("parity_core_req and order_error differ");
    if (order_error) begin
      order_errors++;
      parity_seen = 1'b1;
      bad_pending = 1'b1;
      bad_index   = addr_index[order_error_addr];
      blocked_first = bad_head_ready();
      if (!parity_expected) fail($sformatf("FIFO parity error at %0d", order_error_addr));
      else if (stuck_on && order_error_addr != 9'd0)
        fail($sformatf("FIFO parity error at %0d with a stuck bit in word 0", order_error_addr));
      else if (!stuck_on && (!injected_valid || bad_index != injected_index))
        fail($sformatf("FIFO parity error at %0d is not the injected entry", order_error_addr));
    end
    if (parity_core_req) parity_requests++;

    if (bad_head_ready()) blocked_cycles++;

    if (decoy_cancel) begin
      force_drop_valid[decoy_link] <= 1'b0;
      decoy_active = 1'b0;
      decoy_cancel = 1'b0;
    end

    if (hist_error) fail($sformatf("histogram parity error in bank %0d range %0d", hist_error_bank, hist_error_addr));
    if (parity_loss != 0 || ingest_error != 0) fail("ingest parity error on units with good parity");
    if (disp_drop_valid != 0) fail("dispatcher asked for a drop with no ingest error");

    for (int l = 0; l < 3; l++)
      if (drop_done[l]) begin
        drops_done++;
        if (!force_drop_valid[l]) fail($sformatf("drop_done for link %0d, no drop asked", l));
        else if (!mark_dropped(l, force_drop_seq[l], 1, 2))
          fail($sformatf("drop_done for link %0d, row %0d not waiting", l, force_drop_seq[l]));
        force_drop_valid[l] <= 1'b0;
      end
  endtask

  function automatic void publish_one(int l);
    vis_push(l, pend_pop(l));
  endfunction

  // Receiver model: publish units, lose and restart the link
  task automatic link_step(int l);
    int units;

    case (link_state[l])
      0: begin
        if (up_request[l] && seq_ready) begin
          if (restart_seq[l] != disp_next[l])
            fail($sformatf("link %0d restarts at %0d, expected %0d", l, restart_seq[l], disp_next[l]));
          link_ok_model[l] <= 1'b1;
          link_state[l] = 1;
          up_request[l] = 1'b0;
        end
      end
      1: begin
        if (loss_request[l]) begin
          link_ok_model[l] <= 1'b0;
          link_state[l]   = 2;
          loss_request[l] = 1'b0;
          losing_first[l] = 1'b1;
        end
      end
      2: begin
        if (losing_first[l]) loss_mid_row[l] = copy_busy[l];
        losing_first[l] = 1'b0;
        // Count a one-unit row granted just before the loss, whose order
        // entry is still on its way, as dispatched
        if (!copy_busy[l]) begin
          loss_expect_seq[l]   = ref_granted[l];
          loss_expect_valid[l] = ref_claim[l][1];
          loss_expect_bank[l]  = ref_claim[l][0];
          loss_pending[l]      = 1'b1;
          loss_timer[l]        = 0;
          disp_valid[l]        = 1'b0;
          drop_undispatched(l, ref_granted[l]);
          loss_model[l] <= 1'b1;
          link_state[l] = 3;
        end
      end
      default: begin
        loss_model[l] <= 1'b0;
        link_state[l] = 0;
      end
    endcase

    // Publish in frame-sized bursts, or keep the buffer topped up
    if (link_state[l] == 1) begin
      if (full_rate) begin
        if (auto_length != 0)
          while (pend_count(l) < 64) gen_row(l, auto_length, 9'($urandom));
        while (vis_count(l) < 512 && pend_count(l) != 0) publish_one(l);
      end else if (publish_timer[l] > 0) begin
        publish_timer[l]--;
      end else begin
        units = 0;
        while (units < 14 && pend_count(l) != 0) begin
          publish_one(l);
          units++;
        end
        publish_timer[l] = int'($urandom_range(8, 30));
      end
    end

    head_valid[l] <= vis_count(l) != 0;
    head_addr[l]  <= 9'(vis_head[l]);
    head_avail[l] <= vis_count(l) > 2047 ? 11'd2047 : 11'(vis_count(l));
    if (vis_count(l) != 0) begin
      head_data[l]  <= vis_front(l).data;
      head_flags[l] <= vis_front(l).flags;
    end
  endtask

  // Result link model and scoreboard
  task automatic result_step();
    int      l;
    expect_t e;

    for (int d = 1; d <= 3; d++)
      if (count_valid && count_last_valid[d-1] && count_last[d-1].bank == count_bank &&
          count_last[d-1].range == count_range)
        hit_distance[d]++;
    for (int d = 2; d > 0; d--) begin
      count_last[d]       = count_last[d-1];
      count_last_valid[d] = count_last_valid[d-1];
    end
    count_last[0].bank    = count_bank;
    count_last[0].range   = count_range;
    count_last_valid[0]   = count_valid;
    if (order_full) order_full_seen = 1'b1;

    if (merge_dec) dec_count[merge_bank]++;
    if (dispatch_inc) inc_count[dispatch_bank]++;

    if (res_we) begin
      if (res_full) fail("result written while res_full");
      l = int'(res_word[31:30]);
      results_total++;
      if (l != 3) pop_dropped(l);
      if (l == 3 || exp_count(l) == 0) begin
        fail($sformatf("unexpected result %h", res_word));
      end else begin
        e = exp_pop(l);
        if (e.dropped != 0) fail($sformatf("link %0d result %h written for a dropped row", l, res_word));
        if (bad_pending && order_index[l][e.seq % RING] >= bad_index)
          fail($sformatf("link %0d row %0d merged, dispatched at or after the bad FIFO entry", l, e.seq));
        if (res_word[19:0] != e.seq[19:0] || res_word[29] != e.error ||
            res_word[28:20] != (e.error ? 9'd0 : e.range) || res_bank.valid != e.bank_valid ||
            (e.bank_valid && res_bank.bank != e.bank))
          fail($sformatf("link %0d result %h bank %b, expected seq %0d range %h error %0d bank %0d%0d",
                         l, res_word, res_bank, e.seq, e.range, e.error, e.bank_valid, e.bank));
        if (!commit_hold) begin
          kept_seq[l]  = e.seq + 1;
          kept_bank[l] = res_bank;
        end
        if (decoy_active && l == decoy_from && e.seq == decoy_seq) begin
          force_drop_valid[decoy_link] <= 1'b0;
          decoy_active = 1'b0;
          decoys_passed++;
        end
        if (e.error) error_results++;
      end
    end

    for (int i = 0; i < 3; i++) pop_dropped(i);

    for (int i = 0; i < 3; i++) begin
      if (loss_valid[i]) begin
        loss_count[i]++;
        if (!loss_pending[i]) fail($sformatf("loss report for link %0d not expected", i));
        else if (loss_seq[i] != loss_expect_seq[i] || loss_bank[i].valid != loss_expect_valid[i] ||
                 (loss_expect_valid[i] && loss_bank[i].bank != loss_expect_bank[i]))
          fail($sformatf("link %0d loss report %0d bank %b, expected %0d bank %0d%0d", i,
                         loss_seq[i], loss_bank[i], loss_expect_seq[i], loss_expect_valid[i],
                         loss_expect_bank[i]));
        loss_pending[i] = 1'b0;
        loss_seen[i]    = 1'b1;
      end else if (loss_pending[i]) begin
        loss_timer[i]++;
        if (loss_timer[i] > 4) begin
          fail($sformatf("no loss report for link %0d", i));
          loss_pending[i] = 1'b0;
        end
      end
    end

    res_full <= int'($urandom_range(0, 99)) < full_percent;

    // Return the kept numbers after a delay
    if (restore_req && !restore_ack) begin
      if (restore_timer < 0) restore_timer = restore_delay;
      else if (restore_timer == 0) begin
        restore_ack <= 1'b1;
        for (int i = 0; i < 3; i++) begin
          restore_seq[i]  <= kept_seq[i];
          restore_bank[i] <= kept_bank[i];
        end
        restore_timer = -1;
      end else restore_timer--;
    end else if (!restore_req) begin
      restore_ack <= 1'b0;
    end
  endtask

  // Bank control reference, compared before each update
  task automatic bank_step();
    logic [1:0] claimed, free, busy;
    bit         accept, collation, held, restore;
    int unsigned seq;
    int          place;

    claimed = '0;
    for (int l = 0; l < 3; l++) if (ref_claim[l][1]) claimed[ref_claim[l][0]] = 1'b1;
    held = ref_hold[0] || ref_hold[1] || ref_hold[2];
    for (int b = 0; b < 2; b++) begin
      busy[b] = ref_in_flight[b] != 0 || ref_settle[b] != 0 || (ref_busy_kept[b] && !seq_ready);
      free[b] = !claimed[b] && !held && !busy[b];
    end
    accept = write_check && (free[write_bank] || ref_loading[write_bank] || bank_broken[write_bank]);
    collation = collation_check && claimed == 2'b00 && !held && busy == 2'b00;
    if (batch_start && ((write_check && write_bank == batch_bank) || collation_check))
      fail("batch-start dispatched under a loader check of its bank");

    if (claim != ref_claim || link_valid != ref_valid || bank_free != free ||
        bank_loading != ref_loading || write_accept != accept || collation_accept != collation)
      fail($sformatf("bank control claim %b valid %b free %b loading %b accept %b%b, expected %b %b %b %b %b%b",
                     claim, link_valid, bank_free, bank_loading, write_accept, collation_accept,
                     ref_claim, ref_valid, free, ref_loading, accept, collation));
    for (int l = 0; l < 3; l++)
      if (link_bank[l] != ref_claim[l][0]) fail("link_bank differs from claim");
    if (batch_start && bank_loading[batch_bank]) fail("batch-start for a bank open for loading");
    if (batch_start && bank_broken[batch_bank]) fail("batch-start for a bank whose load is broken");

    // Start, keep or end each replay hold. A loss while running or a restore
    // starts one when the replay can reach the link's mark, and a link that
    // holds already keeps its mark. A hold ends a cycle after the batch-start
    // that passes its mark, or at the first row numbered at or after it.
    restore = restore_req && restore_ack;
    for (int l = 0; l < 3; l++) begin
      bit lost, reaches, numbered;
      lost     = link_lost[l] && seq_ready;
      reaches  = ref_rows_since[l] < 4095 &&
                 (restore ? ref_mark_seq[l] >= restore_seq[l] : ref_mark_seq[l] == ref_granted[l]);
      numbered = rows_dispatched[l] && disp_next[l] - 1 >= ref_hold_seq[l];
      if (link_release[l] && !ref_valid[l]) begin
        if (ref_hold[l]) holds_released++;
        ref_hold[l] = 1'b0;
      end else if ((restore || lost) && !ref_hold[l]) begin
        ref_hold[l]       = reaches;
        ref_hold_bank[l]  = ref_mark_bank[l];
        ref_hold_seq[l]   = ref_mark_seq[l];
        ref_hold_place[l] = ref_mark_place[l];
        if (reaches) begin
          holds_started++;
          if (!restore) holds_at_loss++;
          if (ref_mark_place[l] == PLACE_TOP) holds_at_top++;
        end
      end else if (ref_hold[l] && ref_passed[l]) begin
        holds_passed++;
        ref_hold[l] = 1'b0;
      end else if (ref_hold[l] && numbered) begin
        holds_numbered++;
        ref_hold[l] = 1'b0;
      end else if (restore || lost) begin
        holds_kept++;
      end
      ref_passed[l] = 1'b0;
      if (restore) ref_granted[l] = restore_seq[l];
    end
    if (seq_ready)
      for (int b = 0; b < 2; b++) ref_busy_kept[b] = ref_in_flight[b] != 0 || ref_settle[b] != 0;

    // Mark each batch-start of the host's stream by the rows granted before
    // it on its link; the first after a report with a bank is the bridge's
    for (int l = 0; l < 3; l++) begin
      bit lead;
      lead = ref_lead_due[l];
      if (restore)          ref_lead_due[l] = restore_bank[l].valid;
      else if (link_lost[l]) ref_lead_due[l] = ref_claim[l][1];
      else if (batch_start && int'(batch_link) == l) ref_lead_due[l] = 1'b0;
      if (batch_start && int'(batch_link) == l && !lead) begin
        seq   = ref_granted[l];
        place = seq != ref_mark_seq[l] ? 1 : ref_count_place[l] == PLACE_TOP ? PLACE_TOP : ref_count_place[l] + 1;
        ref_mark_seq[l]    = seq;
        ref_mark_place[l]  = place;
        ref_mark_bank[l]   = batch_bank;
        ref_count_place[l] = place;
        ref_rows_since[l]  = 0;
        ref_passed[l] = batch_bank == ref_hold_bank[l] && seq == ref_hold_seq[l] &&
                        ref_hold_place[l] != PLACE_TOP && place >= ref_hold_place[l];
      end else if (link_release[l] && !ref_valid[l]) begin
        ref_rows_since[l] = 4095;
      end else if (rows_dispatched[l] && ref_rows_since[l] < 4095) begin
        ref_rows_since[l]++;
      end
      if (restore || link_lost[l]) ref_count_place[l] = 0;
      if (u_dispatch.start_data[l]) ref_granted[l]++;
    end

    for (int l = 0; l < 3; l++) begin
      if (batch_start && int'(batch_link) == l) ref_claim[l] = {1'b1, batch_bank};
      else if (link_release[l] && !ref_valid[l]) ref_claim[l] = 2'b00;
      else if (restore) ref_claim[l] = {restore_bank[l].valid, restore_bank[l].bank};
      if (link_lost[l]) ref_valid[l] = 1'b0;
      else if (batch_start && int'(batch_link) == l) ref_valid[l] = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      if (dispatch_inc && dispatch_bank == b[0]) ref_in_flight[b]++;
      if (merge_dec && merge_bank == b[0]) ref_in_flight[b]--;
      if (ref_in_flight[b] < 0) fail($sformatf("bank %0d in-flight count below zero", b));
      if (merge_dec && merge_bank == b[0]) ref_settle[b] = SETTLE;
      else if (ref_settle[b] > 0) ref_settle[b]--;
      if (commit[b]) ref_loading[b] = 1'b0;
      else if (accept && write_bank == b[0]) ref_loading[b] = 1'b1;
    end
  endtask

  // Forget everything the core held
  task automatic core_reset_step();
    for (int k = 0; k < LANES; k++) begin
      taken[k] = 0;
      free_head[k]   = free_tail[k];
      unit_count[k]  = 0;
      result_head[k] = result_tail[k];
      last_free[k]   = cycle;
      last_result[k] = cycle;
      row_ready[k]   <= 1'b1;
      res_valid[k]   <= 1'b0;
    end
    rotation = 0;
    for (int l = 0; l < 3; l++) begin
      drop_undispatched(l, kept_seq[l]);
      disp_next[l]  = kept_seq[l];
      disp_valid[l] = 1'b0;
      link_ok_model[l] <= 1'b0;
      loss_model[l] <= 1'b0;
      head_valid[l] <= 1'b0;
      head_avail[l] <= '0;
      link_state[l] = 0;
      loss_pending[l] = 1'b0;
    end
    bad_pending      = 1'b0;
    force_drop_valid <= '0;
    decoy_active     = 1'b0;
    for (int l = 0; l < 3; l++) drop_arm[l] = 0;
    ref_valid     = '0;
    ref_loading   = '0;
    ref_in_flight = '{0, 0};
    ref_settle    = '{0, 0};
    restore_timer = -1;
    restore_ack   <= 1'b0;
    // A batch-start taken in the last cycle before the reset still passes
    // its mark, because the marks and holds take the hard reset alone
    for (int l = 0; l < 3; l++) begin
      if (ref_passed[l] && ref_hold[l] && !core_hard_rst) begin
        holds_passed++;
        ref_hold[l] = 1'b0;
      end
      ref_passed[l] = 1'b0;
    end
    if (core_hard_rst) begin
      ref_claim = '0;
      for (int l = 0; l < 3; l++) begin
        ref_hold[l]       = 1'b0;
        ref_mark_seq[l]   = 0;
        ref_mark_place[l] = 0;
        ref_mark_bank[l]  = 1'b0;
        ref_count_place[l] = 0;
        ref_lead_due[l]   = 1'b0;
        ref_rows_since[l] = 4095;
        kept_bank[l]      = '0;
      end
      ref_busy_kept = '{0, 0};
    end
  endtask

  // Match every result written to the result buffer with its count or
  // error pulse, through core resets too: only the hard reset may lose a
  // count. A result with the error flag gives an error pulse, any other a
  // histogram count of its bank and range.
  task automatic match_counts();
    written_t w, c;
    while (written_queue.size() != 0 && counted_queue.size() != 0) begin
      w = written_queue.pop_front();
      c = counted_queue.pop_front();
      if (w.error != c.error || (!w.error && (w.bank != c.bank || w.range != c.range)))
        fail($sformatf("result written with error %0d bank %0d range %h counted as error %0d bank %0d range %h",
                       w.error, w.bank, w.range, c.error, c.bank, c.range));
    end
  endtask

  always @(posedge core_clk) begin
    written_t w;
    if (core_hard_rst) begin
      written_queue.delete();
      counted_queue.delete();
    end else begin
      if (count_valid && error_row) fail("count and error pulse for one result");
      if (count_valid || error_row) begin
        w.error = error_row;
        w.bank  = count_bank;
        w.range = count_range;
        counted_queue.push_back(w);
        if (count_valid) hist_ref[count_bank][count_range]++;
        else error_pulses++;
      end
      if (res_we) begin
        w.error = res_word[29];
        w.bank  = res_bank.bank;
        w.range = res_word[28:20];
        written_queue.push_back(w);
        if (res_word[29]) errors_written++;
      end
      match_counts();
      if (written_queue.size() > 2)
        fail($sformatf("%0d results written without a count", written_queue.size()));
    end
  end

  // The write ports of state that a core reset keeps (the result buffer,
  // the count RAMs and the counts on their way) change only on a clock edge,
  // also when a reset asserts between edges as it does here
  realtime core_edge_time = 0.0;
  int      off_edge_changes = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(res_we, res_word, res_bank, count_valid, count_bank, count_range, error_row,
           u_histogram.s4_we, u_histogram.s4_bank, u_histogram.s4_addr, u_histogram.s4_data,
           u_histogram.sweep_active, u_histogram.sweep_addr[0], u_histogram.sweep_addr[1],
           u_hist_alone.s4_we, u_hist_alone.s4_bank, u_hist_alone.s4_addr, u_hist_alone.s4_data,
           u_hist_alone.sweep_active, u_hist_alone.sweep_addr[0], u_hist_alone.sweep_addr[1])
    if ($realtime > 0.0 && $realtime != core_edge_time) begin
      if (off_edge_changes < 4) fail($sformatf("a kept-state write port changed between clock edges at %.3f ns",
                                               $realtime));
      off_edge_changes++;
    end

  // Run the models once a cycle
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst) begin
      core_reset_step();
    end else begin
      for (int l = 0; l < 3; l++)
        if (dispatching[l] != (link_ok[l] && seq_ready)) fail("dispatching differs from link_ok");
      if (head_pop != 0 && !seq_ready) fail("unit popped before the restore");
      if (u_merge.stored > 10'(u_merge.ORDER_DEPTH)) fail("dispatch-order FIFO overrun");
      for (int l = 0; l < 3; l++)
        if (copy_busy[l] && !u_dispatch.unit_valid[l] && !head_valid[l])
          fail($sformatf("link %0d row started before all its units were published", l));
      for (int l = 0; l < 3; l++) pop_step(l);
      parity_step();
      start_step();
      if ($countones(row_we) == 3) triple_copies++;
      bank_step();
      result_step();
      for (int k = 0; k < LANES; k++) lane_step(k);
      for (int l = 0; l < 3; l++) link_step(l);
    end
  end

  // Hold one bit of FIFO word 0 at zero, as a failed EBR cell would
  always @(negedge core_clk)
    if (stuck_on) u_merge.order_ram[0][23] = 1'b0;

  // Scenario helpers; all stimulus changes at the falling edge
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit drained();
    for (int l = 0; l < 3; l++)
      if (exp_count(l) != 0 || pend_count(l) != 0 || vis_count(l) != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit);
    int n = 0;
    while (!drained() && n < limit) begin
      cycles(1);
      n++;
    end
    if (!drained())
      fail($sformatf("not drained after %0d cycles: %0d %0d %0d rows outstanding", limit,
                     exp_count(0), exp_count(1), exp_count(2)));
    cycles(8);
  endtask

  // Wait out the settle time of a bank's last merge
  task automatic wait_free(int b, int limit, string what);
    int n = 0;
    while (!bank_free[b] && n < limit) begin
      cycles(1);
      n++;
    end
    if (!bank_free[b]) fail(what);
  endtask

  task automatic bring_up(int l);
    up_request[l] = 1'b1;
    publish_timer[l] = 0;
  endtask

  task automatic wait_up(int l, int limit);
    int n = 0;
    while (link_state[l] != 1 && n < limit) begin
      cycles(1);
      n++;
    end
    if (link_state[l] != 1) fail($sformatf("link %0d did not come up", l));
  endtask

  task automatic lose(int l);
    loss_request[l] = 1'b1;
    loss_seen[l]    = 1'b0;
    while (link_state[l] != 0) cycles(1);
    cycles(6);
    if (!loss_seen[l]) fail($sformatf("link %0d loss not reported", l));
  endtask

  task automatic loader_write(bit bank, output bit accepted);
    drive_write_check = 1'b1;
    drive_write_bank  = bank;
    #1;
    accepted = write_accept;
    cycles(1);
    drive_write_check = 1'b0;
  endtask

  task automatic pulse_commit(int bank);
    commit[bank] = 1'b1;
    cycles(1);
    commit = '0;
  endtask

  task automatic pulse_release(int l);
    link_release[l] = 1'b1;
    cycles(1);
    link_release = '0;
  endtask

  task automatic read_histogram(bit bank, logic [8:0] range, output logic [31:0] data);
    int n = 0;
    hist_read_req   = 1'b1;
    hist_read_bank  = bank;
    hist_read_range = range;
    cycles(1);
    hist_read_req = 1'b0;
    while (!hist_read_valid && n < 200) begin
      #1;
      if (hist_read_valid) break;
      cycles(1);
      n++;
    end
    if (!hist_read_valid) fail("histogram read not answered");
    data = hist_read_data;
  endtask

  task automatic check_histogram(string what);
    logic [31:0] data;
    int          bad = 0;
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 512; r++) begin
        read_histogram(b[0], 9'(r), data);
        if (64'(data) != hist_ref[b][r]) begin
          bad++;
          if (bad <= 4) fail($sformatf("%s: bank %0d range %0d counts %0d, expected %0d", what, b, r,
                                       data, hist_ref[b][r]));
        end
      end
    $display("  histogram read back, %0d of 1024 counts differ", bad);
  endtask

  task automatic check_counters();
    for (int b = 0; b < 2; b++)
      if (ref_in_flight[b] != 0) fail($sformatf("bank %0d still has %0d rows in flight", b, ref_in_flight[b]));
    if (counted_queue.size() != 0) fail($sformatf("%0d counts without a result written", counted_queue.size()));
    if (written_queue.size() != 0)
      fail($sformatf("%0d results written without a count", written_queue.size()));
    if (error_pulses != errors_written)
      fail($sformatf("%0d error_row pulses for %0d error results written", error_pulses, errors_written));
  endtask

  // A core reset leaves the FIFO's write pointer and moves the read pointer
  // to it; a hard reset clears both
  task automatic core_reset(bit hard);
    logic [8:0] write_before;
    write_before  = u_merge.write_ptr;
    core_rst      = 1'b1;
    core_hard_rst = hard;
    cycles(5);
    core_hard_rst = 1'b0;
    core_rst      = 1'b0;
    cycles(1);
    if (u_merge.read_ptr != u_merge.write_ptr || u_merge.stored != 0)
      fail($sformatf("FIFO pointers %0d and %0d after a core reset, %0d stored", u_merge.read_ptr,
                     u_merge.write_ptr, u_merge.stored));
    if (u_merge.write_ptr != (hard ? 9'd0 : write_before))
      fail($sformatf("FIFO write pointer %0d after a %s reset, %0d before", u_merge.write_ptr,
                     hard ? "hard" : "core", write_before));
  endtask

  task automatic wait_seq_ready(int limit);
    int n = 0;
    while (!seq_ready && n < limit) begin
      cycles(1);
      n++;
    end
    if (!seq_ready) fail("seq_ready did not rise");
  endtask

  // Host stream of each link for the replay cases, every row and control row
  // in order, so that a loss or a restore can be replayed from any row
  typedef struct {
    bit          is_row;
    bit          batch;
    bit          bank;
    int          length;
    logic [8:0]  range;
    int unsigned seq;
  } item_t;

  item_t       log_ring [3][RING];
  int unsigned log_tail [3];
  int unsigned log_base [3];
  int unsigned log_next [3];
  int unsigned row_item [3][RING];

  function automatic void log_push(int l, item_t item);
    log_ring[l][log_tail[l] % RING] = item;
    log_tail[l]++;
  endfunction

  // Start a link's log at a row boundary, with nothing of the link in flight
  function automatic void stream_start(int l);
    log_tail[l] = 0;
    log_base[l] = gen_next[l];
    log_next[l] = gen_next[l];
  endfunction

  function automatic void stream_control(int l, bit batch, bit bank);
    item_t item;
    item.is_row = 1'b0;
    item.batch  = batch;
    item.bank   = bank;
    item.length = 8;
    item.range  = '0;
    item.seq    = 0;
    log_push(l, item);
    gen_control(l, batch, bank);
  endfunction

  function automatic void stream_row(int l, int length, logic [8:0] range);
    item_t item;
    item.is_row = 1'b1;
    item.batch  = 1'b0;
    item.bank   = 1'b0;
    item.length = length;
    item.range  = range;
    item.seq    = gen_next[l];
    if (gen_next[l] != log_next[l])
      fail($sformatf("link %0d row %0d logged after row %0d", l, gen_next[l], log_next[l] - 1));
    row_item[l][gen_next[l] % RING] = log_tail[l];
    log_next[l] = gen_next[l] + 1;
    log_push(l, item);
    gen_row(l, length, range);
  endfunction

  // Length of a run of batch-starts with no row between them, a few of
  // them past the top place
  function automatic int run_length();
    int pick = int'($urandom_range(0, 999));
    if (pick < 400) return 1;
    if (pick < 600) return 2;
    if (pick < 750) return int'($urandom_range(3, 5));
    if (pick < 880) return int'($urandom_range(6, 14));
    if (pick < 998) return int'($urandom_range(15, 20));
    return int'($urandom_range(PLACE_TOP, PLACE_TOP + 5));
  endfunction

  // End most runs on bank 1, so that bank 0 is often free between them
  function automatic void stream_run(int l, int length);
    for (int k = length; k > 0; k--)
      stream_control(l, 1'b1, k == 1 ? $urandom_range(0, 99) < 90 : 1'($urandom));
  endfunction

  function automatic void stream_mix(int l, int rows);
    for (int i = 0; i < rows; i++) begin
      if ($urandom_range(0, 99) < 20) stream_run(l, run_length());
      if ($urandom_range(0, 99) < 3) stream_control(l, 1'b0, 1'b0);
      stream_row(l, random_length(), 9'($urandom));
    end
  endfunction

  // Replay as the bridge does: the batch-start of the reported bank, then
  // every row and control row after row first-1
  function automatic void replay(int l, int unsigned first, bit lead_valid, bit lead_bank);
    int unsigned from;
    item_t       item;

    if (first < log_base[l] || first > log_next[l]) begin
      fail($sformatf("link %0d replay from %0d, its log starts at %0d", l, first, log_base[l]));
      return;
    end
    if (lead_valid) gen_control(l, 1'b1, lead_bank);
    from = first == log_base[l] ? 0 : row_item[l][(first - 1) % RING] + 1;
    for (int unsigned i = from; i != log_tail[l]; i++) begin
      item = log_ring[l][i % RING];
      if (!item.is_row) begin
        gen_control(l, item.batch, item.bank);
      end else begin
        if (item.seq != gen_next[l])
          fail($sformatf("link %0d replays row %0d as %0d", l, item.seq, gen_next[l]));
        gen_row(l, item.length, item.range);
      end
    end
  endfunction

  // Wait until a link has taken every unit queued for it
  task automatic wait_taken(int l);
    int n = 0;
    while ((pend_count(l) != 0 || vis_count(l) != 0 || link_state[l] != 1) && n < 20000) begin
      cycles(1);
      n++;
    end
    if (pend_count(l) != 0 || vis_count(l) != 0) fail($sformatf("link %0d did not take its queued rows", l));
    cycles(8);
  endtask

  // Neither bank may read free or take a load while a replay holds them
  task automatic expect_held(string what);
    bit accepted;
    if (bank_free != 2'b00) fail($sformatf("%s: banks free %b during a held replay", what, bank_free));
    for (int b = 0; b < 2; b++) begin
      loader_write(b[0], accepted);
      if (accepted) begin
        fail($sformatf("%s: write to bank %0d accepted during a held replay", what, b));
        pulse_commit(b);
      end
    end
  endtask

  // A bank must turn free and take a load, which is then committed
  task automatic expect_free(int b, int limit, string what);
    bit accepted;
    wait_free(b, limit, $sformatf("%s: bank %0d not free", what, b));
    loader_write(b[0], accepted);
    if (!accepted) fail($sformatf("%s: write to bank %0d refused", what, b));
    else pulse_commit(b);
  endtask

  // Histogram alone: reference and driver
  longint unsigned alone_ref [2][512];
  logic [31:0]     alone_expect [$];
  bit              alone_pending = 1'b0;
  bit              alone_pending_bank;
  logic [8:0]      alone_pending_range;
  int              alone_errors = 0;

  // Parity errors seen, as {bank, range}, and injections answered per bank
  bit              alone_parity_test = 1'b0;
  bit              alone_loose = 1'b0;
  logic [9:0]      alone_error_log [$];
  int              alone_dones [2];

  always @(posedge core_clk) begin
    if (alone_rst) begin
      alone_pending = 1'b0;
      alone_expect.delete();
    end else begin
      if (alone_error) begin
        if (!alone_parity_test)
          fail($sformatf("histogram parity error in bank %0d range %0d", alone_error_bank, alone_error_addr));
        alone_error_log.push_back({alone_error_bank, alone_error_addr});
      end
      for (int b = 0; b < 2; b++) if (alone_inject_done[b]) alone_dones[b]++;
      if (alone_read_valid) begin
        if (alone_expect.size() == 0) fail("histogram answered a read not asked");
        else if (!alone_loose && alone_read_data != alone_expect[0]) begin
          fail($sformatf("histogram read %0d, expected %0d", alone_read_data, alone_expect[0]));
          void'(alone_expect.pop_front());
        end else void'(alone_expect.pop_front());
      end
      if (alone_pending && !alone_count) begin
        alone_expect.push_back(alone_ref[alone_pending_bank][alone_pending_range] > 64'hFFFF_FFFF ?
                               32'hFFFF_FFFF : 32'(alone_ref[alone_pending_bank][alone_pending_range]));
        alone_pending = 1'b0;
      end
      if (alone_read_req) begin
        alone_pending       = 1'b1;
        alone_pending_bank  = alone_read_bank;
        alone_pending_range = alone_read_range;
      end
      if (alone_count) alone_ref[alone_count_bank][alone_count_range]++;
      if (|alone_clear)
        for (int b = 0; b < 2; b++)
          if (alone_clear[b]) for (int r = 0; r < 512; r++) alone_ref[b][r] = 0;
    end
  end

  task automatic alone_random(int n, int ranges, int count_percent, int read_percent, bit bank_mix);
    for (int i = 0; i < n; i++) begin
      alone_count       = int'($urandom_range(0, 99)) < count_percent;
      alone_count_bank  = bank_mix ? 1'($urandom) : 1'b0;
      alone_count_range = 9'($urandom_range(0, ranges - 1));
      alone_read_req    = !alone_pending && alone_expect.size() == 0 &&
                          int'($urandom_range(0, 99)) < read_percent;
      alone_read_bank   = bank_mix ? 1'($urandom) : 1'b0;
      alone_read_range  = 9'($urandom_range(0, ranges - 1));
      cycles(1);
    end
    alone_count    = 1'b0;
    alone_read_req = 1'b0;
    cycles(12);
  endtask

  task automatic alone_read(bit bank, logic [8:0] range);
    alone_read_req   = 1'b1;
    alone_read_bank  = bank;
    alone_read_range = range;
    cycles(1);
    alone_read_req = 1'b0;
    cycles(8);
  endtask

  task automatic alone_count_one(bit bank, logic [8:0] range);
    alone_count       = 1'b1;
    alone_count_bank  = bank;
    alone_count_range = range;
    cycles(1);
    alone_count = 1'b0;
    cycles(8);
  endtask

  // Flip one bit of the next count written to a bank, and follow the flip in
  // the reference when it is a count bit
  task automatic alone_inject(bit bank, logic [8:0] range, int bit_index);
    int dones;
    dones = alone_dones[bank];
    alone_inject_bit       = 7'(bit_index);
    alone_inject_arm[bank] = 1'b1;
    alone_count_one(bank, range);
    alone_count_one(bank, range + 9'd1);
    alone_inject_arm[bank] = 1'b0;
    if (alone_dones[bank] != dones + 1)
      fail($sformatf("bank %0d answered %0d injections, expected 1", bank, alone_dones[bank] - dones));
    if (bit_index < 32) alone_ref[bank][range] ^= 64'(1) << bit_index;
  endtask

  task automatic expect_alone_errors(string what, int count, bit bank, logic [8:0] range);
    if (alone_error_log.size() != count)
      fail($sformatf("%s: %0d histogram parity errors, expected %0d", what, alone_error_log.size(), count));
    foreach (alone_error_log[i])
      if (alone_error_log[i] != {bank, range})
        fail($sformatf("%s: parity error in bank %0d range %0d, expected bank %0d range %0d", what,
                       alone_error_log[i][9], alone_error_log[i][8:0], bank, range));
    alone_error_log.delete();
  endtask

  // Read a bad count while the clear sweep passes it; the read must not write
  // the old count back over the cleared one
  task automatic alone_read_in_sweep(logic [8:0] range, int ahead_of_sweep);
    int n = 0;
    alone_count_one(1'b0, range);
    alone_inject(1'b0, range, 32);
    alone_clear = 2'b01;
    cycles(1);
    alone_clear = 2'b00;
    while (!(u_hist_alone.sweep_active[0] && int'(u_hist_alone.sweep_addr[0]) == int'(range) - ahead_of_sweep) &&
           n < 600) begin
      cycles(1);
      n++;
    end
    alone_loose      = 1'b1;
    alone_read_req   = 1'b1;
    alone_read_bank  = 1'b0;
    alone_read_range = range;
    cycles(1);
    alone_read_req = 1'b0;
    while (u_hist_alone.clear_busy[0]) cycles(1);
    cycles(10);
    alone_loose = 1'b0;
    alone_error_log.delete();
    alone_read(1'b0, range);
    alone_read(1'b0, range + 9'd1);
    expect_alone_errors($sformatf("read %0d ahead of the sweep", ahead_of_sweep), 0, 1'b0, range);
  endtask

  // Bring every link back after a core reset, each with a batch-start for bank 0
  task automatic recover_links();
    wait_seq_ready(200);
    for (int l = 0; l < 3; l++) begin
      gen_control(l, 1'b1, 1'b0);
      bring_up(l);
    end
  endtask

  // Answer a FIFO parity error as the reset controller does
  task automatic answer_parity();
    parity_seen = 1'b0;
    cycles(3);
    core_reset(1'b0);
    recover_links();
  endtask

  // Inject one FIFO entry in full-rate traffic and follow it to the core reset
  task automatic fifo_error_case(int bit_index, int length, int service, bit need_first);
    longint unsigned blocked_before, results_before;
    int errors_before, dones_before, n;

    parity_expected = 1'b1;
    full_rate       = 1'b1;
    auto_length     = length;
    svc_min = service; svc_max = service;
    lat_min = 10;      lat_max = 30;
    for (int l = 0; l < 3; l++) gen_control(l, 1'b1, 1'b0);
    cycles(1000);

    errors_before    = order_errors;
    dones_before     = inject_dones;
    blocked_before   = blocked_cycles;
    parity_seen      = 1'b0;
    injected_valid   = 1'b0;
    inject_waiting   = 1'b1;
    order_inject_bit = 7'(bit_index);
    order_inject_arm = 1'b1;
    n = 0;
    while (inject_waiting && n < 1000) begin
      cycles(1);
      n++;
    end
    if (inject_waiting) fail("order_inject_done never came");

    // Hold the arm a few cycles more, as the register block does
    cycles(3);
    order_inject_arm = 1'b0;
    n = 0;
    while (!parity_seen && n < 2000) begin
      cycles(1);
      n++;
    end
    if (!parity_seen) fail("no FIFO parity error for the injected entry");
    cycles(30);
    $display("  bit %0d: error at entry %0d, blocked %0d cycles at the head with its result ready, from its first cycle %0d",
             bit_index, order_error_addr, blocked_cycles - blocked_before, blocked_first);
    if (blocked_cycles == blocked_before) fail("the bad entry never waited at the head with its result ready");
    if (need_first && !blocked_first) fail("the bad entry was not ready to fire in its first cycle");
    if (order_errors != errors_before + 1)
      fail($sformatf("%0d FIFO parity errors, expected 1", order_errors - errors_before));
    if (inject_dones != dones_before + 1)
      fail($sformatf("%0d injections answered, expected 1", inject_dones - dones_before));

    answer_parity();
    results_before = results_total;
    cycles(2000);
    $display("  %0d results in 2000 cycles after the core reset", results_total - results_before);
    if (results_total - results_before < 100) fail("traffic did not resume after the core reset");
    auto_length = 0;
    wait_drained(20000);
    full_rate       = 1'b0;
    parity_expected = 1'b0;
    svc_min = 9; svc_max = 9;
    check_counters();
  endtask

  // Rate measurement with three links always full; the target is checked
  // only when it is not zero
  task automatic measure_rate(int length, int service, real target);
    longint unsigned start_cycle, first [3], total_start;
    longint unsigned window = 20000;
    real rows_per_cycle, rate [3], total;

    full_rate    = 1'b1;
    auto_length  = length;
    full_percent = 0;
    svc_min = service; svc_max = service;
    lat_min = 10;      lat_max = 30;
    cycles(2000);
    start_cycle = cycle;
    total_start = starts_total;
    for (int l = 0; l < 3; l++) first[l] = starts_per_link[l];
    triple_copies = 0;
    cycles(int'(window));
    total = 0.0;
    for (int l = 0; l < 3; l++) begin
      rate[l] = real'(starts_per_link[l] - first[l]) / real'(cycle - start_cycle) * CORE_MHZ;
      total += rate[l];
    end
    rows_per_cycle = real'(starts_total - total_start) / real'(cycle - start_cycle);
    $display("  %0d-byte rows, lanes at %0d cycles a row: %.3f row starts a cycle, %.2f %.2f %.2f M rows/s per link, %.2f M rows/s in all",
             length, service, rows_per_cycle, rate[0], rate[1], rate[2], total);
    $display("  cycles with three lanes written at once: %0d of %0d", triple_copies, cycle - start_cycle);
    if (target != 0.0) begin
      if (total < target) fail($sformatf("rate %.2f M rows/s is below %.1f", total, target));
      if (triple_copies == 0) fail("no cycle had three copies at once");
    end
    auto_length = 0;
    wait_drained(20000);
    full_rate = 1'b0;
    svc_min = 9; svc_max = 9;
  endtask

  // Scenarios
  initial begin
    bit          accepted;
    logic [31:0] data;
    int unsigned seed;
    int          length;
    longint unsigned lo;
    logic [2:0][1:0] claim_before;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("variant %s, %0d lanes, seed %0d", LANES == 8 ? "B" : "A", LANES, seed);
    for (int l = 0; l < 3; l++) begin
      kept_seq[l] = 0;
      starts_per_link[l] = 0;
    end
    for (int b = 0; b < 2; b++) for (int r = 0; r < 512; r++) begin
      hist_ref[b][r]  = 0;
      alone_ref[b][r] = 0;
    end
    ref_claim = '0;

    // Restore after RESET_N, and accesses in the first cycle out of reset
    begin_test("restore after reset, first-cycle accesses");
    restore_delay = 25;
    cycles(10);
    core_hard_rst = 1'b0;
    core_rst      = 1'b0;
    loader_write(1'b1, accepted);
    if (!accepted) fail("write to a free bank refused in the first cycle after reset");
    for (int l = 0; l < 3; l++) begin
      gen_control(l, 1'b1, 1'b0);
      gen_row(l, 64, 9'd3);
      publish_one(l);
    end
    early_ok = 3'b111;
    read_histogram(1'b0, 9'd0, data);
    if (data != 0) fail("histogram not zero after reset");
    cycles(5);
    if (seq_ready) fail("seq_ready before restore_ack");
    if (!restore_req) fail("restore_req not raised after reset");
    wait_seq_ready(100);
    if (restart_seq != '0) fail("restart_seq not loaded from restore_seq");
    early_ok = 3'b000;
    for (int l = 0; l < 3; l++) bring_up(l);
    pulse_commit(1);
    wait_drained(2000);
    check_counters();
    end_test();

    // Rows on a link without a valid bank
    begin_test("error rows: no bank, short, oversize");
    core_reset(1'b1);
    wait_seq_ready(100);
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < 10; i++) gen_row(l, int'($urandom_range(8, 256)), 9'd7);
      gen_control(l, 1'b1, 1'(l));
      for (int i = 1; i < 8; i++) gen_row(l, i, 9'd9);
      gen_row(l, 257, 9'd9);
      gen_row(l, 5000, 9'd9);
      gen_row(l, 256, 9'd11);
      gen_row(l, 8, 9'd12);
      bring_up(l);
    end
    wait_drained(5000);
    check_counters();
    end_test();

    // Mixed traffic with stalls
    begin_test("mixed traffic, random lane latency and result stalls");
    full_percent = 25;
    svc_min = 3; svc_max = 20; lat_min = 2; lat_max = 60;
    for (int l = 0; l < 3; l++) begin
      gen_control(l, 1'b1, 1'b0);
      gen_mix(l, 1500);
    end
    wait_drained(200000);
    full_percent = 0;
    check_counters();
    $display("  %0d results, %0d of them errors", results_total, error_results);
    end_test();

    // Stray unit at the head of a link
    begin_test("unit without a row start is dropped");
    begin
      unit_t u;
      u.flags = 3'b000;
      u.data  = 64'hDEAD;
      pend_push(0, u);
      gen_row(0, 40, 9'd21);
    end
    wait_drained(2000);
    end_test();

    // Bank swaps while rows are in flight
    begin_test("bank swap with rows in flight");
    if (bank_free[1] != 1'b1) fail("bank 1 not free before loading");
    loader_write(1'b1, accepted);
    if (!accepted) fail("write to free bank 1 refused");
    loader_write(1'b1, accepted);
    if (!accepted) fail("second write to open bank 1 refused");
    loader_write(1'b0, accepted);
    if (accepted) fail("write to bank 0 in use accepted");
    pulse_commit(1);
    if (bank_loading[1]) fail("commit did not close bank 1");
    full_percent = 10;
    lat_min = 20; lat_max = 80;
    for (int l = 0; l < 3; l++) begin
      gen_mix(l, 100 + 60 * l);
      gen_control(l, 1'b1, 1'b1);
      gen_mix(l, 100);
    end
    cycles(500);
    while (claim != {2'b11, 2'b11, 2'b11}) begin
      if (bank_free[0]) fail("bank 0 free while claimed");
      cycles(1);
    end
    lo = 0;
    while (!bank_free[0] && lo < 100000) begin
      loader_write(1'b0, accepted);
      if (accepted) fail("write to bank 0 accepted with rows in flight");
      lo++;
    end
    if (inc_count[0] != dec_count[0]) fail("bank 0 rows dispatched and merged differ");
    $display("  bank 0 free %0d cycles after the last link moved, %0d rows of bank 0 merged in all",
             lo, dec_count[0]);
    loader_write(1'b0, accepted);
    if (!accepted) fail("write to free bank 0 refused");
    wait_drained(50000);
    full_percent = 0;
    check_counters();
    end_test();

    // A batch-start for a bank open for loading waits for the commit
    begin_test("batch-start held while its bank is loading");
    gen_control(0, 1'b1, 1'b0);
    gen_row(0, 64, 9'd30);
    for (int l = 1; l < 3; l++) gen_mix(l, 40);
    lo = 0;
    while (exp_count(1) + exp_count(2) != 0 && lo < 20000) begin
      if (claim[0] != 2'b11 || exp_count(0) != 1) begin
        fail("link 0 did not hold its batch-start");
        break;
      end
      cycles(1);
      lo++;
    end
    if (exp_count(1) + exp_count(2) != 0) fail("links 1 and 2 stalled with link 0");
    cycles(20);
    if (claim[0] != 2'b11 || exp_count(0) != 1) fail("link 0 did not hold its batch-start");
    pulse_commit(0);
    wait_drained(3000);
    if (claim[0] != 2'b10) fail("link 0 did not take bank 0 after the commit");
    end_test();

    // Loader write checked while a batch-start for its bank waits
    begin_test("batch-start and write check in one cycle");
    for (int l = 0; l < 3; l++) begin
      gen_control(l, 1'b1, 1'b0);
      gen_mix(l, 20);
    end
    wait_drained(5000);
    wait_free(1, SETTLE + 10, "bank 1 not free");

    // Hold a batch-start behind a load, then check a write in the first cycle
    // after the commit, when the batch-start could go
    loader_write(1'b1, accepted);
    if (!accepted) fail("write to free bank 1 refused");
    gen_control(1, 1'b1, 1'b1);
    gen_row(1, 64, 9'd40);
    cycles(60);
    if (claim[1] == 2'b11) fail("batch-start taken while bank 1 was open for loading");
    commit[1] = 1'b1;
    cycles(1);
    commit = '0;
    loader_write(1'b1, accepted);
    if (!accepted) fail("write in the cycle after the commit refused");
    if (claim[1] == 2'b11) fail("batch-start taken in the cycle of a write check");
    pulse_commit(1);
    cycles(3);
    if (claim[1] != 2'b11) fail("batch-start not ready when the write check came");
    gen_control(1, 1'b1, 1'b0);
    wait_drained(3000);
    wait_free(1, SETTLE + 10, "bank 1 not free after link 1 moved back");

    drive_write_check = 1'b1;
    drive_write_bank  = 1'b1;
    accepted          = 1'b0;
    gen_control(1, 1'b1, 1'b1);
    gen_mix(1, 10);
    for (lo = 0; lo < 200; lo++) begin
      #1;
      if (write_accept) accepted = 1'b1;
      if (batch_start && batch_bank) fail("batch-start dispatched under the write check");
      cycles(1);
    end
    drive_write_check = 1'b0;
    if (!accepted) fail("write to a free bank refused");
    if (!bank_loading[1]) fail("the accepted write did not open bank 1");
    cycles(20);
    if (claim[1] == 2'b11) fail("batch-start taken while bank 1 was open for loading");
    pulse_commit(1);
    lo = 0;
    while (claim[1] != 2'b11 && lo < 2000) begin
      cycles(1);
      lo++;
    end
    if (lo >= 2000) fail("batch-start never dispatched after the commit");
    wait_drained(3000);
    loader_write(1'b1, accepted);
    if (accepted) fail("write accepted to a claimed bank");
    end_test();

    // Loss in the middle of a row copy
    begin_test("loss mid-row, other links keep running");
    full_percent = 0;
    lat_min = 10; lat_max = 30;
    for (int l = 0; l < 3; l++) for (int i = 0; i < 300; i++) gen_row(l, 256, 9'($urandom));
    cycles(200);
    while (!copy_busy[1] || u_dispatch.path_left[1] < 6'd4) cycles(1);
    lo = starts_per_link[0] + starts_per_link[2];
    lose(1);
    if (link_valid[1]) fail("link 1 still valid after its loss");
    if (claim[1] != 2'b11) fail("link 1 claim not kept after its loss");
    if (!loss_mid_row[1]) fail("link 1 was not inside a row when lost");
    cycles(100);
    if (starts_per_link[0] + starts_per_link[2] - lo < 3) fail("links 0 and 2 stopped during the loss");
    gen_control(1, loss_expect_valid[1], loss_expect_bank[1]);
    for (int i = 0; i < 50; i++) gen_row(1, 256, 9'($urandom));
    bring_up(1);
    wait_drained(50000);
    end_test();

    // Loss of an idle link, then release of its claim
    begin_test("loss while idle, release of the claim");
    lose(2);
    pulse_release(0);
    if (claim[0] != 2'b10) fail("release honoured while valid");
    pulse_release(2);
    if (claim[2] != 2'b00) fail("release of a lost link not honoured");
    for (int i = 0; i < 5; i++) gen_row(2, 64, 9'd1);
    bring_up(2);
    wait_drained(3000);
    gen_control(2, 1'b1, 1'b1);
    gen_mix(2, 10);
    wait_drained(3000);
    end_test();

    // Core reset in mid-traffic
    begin_test("core reset mid-traffic, restore and claims kept");
    full_percent = 15;
    for (int l = 0; l < 3; l++) gen_mix(l, 400);
    cycles(1500);
    restore_delay = 40;
    claim_before = claim;
    lo = longint'(loss_count[1]);
    // Reset after three good results in a row were written, so that counts
    // of results already in the buffer are in the histogram's pipeline
    begin
      int run;
      int waited;
      run = 0;
      waited = 0;
      while (run < 3 && waited < 5000) begin
        cycles(1);
        waited++;
        run = res_we && !res_word[29] ? run + 1 : 0;
      end
      if (run < 3) fail("no run of three good results written before the core reset");
    end
    core_reset(1'b0);
    if (claim != claim_before) fail("claims lost in a core reset");
    if (link_valid != 0) fail("valid flags kept through a core reset");
    cycles(10);
    loss_force = 3'b010;
    cycles(1);
    loss_force = 3'b000;
    wait_seq_ready(200);
    cycles(3);
    if (longint'(loss_count[1]) != lo) fail("loss before the restore was forwarded");
    check_histogram("after the core reset");
    for (int l = 0; l < 3; l++) begin
      if (restart_seq[l] != kept_seq[l]) fail($sformatf("link %0d restarts at %0d, kept %0d", l,
                                                   restart_seq[l], kept_seq[l]));
      gen_row(l, 64, 9'd5);
      gen_control(l, 1'b1, 1'b1);
      gen_mix(l, 200);
      bring_up(l);
    end
    wait_drained(100000);
    full_percent = 0;
    check_counters();
    end_test();

    // Back-to-back counts of one range
    begin_test("core reset: claim and hold follow the restored number");
    begin
      int unsigned first;
      int          passed_before;

      // Results of the last bank 1 rows are merged but not committed when
      // batch-start(0) has been taken and the core reset comes
      for (int l = 1; l < 3; l++) gen_control(l, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 20; i++) gen_row(0, 64, 9'd7);
      wait_drained(5000);
      commit_hold = 1'b1;
      first = kept_seq[0];
      for (int i = 0; i < 6; i++) gen_row(0, 64, 9'd8);
      gen_control(0, 1'b1, 1'b0);
      for (int i = 0; i < 4; i++) gen_row(0, 64, 9'd9);
      wait_drained(5000);
      if (claim[0] != 2'b10) fail("link 0 did not take bank 0 before the reset");
      core_reset(1'b0);
      wait_seq_ready(400);
      commit_hold = 1'b0;
      cycles(3);
      if (restart_seq[0] != first) fail($sformatf("link 0 restarts at %0d, expected %0d", restart_seq[0], first));
      if (claim[0] != 2'b11) fail($sformatf("link 0 claims %b after the restore, expected bank 1", claim[0]));

      // Release the other links, so that only link 0's replay keeps the banks
      pulse_release(1);
      pulse_release(2);
      cycles(2);
      if (bank_free != 2'b00) fail($sformatf("banks free %b while link 0's replay can reach both", bank_free));
      if (!u_bank.hold_q[0]) fail("no hold on link 0, whose batch-start(0) lies past its restored number");
      loader_write(1'b1, accepted);
      if (accepted) fail("write to bank 1 accepted before link 0's replay passed its rows");
      loader_write(1'b0, accepted);
      if (accepted) fail("write to bank 0 accepted before link 0's replay took batch-start(0) again");

      // A second loss before the replay names the restored bank
      loss_pending[0]      = 1'b1;
      loss_expect_seq[0]   = first;
      loss_expect_valid[0] = 1'b1;
      loss_expect_bank[0]  = 1'b1;
      loss_timer[0]        = 0;
      loss_seen[0]         = 1'b0;
      loss_force           = 3'b001;
      cycles(1);
      loss_force = 3'b000;
      cycles(6);
      if (!loss_seen[0]) fail("second loss of link 0 not reported");

      // Replay as the bridge does, and see the hold end at batch-start(0)
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 6; i++) gen_row(0, 64, 9'd8);
      gen_control(0, 1'b1, 1'b0);
      for (int i = 0; i < 4; i++) gen_row(0, 64, 9'd9);
      for (int l = 1; l < 3; l++) gen_control(l, 1'b1, 1'b0);
      for (int l = 0; l < 3; l++) bring_up(l);
      wait_drained(20000);
      if (u_bank.hold_q[0] || holds_passed <= passed_before)
        fail("link 0's hold did not end at its replayed batch-start(0)");
      wait_free(1, SETTLE + 10, "bank 1 not free after link 0's replay passed it");
      $display("  %0d holds started, %0d ended by a replayed batch-start", holds_started, holds_passed);
    end
    end_test();

    begin_test("broken load: batch-start held through a core reset until reloaded");
    begin
      int passed_before;

      // Link 1's last committed result is in bank 1, then it moves to bank 0
      // with no rows, and bank 1 opens for loading
      gen_control(1, 1'b1, 1'b1);
      for (int i = 0; i < 5; i++) gen_row(1, 64, 9'd11);
      gen_control(1, 1'b1, 1'b0);
      wait_drained(5000);
      wait_free(1, SETTLE + 10, "bank 1 not free before its reload");
      loader_write(1'b1, accepted);
      if (!accepted) fail("write to free bank 1 refused");
      gen_control(1, 1'b1, 1'b1);
      for (int i = 0; i < 6; i++) gen_row(1, 64, 9'd12);
      cycles(100);
      if (claim[1] != 2'b10) fail("batch-start(1) not held while bank 1 is open");

      // The reset breaks the load, as the register block marks it
      core_reset(1'b0);
      bank_broken = 2'b10;
      wait_seq_ready(400);
      cycles(3);
      if (claim[1] != 2'b11) fail($sformatf("link 1 claims %b after the restore, expected bank 1", claim[1]));
      if (bank_free != 2'b00) fail($sformatf("banks free %b while link 1's replay can reach both", bank_free));
      if (!u_bank.hold_q[1]) fail("no hold on link 1, whose batch-start(0) lies at its restored number");

      // The bridge leads with batch-start(1), which arrives after the reset
      passed_before = holds_passed;
      gen_control(1, 1'b1, 1'b1);
      gen_control(1, 1'b1, 1'b0);
      gen_control(1, 1'b1, 1'b1);
      for (int i = 0; i < 6; i++) gen_row(1, 64, 9'd12);
      for (int l = 0; l < 3; l += 2) gen_control(l, 1'b1, 1'b0);
      for (int l = 0; l < 3; l++) bring_up(l);
      cycles(400);
      if (link_valid[1] || exp_count(1) != 6) fail("batch-start for the broken bank 1 granted after the reset");

      // Reload from schema word 0, which clears the mark, then commit
      loader_write(1'b1, accepted);
      if (!accepted) fail("reload of the broken bank 1 refused by the claims on it");
      bank_broken = 2'b00;
      cycles(100);
      if (link_valid[1]) fail("batch-start(1) granted before the reload was committed");
      pulse_commit(1);
      wait_drained(20000);
      if (claim[1] != 2'b11) fail("link 1 did not take bank 1 after the commit");
      if (u_bank.hold_q[1] || holds_passed <= passed_before)
        fail("link 1's hold did not end at its replayed batch-start(0)");

      // Leave every link on bank 1, as the tests below expect
      for (int l = 0; l < 3; l++) gen_control(l, 1'b1, 1'b1);
      wait_drained(5000);
      wait_free(0, SETTLE + 10, "bank 0 not free after every link moved to bank 1");
    end
    end_test();

    // Links 1 and 2 are lost and released, so that only link 0 claims a bank
    // in the replay cases below
    begin_test("replay hold: loss after a batch-start, ended by a release");
    begin
      int released_before;
      released_before = holds_released;
      for (int l = 1; l < 3; l++) begin
        lose(l);
        expect_held($sformatf("link %0d lost with no row after its batch-start(1)", l));
        pulse_release(l);
        cycles(2);
        if (claim[l] != 2'b00) fail($sformatf("link %0d claims %b after its release", l, claim[l]));
        expect_free(0, 20, $sformatf("link %0d released", l));
      end
      if (holds_released != released_before + 2) fail("the releases did not end two holds");
    end
    end_test();

    begin_test("replay hold: two batch-starts in a row, then a loss");
    begin
      int passed_before;
      gen_control(0, 1'b1, 1'b0);
      for (int i = 0; i < 20; i++) gen_row(0, 64, 9'd50);
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      wait_drained(5000);
      if (claim[0] != 2'b11) fail("link 0 did not take batch-start(1)");
      wait_free(0, SETTLE + 10, "bank 0 not free before the loss");
      lose(0);
      expect_held("lost after batch-start(0) and batch-start(1)");

      // The replayed batch-start(0) moves the claim off bank 1, which the
      // hold must keep until batch-start(1) comes again
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      gen_control(0, 1'b1, 1'b0);
      bring_up(0);
      wait_taken(0);
      if (claim[0] != 2'b10) fail("link 0 did not take the replayed batch-start(0)");
      cycles(300);
      expect_held("between the replayed batch-starts");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 10; i++) gen_row(0, 64, 9'd51);
      wait_drained(5000);
      if (holds_passed != passed_before + 1) fail("the hold did not end at the replayed batch-start(1)");
      expect_free(0, 20, "after the replayed batch-start(1)");
    end
    end_test();

    begin_test("replay hold: five batch-starts in a row, replayed one at a time");
    begin
      int passed_before;
      bit banks [5];
      banks = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      for (int k = 0; k < 5; k++) gen_control(0, 1'b1, banks[k]);
      wait_drained(5000);
      lose(0);
      expect_held("lost after five batch-starts");
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      bring_up(0);
      for (int k = 0; k < 5; k++) begin
        gen_control(0, 1'b1, banks[k]);
        wait_taken(0);
        if (claim[0] != {1'b1, banks[k]})
          fail($sformatf("link 0 claims %b after replayed batch-start %0d", claim[0], k + 1));
        if (k < 4) expect_held($sformatf("after replayed batch-start %0d of 5", k + 1));
      end
      if (holds_passed != passed_before + 1) fail("the hold did not end at the fifth replayed batch-start");
      expect_free(0, 20, "after the fifth replayed batch-start");
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd52);
      wait_drained(5000);
    end
    end_test();

    begin_test("replay hold: second loss between the replayed batch-starts");
    begin
      int passed_before, kept_before;
      bit banks [4];
      banks = '{1'b0, 1'b1, 1'b0, 1'b1};
      for (int k = 0; k < 4; k++) gen_control(0, 1'b1, banks[k]);
      wait_drained(5000);
      lose(0);
      expect_held("lost after four batch-starts");
      passed_before = holds_passed;
      kept_before   = holds_kept;
      gen_control(0, 1'b1, 1'b1);
      for (int k = 0; k < 2; k++) gen_control(0, 1'b1, banks[k]);
      bring_up(0);
      wait_taken(0);
      expect_held("after two of four replayed batch-starts");

      // Lose the link again, which keeps the hold on the fourth batch-start
      lose(0);
      if (holds_kept != kept_before + 1) fail("the second loss did not keep the hold");
      expect_held("after the second loss");
      gen_control(0, 1'b1, 1'b1);
      bring_up(0);
      for (int k = 0; k < 4; k++) begin
        gen_control(0, 1'b1, banks[k]);
        wait_taken(0);
        if (k < 3) expect_held($sformatf("after batch-start %0d of 4 replayed again", k + 1));
      end
      if (holds_passed != passed_before + 1) fail("the hold did not end at the fourth replayed batch-start");
      expect_free(0, 20, "after the fourth replayed batch-start");
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd53);
      wait_drained(5000);
    end
    end_test();

    begin_test("replay hold: 13 batch-starts in a row, replayed again");
    begin
      int passed_before;
      for (int k = 0; k < 13; k++) gen_control(0, 1'b1, 1'(k + 1));
      wait_drained(5000);
      lose(0);
      expect_held("lost after 13 batch-starts");
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      bring_up(0);
      for (int k = 0; k < 13; k++) begin
        gen_control(0, 1'b1, 1'(k + 1));
        if (k == 7 || k == 8 || (k >= 10 && k < 12)) begin
          wait_taken(0);
          expect_held($sformatf("after replayed batch-start %0d of 13", k + 1));
        end
      end
      wait_taken(0);
      if (holds_passed != passed_before + 1) fail("the hold did not end at the 13th replayed batch-start");
      expect_free(0, 20, "after the 13th replayed batch-start");
      for (int i = 0; i < 2; i++) gen_row(0, 64, 9'd54);
      wait_drained(5000);
    end
    end_test();

    // From the top place on, a place names no single batch-start, so only a
    // numbered row ends the hold
    begin_test("replay hold: 20 batch-starts in a row, ended by the next row");
    begin
      int passed_before, numbered_before;
      for (int k = 0; k < PLACE_TOP + 5; k++) gen_control(0, 1'b1, 1'(k));
      wait_drained(50000);
      lose(0);
      expect_held("lost after 20 batch-starts");
      passed_before   = holds_passed;
      numbered_before = holds_numbered;
      gen_control(0, 1'b1, 1'b1);
      for (int k = 0; k < 10; k++) gen_control(0, 1'b1, 1'(k));
      bring_up(0);
      wait_taken(0);
      expect_held("after 10 replayed batch-starts");
      for (int k = 10; k < PLACE_TOP + 5; k++) gen_control(0, 1'b1, 1'(k));
      wait_taken(0);
      cycles(200);
      expect_held("after the whole run, before a row");
      gen_row(0, 64, 9'd54);
      wait_drained(5000);
      if (holds_numbered != numbered_before + 1 || holds_passed != passed_before)
        fail("the hold did not end at the row after the run");
      expect_free(0, 20, "after the row that follows the run");
    end
    end_test();

    begin_test("replay hold: none at a loss with a row after the batch-starts");
    begin
      int started_before;
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      gen_row(0, 64, 9'd55);
      wait_drained(5000);
      started_before = holds_started;
      lose(0);
      if (holds_started != started_before) fail("a hold started although a row followed the batch-starts");
      expect_free(0, 20, "lost after a row");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd56);
      bring_up(0);
      wait_drained(5000);
    end
    end_test();

    // A loss between a core reset and the restore changes nothing, because
    // the restored number decides
    begin_test("replay hold: loss before the restore, batch-starts at the restored number");
    begin
      int passed_before;
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      wait_drained(5000);
      core_reset(1'b0);
      cycles(10);
      loss_force = 3'b001;
      cycles(1);
      loss_force = 3'b000;
      wait_seq_ready(400);
      cycles(3);
      pulse_release(1);
      pulse_release(2);
      if (claim[0] != 2'b11) fail($sformatf("link 0 claims %b after the restore, expected bank 1", claim[0]));
      expect_held("after the restore");
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      gen_control(0, 1'b1, 1'b0);
      bring_up(0);
      wait_taken(0);
      expect_held("between the batch-starts replayed after the restore");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd57);
      wait_drained(5000);
      if (holds_passed != passed_before + 1) fail("the hold did not end at the replayed batch-start(1)");
      expect_free(0, 20, "after the replayed batch-start(1)");
    end
    end_test();

    begin_test("replay hold: loss before the restore, rows after the batch-starts");
    begin
      int started_before;
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 4; i++) gen_row(0, 64, 9'd58);
      wait_drained(5000);
      started_before = holds_started;
      core_reset(1'b0);
      cycles(10);
      loss_force = 3'b001;
      cycles(1);
      loss_force = 3'b000;
      wait_seq_ready(400);
      cycles(3);
      pulse_release(1);
      pulse_release(2);
      if (holds_started != started_before) fail("a hold started although rows followed the batch-starts");
      expect_free(0, 20, "restored after the rows");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 2; i++) gen_row(0, 64, 9'd59);
      bring_up(0);
      wait_drained(5000);
    end
    end_test();

    begin_test("replay hold: core reset, rows replayed before two batch-starts");
    begin
      int passed_before;
      commit_hold = 1'b1;
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd63);
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      wait_drained(5000);
      core_reset(1'b0);
      wait_seq_ready(400);
      commit_hold = 1'b0;
      cycles(3);
      pulse_release(1);
      pulse_release(2);
      if (claim[0] != 2'b11) fail($sformatf("link 0 claims %b after the restore, expected bank 1", claim[0]));
      expect_held("after the restore");

      // The row before the batch-starts must not end the hold
      passed_before = holds_passed;
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 3; i++) gen_row(0, 64, 9'd63);
      bring_up(0);
      wait_drained(5000);
      expect_held("after the rows replayed before the batch-starts");
      gen_control(0, 1'b1, 1'b0);
      wait_taken(0);
      expect_held("between the replayed batch-starts");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 2; i++) gen_row(0, 64, 9'd64);
      wait_drained(5000);
      if (holds_passed != passed_before + 1) fail("the hold did not end at the replayed batch-start(1)");
      expect_free(0, 20, "after the replayed batch-start(1)");
    end
    end_test();

    begin_test("replay hold: core reset between the batch-starts of a loss's replay");
    begin
      int passed_before, kept_before;
      gen_control(0, 1'b1, 1'b0);
      gen_control(0, 1'b1, 1'b1);
      wait_drained(5000);
      lose(0);
      gen_control(0, 1'b1, 1'b1);
      gen_control(0, 1'b1, 1'b0);
      bring_up(0);
      wait_taken(0);
      expect_held("between the replayed batch-starts");
      passed_before = holds_passed;
      kept_before   = holds_kept;
      core_reset(1'b0);
      wait_seq_ready(400);
      cycles(3);
      pulse_release(1);
      pulse_release(2);
      if (holds_kept != kept_before + 1) fail("the restore did not keep the hold");
      expect_held("after the restore");
      gen_control(0, 1'b1, 1'b1);
      gen_control(0, 1'b1, 1'b0);
      bring_up(0);
      wait_taken(0);
      expect_held("between the batch-starts replayed after the restore");
      gen_control(0, 1'b1, 1'b1);
      for (int i = 0; i < 2; i++) gen_row(0, 64, 9'd60);
      wait_drained(5000);
      if (holds_passed != passed_before + 1) fail("the hold did not end at the replayed batch-start(1)");
      expect_free(0, 20, "after the replayed batch-start(1)");

      // Bring links 1 and 2 back on bank 1, the first batch-start maybe taken as the bridge's
      for (int l = 1; l < 3; l++) begin
        gen_control(l, 1'b1, 1'b1);
        gen_control(l, 1'b1, 1'b1);
        gen_row(l, 64, 9'd61);
        bring_up(l);
      end
      wait_drained(5000);
    end
    end_test();

    // Random traffic with runs of batch-starts, replayed as the bridge does
    // after every loss and core reset, with loads tried in between
    begin_test("random losses and core resets over runs of batch-starts");
    begin
      int started_before, at_loss_before, top_before, kept_before, passed_before, numbered_before;
      int losses, resets, loads, refused, l, action;
      bit accepted, bank;

      started_before  = holds_started;
      at_loss_before  = holds_at_loss;
      top_before      = holds_at_top;
      kept_before     = holds_kept;
      passed_before   = holds_passed;
      numbered_before = holds_numbered;
      losses = 0;
      resets = 0;
      loads  = 0;
      refused = 0;
      full_percent = 10;
      for (l = 0; l < 3; l++) begin
        stream_start(l);
        stream_control(l, 1'b1, 1'($urandom));
        stream_mix(l, 20);
      end
      for (int round = 0; round < 600; round++) begin
        for (l = 0; l < 3; l++) if (exp_count(l) < 30) stream_mix(l, 30);
        l      = int'($urandom_range(0, 2));
        action = int'($urandom_range(0, 99));
        if (action < 30) begin
          cycles(int'($urandom_range(20, 400)));
        end else if (action < 40) begin
          // Lose a link right after a run of batch-starts, in some cases one
          // past the top place
          wait_up(l, 3000);
          stream_run(l, $urandom_range(0, 99) < 20 ? PLACE_TOP + int'($urandom_range(0, 3)) : run_length());
          wait_taken(l);
          lose(l);
          losses++;
          replay(l, loss_expect_seq[l], loss_expect_valid[l], loss_expect_bank[l]);
          bring_up(l);
        end else if (action < 70) begin
          // Lose a link, and in some replays lose it again soon after it is up
          wait_up(l, 3000);
          lose(l);
          losses++;
          if ($urandom_range(0, 99) < 8) pulse_release(l);
          cycles(int'($urandom_range(1, 100)));
          replay(l, loss_expect_seq[l], loss_expect_valid[l], loss_expect_bank[l]);
          bring_up(l);
          if ($urandom_range(0, 99) < 35) begin
            wait_up(l, 3000);
            cycles(int'($urandom_range(0, 60)));
            lose(l);
            losses++;
            replay(l, loss_expect_seq[l], loss_expect_valid[l], loss_expect_bank[l]);
            bring_up(l);
          end
        end else if (action < 92) begin
          // Wait for the bank to turn free in half of the loads
          bank = 1'($urandom);
          if ($urandom_range(0, 1) != 0)
            for (int n = 0; n < 3000 && !bank_free[bank]; n++) cycles(1);
          loader_write(bank, accepted);
          if (accepted) begin
            loads++;
            cycles(int'($urandom_range(0, 30)));
            pulse_commit(int'(drive_write_bank));
          end else begin
            refused++;
          end
        end else begin
          core_reset(1'b0);
          resets++;
          if ($urandom_range(0, 1) != 0) begin
            cycles(int'($urandom_range(1, 20)));
            loss_force = 3'b001 << $urandom_range(0, 2);
            cycles(1);
            loss_force = 3'b000;
          end
          wait_seq_ready(400);
          for (l = 0; l < 3; l++) begin
            replay(l, kept_seq[l], kept_bank[l].valid, kept_bank[l].bank);
            bring_up(l);
          end
        end
      end

      // End every hold with a row, and leave every link on bank 1
      for (l = 0; l < 3; l++) begin
        stream_control(l, 1'b1, 1'b1);
        stream_row(l, 64, 9'd62);
      end
      wait_drained(200000);
      full_percent = 0;
      wait_free(0, SETTLE + 10, "bank 0 not free after the random replays");
      check_counters();
      $display("  %0d losses, %0d core resets, %0d loads accepted, %0d refused", losses, resets, loads, refused);
      $display("  holds: %0d started (%0d at a loss, %0d at the top place), %0d kept, %0d ended by a batch-start, %0d by a row",
               holds_started - started_before, holds_at_loss - at_loss_before, holds_at_top - top_before,
               holds_kept - kept_before, holds_passed - passed_before, holds_numbered - numbered_before);
      if (holds_at_loss - at_loss_before < 15) fail("fewer than 15 holds started at a loss");
      if (holds_started - started_before == holds_at_loss - at_loss_before) fail("no hold started at a restore");
      if (holds_kept - kept_before < 10) fail("fewer than 10 holds kept through a loss or restore");
      if (holds_passed - passed_before < 30) fail("fewer than 30 holds ended by a replayed batch-start");
      if (holds_at_top - top_before < 2) fail("fewer than 2 holds started at the top place");
      if (holds_numbered - numbered_before < 2) fail("fewer than 2 holds ended by a numbered row");
      if (loads == 0 || refused == 0) fail("no load accepted or none refused");
    end
    end_test();

    begin_test("histogram forwarding and read-back");
    lat_min = 1; lat_max = 3; svc_min = 1; svc_max = 2;
    full_percent = 100;
    for (int d = 0; d < 4; d++) hit_distance[d] = 0;
    order_full_seen = 1'b0;
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < 40; i++) gen_row(l, 8, 9'd77);
      for (int i = 0; i < 40; i++) gen_row(l, 8, i % 2 != 0 ? 9'd78 : 9'd79);
      for (int i = 0; i < 40; i++) gen_row(l, 8, i % 3 != 0 ? 9'd80 : 9'd81);
      for (int i = 0; i < 80; i++) gen_row(l, 8, 9'($urandom_range(82, 85)));
    end
    cycles(1500);
    full_percent = 0;
    wait_drained(5000);
    $display("  repeated ranges at distance 1, 2, 3: %0d %0d %0d, order FIFO full seen %0d",
             hit_distance[1], hit_distance[2], hit_distance[3], order_full_seen);
    if (hit_distance[1] == 0 || hit_distance[2] == 0 || hit_distance[3] == 0)
      fail("forwarding distances not all exercised");
    if (!order_full_seen) fail("order FIFO never filled");
    check_histogram("after bursts");
    end_test();

    begin_test("histogram read while counting, clear of a free bank");
    for (int l = 0; l < 3; l++)
      for (int i = 0; i < 300; i++) gen_row(l, int'($urandom_range(8, 64)), i % 2 != 0 ? 9'd77 : 9'($urandom));
    for (int i = 0; i < 40; i++) begin
      lo = hist_ref[1][9'd77];
      read_histogram(1'b1, 9'd77, data);
      if (64'(data) < lo || 64'(data) > hist_ref[1][9'd77])
        fail($sformatf("read %0d outside %0d to %0d", data, lo, hist_ref[1][9'd77]));
      cycles(20);
    end
    wait_drained(50000);
    if (!bank_free[0]) fail("bank 0 not free for its clear");
    hist_clear = 2'b01;
    cycles(1);
    hist_clear = 2'b00;
    for (int r = 0; r < 512; r++) hist_ref[0][r] = 0;
    cycles(530);
    check_histogram("after clearing bank 0");
    end_test();

    // Histogram alone
    begin_test("histogram alone: forwarding, reads, saturation, clear");
    cycles(2);
    alone_hard_rst = 1'b0;
    alone_rst = 1'b0;
    alone_count = 1'b1;
    alone_count_range = 9'd4;
    alone_read_req = 1'b1;
    alone_read_range = 9'd4;
    cycles(1);
    alone_count = 1'b0;
    alone_read_req = 1'b0;
    cycles(10);
    alone_random(4000, 2, 90, 5, 1'b0);
    alone_random(4000, 4, 70, 10, 1'b1);
    alone_random(4000, 512, 50, 10, 1'b1);
    u_hist_alone.counts1[9'd300] = {1'b0, 32'hFFFF_FFFC};
    alone_ref[1][300] = 64'hFFFF_FFFC;
    alone_count = 1'b1;
    alone_count_bank = 1'b1;
    alone_count_range = 9'd300;
    cycles(6);
    alone_count = 1'b0;
    cycles(8);
    alone_read(1'b1, 9'd300);
    alone_clear = 2'b10;
    cycles(1);
    alone_clear = 2'b00;
    alone_random(530, 8, 60, 5, 1'b0);
    for (int r = 0; r < 512; r += 37) alone_read(1'b1, 9'(r));
    alone_read(1'b1, 9'd300);
    if (alone_expect.size() != 0) fail("histogram reads unanswered");
    end_test();

    // A core reset abandons a clear in progress: ranges the sweep had not
    // reached keep their counts, and counting resumes at once
    begin_test("histogram: core reset during a clear");
    begin
      logic [31:0] before_400, before_511, before_b1;
      alone_count_bank = 1'b0;
      alone_count_range = 9'd511;
      alone_count = 1'b1;
      cycles(1);
      alone_count = 1'b0;
      cycles(12);
      before_400 = u_hist_alone.counts0[9'd400][31:0];
      before_511 = u_hist_alone.counts0[9'd511][31:0];
      alone_clear = 2'b01;
      cycles(1);
      alone_clear = 2'b00;
      cycles(20);
      before_b1 = u_hist_alone.counts1[9'd401][31:0];
      alone_count_bank = 1'b1;
      alone_count_range = 9'd401;
      alone_count = 1'b1;
      cycles(1);
      alone_count = 1'b0;
      alone_count_bank = 1'b0;
      cycles(1);
      alone_rst = 1'b1;
      cycles(2);
      alone_rst = 1'b0;
      alone_count_range = 9'd400;
      alone_count = 1'b1;
      cycles(1);
      alone_count = 1'b0;
      cycles(600);
      if (u_hist_alone.counts0[9'd511][31:0] != before_511) fail("the clear went on after the core reset");
      if (u_hist_alone.counts0[9'd400][31:0] != before_400 + 1)
        fail("a count after the core reset was dropped or cleared");
      if (u_hist_alone.counts1[9'd401][31:0] != before_b1 + 1)
        fail("a count inside the pipeline at the core reset was lost");
      for (int r = 0; r < 512; r++) alone_ref[0][r] = 64'(u_hist_alone.counts0[9'(r)][31:0]);
    end
    end_test();

    // Histogram parity, on the histogram alone
    begin_test("histogram parity: injection, check, write-back, clear");
    alone_parity_test = 1'b1;
    alone_error_log.delete();
    begin
      int bit_index;
      bit_index = int'($urandom_range(0, 31));
      alone_inject(1'b1, 9'd100, bit_index);
      expect_alone_errors("injected write", 0, 1'b1, 9'd100);
      alone_count_one(1'b1, 9'd100);
      expect_alone_errors($sformatf("count bit %0d flipped", bit_index), 1, 1'b1, 9'd100);
      alone_read(1'b1, 9'd100);
      alone_read(1'b1, 9'd101);
      expect_alone_errors("count after its update", 0, 1'b1, 9'd100);

      alone_inject(1'b0, 9'd200, 32);
      alone_read(1'b0, 9'd200);
      expect_alone_errors("host read of a bad parity bit", 1, 1'b0, 9'd200);
      alone_read(1'b0, 9'd200);
      expect_alone_errors("host read after the write-back", 0, 1'b0, 9'd200);

      bit_index = int'($urandom_range(0, 31));
      alone_inject(1'b0, 9'd300, bit_index);
      alone_count       = 1'b1;
      alone_count_bank  = 1'b0;
      alone_count_range = 9'd300;
      cycles(4);
      alone_count = 1'b0;
      cycles(8);
      expect_alone_errors("four counts in a row on a bad count", 1, 1'b0, 9'd300);
      alone_read(1'b0, 9'd300);
      expect_alone_errors("read after four counts", 0, 1'b0, 9'd300);

      alone_inject(1'b0, 9'd400, 5);
      alone_clear = 2'b01;
      cycles(1);
      alone_clear = 2'b00;
      cycles(530);
      for (int r = 0; r < 512; r++) alone_read(1'b0, 9'(r));
      expect_alone_errors("every range after a clear", 0, 1'b0, 9'd0);
      $display("  flipped count bits %0d and %0d, parity errors reported once each", bit_index, 5);

      for (int ahead_of_sweep = 0; ahead_of_sweep <= 7; ahead_of_sweep++) alone_read_in_sweep(9'd511, ahead_of_sweep);
      for (int ahead_of_sweep = 0; ahead_of_sweep <= 5; ahead_of_sweep++) alone_read_in_sweep(9'd509, ahead_of_sweep);
    end
    alone_parity_test = 1'b0;
    end_test();

    // FIFO parity errors in full-rate traffic, one merge a cycle in B
    begin_test("dispatch-order FIFO parity error: no fire, core reset, replay");
    fifo_error_case(21, LANES == 8 ? 24 : 64, 1, LANES == 8);
    fifo_error_case(24, LANES == 8 ? 24 : 64, 1, 1'b0);
    fifo_error_case(int'($urandom_range(0, 24)), LANES == 8 ? 24 : 64, 9, 1'b0);
    end_test();

    // A bit stuck in word 0 costs one core reset each time the FIFO wraps
    begin_test("stuck bit in FIFO word 0, traffic continues");
    begin
      longint unsigned results_before;
      int errors_before, n;
      core_reset(1'b1);
      stuck_on        = 1'b1;
      parity_expected = 1'b1;
      parity_seen     = 1'b0;
      full_rate       = 1'b1;
      auto_length     = LANES == 8 ? 24 : 64;
      svc_min = 9; svc_max = 9; lat_min = 10; lat_max = 30;
      recover_links();
      results_before = results_total;
      errors_before  = order_errors;
      n = 0;
      while (results_total - results_before < 3000 && n < 200000) begin
        if (parity_seen) answer_parity();
        cycles(1);
        n++;
      end
      stuck_on    = 1'b0;
      auto_length = 0;
      n = 0;
      while (!drained() && n < 20000) begin
        if (parity_seen) answer_parity();
        cycles(1);
        n++;
      end
      wait_drained(100);
      $display("  %0d results with %0d core resets from word 0", results_total - results_before,
               order_errors - errors_before);
      if (results_total - results_before < 3000) fail("traffic stopped behind the stuck bit");
      if (order_errors - errors_before < 3) fail("the stuck word was not met on every pass");
      full_rate       = 1'b0;
      parity_expected = 1'b0;
      check_counters();
    end
    end_test();

    // The merge drops the result that it is asked to, and only that one
    begin_test("drop of a named result");
    begin
      int asked_before, done_before, error_before, decoys_before, passed_before, l;
      asked_before  = drops_asked;
      decoys_before = decoys_set;
      passed_before = decoys_passed;
      error_before = drops_error;
      done_before  = drops_done;
      full_percent = 10;
      svc_min = 3; svc_max = 12; lat_min = 30; lat_max = 90;
      // Put link 0's numbers ahead of every number that links 1 and 2 will
      // use, so that a decoy on link 0 names no row of its own
      for (l = 0; l < 3; l++) gen_control(l, 1'b1, 1'b0);
      while (gen_next[0] < gen_next[1] + 500 || gen_next[0] < gen_next[2] + 500) gen_row(0, 16, 9'($urandom));
      wait_drained(20000);
      for (l = 0; l < 3; l++)
        for (int i = 0; i < 400; i++) gen_row(l, i % 10 == 9 ? 5 : int'($urandom_range(8, 128)), 9'($urandom));
      for (int i = 0; i < 1000 && (drops_asked - asked_before < 30 || decoys_set - decoys_before < 6); i++) begin
        cycles(int'($urandom_range(10, 40)));
        // Top every link up alike, so that link 0 stays ahead of the others
        if (exp_count(0) < 20 && exp_count(1) < 20 && exp_count(2) < 20)
          for (l = 0; l < 3; l++)
            for (int k = 0; k < 100; k++) gen_row(l, k % 10 == 9 ? 5 : int'($urandom_range(8, 128)), 9'($urandom));
        l = i % 4 == 1 ? int'($urandom_range(1, 2)) : int'($urandom_range(0, 2));
        if (drop_arm[l] == 0 && !force_drop_valid[l]) drop_arm[l] = i % 4 == 0 ? 2 : i % 4 == 1 ? 3 : 1;
      end
      for (l = 0; l < 3; l++) drop_arm[l] = 0;
      wait_drained(50000);
      if (decoy_active) begin
        fail("a decoy drop was never passed");
        decoy_cancel = 1'b1;
        cycles(2);
      end
      full_percent = 0;
      svc_min = 9; svc_max = 9;
      $display("  %0d drops asked, %0d of them error rows, %0d answered, %0d rows passed a drop named for another link",
               drops_asked - asked_before, drops_error - error_before, drops_done - done_before,
               decoys_passed - passed_before);
      if (decoys_passed - passed_before < 6) fail("fewer than 6 rows passed a drop named for another link");
      if (drops_error == error_before) fail("no error row was dropped");
      if (drops_done - done_before != drops_asked - asked_before) fail("drops asked and answered differ");
      if (drops_asked - asked_before < 20) fail("fewer than 20 drops were asked");
      check_counters();
    end
    end_test();

    // Rate with three links always full, lanes at the search's 9 cycles a row
    begin_test("rate at the design row");
    for (int l = 0; l < 3; l++) gen_control(l, 1'b1, 1'b0);
    if (LANES == 8) measure_rate(24, 9, 58.3);
    else measure_rate(64, 9, 21.9);
    check_counters();
    end_test();

    // Same traffic with lanes at their cycle budget, and with lanes that never
    // hold the dispatcher back
    begin_test("rate with other lane speeds");
    measure_rate(LANES == 8 ? 24 : 64, LANES == 8 ? 12 : 16, 0.0);
    measure_rate(LANES == 8 ? 24 : 64, 1, 0.0);
    check_counters();
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("timeout in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
