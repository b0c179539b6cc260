// Row dispatcher

module rp_dispatch (
  input  logic                                  core_clk,
  input  logic                                  core_rst,

  input  logic [2:0]                            link_ok,
  input  logic [2:0]                            loss,
  input  logic [2:0]                            head_valid,
  input  logic [2:0][63:0]                      head_data,
  input  logic [2:0][2:0]                       head_flags,
  input  logic [2:0][10:0]                      head_avail,
  input  logic [2:0][1:0]                       head_parity,
  input  logic [2:0][8:0]                       head_addr,
  output logic [2:0]                            head_pop,
  output logic [2:0]                            copy_busy,
  output logic                                  seq_ready,
  output logic [2:0][31:0]                      restart_seq,
  output logic [2:0][31:0]                      batch_seq,

  input  logic [rp_pkg::LANES-1:0]              row_ready,
  output logic [rp_pkg::LANES-1:0]              row_we,
  output logic [rp_pkg::LANES-1:0][4:0]         row_waddr,
  output logic [rp_pkg::LANES-1:0][63:0]        row_wdata,
  output logic [rp_pkg::LANES-1:0]              row_done,
  output rp_pkg::row_info_t [rp_pkg::LANES-1:0] row_info,

  output logic                                  order_we,
  output logic [23:0]                           order_data,
  input  logic                                  order_full,
  output logic [2:0]                            drop_valid,
  output logic [2:0][19:0]                      drop_seq,
  input  logic [2:0]                            drop_done,

  output logic                                  batch_start,
  output logic [1:0]                            batch_link,
  output logic                                  batch_bank,
  output logic                                  dispatch_inc,
  output logic                                  dispatch_bank,
  output logic [2:0]                            link_lost,
  input  logic [2:0]                            link_valid,
  input  logic [2:0][1:0]                       claim,
  input  logic [2:0]                            link_bank,
  input  logic [1:0]                            bank_loading,
  input  logic [1:0]                            bank_broken,
  input  logic                                  write_check,
  input  logic                                  write_bank,
  input  logic                                  collation_check,

  output logic [2:0]                            loss_valid,
  output logic [2:0][31:0]                      loss_seq,
  output rp_pkg::bank_tag_t [2:0]               loss_bank,
  output logic                                  restore_req,
  input  logic                                  restore_ack,
  input  logic [2:0][31:0]                      restore_seq,

  output logic [2:0]                            rows_dispatched,
  output logic [2:0]                            dispatching,

  output logic [2:0]                            parity_loss,
  output logic [2:0]                            ingest_error,
  output logic [2:0][10:0]                      ingest_error_addr
);

  import rp_pkg::*;

  // The merge needs only the low 20 bits of the number
  typedef struct packed {
    bank_tag_t   bank;
    logic [1:0]  link;
    logic [19:0] seq;
  } order_entry_t;

  // Restore the sequence counters after every reset
  logic [2:0][31:0] seq_count;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      restore_req <= 1'b0;
      seq_ready   <= 1'b0;
    end else if (!seq_ready && !restore_req) begin
      restore_req <= 1'b1;
    end else if (restore_req && restore_ack) begin
      restore_req <= 1'b0;
      seq_ready   <= 1'b1;
    end
  end

  // Copy path state, one per link
  logic [2:0]                path_active;
  logic [2:0]                path_discard;
  logic [2:0][LANE_BITS-1:0] path_lane;
  logic [2:0][4:0]           path_addr;
  logic [2:0][5:0]           path_left;
  row_info_t [2:0]           path_info;

  // Find whether the next lane in rotation can take a row
  logic [LANE_BITS-1:0] next_lane;
  logic                 lane_open;

  assign lane_open = row_ready[next_lane] && !order_full &&
                     !(path_active[0] && !path_discard[0] && path_lane[0] == next_lane) &&
                     !(path_active[1] && !path_discard[1] && path_lane[1] == next_lane) &&
                     !(path_active[2] && !path_discard[2] && path_lane[2] == next_lane);

  // Take up to two units from each receiver ahead of use. head_pop then
  // depends on registers only, which keeps the receiver's buffer read and
  // this arbiter out of one combinational path. Each unit is sized as a row
  // header when it arrives, and a flag per slot records that all of that
  // row's units are published. The flag is set a cycle late when a frame
  // completes the row, which costs at most one cycle of that row.
  logic [2:0]       unit_used;
  logic [2:0]       unit_valid;
  logic [2:0][63:0] unit_data;
  logic [2:0][2:0]  unit_flags;
  logic [2:0]       unit_header;
  logic [2:0]       unit_bad;
  logic [2:0][10:0] unit_fault;
  logic [2:0][5:0]  unit_size;
  logic [2:0]       unit_odd;
  logic [2:0]       unit_complete;
  logic [2:0]       slot_flush;

  for (genvar l = 0; l < 3; l++) begin : g_ahead
    logic [1:0]  held;
    logic        read_slot, write_slot;
    logic        take, flush;
    logic [15:0] length_in;
    logic        odd_in;
    logic [5:0]  size_in;
    logic        even_bad_in, odd_bad_in;
    logic [63:0] data0, data1;
    logic [2:0]  flags0, flags1;
    logic        header0, header1;
    logic        bad0, bad1;
    logic [10:0] fault0, fault1;
    logic [5:0]  size0, size1;
    logic        odd0, odd1;
    logic        whole0, whole1;
    logic [11:0] total0, total1;

    assign take  = seq_ready && head_valid[l] && held != 2'd2 && (link_ok[l] || path_active[l]);
    assign flush = !seq_ready || (!link_ok[l] && !path_active[l]);

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        held       <= '0;
        read_slot  <= 1'b0;
        write_slot <= 1'b0;
      end else if (flush) begin
        held       <= '0;
        read_slot  <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        held <= held + 2'(take) - 2'(unit_used[l]);
        if (take)         write_slot <= !write_slot;
        if (unit_used[l]) read_slot  <= !read_slot;
      end
    end

    // Size a row as ceil(L/8) units, or one for an oversize or short row
    assign length_in = head_data[l][15:0];
    assign odd_in    = head_flags[l][2] || length_in > 16'(MAX_ROW_BYTES) || length_in < 16'd8;
    assign size_in   = odd_in ? 6'd1 : length_in[8:3] + 6'(|length_in[2:0]);

    // Check the unit's parity as it enters a slot. The verdict is kept with
    // the unit, and a bad unit never counts as a row header, so the arbiter
    // reads the verdict from the slot register.
    assign even_bad_in = ^{head_parity[l][0], head_flags[l], head_data[l][31:0]};
    assign odd_bad_in  = ^{head_parity[l][1], head_data[l][63:32]};

    always_ff @(posedge core_clk) begin
      if (take && !write_slot) begin
        data0   <= head_data[l];
        flags0  <= head_flags[l];
        header0 <= head_flags[l][0] && !even_bad_in && !odd_bad_in;
        bad0    <= even_bad_in || odd_bad_in;
        fault0  <= {odd_bad_in, even_bad_in, head_addr[l]};
        size0   <= size_in;
        odd0    <= odd_in;
      end
      if (take && write_slot) begin
        data1   <= head_data[l];
        flags1  <= head_flags[l];
        header1 <= head_flags[l][0] && !even_bad_in && !odd_bad_in;
        bad1    <= even_bad_in || odd_bad_in;
        fault1  <= {odd_bad_in, even_bad_in, head_addr[l]};
        size1   <= size_in;
        odd1    <= odd_in;
      end
    end

    // Count the units from each slot onwards, in the slots and the receiver.
    // A unit being taken is still in head_avail.
    assign total0 = 12'(head_avail[l]) + (read_slot ? 12'd1 : 12'(held));
    assign total1 = 12'(head_avail[l]) + (read_slot ? 12'(held) : 12'd1);

    always_ff @(posedge core_clk) begin
      if (take && !write_slot) whole0 <= head_avail[l] >= 11'(size_in);
      else                     whole0 <= whole0 || total0 >= 12'(size0);
      if (take && write_slot)  whole1 <= head_avail[l] >= 11'(size_in);
      else                     whole1 <= whole1 || total1 >= 12'(size1);
    end

    assign head_pop[l]    = take;
    assign unit_valid[l]  = held != 2'd0;
    assign unit_data[l]   = read_slot ? data1 : data0;
    assign unit_flags[l]  = read_slot ? flags1 : flags0;
    assign unit_header[l] = read_slot ? header1 : header0;
    assign unit_bad[l]    = read_slot ? bad1 : bad0;
    assign unit_fault[l]  = read_slot ? fault1 : fault0;
    assign unit_size[l]   = read_slot ? size1 : size0;
    assign unit_odd[l]    = read_slot ? odd1 : odd0;
    assign slot_flush[l]  = flush;

    assign unit_complete[l] = read_slot ? whole1 : whole0;
  end

  // Ask for a start when the first unit held is a whole row's header
  logic [2:0]      is_control, is_batch, control_bank, row_error;
  logic [2:0][5:0] row_units;
  logic [2:0]      request, stray;
  logic [2:0]      blocked;

  // Banks that a batch-start may not take in this cycle: open for loading,
  // broken, or under a loader check, which wins over a batch-start in the
  // same cycle. A core reset clears the loading flags, so the broken mark
  // holds the batch-start until the bank is loaded again and committed.
  logic [1:0] bank_blocked;

  for (genvar b = 0; b < 2; b++) begin : g_blocked
    assign bank_blocked[b] = bank_loading[b] || bank_broken[b] || collation_check ||
                             (write_check && write_bank == b[0]);
  end

  for (genvar l = 0; l < 3; l++) begin : g_head
    logic may_start;

    assign is_control[l]   = unit_data[l][24 + ROW_FLAG_CONTROL];
    assign is_batch[l]     = unit_data[l][24 + ROW_FLAG_BATCH_START];
    assign control_bank[l] = unit_data[l][48];
    assign row_error[l]    = unit_odd[l] || !link_valid[l];
    assign row_units[l]    = unit_size[l];

    assign may_start  = seq_ready && link_ok[l] && !path_active[l] && unit_valid[l] &&
                        unit_header[l] && unit_complete[l] && !blocked[l];
    assign request[l] = may_start && (is_control[l] ?
                        !(is_batch[l] && bank_blocked[control_bank[l]]) : lane_open);
    assign stray[l]   = seq_ready && link_ok[l] && !path_active[l] && unit_valid[l] &&
                        !unit_flags[l][0];
  end

  // Grant one start a cycle, round robin from rr_first
  logic [1:0] rr_first;
  logic [2:0] grant;
  logic       started;
  logic [1:0] start_link;

  logic [2:0] grant_from0, grant_from1, grant_from2;

  assign grant_from0 = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
  assign grant_from1 = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
  assign grant_from2 = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
  assign grant       = rr_first == 2'd1 ? grant_from1 : rr_first == 2'd2 ? grant_from2 : grant_from0;

  assign started    = |grant;
  assign start_link = grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      rr_first <= '0;
    else if (started)
      rr_first <= start_link == 2'd2 ? 2'd0 : start_link + 1'b1;
  end

  // Bank control sees a batch-start in the cycle it is granted, so that a
  // loader write checked in the same cycle is refused
  assign batch_start = started && is_control[start_link] && is_batch[start_link];
  assign batch_link  = start_link;
  assign batch_bank  = started && control_bank[start_link];

  // Pop and copy units. The first bad unit of a row in copy waits one
  // cycle in the head slot, so that the merge sees the drop two cycles
  // before the unit reaches the lane.
  logic [2:0]                halt;
  logic [2:0]                start_data, write, write_done;
  logic [2:0][LANE_BITS-1:0] write_lane;
  logic [2:0][4:0]           write_addr;
  row_info_t [2:0]           write_info;

  for (genvar l = 0; l < 3; l++) begin : g_path
    logic                 carry_on;
    row_info_t            start_info;
    logic                 active, discard;
    logic [LANE_BITS-1:0] lane;
    logic [4:0]           addr;
    logic [5:0]           left;
    row_info_t            info;

    assign start_info.error = row_error[l];
    assign start_info.bank  = link_bank[l];
    assign start_data[l]    = grant[l] && !is_control[l];
    assign carry_on         = path_active[l] && unit_valid[l] && !(unit_bad[l] && !halt[l]);
    assign unit_used[l]     = grant[l] || carry_on || stray[l];
    assign write[l]         = start_data[l] || (carry_on && !path_discard[l]);
    assign write_lane[l]    = grant[l] ? next_lane : path_lane[l];
    assign write_addr[l]    = grant[l] ? 5'd0 : path_addr[l];
    assign write_info[l]    = grant[l] ? start_info : path_info[l];
    assign write_done[l]    = grant[l] ? row_units[l] == 6'd1 || row_error[l] :
                                         path_left[l] == 6'd1;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        active  <= 1'b0;
        discard <= 1'b0;
        lane    <= '0;
        addr    <= '0;
        left    <= '0;
        info    <= '0;
      end else if (grant[l]) begin
        active  <= row_units[l] != 6'd1;
        discard <= is_control[l] || row_error[l];
        lane    <= next_lane;
        addr    <= 5'd1;
        left    <= row_units[l] - 1'b1;
        info    <= start_info;
      end else if (carry_on) begin
        active  <= left != 6'd1;
        addr    <= addr + 1'b1;
        left    <= left - 1'b1;
      end
    end

    assign path_active[l]  = active;
    assign path_discard[l] = discard;
    assign path_lane[l]    = lane;
    assign path_addr[l]    = addr;
    assign path_left[l]    = left;
    assign path_info[l]    = info;
  end

  assign copy_busy = path_active;

  // Advance the lane rotation
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      next_lane <= '0;
    else if (|start_data)
      next_lane <= next_lane == LANE_BITS'(LANES - 1) ? '0 : next_lane + 1'b1;
  end

  // Register each data row's start, then number it from its link's counter
  // and record it for the merge, bank control and counters. Numbering a
  // cycle later keeps the grant off the counters' enables, and a start in
  // the next cycle on the same link reads the counter after its increment.
  logic             start_q;
  logic [1:0]       start_link_q;
  bank_tag_t        start_bank_q;
  logic [31:0]      start_seq;
  logic [31:0]      next_seq;
  logic [2:0][31:0] row_seq;
  logic [2:0]       rewind;
  order_entry_t     entry;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      start_q      <= 1'b0;
      start_link_q <= '0;
      start_bank_q <= '0;
    end else begin
      start_q      <= |start_data;
      start_link_q <= start_link;
      start_bank_q <= {link_valid[start_link], link_bank[start_link]};
    end
  end

  assign start_seq = seq_count[start_link_q];
  assign next_seq  = start_seq + 1'b1;
  assign entry     = {start_bank_q, start_link_q, start_seq[19:0]};

  // Keep each link's last number, which a parity drop rewinds the counter to
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      seq_count <= '0;
      row_seq   <= '0;
    end else begin
      if (restore_req && restore_ack)
        seq_count <= restore_seq;
      else
        for (int l = 0; l < 3; l++) begin
          if (rewind[l])
            seq_count[l] <= row_seq[l];
          else if (start_q && start_link_q == 2'(l))
            seq_count[l] <= next_seq;
        end

      for (int l = 0; l < 3; l++)
        if (start_q && start_link_q == 2'(l)) row_seq[l] <= start_seq;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      order_we        <= 1'b0;
      order_data      <= '0;
      dispatch_inc    <= 1'b0;
      dispatch_bank   <= 1'b0;
      rows_dispatched <= '0;
    end else begin
      order_we        <= start_q;
      order_data      <= entry;
      dispatch_inc    <= start_q && start_bank_q.valid;
      dispatch_bank   <= start_bank_q.bank;
      rows_dispatched <= start_q ? 3'b001 << start_link_q : 3'b000;
    end
  end

  assign restart_seq = seq_count;

  // Give the number of each link's next row for a batch-start granted in
  // this cycle, counting the row numbered in this cycle
  for (genvar l = 0; l < 3; l++) begin : g_batch_seq
    assign batch_seq[l] = start_q && start_link_q == 2'(l) ? next_seq : seq_count[l];
  end
  assign dispatching = link_ok & {3{seq_ready}};

  // Take the parity verdict when a bad unit reaches the head slot. From the
  // next cycle no row of the link is granted until the slots have been
  // flushed by the loss and the merge has dropped any result named below.
  // A bad unit that the copy path writes into a lane lets the copy finish,
  // names the row for the merge to drop and rewinds the counter to it, so
  // the loss report and the receiver's restart both give that row. A unit
  // that a path discards changes no result, and its row's result can reach
  // the merge before the unit reaches the head, so it names no row.
  logic [2:0] head_bad, report, reported, drop_set;

  for (genvar l = 0; l < 3; l++) begin : g_verdict
    logic halt_next, drop_next;

    assign head_bad[l] = unit_valid[l] && unit_bad[l];
    assign report[l]   = head_bad[l] && !reported[l];
    assign drop_set[l] = report[l] && path_active[l] && !path_discard[l];
    assign halt_next   = !slot_flush[l] && (halt[l] || report[l]);
    assign drop_next   = drop_set[l] || (drop_valid[l] && !drop_done[l]);

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        halt[l]              <= 1'b0;
        reported[l]          <= 1'b0;
        blocked[l]           <= 1'b0;
        drop_valid[l]        <= 1'b0;
        rewind[l]            <= 1'b0;
        parity_loss[l]       <= 1'b0;
        ingest_error[l]      <= 1'b0;
        ingest_error_addr[l] <= '0;
      end else begin
        halt[l]         <= halt_next;
        reported[l]     <= (reported[l] || report[l]) && !unit_used[l] && !slot_flush[l];
        blocked[l]      <= halt_next || drop_next;
        drop_valid[l]   <= drop_next;
        rewind[l]       <= drop_set[l];
        parity_loss[l]  <= report[l];
        ingest_error[l] <= report[l];
        if (report[l]) ingest_error_addr[l] <= unit_fault[l];
      end
    end

    assign drop_seq[l] = row_seq[l][19:0];
  end

  // Register each link's write, then steer it to its lane
  logic [2:0]                w_we, w_done;
  logic [2:0][LANE_BITS-1:0] w_lane;
  logic [2:0][4:0]           w_addr;
  row_info_t [2:0]           w_info;
  logic [2:0][63:0]          w_data;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      w_we   <= '0;
      w_done <= '0;
      w_lane <= '0;
      w_addr <= '0;
      w_info <= '0;
    end else begin
      w_we   <= write;
      w_done <= write & write_done;
      w_lane <= write_lane;
      w_addr <= write_addr;
      w_info <= write_info;
    end
  end

  always_ff @(posedge core_clk) begin
    w_data <= unit_data;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0]  hit;
    row_info_t   info, info_q;
    logic        we_q, done_q;
    logic [4:0]  addr_q;
    logic [63:0] data_q;

    for (genvar l = 0; l < 3; l++) begin : g_hit
      assign hit[l] = w_we[l] && w_lane[l] == LANE_BITS'(k);
    end

    assign info = (hit[0] ? w_info[0] : '0) | (hit[1] ? w_info[1] : '0) |
                  (hit[2] ? w_info[2] : '0);

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        we_q   <= 1'b0;
        done_q <= 1'b0;
        addr_q <= '0;
        info_q <= '0;
      end else begin
        we_q   <= |hit;
        done_q <= |(hit & w_done);
        addr_q <= (hit[0] ? w_addr[0] : 5'd0) | (hit[1] ? w_addr[1] : 5'd0) |
                  (hit[2] ? w_addr[2] : 5'd0);
        info_q <= info;
      end
    end

    always_ff @(posedge core_clk) begin
      data_q <= (hit[0] ? w_data[0] : 64'd0) | (hit[1] ? w_data[1] : 64'd0) |
                (hit[2] ? w_data[2] : 64'd0);
    end

    assign row_we[k]    = we_q;
    assign row_done[k]  = done_q;
    assign row_waddr[k] = addr_q;
    assign row_info[k]  = info_q;
    assign row_wdata[k] = data_q;
  end

  // Report losses with the first undispatched row; drop those that come
  // before the restore, which the result link already reports from its own
  // numbers
  assign link_lost = loss;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      loss_valid <= '0;
      loss_seq   <= '0;
      loss_bank  <= '0;
    end else begin
      loss_valid <= loss & {3{seq_ready}};
      for (int l = 0; l < 3; l++) begin
        if (loss[l]) begin
          loss_seq[l]  <= seq_count[l];
          // report the claim, which a first loss keeps, so that a second
          // loss before the resent batch-start still names the bank
          loss_bank[l] <= claim[l];
        end
      end
    end
  end

endmodule
