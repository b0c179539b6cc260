// Inbound link receiver

module rp_link_rx
  import rp_pkg::*;
#(
  // The link number names the instance only; every link is built alike.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic            rx_clk,
  input  logic            rx_hard_rst,
  input  logic [7:0][3:0] rx_nib,
  input  logic            core_clk,
  input  logic            core_hard_rst,
  input  logic            core_rst,
  input  logic            soft_rst,
  input  logic            seq_ready,
  input  logic [31:0]     restart_seq,
  input  logic            copy_busy,
  output logic            link_up,
  output logic            link_ok,
  output logic            loss,
  output logic [3:0]      loss_cause,
  output logic            resumed,
  output logic            xoff,
  output logic            head_valid,
  output logic [63:0]     head_data,
  output logic [2:0]      head_flags,
  output logic [10:0]     head_avail,
  output logic [1:0]      head_parity,
  output logic [8:0]      head_addr,
  input  logic            head_pop,
  input  logic            parity_loss,
  input  logic            inject_arm,
  input  logic [6:0]      inject_bit,
  output logic            inject_done
);

  localparam int PTR_BITS       = 10;
  localparam int UNITS          = INGEST_WORDS / 2;
  localparam int XOFF_ON_UNITS  = XOFF_ON_WORDS / 2;
  localparam int XOFF_OFF_UNITS = XOFF_OFF_WORDS / 2;
  localparam int CLOCK_TIMEOUT  = 90;
  localparam int RELEASE_CYCLES = 64;
  localparam int SETTLE_CYCLES  = 4;

  localparam logic [31:0] TRAINING_HEADER = {22'd0, FRAME_TRAINING, FRAME_SYNC};

  localparam logic [3:0] CAUSE_CLOCK    = 4'd1;
  localparam logic [3:0] CAUSE_SYNC     = 4'd2;
  localparam logic [3:0] CAUSE_TYPE     = 4'd3;
  localparam logic [3:0] CAUSE_CRC      = 4'd4;
  localparam logic [3:0] CAUSE_SEQ      = 4'd5;
  localparam logic [3:0] CAUSE_OVERFLOW = 4'd6;
  localparam logic [3:0] CAUSE_SOFT     = 4'd7;
  localparam logic [3:0] CAUSE_CORE     = 4'd8;
  localparam logic [3:0] CAUSE_PARITY   = 4'd9;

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
  logic        core_run;
  logic        rx_reset_req;
  logic [31:0] seq_start;
  ptr_t        read_gray;
  ptr_t        pub_gray;
  logic        rx_toggle;
  logic        rx_stopped;
  logic        rx_framed;
  logic        rx_failed;
  logic [3:0]  rx_cause;
  logic        rx_data_seen;
  logic        inject_req;
  logic        inject_ack;

  // ---------------------------------------------------------------------
  // Receive domain
  // ---------------------------------------------------------------------

  // Hold the domain in reset while the core side asks for it
  logic       rx_arst;
  logic [1:0] rx_reset_chain;
  logic       rx_rst;

  assign rx_arst = rx_hard_rst | rx_reset_req;

  always_ff @(posedge rx_clk or posedge rx_arst)
    if (rx_arst) rx_reset_chain <= '1;
    else         rx_reset_chain <= {rx_reset_chain[0], 1'b0};

  assign rx_rst = rx_reset_chain[1];

  // Run request, injection request and read pointer from the core side.
  // The injection bit is steady while the request is high, and it passes
  // the same two flops so that it is never later than the request.
  logic       run_rx;
  logic       inject_req_rx;
  logic [6:0] inject_bit_rx;
  ptr_t       read_gray_rx;
  ptr_t       read_ptr_rx;

  rp_cdc_bits #(.WIDTH(9)) u_run_sync (
    .clk (rx_clk),
    .rst (rx_hard_rst),
    .d   ({core_run, inject_req, inject_bit}),
    .q   ({run_rx, inject_req_rx, inject_bit_rx})
  );

  rp_cdc_bits #(.WIDTH(PTR_BITS)) u_read_sync (
    .clk (rx_clk),
    .rst (rx_hard_rst),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_ff @(posedge rx_clk or posedge rx_hard_rst)
    if (rx_hard_rst) read_ptr_rx <= '0;
    else             read_ptr_rx <= from_gray(read_gray_rx);

  // Divide the link clock for the core-side monitor
  logic [2:0] rx_divider;

  always_ff @(posedge rx_clk or posedge rx_hard_rst)
    if (rx_hard_rst) rx_divider <= '0;
    else             rx_divider <= rx_divider + 1'b1;

  assign rx_toggle = rx_divider[2];

  // Register the deserialized nibbles
  logic [7:0][3:0] nib_now;
  logic [7:0][3:0] nib_last;

  always_ff @(posedge rx_clk) begin
    nib_now  <= rx_nib;
    nib_last <= nib_now;
  end

  // Find the training window of each pair
  logic [7:0][7:0] history;
  logic [7:0]      pair_match;
  logic [7:0][1:0] pair_window;
  logic [7:0]      pair_ok;
  logic            aligning;
  logic [7:0][1:0] window;
  logic [7:0][3:0] selected;
  logic [7:0][3:0] selected_now;
  logic [7:0][3:0] selected_last;
  logic [7:0]      late;
  logic [1:0]      cut;
  logic [31:0]     word_next;
  logic [31:0]     rx_word;
  logic            rx_parity;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    assign history[p] = {nib_now[p], nib_last[p]};

    always_comb begin
      pair_match[p]  = 1'b0;
      pair_window[p] = '0;
      for (int k = 0; k < 4; k++)
        if (history[p][k+:4] == 4'b0001) begin
          pair_match[p]  = 1'b1;
          pair_window[p] = 2'(k);
        end
    end

    // Follow the pattern while aligning, and note whether it held still
    always_ff @(posedge rx_clk or posedge rx_rst)
      if (rx_rst) begin
        window[p]  <= '0;
        pair_ok[p] <= 1'b0;
      end else begin
        pair_ok[p] <= pair_match[p] && pair_window[p] == window[p];
        if (aligning && pair_match[p]) window[p] <= pair_window[p];
      end

    assign selected[p] = history[p][3'(window[p])+:4];

    // Pairs below the cut carry the older word
    always_ff @(posedge rx_clk) begin
      selected_now[p]  <= selected[p];
      selected_last[p] <= selected_now[p];
      late[p]          <= window[p] < cut;
    end

    for (genvar t = 0; t < 4; t++) begin : g_bit
      assign word_next[8*t+p] = late[p] ? selected_now[p][t] : selected_last[p][t];
    end
  end

  // Decode the row length and header checks a word ahead, off the fault
  // and write paths. The row count is steady from payload word 27 on, so
  // it is final when the header is decoded.
  logic        row_empty;
  logic        row_oversize;
  logic        row_single;
  logic [12:0] row_rest;
  logic        header_training;
  logic        header_sync_bad;
  logic        header_reserved;
  logic        header_bad;
  logic [31:0] row_count;

  always_ff @(posedge rx_clk) begin
    rx_word         <= word_next;
    rx_parity       <= ^word_next;
    row_empty       <= word_next[15:0] == 0;
    row_oversize    <= word_next[15:0] > 16'(MAX_ROW_BYTES);
    row_single      <= word_next[15:0] <= 16'd8;
    row_rest        <= 13'((word_next[15:0] - 16'd1) >> 3);
    header_training <= word_next == TRAINING_HEADER;
    header_sync_bad <= word_next[7:0] != FRAME_SYNC;
    header_reserved <= word_next[9:8] == FRAME_RESERVED;
    header_bad      <= word_next[7:0] != FRAME_SYNC || word_next[9:8] == FRAME_RESERVED
                       || (word_next[9:8] == FRAME_DATA && word_next[31:10] != row_count[21:0]);
  end

  // Frame CRC
  logic [31:0] crc;
  logic [31:0] crc_seed;
  logic [31:0] crc_step;
  logic [31:0] crc_first;

  assign crc_seed = CRC_INIT;

  rp_crc32 u_crc_step  (.crc(crc),      .data(rx_word), .next(crc_step));
  rp_crc32 u_crc_first (.crc(crc_seed), .data(rx_word), .next(crc_first));

  // Receive state
  typedef enum logic [1:0] {
    RX_ALIGN,
    RX_SEARCH,
    RX_FRAMED,
    RX_FAILED
  } rx_state_e;

  rx_state_e   rx_state;
  logic [7:0]  search_count;
  logic        in_frame;
  logic        good_frame;
  logic [4:0]  word_index;
  frame_type_e frame_type;
  logic        frame_check;
  logic        frame_data;
  logic        crc_bad;
  logic [13:0] row_left;
  logic        row_skip;
  logic        frame_pad;
  logic        unit_open;
  logic [3:0]  fail_cause;

  // Pointers, write port and publish
  logic        hold;
  ptr_t        write_ptr;
  ptr_t        pub_target;
  ptr_t        pub_ptr;
  ptr_t        pub_next;
  logic        even_we;
  logic        odd_we;
  logic [8:0]  ram_addr;
  logic [34:0] even_data;
  logic [31:0] odd_data;
  logic        even_parity;
  logic        odd_parity;

  // Decode the current word
  logic        row_control;
  logic        last_word;
  logic        even_slot;
  logic        odd_slot;
  logic        row_idle;
  logic        unit_start;
  logic        row_start;
  logic        unit_done;
  logic        publish;
  logic        buffer_full;
  logic [3:0]  frame_fault;

  assign row_control  = rx_word[24 + ROW_FLAG_CONTROL];
  assign last_word    = word_index == 5'(FRAME_WORDS - 1);

  // Payload words 1, 3, ... of a data frame open a unit, and the word
  // after closes it. Both slots are flagged a word ahead.
  assign unit_start = even_slot && !frame_pad && (row_idle ? !row_empty : !row_skip);
  assign row_start  = unit_start && row_idle && !row_control;

  // The CRC verdict on a frame is taken in the next header slot. A unit
  // that finds the buffer full is not written, and the fault follows on
  // the next word, whose write is already blocked.
  logic overflow;
  logic at_header;
  logic fault;

  assign fault = rx_state == RX_FRAMED
                 && (overflow || at_header && (frame_check && crc_bad || header_bad));

  always_comb begin
    if (overflow)                    frame_fault = CAUSE_OVERFLOW;
    else if (frame_check && crc_bad) frame_fault = CAUSE_CRC;
    else if (header_sync_bad)        frame_fault = CAUSE_SYNC;
    else if (header_reserved)        frame_fault = CAUSE_TYPE;
    else                             frame_fault = CAUSE_SEQ;
  end

  assign unit_done = odd_slot && unit_open;
  assign publish   = rx_state == RX_FRAMED && at_header && frame_check && frame_data
                     && !crc_bad;
  assign aligning  = rx_state == RX_ALIGN;

  // Count the words in which every pair held its window. The count ends on
  // its top bit and leaves a registered flag, to keep it off the state paths.
  logic       all_ok;
  logic [4:0] lock_count;
  logic       lock_done;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      all_ok     <= 1'b0;
      lock_count <= '0;
      lock_done  <= 1'b0;
    end else begin
      all_ok    <= &pair_ok;
      lock_done <= aligning && all_ok && lock_count[4];
      if (!aligning || !all_ok) lock_count <= '0;
      else if (!lock_count[4])  lock_count <= lock_count + 1'b1;
    end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_state     <= RX_ALIGN;
      cut          <= '0;
      search_count <= '0;
      in_frame     <= 1'b0;
      good_frame   <= 1'b0;
      word_index   <= '0;
      frame_type   <= FRAME_IDLE;
      frame_check  <= 1'b0;
      frame_data   <= 1'b0;
      crc_bad      <= 1'b0;
      crc          <= CRC_INIT;
      row_left     <= '0;
      row_skip     <= 1'b0;
      frame_pad    <= 1'b0;
      unit_open    <= 1'b0;
      fail_cause   <= '0;
      rx_failed    <= 1'b0;
      rx_framed    <= 1'b0;
      rx_data_seen <= 1'b0;
      even_we      <= 1'b0;
      odd_we       <= 1'b0;
      overflow     <= 1'b0;
      even_slot    <= 1'b0;
      odd_slot     <= 1'b0;
      at_header    <= 1'b0;
      row_idle     <= 1'b1;
    end else begin
      even_we   <= 1'b0;
      odd_we    <= 1'b0;
      overflow  <= unit_start && buffer_full;
      odd_slot  <= even_slot;
      at_header <= rx_state == RX_FRAMED && last_word;
      even_slot <= rx_state == RX_FRAMED && !fault
                   && (at_header ? rx_word[9:8] == FRAME_DATA
                                 : frame_type == FRAME_DATA && !word_index[0]
                                   && word_index < 5'(FRAME_WORDS - 3));
      rx_failed <= fail_cause != '0;

      case (rx_state)

        // Wait for every pair to keep its window for 16 words
        RX_ALIGN:
          if (lock_done) begin
            rx_state     <= RX_SEARCH;
            cut          <= '0;
            search_count <= '0;
            in_frame     <= 1'b0;
            good_frame   <= 1'b0;
          end

        // Look for two good training frames in a row, trying each cut. A
        // frame's CRC verdict is taken when the next header arrives, and
        // the search timer ends on its top bit.
        RX_SEARCH: begin
          search_count <= search_count + 1'b1;
          word_index   <= last_word ? '0 : word_index + 1'b1;
          crc          <= crc_step;

          if (search_count[7]) begin
            search_count <= '0;
            in_frame     <= 1'b0;
            good_frame   <= 1'b0;
            cut          <= cut + 1'b1;
            if (cut == 2'd3) rx_state <= RX_ALIGN;
          end else if (!in_frame || word_index == 0) begin
            in_frame   <= header_training;
            good_frame <= in_frame && !crc_bad && header_training;
            word_index <= 5'd1;
            crc        <= crc_first;
            if (in_frame && !crc_bad && header_training && good_frame) begin
              rx_state   <= RX_FRAMED;
              rx_framed  <= 1'b1;
              frame_type <= FRAME_TRAINING;
            end
          end else if (last_word) begin
            crc_bad <= rx_word != crc;
          end
        end

        // Check every frame and write the data rows
        RX_FRAMED: begin
          word_index <= last_word ? '0 : word_index + 1'b1;
          crc        <= at_header ? crc_first : crc_step;

          if (publish) rx_data_seen <= 1'b1;

          if (fault) begin
            rx_state   <= RX_FAILED;
            rx_framed  <= 1'b0;
            fail_cause <= frame_fault;
          end else if (at_header) begin
            frame_type  <= frame_type_e'(rx_word[9:8]);
            frame_check <= 1'b0;
          end else if (last_word) begin
            frame_pad   <= 1'b0;
            frame_check <= 1'b1;
            frame_data  <= frame_type == FRAME_DATA;
            crc_bad     <= rx_word != crc;
          end else if (odd_slot) begin
            odd_we <= unit_open;
          end else if (even_slot) begin
            if (frame_pad) begin
              unit_open <= 1'b0;
            end else if (row_idle && row_empty) begin
              frame_pad <= 1'b1;
              unit_open <= 1'b0;
            end else if (row_idle) begin
              unit_open <= !buffer_full;
              even_we   <= !buffer_full;
              row_left  <= {1'b0, row_rest};
              row_idle  <= row_single;
              row_skip  <= row_oversize;
            end else begin
              unit_open <= !row_skip && !buffer_full;
              even_we   <= !row_skip && !buffer_full;
              row_left  <= row_left - 1'b1;
              row_idle  <= row_left == 1;
            end
          end
        end

        default: ;
      endcase
    end

  // Load the row count while the link is not framed
  always_ff @(posedge rx_clk)
    if (rx_state != RX_FRAMED) row_count <= seq_start;
    else if (row_start)        row_count <= row_count + 1'b1;

  // Decode the injected bit a cycle after the request arrives, so that the
  // flip masks are settled before the request is acted on. The bit number is
  // decoded in two parts, eight bits to a group, so that each written bit
  // needs one LUT for its mask and its flip.
  logic        inject_armed;
  logic        flip_ready;
  logic        even_flip;
  logic        odd_flip;
  logic        flip_now;
  logic [8:0]  flip_group;
  logic [7:0]  flip_member;
  logic [35:0] flip_even;
  logic [32:0] flip_odd;

  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < 9; i++) flip_group[i]  <= inject_bit_rx[6:3] == 4'(i);
    for (int i = 0; i < 8; i++) flip_member[i] <= inject_bit_rx[2:0] == 3'(i);
  end

  for (genvar i = 0; i < 36; i++) begin : g_flip_even
    assign flip_even[i] = flip_group[i / 8] && flip_member[i % 8];
  end

  for (genvar i = 0; i < 33; i++) begin : g_flip_odd
    assign flip_odd[i] = flip_group[(36 + i) / 8] && flip_member[(36 + i) % 8];
  end

  assign flip_ready = inject_armed && !inject_ack;
  assign flip_now   = even_we && !hold && even_flip;

  // Answer once the flipped unit's even word is written; its odd word is
  // written in the next cycle
  always_ff @(posedge rx_clk or posedge rx_hard_rst)
    if (rx_hard_rst) begin
      inject_armed <= 1'b0;
      inject_ack   <= 1'b0;
    end else begin
      inject_armed <= inject_req_rx;
      if (!inject_armed) inject_ack <= 1'b0;
      else if (flip_now) inject_ack <= 1'b1;
    end

  // Flags go with the even word: first, last, oversize. A word's parity is
  // that of its data, taken a cycle earlier, and for the even word also
  // that of the flags, which is odd on the header of an oversize row or of
  // a row of two units or more, and on the last continuation unit.
  always_ff @(posedge rx_clk) begin
    odd_data   <= rx_word;
    odd_parity <= rx_parity;
    odd_flip   <= flip_now;
    if (word_index[0]) begin
      ram_addr  <= write_ptr[8:0];
      even_data <= row_idle
                   ? {row_oversize, row_oversize || row_single, 1'b1, rx_word}
                   : {1'b0, row_left == 1, 1'b0, rx_word};
      even_parity <= rx_parity ^ (row_idle ? row_oversize || !row_single : row_left == 1);
      even_flip   <= flip_ready;
    end
  end

  // Hold the pointers while the core side stops the link. The hold is a
  // synchronized level, so the pointers never see the asynchronous reset
  // edge; the reset term only covers a restart of a stopped clock.
  assign hold = !run_rx || rx_rst;

  always_comb begin
    pub_next = pub_ptr;
    if (!hold && pub_ptr != pub_target) pub_next = pub_ptr + 1'b1;
  end

  // Test the fill that the pointer will have next, so the flag is exact
  // when the next unit opens; the unit step only picks one of the tests
  ptr_t write_next;
  ptr_t write_fill;
  ptr_t pub_fill;

  assign write_next = hold ? pub_ptr : write_ptr + ptr_t'(unit_done);
  assign write_fill = write_ptr - read_ptr_rx;
  assign pub_fill   = pub_ptr - read_ptr_rx;

  always_ff @(posedge rx_clk or posedge rx_hard_rst)
    if (rx_hard_rst)    buffer_full <= 1'b0;
    else if (hold)      buffer_full <= pub_fill >= ptr_t'(UNITS);
    else if (unit_done) buffer_full <= write_fill >= ptr_t'(UNITS - 1);
    else                buffer_full <= write_fill >= ptr_t'(UNITS);

  always_ff @(posedge rx_clk or posedge rx_hard_rst)
    if (rx_hard_rst) begin
      write_ptr  <= '0;
      pub_target <= '0;
      pub_ptr    <= '0;
      pub_gray   <= '0;
      rx_stopped <= 1'b1;
    end else begin
      rx_stopped <= !run_rx;
      pub_ptr    <= pub_next;
      pub_gray   <= to_gray(pub_next);
      write_ptr  <= write_next;
      if (hold)         pub_target <= pub_ptr;
      else if (publish) pub_target <= write_ptr;
    end

  // Ingest buffer, even and odd words of each unit
  logic [35:0] even_q;
  logic [32:0] odd_q;
  logic [8:0]  read_addr;

  rp_link_ram #(.DEPTH(UNITS), .WIDTH(36)) u_even (
    .write_clk  (rx_clk),
    .write_en   (even_we && !hold),
    .write_addr (ram_addr),
    .write_data ({even_parity, even_data} ^ (even_flip ? flip_even : '0)),
    .read_clk   (core_clk),
    .read_addr  (read_addr),
    .read_data  (even_q)
  );

  rp_link_ram #(.DEPTH(UNITS), .WIDTH(33)) u_odd (
    .write_clk  (rx_clk),
    .write_en   (odd_we && !hold),
    .write_addr (ram_addr),
    .write_data ({odd_parity, odd_data} ^ (odd_flip ? flip_odd : '0)),
    .read_clk   (core_clk),
    .read_addr  (read_addr),
    .read_data  (odd_q)
  );

  assign rx_cause = fail_cause;

  // ---------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------

  // Synchronize the link state
  ptr_t       pub_gray_core;
  logic       toggle_core;
  logic       stopped_core;
  logic       framed_core;
  logic       failed_core;
  logic       data_seen_core;
  logic [3:0] cause_core;
  logic       inject_ack_core;

  rp_cdc_bits #(.WIDTH(PTR_BITS)) u_pub_sync (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   (pub_gray),
    .q   (pub_gray_core)
  );

  rp_cdc_bits #(.WIDTH(10)) u_state_sync (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   ({rx_toggle, rx_stopped, rx_framed, rx_failed, rx_data_seen, rx_cause, inject_ack}),
    .q   ({toggle_core, stopped_core, framed_core, failed_core, data_seen_core, cause_core,
           inject_ack_core})
  );

  // Request an injection and answer once the link side has flipped the bit.
  // The request lives through core resets, as PARITY_INJECT does, and an arm
  // that stays high after the answer asks for nothing more.
  logic inject_used;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      inject_req  <= 1'b0;
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_req && inject_ack_core;
      if (inject_ack_core)                 inject_req <= 1'b0;
      else if (inject_arm && !inject_used) inject_req <= 1'b1;
      if (!inject_arm)                         inject_used <= 1'b0;
      else if (inject_req && inject_ack_core)  inject_used <= 1'b1;
    end

  // Watch the link clock
  logic       toggle_last;
  logic [6:0] idle_count;
  logic       clock_dead;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      toggle_last <= 1'b0;
      idle_count  <= 7'(CLOCK_TIMEOUT);
    end else begin
      toggle_last <= toggle_core;
      if (toggle_core != toggle_last) idle_count <= '0;
      else if (!clock_dead)           idle_count <= idle_count + 1'b1;
    end

  assign clock_dead = idle_count == 7'(CLOCK_TIMEOUT);

  // Loss sequence
  typedef enum logic [1:0] {
    CORE_HELD,
    CORE_RUN,
    CORE_DRAIN
  } core_state_e;

  core_state_e core_state;
  logic [6:0]  release_count;
  logic [2:0]  settle_count;
  logic        loss_now;
  logic        data_seen_last;
  ptr_t        pub_ptr_core;
  ptr_t        read_ptr;
  ptr_t        read_next;
  logic        empty_now;

  // Register the dispatcher's parity verdict, which comes from across the die
  logic parity_lost;
  logic lose_link;

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) parity_lost <= 1'b0;
    else               parity_lost <= parity_loss;

  assign loss_now  = core_rst || soft_rst || failed_core || clock_dead;
  assign lose_link = loss_now || parity_lost;

  assign empty_now = core_state == CORE_DRAIN && settle_count == 3'(SETTLE_CYCLES);

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      core_state     <= CORE_HELD;
      core_run       <= 1'b0;
      rx_reset_req   <= 1'b1;
      release_count  <= '0;
      settle_count   <= '0;
      seq_start      <= '0;
      loss           <= 1'b0;
      loss_cause     <= '0;
      resumed        <= 1'b0;
      link_up        <= 1'b0;
      link_ok        <= 1'b0;
      data_seen_last <= 1'b0;
    end else begin
      loss           <= 1'b0;
      resumed        <= 1'b0;
      data_seen_last <= data_seen_core;
      link_up        <= framed_core && core_state == CORE_RUN && !lose_link;

      // Register the go-ahead, so that the dispatcher's grant starts at a
      // flop; the drain waits for copy_busy, which covers a row started in
      // the cycle of the loss
      link_ok        <= core_state == CORE_RUN && !lose_link;

      case (core_state)

        // Keep the link in reset for a minimum time, then release it
        CORE_HELD: begin
          seq_start <= restart_seq;
          if (soft_rst)
            release_count <= '0;
          else if (release_count != 7'(RELEASE_CYCLES))
            release_count <= release_count + 1'b1;
          if (release_count == 7'(RELEASE_CYCLES) && !soft_rst && !core_rst
              && seq_ready && !clock_dead && stopped_core) begin
            core_state   <= CORE_RUN;
            core_run     <= 1'b1;
            rx_reset_req <= 1'b0;
          end
        end

        CORE_RUN: begin
          if (data_seen_core && !data_seen_last) resumed <= 1'b1;
          if (lose_link) begin
            core_state   <= CORE_DRAIN;
            core_run     <= 1'b0;
            settle_count <= '0;
            if (core_rst)         loss_cause <= CAUSE_CORE;
            else if (soft_rst)    loss_cause <= CAUSE_SOFT;
            else if (failed_core) loss_cause <= cause_core;
            else if (parity_lost) loss_cause <= CAUSE_PARITY;
            else                  loss_cause <= CAUSE_CLOCK;
          end
        end

        // Let the current row finish and the pointers settle, then empty
        default: begin
          if (settle_count != 0 || (!copy_busy && (stopped_core || clock_dead)))
            settle_count <= settle_count + 1'b1;
          if (empty_now) begin
            core_state    <= CORE_HELD;
            rx_reset_req  <= 1'b1;
            release_count <= '0;
            loss          <= 1'b1;
          end
        end
      endcase
    end

  // Head of the buffer
  // The RAM output goes through a small queue of registers before the
  // dispatcher sees it, because the block RAM's clock-to-output and the
  // route to the dispatcher would otherwise start the dispatcher's own paths.
  localparam int HEAD_DEPTH = 4;
  localparam int HEAD_BITS  = 69;

  logic                                 pop;
  logic [9:0]                           avail_next;
  ptr_t                                 fetch_ptr;
  logic                                 fetch;
  logic                                 fetch_pending;
  logic [2:0]                           head_count;
  logic [HEAD_DEPTH-1:0][HEAD_BITS-1:0] head_queue;

  // Work out both outcomes of a pop from registers. The dispatcher's pop
  // arrives late, after a round trip across the die, so it only selects.
  ptr_t       read_inc;
  logic [9:0] avail_hold, avail_pop;
  logic       on_hold, on_pop, off_hold, off_pop;

  assign read_inc   = read_ptr + 1'b1;
  assign avail_hold = pub_ptr_core - read_ptr;
  assign avail_pop  = pub_ptr_core - read_inc;
  assign on_hold    = avail_hold >= 10'(XOFF_ON_UNITS);
  assign on_pop     = avail_pop >= 10'(XOFF_ON_UNITS);
  assign off_hold   = avail_hold < 10'(XOFF_OFF_UNITS);
  assign off_pop    = avail_pop < 10'(XOFF_OFF_UNITS);

  assign pop        = head_pop && head_valid;
  assign read_next  = empty_now ? pub_ptr_core : pop ? read_inc : read_ptr;
  assign avail_next = empty_now ? 10'd0 : pop ? avail_pop : avail_hold;

  // Fetch while the queue has room for the unit in flight and this one
  assign fetch      = !empty_now && fetch_ptr != pub_ptr_core &&
                      3'(head_count) + 3'(fetch_pending) < 3'(HEAD_DEPTH - 1);
  assign read_addr  = fetch_ptr[8:0];

  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) begin
      pub_ptr_core  <= '0;
      read_ptr      <= '0;
      read_gray     <= '0;
      fetch_ptr     <= '0;
      fetch_pending <= 1'b0;
      head_count    <= '0;
      head_queue    <= '0;
      head_avail    <= '0;
      head_valid    <= 1'b0;
      xoff          <= 1'b0;
    end else begin
      pub_ptr_core <= from_gray(pub_gray_core);
      read_ptr     <= read_next;
      read_gray    <= to_gray(read_next);
      head_avail   <= 11'(avail_next);
      if (!empty_now && (pop ? on_pop : on_hold))        xoff <= 1'b1;
      else if (empty_now || (pop ? off_pop : off_hold)) xoff <= 1'b0;

      // drop the queue with the buffer after a loss
      if (empty_now) begin
        fetch_ptr     <= pub_ptr_core;
        fetch_pending <= 1'b0;
        head_count    <= '0;
        head_valid    <= 1'b0;
      end else begin
        logic [2:0]                           count;
        logic [HEAD_DEPTH-1:0][HEAD_BITS-1:0] queue;

        if (fetch) fetch_ptr <= fetch_ptr + 1'b1;
        fetch_pending <= fetch;

        // shift out the popped unit, then append the unit read last cycle
        queue = head_queue;
        count = head_count;
        if (pop) begin
          for (int i = 0; i < HEAD_DEPTH - 1; i++) queue[i] = queue[i+1];
          count = count - 1'b1;
        end
        if (fetch_pending) begin
          queue[count[1:0]] = {odd_q[32], even_q[35:32], odd_q[31:0], even_q[31:0]};
          count = count + 1'b1;
        end
        head_queue <= queue;
        head_count <= count;
        head_valid <= count != 0;
      end
    end

  // Unit fields: word, flags and parity {odd, even}. The head unit is the one
  // at the read pointer, so the pointer gives its address.
  assign head_data   = head_queue[0][63:0];
  assign head_flags  = head_queue[0][66:64];
  assign head_parity = head_queue[0][68:67];
  assign head_addr   = read_ptr[8:0];

endmodule
