// Result link transmitter

module rp_link_tx
  import rp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_hard_rst,
  input  logic                       core_rst,
  input  logic                       res_we,
  input  logic [31:0]                res_word,
  input  rp_pkg::bank_tag_t          res_bank,
  output logic                       res_full,
  input  logic [2:0]                 loss_valid,
  input  logic [2:0][31:0]           loss_seq,
  input  rp_pkg::bank_tag_t [2:0]    loss_bank,
  input  logic [2:0]                 resumed,
  input  logic [2:0]                 xoff,
  input  logic [2:0]                 link_up,
  input  logic                       restore_req,
  output logic                       restore_ack,
  output logic [2:0][31:0]           restore_seq,
  output rp_pkg::bank_tag_t [2:0]    restore_bank,
  output logic [2:0]                 loss_pending,
  input  logic                       result_inject_arm,
  input  logic [6:0]                 inject_bit,
  output logic                       result_inject_done,
  output logic                       result_error,
  output logic [9:0]                 result_error_addr,
  input  logic                       tx_clk,
  input  logic                       tx_hard_rst,
  input  logic                       tx_rst,
  input  logic                       tx_ddr_rst,
  output logic [7:0][3:0]            tx_nib,
  output logic                       parity_tx_req
);

  localparam int DEPTH           = 1024;
  localparam int PTR_BITS        = 11;
  localparam int FULL_MARGIN     = 4;
  localparam int SETTLE_CYCLES   = 4;
  localparam int TRAINING_FRAMES = 64;
  localparam int SHORT_TRAINING  = 4;
  localparam int WORD_BITS       = 35;

  localparam logic [31:0] PAD_WORD        = {LINK_NONE, WORD_PAD, 26'd0};

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t to_gray(input ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(input ptr_t gray);
    ptr_t value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Signals that cross between the two domains
  ptr_t                 write_gray;
  ptr_t                 read_gray;
  logic                 flush_req;
  logic                 flush_done;
  logic                 mailbox_req;
  logic                 mailbox_ack;
  logic [2:0]           mailbox_pending;
  logic [2:0][7:0]      mailbox_count;
  logic [2:0][31:0]     mailbox_seq;
  bank_tag_t [2:0]      mailbox_bank;
  logic [2:0][31:0]     kept_seq;
  bank_tag_t [2:0]      kept_bank;
  logic                 error_toggle;
  logic [9:0]           error_address;

  // ---------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------

  logic core_either_rst;

  assign core_either_rst = core_hard_rst | core_rst;

  // Synchronize the transmit side's state
  ptr_t read_gray_core;
  logic flush_done_core;
  logic mailbox_req_core;

  rp_cdc_bits #(.WIDTH(PTR_BITS)) u_read_sync (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  rp_cdc_bits #(.WIDTH(2)) u_core_handshake_sync (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   ({flush_done, mailbox_req}),
    .q   ({flush_done_core, mailbox_req_core})
  );

  // Result buffer write port
  ptr_t write_ptr;
  ptr_t write_next;
  ptr_t read_ptr_core;
  logic write_open;
  logic accept;

  // Work out both outcomes of a write from registers. The merge's write
  // arrives late, after a round trip from res_full, so it only selects.
  ptr_t write_inc;
  logic full_hold, full_write;

  assign write_inc  = write_ptr + 1'b1;
  assign full_hold  = !write_open || (write_ptr - read_ptr_core) >= ptr_t'(DEPTH - FULL_MARGIN);
  assign full_write = !write_open || (write_inc - read_ptr_core) >= ptr_t'(DEPTH - FULL_MARGIN);

  // Take a write whenever the port is open, also after res_full has risen,
  // so that a writer acting on res_full up to three cycles late loses nothing
  assign accept     = res_we && write_open;
  assign write_next = accept ? write_inc : write_ptr;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      write_ptr     <= '0;
      write_gray    <= '0;
      read_ptr_core <= '0;
    end else begin
      write_ptr     <= write_next;
      write_gray    <= accept ? to_gray(write_inc) : to_gray(write_ptr);
      read_ptr_core <= from_gray(read_gray_core);
    end

  // Leave room for three writes issued after res_full rises
  // res_full and the restore below, which opens the port, clear on a core
  // clock edge, because they decide whether write_ptr moves.
  always_ff @(posedge core_clk)
    if (core_either_rst) res_full <= 1'b1;
    else res_full <= accept ? full_write : full_hold;

  // Arm an injection for the next word accepted. The used flag holds it off
  // until the register side drops the arm, which comes a few cycles after done.
  logic       inject_live;
  logic       inject_used;
  logic [7:0] inject_low;
  logic [4:0] inject_high;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      inject_live        <= 1'b0;
      inject_used        <= 1'b0;
      inject_low         <= '0;
      inject_high        <= '0;
      result_inject_done <= 1'b0;
    end else begin
      inject_live        <= result_inject_arm && !inject_used && !(inject_live && accept);
      inject_used        <= result_inject_arm && (inject_used || (inject_live && accept));
      result_inject_done <= inject_live && accept;
      for (int j = 0; j < 8; j++) inject_low[j] <= inject_bit[2:0] == 3'(j);
      for (int j = 0; j < 5; j++) inject_high[j] <= inject_bit[6:3] == 4'(j);
    end

  // Add even parity and flip the injected bit
  logic [WORD_BITS-1:0] write_word;

  always_comb begin
    write_word = {^{res_bank, res_word}, res_bank, res_word};
    for (int i = 0; i < WORD_BITS; i++)
      write_word[i] = write_word[i] ^ (inject_live && inject_low[i % 8] && inject_high[i / 8]);
  end

  logic [WORD_BITS-1:0] buffer_q;
  ptr_t                 read_ptr;
  ptr_t                 read_next;

  rp_link_ram #(.DEPTH(DEPTH), .WIDTH(WORD_BITS)) u_buffer (
    .write_clk  (core_clk),
    .write_en   (accept),
    .write_addr (write_ptr[9:0]),
    .write_data (write_word),
    .read_clk   (tx_clk),
    .read_addr  (read_next[9:0]),
    .read_data  (buffer_q)
  );

  // Restore after a core reset
  typedef enum logic [2:0] {
    RESTORE_IDLE,
    RESTORE_SETTLE,
    RESTORE_FLUSH,
    RESTORE_CAPTURE,
    RESTORE_ACK
  } restore_state_e;

  restore_state_e restore_state;
  logic [2:0]     settle_count;
  logic           hard_start;
  logic           restore_queue;

  always_ff @(posedge core_clk)
    if (core_either_rst) begin
      restore_state <= RESTORE_IDLE;
      settle_count  <= '0;
      flush_req     <= 1'b0;
      restore_ack   <= 1'b0;
      write_open    <= 1'b0;
      restore_queue <= 1'b0;
    end else begin
      restore_queue <= 1'b0;
      case (restore_state)
        RESTORE_IDLE:
          if (restore_req && !restore_ack) begin
            restore_state <= RESTORE_SETTLE;
            write_open    <= 1'b0;
            settle_count  <= '0;
          end

        // Let the last write reach the other side before asking for a flush
        RESTORE_SETTLE: begin
          if (settle_count != 3'(SETTLE_CYCLES)) settle_count <= settle_count + 1'b1;
          if (settle_count == 3'(SETTLE_CYCLES) && !flush_done_core) begin
            restore_state <= RESTORE_FLUSH;
            flush_req     <= 1'b1;
            settle_count  <= '0;
          end
        end

        RESTORE_FLUSH:
          if (flush_done_core) begin
            if (settle_count != 3'(SETTLE_CYCLES)) settle_count <= settle_count + 1'b1;
            else restore_state <= RESTORE_CAPTURE;
          end

        RESTORE_CAPTURE: begin
          restore_queue <= 1'b1;
          restore_state <= RESTORE_ACK;
        end

        default: begin
          flush_req   <= 1'b0;
          write_open  <= 1'b1;
          restore_ack <= restore_req;
          if (!restore_req) restore_state <= RESTORE_IDLE;
        end
      endcase
    end

  // Capture the kept numbers, which are steady while the flush is held
  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      restore_seq  <= '0;
      restore_bank <= '0;
    end else if (restore_state == RESTORE_CAPTURE) begin
      restore_seq  <= kept_seq;
      restore_bank <= kept_bank;
    end

  // Loss reports, kept until the link resumes
  logic [2:0]       pending;
  logic [2:0][7:0]  event_count;
  logic [2:0][31:0] report_seq;
  bank_tag_t [2:0]  report_bank;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      hard_start  <= 1'b1;
      pending     <= '0;
      event_count <= '0;
      report_seq  <= '0;
      report_bank <= '0;
    end else begin
      if (restore_queue) hard_start <= 1'b0;
      for (int l = 0; l < 3; l++)
        if (restore_queue && !hard_start) begin
          pending[l]     <= 1'b1;
          event_count[l] <= event_count[l] + 1'b1;
          report_seq[l]  <= restore_seq[l];
          report_bank[l] <= restore_bank[l];
        end else if (loss_valid[l] && !core_rst) begin
          pending[l]     <= 1'b1;
          event_count[l] <= event_count[l] + 1'b1;
          report_seq[l]  <= loss_seq[l];
          report_bank[l] <= loss_bank[l];
        end else if (resumed[l]) begin
          pending[l] <= 1'b0;
        end
    end

  assign loss_pending = pending;

  // Hand the reports to the transmit side on request
  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      mailbox_ack     <= 1'b0;
      mailbox_pending <= '0;
      mailbox_count   <= '0;
      mailbox_seq     <= '0;
      mailbox_bank    <= '0;
    end else if (mailbox_req_core && !mailbox_ack) begin
      mailbox_ack     <= 1'b1;
      mailbox_pending <= pending;
      mailbox_count   <= event_count;
      mailbox_seq     <= report_seq;
      mailbox_bank    <= report_bank;
    end else if (!mailbox_req_core) begin
      mailbox_ack <= 1'b0;
    end

  // Take a result buffer error from the transmit side. The error toggles a
  // level and the address stays put until the framer has restarted, so the
  // address is steady whenever the synchronized toggle is seen to change.
  logic error_toggle_core;
  logic error_seen;

  rp_cdc_bits u_error_sync (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   (error_toggle),
    .q   (error_toggle_core)
  );

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      error_seen        <= 1'b0;
      result_error      <= 1'b0;
      result_error_addr <= '0;
    end else begin
      error_seen   <= error_toggle_core;
      result_error <= error_toggle_core != error_seen;
      if (error_toggle_core != error_seen) result_error_addr <= error_address;
    end

  // ---------------------------------------------------------------------
  // Transmit domain
  // ---------------------------------------------------------------------

  // Reset the framer synchronously. Its flops steer the kept numbers and
  // the read pointer, which live through a transmit reset and must never
  // see an asynchronous assertion.
  logic [1:0] tx_rst_chain;
  logic       tx_sync_rst;

  always_ff @(posedge tx_clk or posedge tx_hard_rst)
    if (tx_hard_rst) tx_rst_chain <= '1;
    else             tx_rst_chain <= {tx_rst_chain[0], tx_rst};

  assign tx_sync_rst = tx_rst_chain[1];

  // Clear the output word and the CRC flags as soon as the output registers
  // are reset. The reset controller stops the edge clock a reference cycle
  // before it raises tx_ddr_rst, so this clear lands between transmit edges
  // and never tears the commit of the kept numbers, and the framer's own
  // reset cannot land until the clock runs again. The clear lasts three
  // edges after a restart, one past the edge on which tx_sync_rst takes over.
  (* async_reg = "true" *) logic [2:0] tx_stop_chain;
  logic                               tx_stop_rst;

  always_ff @(posedge tx_clk or posedge tx_ddr_rst)
    if (tx_ddr_rst) tx_stop_chain <= '1;
    else            tx_stop_chain <= {tx_stop_chain[1:0], 1'b0};

  assign tx_stop_rst = tx_stop_chain[2];

  // Synchronize the core side's state
  ptr_t       write_gray_tx;
  logic       flush_req_tx;
  logic       mailbox_ack_tx;
  logic [2:0] xoff_tx;
  logic [2:0] up_tx;

  rp_cdc_bits #(.WIDTH(PTR_BITS)) u_write_sync (
    .clk (tx_clk),
    .rst (tx_hard_rst),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  rp_cdc_bits #(.WIDTH(8)) u_tx_state_sync (
    .clk (tx_clk),
    .rst (tx_hard_rst),
    .d   ({flush_req, mailbox_ack, xoff, link_up}),
    .q   ({flush_req_tx, mailbox_ack_tx, xoff_tx, up_tx})
  );

  // Framer state
  typedef enum logic [1:0] {
    KIND_HEADER,
    KIND_PAYLOAD,
    KIND_RESULT,
    KIND_CRC
  } word_kind_e;

  logic [4:0]       word_index;
  logic             last_word;
  frame_type_e      frame_type;
  logic [2:0]       block_pos;
  logic [2:0]       frame_pos;
  logic [6:0]       training_left;
  logic [2:0]       report_mask;
  logic             report_half;
  logic [1:0]       report_link;
  logic             result_ready;
  logic             flushing;
  logic             open_current;
  logic             open_previous;
  logic             flush_load;
  logic [2:0]       report_pending;
  logic [2:0][7:0]  report_count_tx;
  logic [2:0][31:0] report_seq_tx;
  bank_tag_t [2:0]  report_bank_tx;

  logic [31:0]      word_a;
  word_kind_e       kind_a;
  logic             pick_a;
  logic [31:0]      result_a;
  bank_tag_t        bank_a;
  logic             parity_a;
  logic [9:0]       address_a;
  logic [9:0]       address_b;
  logic             result_bad;
  logic             crc_invert;
  logic             short_training;
  logic             crc_c;
  logic             work_stale;
  logic [31:0]      word_b;
  logic [31:0]      word_c;
  word_kind_e       kind_c;
  bank_tag_t        bank_c;
  logic [31:0]      data_term;
  logic [31:0]      data_step;
  logic [31:0]      crc_term;
  logic [31:0]      crc_start;
  logic [31:0]      crc;
  logic [31:0]      crc_step;
  logic [31:0]      crc_first;
  logic [31:0]      out_word;
  logic             crc_out;
  logic             crc_line;
  logic             crc_sent;
  logic             end_a;
  logic             end_c;
  logic             end_out;
  logic             end_line;
  logic             end_sent;
  logic             commit;
  logic [31:0]      line;

  assign last_word = word_index == 5'(FRAME_WORDS - 1);

  // Select the lowest link with a report still to send
  logic [7:0]  report_count;
  logic [31:0] report_first;
  bank_tag_t   report_tag;

  always_comb begin
    report_link  = 2'd2;
    report_count = report_count_tx[2];
    report_first = report_seq_tx[2];
    report_tag   = report_bank_tx[2];
    if (report_mask[1]) begin
      report_link  = 2'd1;
      report_count = report_count_tx[1];
      report_first = report_seq_tx[1];
      report_tag   = report_bank_tx[1];
    end
    if (report_mask[0]) begin
      report_link  = 2'd0;
      report_count = report_count_tx[0];
      report_first = report_seq_tx[0];
      report_tag   = report_bank_tx[0];
    end
  end

  logic        slot_open;
  logic [2:0]  mask_next;
  logic        pop;
  logic [31:0] word_next;
  word_kind_e  kind_next;
  frame_type_e type_next;

  // Parity accumulators, one 28-word group each, addressed by word index.
  // A group's first frame writes its words, so a block cut by a reset
  // leaves nothing behind and the RAM needs no reset.
  (* ram_style = "distributed" *) logic [31:0] parity_acc [64];
  logic [5:0]  acc_addr_a;
  logic [5:0]  acc_addr_c;
  logic        acc_write_a;
  logic        acc_write_c;
  logic        acc_first_a;
  logic        acc_first_c;
  logic [5:0]  acc_read_addr;
  logic [31:0] acc_word;
  logic        parity_ahead;
  logic [5:0]  parity_addr;

  // Look two words ahead for a parity word. The read port serves a data
  // word one stage after its choice and a parity word one cycle before its
  // choice, and a parity frame's reads never meet a data word's.
  always_comb begin
    parity_ahead = frame_type == FRAME_PARITY && word_index != 0 && word_index < 5'(FRAME_WORDS - 3);
    parity_addr  = {frame_pos[0], word_index + 5'd2};
    if (word_index == 0) begin
      parity_ahead = type_next == FRAME_PARITY;
      parity_addr  = {block_pos[0], 5'd2};
    end else if (last_word) begin
      parity_ahead = training_left == 0 && block_pos[2:1] == 2'b11;
      parity_addr  = {block_pos[0], 5'd1};
    end
  end

  always_ff @(posedge tx_clk) begin
    acc_read_addr <= parity_ahead ? parity_addr : {frame_pos[0], word_index};
    acc_word      <= parity_acc[acc_read_addr];
  end

  always_ff @(posedge tx_clk)
    if (acc_write_c) parity_acc[acc_addr_c] <= acc_first_c ? word_c : word_c ^ acc_word;

  // Choose the next word. An open slot is a payload word of a data frame
  // with no report left to send and no flush, known a cycle ahead so that
  // the pop is short to the RAM. At a header the slot is decoded from the
  // frame type's inputs directly, which keeps the type mux off that path.
  assign pop = slot_open && result_ready;

  always_comb begin
    mask_next = report_mask;
    if (word_index == 0)
      mask_next = type_next == FRAME_DATA ? report_pending : '0;
    else if (report_mask != 0 && !last_word && report_half)
      mask_next = report_mask & ~(3'b001 << report_link);
  end

  always_comb begin
    type_next = frame_type;
    word_next = PAD_WORD;
    kind_next = KIND_PAYLOAD;

    if (word_index == 0) begin
      kind_next = KIND_HEADER;
      if (training_left != 0)
        type_next = FRAME_TRAINING;
      else if (block_pos[2:1] == 2'b11)
        type_next = FRAME_PARITY;
      else if ((result_ready && !flushing) || report_pending != 0)
        type_next = FRAME_DATA;
      else
        type_next = FRAME_IDLE;

      // Send the links' state in every header, training frames included.
      // The block position counts only after training, so it is zero there.
      word_next = {10'd0, block_pos, report_pending, up_tx, xoff_tx, type_next, FRAME_SYNC};

    end else if (last_word) begin
      kind_next = KIND_CRC;

    end else if (frame_type == FRAME_TRAINING) begin
      word_next = TRAINING_WORD;

    end else if (frame_type == FRAME_PARITY) begin
      word_next = acc_word;

    end else if (frame_type == FRAME_DATA) begin
      if (report_mask != 0) begin
        word_next = report_half ? report_first
                    : {LINK_NONE, WORD_LOSS, report_link, report_count, 6'd0, report_tag, 8'd0};
      end else if (pop) begin
        kind_next = KIND_RESULT;
      end
    end
  end

  always_ff @(posedge tx_clk)
    if (tx_sync_rst) begin
      word_index      <= '0;
      slot_open       <= 1'b0;
      frame_type      <= FRAME_TRAINING;
      block_pos       <= '0;
      frame_pos       <= '0;
      open_current    <= 1'b0;
      open_previous   <= 1'b0;
      acc_write_a     <= 1'b0;
      end_a           <= 1'b0;
      training_left   <= short_training ? 7'(SHORT_TRAINING) : 7'(TRAINING_FRAMES);
      report_mask     <= '0;
      report_half     <= 1'b0;
      word_a          <= '0;
      kind_a          <= KIND_PAYLOAD;
      pick_a          <= 1'b0;
      mailbox_req     <= 1'b0;
      report_pending  <= '0;
      report_count_tx <= '0;
      report_seq_tx   <= '0;
      report_bank_tx  <= '0;
    end else begin
      word_index  <= last_word ? '0 : word_index + 1'b1;
      slot_open   <= !flush_req_tx && (word_index == 0
                     ? training_left == 0 && block_pos[2:1] != 2'b11 && result_ready && !flushing
                       && report_pending == 0
                     : word_index < 5'(FRAME_WORDS - 2) && frame_type == FRAME_DATA && mask_next == 0);
      report_mask <= mask_next;
      frame_type  <= type_next;
      word_a      <= word_next;
      kind_a      <= kind_next;
      pick_a      <= kind_next == KIND_RESULT;

      // Count block positions from the first frame after training
      if (word_index == 0 && type_next != FRAME_TRAINING) begin
        frame_pos <= block_pos;
        block_pos <= block_pos + 1'b1;
      end

      // Mark the payload words that go into a group's parity
      acc_write_a <= (frame_type == FRAME_DATA || frame_type == FRAME_IDLE) && word_index != 0 && !last_word;
      acc_first_a <= frame_pos[2:1] == 2'b00;
      acc_addr_a  <= {frame_pos[0], word_index};
      end_a       <= last_word && frame_type == FRAME_PARITY && frame_pos[0];

      // Track results popped and not yet committed. The block before this one
      // commits a few cycles into its frame 0, after pops of this block begin.
      if (word_index == 0 && type_next != FRAME_TRAINING && block_pos == 0) begin
        open_previous <= open_current;
        open_current  <= 1'b0;
      end else if (pop) begin
        open_current <= 1'b1;
      end
      if (commit) open_previous <= 1'b0;

      if (word_index == 0) begin
        report_half <= 1'b0;
        if (type_next == FRAME_TRAINING) training_left <= training_left - 1'b1;
      end else if (report_mask != 0 && !last_word) begin
        report_half <= !report_half;
      end

      // Take new reports only between frames, so a frame stays consistent
      if (!mailbox_req && !mailbox_ack_tx) begin
        mailbox_req <= 1'b1;
      end else if (mailbox_req && mailbox_ack_tx && last_word) begin
        mailbox_req     <= 1'b0;
        report_pending  <= mailbox_pending;
        report_count_tx <= mailbox_count;
        report_seq_tx   <= mailbox_seq;
        report_bank_tx  <= mailbox_bank;
      end
    end

  // CRC and output words
  logic [31:0] crc_seed;

  assign crc_seed = CRC_INIT;

  // Take the buffer word straight from the RAM into a register, because
  // the RAM's clock-to-output leaves no room for a mux in the same cycle
  always_ff @(posedge tx_clk) begin
    result_a  <= buffer_q[31:0];
    bank_a    <= buffer_q[33:32];
    parity_a  <= buffer_q[34];
    address_a <= read_ptr[9:0];
  end

  // Select the buffer word by a flag of its own, a LUT level less than a
  // decode of kind_a in front of the CRC data term
  assign word_b = pick_a ? result_a : word_a;

  // Split the CRC step into its data part, computed a stage early, and its
  // register part, so the loop is only the register part and one XOR
  rp_crc32 u_data_term (.crc('0),       .data(word_b), .next(data_step));
  rp_crc32 u_crc_term  (.crc(crc),      .data('0),     .next(crc_term));
  rp_crc32 u_crc_start (.crc(crc_seed), .data('0),     .next(crc_start));

  always_ff @(posedge tx_clk)
    if (tx_sync_rst) begin
      word_c      <= '0;
      kind_c      <= KIND_PAYLOAD;
      crc_c       <= 1'b0;
      data_term   <= '0;
      acc_write_c <= 1'b0;
      end_c       <= 1'b0;
      result_bad  <= 1'b0;
    end else begin
      word_c      <= word_b;
      kind_c      <= kind_a;
      crc_c       <= kind_a == KIND_CRC;
      bank_c      <= bank_a;
      data_term   <= data_step;
      acc_write_c <= acc_write_a;
      acc_first_c <= acc_first_a;
      acc_addr_c  <= acc_addr_a;
      end_c       <= end_a;

      // Check the popped word beside the data path
      result_bad  <= pick_a && ^{parity_a, bank_a, result_a};
      address_b   <= address_a;
    end

  assign crc_step  = crc_term ^ data_term;
  assign crc_first = crc_start ^ data_term;

  always_ff @(posedge tx_clk)
    work_stale <= tx_sync_rst;

  // Invert every CRC word from a bad result word until the framer's reset,
  // so that the bad frame and the rest of its block never pass at the bridge
  always_ff @(posedge tx_clk)
    if (tx_sync_rst) begin
      crc        <= CRC_INIT;
      out_word   <= '0;
      crc_invert <= 1'b0;
    end else begin
      crc        <= kind_c == KIND_HEADER ? crc_first : crc_step;
      out_word   <= crc_c ? crc ^ {32{crc_invert}} : word_c;
      crc_invert <= crc_invert || result_bad;
    end

  // Request the transmit reset once and hand the address to the core side.
  // Only RESET_N resets these flops, because the short-training flag must
  // live through the framer's reset. The first cycle after it clears the flag.
  logic parity_raise;

  assign parity_raise = result_bad && !crc_invert && !tx_sync_rst;

  always_ff @(posedge tx_clk or posedge tx_hard_rst)
    if (tx_hard_rst) begin
      parity_tx_req  <= 1'b0;
      error_toggle   <= 1'b0;
      error_address  <= '0;
      short_training <= 1'b0;
    end else begin
      parity_tx_req <= parity_raise;
      if (parity_raise) begin
        error_toggle   <= !error_toggle;
        error_address  <= address_b;
        short_training <= 1'b1;
      end else if (work_stale && !tx_sync_rst) begin
        short_training <= 1'b0;
      end
    end

  always_ff @(posedge tx_clk or posedge tx_stop_rst)
    if (tx_stop_rst) begin
      crc_out  <= 1'b0;
      crc_line <= 1'b0;
      end_out  <= 1'b0;
      end_line <= 1'b0;
      line     <= '0;
    end else if (tx_sync_rst) begin
      crc_out  <= 1'b0;
      crc_line <= 1'b0;
      end_out  <= 1'b0;
      end_line <= 1'b0;
      line     <= '0;
    end else begin
      crc_out  <= crc_c;
      crc_line <= crc_out;

      // Never commit a block whose last CRC word left inverted
      end_out  <= end_c && !crc_invert;
      end_line <= end_out;
      line     <= out_word;
    end

  // Mark the CRC word sent one edge after the serializer takes it, so that a
  // stop which cuts it in the serializer drops the block. The framer's reset
  // leaves these flags alone, because a word already taken goes out in full.
  always_ff @(posedge tx_clk or posedge tx_stop_rst)
    if (tx_stop_rst) begin
      crc_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      crc_sent <= crc_line;
      end_sent <= end_line;
    end

  assign commit = crc_sent && end_sent;

  // Word bit 8*t+p goes out on pair p in bit time t
  for (genvar p = 0; p < 8; p++) begin : g_pair
    for (genvar t = 0; t < 4; t++) begin : g_bit
      assign tx_nib[p][t] = line[8*t+p];
    end
  end

  // Sequence numbers sent, committed once the CRC word of the block's last
  // parity frame is sent. A framer reset before that word leaves the output
  // register, or a stop before the commit, drops the block and its numbers.
  logic [2:0][31:0] work_seq;
  bank_tag_t [2:0]  work_bank;
  logic [2:0]       result_sent;
  logic [19:0]      result_seq;
  bank_tag_t        result_bank;

  // Update the numbers a stage behind the output word to keep the adders
  // off the framer path. The commit, an edge after the serializer takes the
  // CRC word, sees exactly the block's results and none of the next block's.
  always_ff @(posedge tx_clk)
    if (tx_sync_rst) begin
      result_sent <= '0;
    end else begin
      result_sent <= kind_c == KIND_RESULT ? 3'b001 << word_c[31:30] : 3'b000;
      result_seq  <= word_c[19:0];
      result_bank <= bank_c;
    end

  // Rebuild the full number from its low 20 bits; a smaller low part
  // wrapped. The high part follows a cycle later, still before the commit.
  // The flush reloads the copy so that it never runs ahead of the kept
  // numbers that the restore returns.
  for (genvar l = 0; l < 3; l++) begin : g_work
    logic wrap;

    always_ff @(posedge tx_clk)
      if (work_stale || flush_load) begin
        work_seq[l]  <= kept_seq[l];
        work_bank[l] <= kept_bank[l];
        wrap         <= 1'b0;
      end else begin
        wrap <= result_sent[l] && (result_seq < work_seq[l][19:0] || result_seq == 20'hF_FFFF);
        if (wrap) work_seq[l][31:20] <= work_seq[l][31:20] + 1'b1;
        if (result_sent[l]) begin
          work_seq[l][19:0] <= result_seq + 1'b1;
          work_bank[l]      <= result_bank;
        end
      end
  end

  always_ff @(posedge tx_clk or posedge tx_hard_rst)
    if (tx_hard_rst) begin
      kept_seq  <= '0;
      kept_bank <= '0;
    end else if (commit) begin
      kept_seq  <= work_seq;
      kept_bank <= work_bank;
    end

  // Read port and flush. The flush waits until every result read before it
  // has been committed with its block.
  // Keep the incremented pointer and both fill tests in registers, so the
  // pop decision only steers muxes
  ptr_t write_ptr_tx;
  ptr_t read_ptr_inc;
  ptr_t read_fill;
  logic one_ready;
  logic two_ready;

  assign flush_load = flushing && !flush_done && !open_current && !open_previous;
  assign read_next  = flush_load ? write_ptr_tx : pop ? read_ptr_inc : read_ptr;
  assign read_fill  = write_ptr_tx - read_ptr;
  assign one_ready  = read_fill != 0;
  assign two_ready  = read_fill > 1;

  always_ff @(posedge tx_clk or posedge tx_hard_rst)
    if (tx_hard_rst) begin
      write_ptr_tx <= '0;
      read_ptr     <= '0;
      read_ptr_inc <= 11'd1;
      read_gray    <= '0;
    end else begin
      write_ptr_tx <= from_gray(write_gray_tx);
      read_ptr     <= read_next;
      read_gray    <= to_gray(read_next);
      if (flush_load) read_ptr_inc <= write_ptr_tx + 1'b1;
      else if (pop)   read_ptr_inc <= read_ptr_inc + 1'b1;
    end

  always_ff @(posedge tx_clk)
    if (tx_sync_rst) begin
      result_ready <= 1'b0;
      flushing     <= 1'b0;
      flush_done   <= 1'b0;
    end else begin
      result_ready <= !flush_load && (pop ? two_ready : one_ready);
      if (!flush_req_tx) begin
        flushing   <= 1'b0;
        flush_done <= 1'b0;
      end else begin
        flushing <= 1'b1;
        if (flush_load) flush_done <= 1'b1;
      end
    end

endmodule
