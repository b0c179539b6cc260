// Splitter bank control

module rp_bank_ctl #(
  parameter int IN_FLIGHT_BITS = 10,
  parameter int SETTLE_BITS    = 11,
  parameter int MARK_BITS      = 16,
  parameter int RECENT_BITS    = 12,
  parameter int PLACE_BITS     = 4
) (
  input  logic                         core_clk,
  input  logic                         core_hard_rst,
  input  logic                         core_rst,
  input  logic                         batch_start,
  input  logic [1:0]                   batch_link,
  input  logic                         batch_bank,
  input  logic                         dispatch_inc,
  input  logic                         dispatch_bank,
  input  logic                         merge_dec,
  input  logic                         merge_bank,
  input  logic [2:0]                   link_lost,
  input  logic [2:0]                   rows_dispatched,
  input  logic                         seq_ready,
  input  logic [2:0][31:0]             batch_seq,
  input  logic                         restore_req,
  input  logic                         restore_ack,
  input  logic [2:0][31:0]             restore_seq,
  input  logic [2:0][1:0]              restore_bank,
  input  logic [1:0]                   bank_broken,
  input  logic                         write_check,
  input  logic                         write_bank,
  output logic                         write_accept,
  input  logic                         collation_check,
  output logic                         collation_accept,
  input  logic [1:0]                   commit,
  input  logic [2:0]                   link_release,
  output logic [2:0]                   link_valid,
  output logic [2:0]                   link_bank,
  output logic [1:0]                   bank_free,
  output logic [1:0]                   bank_loading,
  output logic [2:0][1:0]              claim
);

  typedef logic [MARK_BITS-1:0] mark_t;

  logic [2:0][1:0]                claim_q;
  logic [2:0]                     valid_q;
  logic [1:0]                     loading_q;
  logic [1:0][IN_FLIGHT_BITS-1:0] in_flight;
  logic                           restore;

  assign restore = restore_req && restore_ack;

  // Register each batch-start and every link's next row number, so that
  // the grant drives only these flops. They take the hard reset alone, so
  // a core reset in the next cycle still leaves the mark with the claim.
  logic       start_q;
  logic [1:0] start_link_q;
  logic       start_bank_q;
  mark_t [2:0] seq_q;
  mark_t [2:0] seq_low;

  for (genvar l = 0; l < 3; l++) begin : g_seq
    assign seq_low[l] = batch_seq[l][MARK_BITS-1:0];
  end

  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      start_q      <= 1'b0;
      start_link_q <= '0;
      start_bank_q <= 1'b0;
      seq_q        <= '0;
    end else begin
      start_q      <= batch_start;
      start_link_q <= batch_link;
      start_bank_q <= batch_bank;
      seq_q        <= seq_low;
    end
  end

  // Tell the bridge's leading batch-start from the host's own. After a loss
  // report or a restore that names a bank, the bridge sends a batch-start
  // for that bank first, and then replays its stream.
  logic [2:0] lead_due;
  logic [2:0] start_here;
  logic [2:0] start_marked;
  logic [2:0] claim_valid;
  logic [2:0] restore_valid;

  for (genvar l = 0; l < 3; l++) begin : g_start
    assign claim_valid[l]   = claim_q[l][1];
    assign restore_valid[l] = restore_bank[l][1];
    assign start_here[l]    = start_q && start_link_q == 2'(l);
    assign start_marked[l]  = start_here[l] && !lead_due[l];
  end

  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      lead_due <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (restore)            lead_due[l] <= restore_valid[l];
        else if (link_lost[l])  lead_due[l] <= claim_valid[l];
        else if (start_here[l]) lead_due[l] <= 1'b0;
      end
    end
  end

  // Mark each link's last batch-start from the host's stream by its bank,
  // the number of the row after it and its place among the batch-starts
  // with that number. The places count again from each loss and restore,
  // because the replay sends every batch-start after the last row again.
  // The count stops at its top, a place that no longer names one
  // batch-start. A count of the rows since the mark tells a mark that a
  // replay can still reach, and a release makes the mark unreachable.
  typedef logic [PLACE_BITS-1:0] place_t;
  localparam place_t PLACE_TOP = '1;

  mark_t [2:0]                 start_seq;
  logic [2:0]                  start_bank;
  place_t [2:0]                start_place;
  place_t [2:0]                count_place;
  logic [2:0][RECENT_BITS-1:0] rows_since;
  place_t [2:0]                place_now;

  for (genvar l = 0; l < 3; l++) begin : g_mark
    assign place_now[l] = seq_q[l] != start_seq[l] ? place_t'(1) :
                          count_place[l] == PLACE_TOP ? PLACE_TOP : count_place[l] + 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      start_seq   <= '0;
      start_bank  <= '0;
      start_place <= '0;
      count_place <= '0;
      rows_since  <= '1;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (start_marked[l]) begin
          start_seq[l]   <= seq_q[l];
          start_bank[l]  <= start_bank_q;
          start_place[l] <= place_now[l];
          count_place[l] <= place_now[l];
          rows_since[l]  <= '0;
        end else if (link_release[l] && !valid_q[l]) begin
          rows_since[l] <= '1;
        end else if (rows_dispatched[l] && rows_since[l] != '1) begin
          rows_since[l] <= rows_since[l] + 1'b1;
        end
        if (restore || link_lost[l]) count_place[l] <= '0;
      end
    end
  end

  // Hold both banks while a link's replay can reach a batch-start that the
  // link had taken before a loss or a core or transmit reset. The replay
  // sends every row and control row after the row before the first one
  // resent, so each of its batch-starts moves the claim, and only the last
  // of them leaves it on the bank that governs the next row. The hold
  // starts at a loss after the restore, or at the restore, when the link's
  // last marked batch-start lies at or after the number of the first row
  // resent (the link's next number at the loss, its restored number at the
  // restore). The restore decides for a loss that comes before it. It
  // ends when that batch-start is marked again, when the replay numbers a
  // row at or after it, or when the host releases the link. A loss or a
  // restore during a hold keeps it, because the replay has not yet passed
  // the held batch-start.
  logic [2:0]      hold_q;
  logic [2:0]      hold_bank;
  mark_t [2:0]     hold_seq;
  place_t [2:0]    hold_place;
  logic [2:0]      replay_reaches;
  logic [2:0]      loss_reaches;
  logic [2:0]      hold_passed;

  for (genvar l = 0; l < 3; l++) begin : g_hold
    mark_t ahead, ahead_loss, past;

    assign ahead      = start_seq[l] - MARK_BITS'(restore_seq[l]);
    assign ahead_loss = start_seq[l] - seq_low[l];
    assign past       = seq_q[l] - hold_seq[l];

    assign replay_reaches[l] = rows_since[l] != '1 && !ahead[MARK_BITS-1];
    assign loss_reaches[l]   = rows_since[l] != '1 && !ahead_loss[MARK_BITS-1];

    // A row numbered at or after the held number leaves seq_q past it in
    // the cycle that rows_dispatched names the row
    assign hold_passed[l] = (start_marked[l] && start_bank_q == hold_bank[l] &&
                             past == '0 && hold_place[l] != PLACE_TOP &&
                             place_now[l] >= hold_place[l]) ||
                            (rows_dispatched[l] && past != '0 && !past[MARK_BITS-1]);
  end

  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      hold_q     <= '0;
      hold_bank  <= '0;
      hold_seq   <= '0;
      hold_place <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (link_release[l] && !valid_q[l]) begin
          hold_q[l] <= 1'b0;
        end else if ((restore || (link_lost[l] && seq_ready)) && !hold_q[l]) begin
          hold_q[l]     <= restore ? replay_reaches[l] : loss_reaches[l];
          hold_bank[l]  <= start_bank[l];
          hold_seq[l]   <= start_seq[l];
          hold_place[l] <= start_place[l];
        end else if (hold_passed[l]) begin
          hold_q[l] <= 1'b0;
        end
      end
    end
  end

  // Claims, kept through a core reset and moved at the restore to the bank
  // that governs each link's restored number. No batch-start is granted
  // during the restore.
  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      claim_q <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (batch_start && batch_link == 2'(l))
          claim_q[l] <= {1'b1, batch_bank};
        else if (link_release[l] && !valid_q[l])
          claim_q[l] <= 2'b00;
        else if (restore)
          claim_q[l] <= restore_bank[l];
      end
    end
  end

  // Valid flags; a loss wins over a batch-start on the same link
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      valid_q <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (link_lost[l])
          valid_q[l] <= 1'b0;
        else if (batch_start && batch_link == 2'(l))
          valid_q[l] <= 1'b1;
      end
    end
  end

  // In-flight rows per bank
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_flight <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case ({dispatch_inc && dispatch_bank == b[0], merge_dec && merge_bank == b[0]})
          2'b10:   in_flight[b] <= in_flight[b] + 1'b1;
          2'b01:   in_flight[b] <= in_flight[b] - 1'b1;
          default: in_flight[b] <= in_flight[b];
        endcase
      end
    end
  end

  // Keep a bank busy after its last merge until the block that holds the
  // result has surely been committed. A core reset before that commit rolls
  // back into the bank's rows, and the replay hold covers them from there.
  logic [1:0][SETTLE_BITS-1:0] settle;
  logic [1:0]                  settled;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      settle  <= '0;
      settled <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (merge_dec && merge_bank == b[0]) begin
          settle[b]  <= '1;
          settled[b] <= 1'b0;
        end else if (settle[b] != '0) begin
          settle[b]  <= settle[b] - 1'b1;
          settled[b] <= settle[b] == SETTLE_BITS'(1);
        end
      end
    end
  end

  // Keep the banks that rows or results held when a core reset came busy
  // until the restore, when the replay holds take over
  logic [1:0] busy_kept;

  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      busy_kept <= '0;
    end else if (seq_ready) begin
      for (int b = 0; b < 2; b++) busy_kept[b] <= in_flight[b] != '0 || !settled[b];
    end
  end

  // Free banks
  logic [1:0] claimed;
  logic [1:0] busy;
  logic       held;

  assign held = |hold_q;

  for (genvar b = 0; b < 2; b++) begin : g_free
    assign claimed[b]   = claim_q[0] == {1'b1, b[0]} || claim_q[1] == {1'b1, b[0]} ||
                          claim_q[2] == {1'b1, b[0]};
    assign busy[b]      = in_flight[b] != '0 || !settled[b] || (busy_kept[b] && !seq_ready);
    assign bank_free[b] = !claimed[b] && !held && !busy[b];
  end

  // Check loader writes against the registered state. The dispatcher holds
  // every batch-start for a bank under a write check (and every batch-start
  // under a collation check) in that cycle, so no same-cycle term is needed.
  // A bank whose load is broken takes writes whatever claims it, because no
  // batch-start for it is granted and its contents are lost already.
  assign write_accept     = write_check &&
                            (bank_free[write_bank] || loading_q[write_bank] ||
                             bank_broken[write_bank]);
  assign collation_accept = collation_check && claimed == 2'b00 && !held && busy == 2'b00;

  // Loading flags; a commit in the same cycle as an accepted write closes the bank
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      loading_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (commit[b])
          loading_q[b] <= 1'b0;
        else if (write_accept && write_bank == b[0])
          loading_q[b] <= 1'b1;
      end
    end
  end

  // Outputs
  assign link_bank    = {claim_q[2][0], claim_q[1][0], claim_q[0][0]};
  assign link_valid   = valid_q;
  assign bank_loading = loading_q;
  assign claim        = claim_q;

endmodule
