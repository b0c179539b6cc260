// Range histogram

module rp_histogram (
  input  logic        core_clk,
  input  logic        core_hard_rst,
  input  logic        core_rst,
  input  logic        count_valid,
  input  logic        count_bank,
  input  logic [8:0]  count_range,
  input  logic [1:0]  clear,
  input  logic        read_req,
  input  logic        read_bank,
  input  logic [8:0]  read_range,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic [1:0]  hist_inject_arm,
  input  logic [6:0]  inject_bit,
  output logic [1:0]  hist_inject_done,
  output logic        hist_error,
  output logic        hist_error_bank,
  output logic [8:0]  hist_error_addr
);

  // Counts with even parity in bit 32
  logic [32:0] counts0 [512];
  logic [32:0] counts1 [512];

  // Start every count at zero with good parity, as the EBRs are after
  // configuration
  initial begin
    for (int i = 0; i < 512; i++) begin
      counts0[i] = '0;
      counts1[i] = '0;
    end
  end

  // Clear state per bank
  logic [1:0]      clear_busy;
  logic [1:0]      sweep_active;
  logic [1:0][8:0] sweep_addr;

  // Pipeline stages: 1 read, 2 RAM output, 3 check and add, 4 write, 5 and 6
  // hold recent writes that a read may not have seen
  // Only the hard reset clears the stages, so that a count taken as its
  // result entered the result buffer is written whatever core reset follows.
  // The core reset clears the host read and the clear sweep. Every reset
  // here is synchronous, because the stages and the sweep write the counts,
  // which a core reset keeps.
  logic        s1_valid, s1_read, s1_bank;
  logic [8:0]  s1_addr;
  logic        s2_valid, s2_read, s2_bank, s2_open;
  logic [8:0]  s2_addr;
  logic        s3_valid, s3_read, s3_bank, s3_open, s3_hit4, s3_hit5, s3_hit6;
  logic [8:0]  s3_addr;
  logic        s4_we, s4_update, s4_read, s4_bank;
  logic [8:0]  s4_addr;
  logic [31:0] s4_data;
  logic        s5_we, s5_bank;
  logic [8:0]  s5_addr;
  logic [31:0] s5_data;
  logic [31:0] s6_data;

  // Hold one host read until a slot without a count
  logic       read_pending;
  logic       read_pending_bank;
  logic [8:0] read_pending_range;
  logic       count_take;
  logic       read_take;

  // Drop counts of a bank that is being cleared
  assign count_take = count_valid && !clear_busy[count_bank];
  assign read_take  = read_pending && !count_take;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pending       <= 1'b0;
      read_pending_bank  <= 1'b0;
      read_pending_range <= '0;
    end else if (read_req) begin
      read_pending       <= 1'b1;
      read_pending_bank  <= read_bank;
      read_pending_range <= read_range;
    end else if (read_take) begin
      read_pending       <= 1'b0;
    end
  end

  // Stage 1
  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      s1_valid <= 1'b0;
      s1_read  <= 1'b0;
      s1_bank  <= 1'b0;
      s1_addr  <= '0;
    end else begin
      s1_valid <= count_take || read_take;
      s1_read  <= !count_take;
      s1_bank  <= count_take ? count_bank : read_pending_bank;
      s1_addr  <= count_take ? count_range : read_pending_range;
    end
  end

  // Read both banks and register the RAM output
  logic [32:0] q0, q1;
  logic [32:0] q0_r, q1_r;

  always_ff @(posedge core_clk) begin
    q0   <= counts0[s1_addr];
    q1   <= counts1[s1_addr];
    q0_r <= q0;
    q1_r <= q1;
  end

  // Check a count only when it comes from the RAM, not from a recent write
  logic [32:0] ram_word;
  logic [31:0] ram_count;
  logic        forwarded;
  logic        ram_bad;
  logic        write_back;

  assign ram_word  = s3_bank ? q1_r : q0_r;
  assign ram_count = ram_word[31:0];
  assign forwarded = s3_hit4 || s3_hit5 || s3_hit6;
  assign ram_bad   = s3_valid && !forwarded && ^ram_word;

  // Write a bad count back after a host read too, but only if no clear of its
  // bank was pending as it read the RAM. A sweep that zeroes the range
  // between that read and the write-back is pending by then, since it runs
  // for 512 cycles, and a later sweep drops the write-back at the write port
  // or zeroes the range after it.
  assign write_back = ram_bad && s3_read && s3_open;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      hist_error      <= 1'b0;
      hist_error_bank <= 1'b0;
      hist_error_addr <= '0;
    end else begin
      hist_error <= ram_bad;
      if (ram_bad) begin
        hist_error_bank <= s3_bank;
        hist_error_addr <= s3_addr;
      end
    end
  end

  // Stages 2 and 3, with the forwarding matches found one stage early
  logic s2_count, s3_count;

  assign s2_count = s2_valid && !s2_read;
  assign s3_count = s3_valid && !s3_read;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      s2_valid <= 1'b0;
      s2_read  <= 1'b0;
      s2_bank  <= 1'b0;
      s2_open  <= 1'b0;
      s2_addr  <= '0;
      s3_valid <= 1'b0;
      s3_read  <= 1'b0;
      s3_bank  <= 1'b0;
      s3_open  <= 1'b0;
      s3_addr  <= '0;
      s3_hit4  <= 1'b0;
      s3_hit5  <= 1'b0;
      s3_hit6  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_read  <= s1_read;
      s2_bank  <= s1_bank;
      s2_open  <= !clear_busy[s1_bank];
      s2_addr  <= s1_addr;
      s3_valid <= s2_valid;
      s3_read  <= s2_read;
      s3_bank  <= s2_bank;
      s3_open  <= s2_open;
      s3_addr  <= s2_addr;
      s3_hit4  <= (s3_count || write_back) && s3_bank == s2_bank && s3_addr == s2_addr;
      s3_hit5  <= s4_we && s4_bank == s2_bank && s4_addr == s2_addr;
      s3_hit6  <= s5_we && s5_bank == s2_bank && s5_addr == s2_addr;
    end
  end

  // Take the newest value of the range and add one, saturating
  logic [31:0] base;
  logic [31:0] sum;
  logic        carry;

  always_comb begin
    if (s3_hit4)      base = s4_data;
    else if (s3_hit5) base = s5_data;
    else if (s3_hit6) base = s6_data;
    else              base = ram_count;
    {carry, sum} = {1'b0, base} + 33'd1;
  end

  // Stage 4 writes, 5 and 6 keep the last two writes
  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      s4_we     <= 1'b0;
      s4_update <= 1'b0;
      s4_read   <= 1'b0;
      s4_bank   <= 1'b0;
      s4_addr   <= '0;
      s4_data   <= '0;
      s5_we     <= 1'b0;
      s5_bank   <= 1'b0;
      s5_addr   <= '0;
      s5_data   <= '0;
      s6_data   <= '0;
    end else begin
      s4_we     <= s3_count || write_back;
      s4_update <= s3_count;
      s4_read   <= s3_valid && s3_read;
      s4_bank   <= s3_bank;
      s4_addr   <= s3_addr;
      s4_data   <= s3_read ? base : carry ? base : sum;
      s5_we     <= s4_we;
      s5_bank   <= s4_bank;
      s5_addr   <= s4_addr;
      s5_data   <= s4_data;
      s6_data   <= s5_data;
    end
  end

  assign read_valid = s4_read;
  assign read_data  = s4_data;

  // Sweep a bank once no count of it is left in the pipeline
  logic [1:0] bank_in_pipe;

  for (genvar b = 0; b < 2; b++) begin : g_in_pipe
    assign bank_in_pipe[b] = (s1_valid && !s1_read && s1_bank == b) ||
                             (s2_count && s2_bank == b) ||
                             (s3_count && s3_bank == b) ||
                             (s4_we && s4_bank == b);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_busy   <= '0;
      sweep_active <= '0;
      sweep_addr   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!clear_busy[b]) begin
          clear_busy[b] <= clear[b];
        end else if (!sweep_active[b]) begin
          sweep_active[b] <= !bank_in_pipe[b];
          sweep_addr[b]   <= '0;
        end else begin
          sweep_addr[b] <= sweep_addr[b] + 1'b1;
          if (sweep_addr[b] == 9'd511) begin
            sweep_active[b] <= 1'b0;
            clear_busy[b]   <= 1'b0;
          end
        end
      end
    end
  end

  // Flip one bit of the next count update of an armed bank
  logic [1:0]  update_write;
  logic [1:0]  inject_now;
  logic [1:0]  inject_taken;
  logic [32:0] inject_mask;

  for (genvar b = 0; b < 2; b++) begin : g_inject
    assign update_write[b] = s4_update && s4_bank == b && !sweep_active[b];
    assign inject_now[b]   = update_write[b] && hist_inject_arm[b] && !inject_taken[b];
  end

  // Both banks take the same write data, since stage 4 writes one of them
  assign inject_mask = |inject_now ? 33'd1 << inject_bit : '0;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      inject_taken     <= '0;
      hist_inject_done <= '0;
    end else begin
      inject_taken     <= hist_inject_arm & (inject_taken | update_write);
      hist_inject_done <= inject_now;
    end
  end

  // Write ports
  logic [32:0] write_word;

  assign write_word = {^s4_data, s4_data} ^ inject_mask;

  always_ff @(posedge core_clk) begin
    if (sweep_active[0])
      counts0[sweep_addr[0]] <= '0;
    else if (s4_we && !s4_bank)
      counts0[s4_addr] <= write_word;

    if (sweep_active[1])
      counts1[sweep_addr[1]] <= '0;
    else if (s4_we && s4_bank)
      counts1[s4_addr] <= write_word;
  end

endmodule
