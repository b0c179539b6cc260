// In-order result merge

module rp_merge #(
  parameter int ORDER_DEPTH = 512
) (
  input  logic                                  core_clk,
  input  logic                                  core_hard_rst,
  input  logic                                  core_rst,

  input  logic                                  order_we,
  input  logic [23:0]                           order_data,
  output logic                                  order_full,

  input  logic                                  order_inject_arm,
  input  logic [6:0]                            inject_bit,
  output logic                                  order_inject_done,
  output logic                                  order_error,
  output logic [8:0]                            order_error_addr,
  output logic                                  parity_core_req,

  input  logic [rp_pkg::LANES-1:0]              res_push,
  input  logic [rp_pkg::LANES-1:0][9:0]         res_data,
  output logic [rp_pkg::LANES-1:0]              res_credit,

  input  logic [2:0]                            drop_valid,
  input  logic [2:0][19:0]                      drop_seq,
  output logic [2:0]                            drop_done,

  output logic                                  res_we,
  output logic [31:0]                           res_word,
  output rp_pkg::bank_tag_t                     res_bank,
  input  logic                                  res_full,

  output logic                                  merge_dec,
  output logic                                  merge_bank,

  output logic                                  count_valid,
  output logic                                  count_bank,
  output logic [8:0]                            count_range,

  output logic                                  error_row
);

  import rp_pkg::*;

  localparam int ADDR_BITS = $clog2(ORDER_DEPTH);

  // Stored with its parity bit above it
  typedef struct packed {
    bank_tag_t   bank;
    logic [1:0]  link;
    logic [19:0] seq;
  } order_entry_t;

  // Parity and injection on write
  logic        inject_now;
  logic        inject_taken;
  logic [24:0] inject_mask;
  logic [24:0] write_word;

  assign inject_now  = order_we && order_inject_arm && !inject_taken;
  assign inject_mask = inject_now ? 25'd1 << inject_bit : '0;
  assign write_word  = {^order_data, order_data} ^ inject_mask;

  // Flip one entry only, however long the arm stays up
  // This block and the error report below clear on a core clock edge,
  // because their outputs clear the injection and count the error in
  // registers that a core reset keeps.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inject_taken      <= 1'b0;
      order_inject_done <= 1'b0;
    end else begin
      inject_taken      <= order_inject_arm && (inject_taken || order_we);
      order_inject_done <= inject_now;
    end
  end

  // Dispatch-order FIFO
  logic [24:0]          order_ram [ORDER_DEPTH];
  logic [ADDR_BITS-1:0] write_ptr, read_ptr;
  logic [ADDR_BITS-1:0] read_addr;
  logic [ADDR_BITS:0]   stored;
  logic                 read_issue;
  logic                 read_arriving;
  logic [24:0]          read_word;
  logic                 rewind;

  always_ff @(posedge core_clk) begin
    if (order_we) order_ram[write_ptr] <= write_word;
    if (read_issue) begin
      read_word <= order_ram[read_ptr];
      read_addr <= read_ptr;
    end
  end

  // Hold rewind through a core reset and one cycle past it
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) rewind <= 1'b1;
    else          rewind <= 1'b0;
  end

  // The pointers survive a core reset, which moves the read pointer up to the
  // write pointer so that a stuck word is passed on the next pass. The reset
  // is asserted asynchronously, and the first edge can catch rewind and
  // order_we as they change. The load is therefore repeated up to the cycle
  // after the synchronous release, and that last load takes a settled write
  // pointer.
  always_ff @(posedge core_clk or posedge core_hard_rst) begin
    if (core_hard_rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + ADDR_BITS'(order_we);
      if (rewind) read_ptr <= write_ptr;
      else        read_ptr <= read_ptr + ADDR_BITS'(read_issue);
    end
  end

  // Flag full at three entries short, because up to three writes decided
  // before the dispatcher sees the flag are still on their way
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      stored     <= '0;
      order_full <= 1'b0;
    end else begin
      stored     <= stored + (ADDR_BITS+1)'(order_we) - (ADDR_BITS+1)'(read_issue);
      order_full <= stored + (ADDR_BITS+1)'(order_we) >= (ADDR_BITS+1)'(ORDER_DEPTH - 3);
    end
  end

  // Copy the RAM output into the fabric before the check, because the
  // EBR's 4.1 ns clock-to-output leaves no room for a parity tree at 120 MHz
  logic                 check_valid;
  logic [24:0]          check_word;
  logic [ADDR_BITS-1:0] check_addr;
  logic                 check_good;

  assign check_good = !(^check_word);

  always_ff @(posedge core_clk) begin
    if (read_arriving) begin
      check_word <= read_word;
      check_addr <= read_addr;
    end
  end

  // Prefetch up to four entries, so that a pop can come every cycle
  order_entry_t [3:0] ahead;
  logic [3:0]         ahead_good;
  logic [2:0]         ahead_count;
  logic [1:0]         ahead_head;
  logic [1:0]         ahead_tail;
  logic [2:0]         prefetched;
  logic               order_bad;
  logic               fire;

  assign read_issue = stored != '0 && !prefetched[2];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_arriving <= 1'b0;
      check_valid   <= 1'b0;
      prefetched    <= '0;
      ahead_count   <= '0;
      ahead_head    <= '0;
      ahead_tail    <= '0;
    end else begin
      read_arriving <= read_issue;
      check_valid   <= read_arriving;
      prefetched    <= prefetched + 3'(read_issue) - 3'(fire);
      ahead_count   <= ahead_count + 3'(check_valid) - 3'(fire);
      if (check_valid) ahead_tail <= ahead_tail + 1'b1;
      if (fire)        ahead_head <= ahead_head + 1'b1;
    end
  end

  // Keep the verdict with the entry
  always_ff @(posedge core_clk) begin
    if (check_valid) begin
      ahead[ahead_tail]      <= check_word[23:0];
      ahead_good[ahead_tail] <= check_good;
    end
  end

  // Report the first bad entry once, up to the core reset that follows
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      order_bad        <= 1'b0;
      order_error      <= 1'b0;
      order_error_addr <= '0;
      parity_core_req  <= 1'b0;
    end else begin
      order_error     <= check_valid && !check_good && !order_bad;
      parity_core_req <= check_valid && !check_good && !order_bad;
      if (check_valid && !check_good) order_bad <= 1'b1;
      if (check_valid && !check_good && !order_bad) order_error_addr <= 9'(check_addr);
    end
  end

  // Queue each lane's results here, one slot for each credit of its sender
  localparam int SLOT_BITS = $clog2(RESULT_CREDITS);

  logic [LANES-1:0]      res_valid;
  logic [LANES-1:0][8:0] res_range;
  logic [LANES-1:0]      res_error;
  logic [LANES-1:0]      res_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic [9:0]           slot [RESULT_CREDITS];
    logic [9:0]           first;
    logic [SLOT_BITS-1:0] head, tail;
    logic [SLOT_BITS:0]   count;

    assign first        = slot[head];
    assign res_valid[l] = count != '0;
    assign res_error[l] = first[9];
    assign res_range[l] = first[8:0];

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        head          <= '0;
        tail          <= '0;
        count         <= '0;
        res_credit[l] <= 1'b0;
      end else begin
        if (res_push[l]) tail <= tail + 1'b1;
        if (res_pop[l])  head <= head + 1'b1;
        count         <= count + (SLOT_BITS+1)'(res_push[l]) - (SLOT_BITS+1)'(res_pop[l]);
        res_credit[l] <= res_pop[l];
      end

    always_ff @(posedge core_clk)
      if (res_push[l]) slot[tail] <= res_data[l];
  end

  // Pop the lanes in dispatch rotation, only behind good entries
  logic [LANE_BITS-1:0] merge_lane;
  order_entry_t         head;
  logic [1:0]           out_used;

  assign head = ahead[ahead_head];
  assign fire = ahead_count != '0 && ahead_good[ahead_head] && res_valid[merge_lane] && out_used != 2'd3;

  always_comb begin
    res_pop             = '0;
    res_pop[merge_lane] = fire;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      merge_lane <= '0;
    end else if (fire) begin
      merge_lane <= merge_lane == LANE_BITS'(LANES - 1) ? '0 : merge_lane + 1'b1;
    end
  end

  // Register the popped row, so that the drop compare starts from flops
  logic         pick_valid;
  order_entry_t pick;
  logic         pick_lane_error;
  logic [8:0]   pick_range;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) pick_valid <= 1'b0;
    else          pick_valid <= fire;
  end

  always_ff @(posedge core_clk) begin
    if (fire) begin
      pick            <= head;
      pick_lane_error <= res_error[merge_lane];
      pick_range      <= res_range[merge_lane];
    end
  end

  // Drop the result that the dispatcher names for its link
  logic [2:0]   drop_hit;
  logic         dropped;
  logic         row_error;
  logic         keep;
  result_word_t word;

  for (genvar l = 0; l < 3; l++) begin : g_drop
    assign drop_hit[l] = pick_valid && drop_valid[l] && pick.link == 2'(l) && pick.seq == drop_seq[l];
  end

  assign dropped   = |drop_hit;
  assign row_error = pick_lane_error || !pick.bank.valid;
  assign keep      = pick_valid && !dropped;
  assign word      = {pick.link, row_error, row_error ? 9'd0 : pick_range, pick.seq};

  // Report each merged row to bank control
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      merge_dec  <= 1'b0;
      merge_bank <= 1'b0;
      drop_done  <= '0;
    end else begin
      merge_dec  <= pick_valid && pick.bank.valid;
      drop_done  <= drop_hit;
      if (pick_valid) merge_bank <= pick.bank.bank;
    end
  end

  // Hold three words for the result buffer, so that res_full reaches no
  // lane. out_used also counts the word in the pick stage, which is given
  // back a cycle late when it is dropped.
  logic [2:0][33:0] out_entry;
  logic [33:0]      out_first;
  logic [1:0]       out_count;
  logic [1:0]       out_head;
  logic [1:0]       out_tail;

  assign out_first = out_entry[out_head];
  assign res_we    = out_count != '0 && !res_full;
  assign res_word  = out_first[31:0];
  assign res_bank  = out_first[33:32];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      out_used <= '0;
      out_tail <= '0;
    end else begin
      out_used <= out_used + 2'(fire) - 2'(res_we) - 2'(dropped);
      if (keep) out_tail <= out_tail == 2'd2 ? 2'd0 : out_tail + 1'b1;
    end
  end

  // Clear the write side on a core clock edge. It decides whether the result
  // buffer's write pointer, which a core reset keeps, moves, so an
  // asynchronous clear between two edges could tear that pointer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_count <= '0;
      out_head  <= '0;
      out_entry <= '0;
    end else begin
      out_count <= out_count + 2'(keep) - 2'(res_we);
      if (res_we) out_head <= out_head == 2'd2 ? 2'd0 : out_head + 1'b1;
      if (keep)   out_entry[out_tail] <= {pick.bank, word};
    end
  end

  // Count each result in the edge that writes it to the result buffer
  // A row is counted when its result enters the buffer, from which it is
  // sent whatever reset follows. Only the hard reset clears these flops and
  // the histogram and counters behind them, so that no such count is lost.
  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      count_valid <= 1'b0;
      count_bank  <= 1'b0;
      count_range <= '0;
      error_row   <= 1'b0;
    end else begin
      count_valid <= res_we && !out_first[29];
      error_row   <= res_we && out_first[29];
      if (res_we) begin
        count_bank  <= out_first[32];
        count_range <= out_first[28:20];
      end
    end
  end

endmodule
