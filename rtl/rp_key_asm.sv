// Key assembler

// LANE keeps the lane's instance interface; the key assembler has nothing
// that differs between lanes
/* verilator lint_off UNUSEDPARAM */
module rp_key_asm #(parameter int LANE = 0) (
/* verilator lint_on UNUSEDPARAM */
  input  logic                         core_clk,
  input  logic                         core_rst,
  output logic                         row_ready,
  input  logic                         row_we,
  input  logic [4:0]                   row_waddr,
  input  logic [63:0]                  row_wdata,
  input  logic                         row_done,
  input  rp_pkg::row_info_t            row_info,
  input  rp_pkg::schema_t [1:0]        schema,
  input  logic                         col_we,
  input  logic [11:0]                  col_addr,
  input  logic [17:0]                  col_word,
  output logic                         key_valid,
  input  logic                         key_ready,
  output logic [rp_pkg::KEY_BITS-1:0]  key,
  output logic                         key_bank,
  output logic                         key_error,
  output logic                         coll_error,
  output logic [11:0]                  coll_error_addr
);

  import rp_pkg::*;

  localparam int KB = KEY_BYTES;
  localparam int KC = KEY_COLS;
  localparam int KI = $clog2(KC);
  localparam int PB = $clog2(KB);

  // String lengths are held saturated at the characters that fill a key,
  // because a longer string gives the same key and the same operations
  localparam int CHARS = KB / 2;
  localparam int LB    = $clog2(CHARS + 1);

  // Row buffers, used in rotation by every stage
  localparam int NB = ROW_BUFFERS;
  localparam int BB = $clog2(NB);

  function automatic logic [BB-1:0] next_buffer(input logic [BB-1:0] b);
    next_buffer = '0;
    for (int i = 0; i < NB - 1; i++)
      if (b == BB'(i)) next_buffer = BB'(i + 1);
  endfunction

  // Buffer states, in the order a row passes them
  localparam logic [2:0] EMPTY      = 3'd0;
  localparam logic [2:0] FILLING    = 3'd1;
  localparam logic [2:0] FULL       = 3'd2;
  localparam logic [2:0] PREPARED   = 3'd3;
  localparam logic [2:0] WALKING    = 3'd4;
  localparam logic [2:0] WALKED     = 3'd5;
  localparam logic [2:0] EXTRACTING = 3'd6;

  // Operation kinds
  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_VALUE  = 2'd1;
  localparam logic [1:0] OP_STRING = 2'd2;
  localparam logic [1:0] OP_MARKER = 2'd3;

  // Numeric classes of a value operation
  localparam logic [1:0] NUM_PLAIN   = 2'd0;
  localparam logic [1:0] NUM_INTEGER = 2'd1;
  localparam logic [1:0] NUM_FLOAT32 = 2'd2;
  localparam logic [1:0] NUM_FLOAT64 = 2'd3;

  // One operation of the extraction pipeline
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       error;
    logic       bank;
    logic [1:0] kind;
    logic [1:0] width;
    logic [1:0] numeric;
    logic       forward;
    logic       descending;
    logic       marker;
    logic       null_value;
    logic       nulls_last;
    logic [1:0] chars;
    logic       terminator;
    logic [3:0] collation;
    logic [PB-1:0] pos;
  } op_t;

  function automatic logic [4:0] type_bytes(input logic [3:0] code);
    case (code)
      TYPE_INT8, TYPE_STR8:                      type_bytes = 5'd1;
      TYPE_INT16, TYPE_STR16:                    type_bytes = 5'd2;
      TYPE_INT32, TYPE_FLOAT32, TYPE_DATE:       type_bytes = 5'd4;
      TYPE_INT64, TYPE_FLOAT64, TYPE_DEC64:      type_bytes = 5'd8;
      TYPE_DEC128, TYPE_UUID:                    type_bytes = 5'd16;
      default:                                   type_bytes = 5'd0;
    endcase
  endfunction

  function automatic logic is_reserved(input logic [3:0] code);
    is_reserved = code >= 4'd12;
  endfunction

  function automatic logic is_string(input logic [3:0] code);
    is_string = code == TYPE_STR8 || code == TYPE_STR16;
  endfunction

  function automatic logic [3:0] key_limit(input logic [3:0] count);
    key_limit = count > 4'(KC) ? 4'(KC) : count;
  endfunction

  // Decode a step from the types of its two columns. The two comparisons
  // with the column count need only the registered column index.
  typedef struct packed {
    logic       is_var;
    logic       wide;
    logic       pair;
    logic       last;
    logic [4:0] first_size;
    logic [5:0] sizes;
  } step_t;

  function automatic step_t decode_step(input logic one_left, input logic two_left,
                                        input logic [3:0] first, input logic [3:0] second);
    step_t step;
    step.is_var     = is_string(first);
    step.wide       = first == TYPE_STR16;
    step.first_size = step.is_var ? (step.wide ? 5'd2 : 5'd1) : type_bytes(first);
    step.pair       = !one_left && !is_string(second);
    step.sizes      = 6'(step.first_size) + (step.pair ? 6'(type_bytes(second)) : 6'd0);
    step.last       = one_left || (step.pair && two_left);
    return step;
  endfunction

  // Pipeline advance, low while a finished key waits on key_ready
  logic advance;
  logic out_valid;

  assign advance = !out_valid || key_ready;

  // ---------------------------------------------------------------------
  // Row buffers

  logic [2:0]  buf_state [NB];
  logic [BB-1:0] wbuf;
  logic        accept;
  logic [15:0] head_length [NB];
  logic [7:0]  head_columns [NB];
  logic [15:0] head_nulls [NB];
  logic        info_bank [NB];
  logic [7:0]  last_columns;
  logic [15:0] last_in_row;
  logic        last_bad;
  logic        last_bank;
  logic        last_error;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      wbuf   <= '0;
      accept <= 1'b0;
    end else begin
      accept <= 1'b1;
      if (row_done) wbuf <= next_buffer(wbuf);
    end

  // The walker reads two slots. With two buffers a slot is a buffer. With
  // more, the walker has its own copy of the row in two slots, which rows
  // take in turn, so a row may be written only once the row two places
  // before it has been walked.
  logic        wslot;
  logic        take_slot;
  logic        walk_slot;
  logic        slot_free;

  assign row_ready = accept && buf_state[wbuf] == EMPTY && slot_free;

  // Keep the header and the row's bank with its buffer, and make the checks
  // that need the header alone. A column count above 16 is an error row,
  // so its columns need no mask.
  always_ff @(posedge core_clk)
    if (row_we && row_waddr == 5'd0) begin
      head_length[wbuf]  <= row_wdata[15:0];
      head_columns[wbuf] <= row_wdata[23:16];
      head_nulls[wbuf]   <= row_wdata[47:32];
    end

  always_ff @(posedge core_clk)
    if (row_done) info_bank[wbuf] <= row_info.bank;

  // Keep the last row's header and row_info once more for the row check.
  // A row is always checked in the cycle after its row_done, before the
  // next row's header can land, so the check needs no select by buffer.
  always_ff @(posedge core_clk) begin
    if (row_we && row_waddr == 5'd0) begin
      last_columns <= row_wdata[23:16];
      last_in_row  <= ~(16'hFFFF << row_wdata[20:16]);
      last_bad     <= row_wdata[23:16] > 8'd16 || row_wdata[15:0] < 16'd8
                   || row_wdata[15:0] > 16'd256;
    end
    if (row_done) begin
      last_bank  <= row_info.bank;
      last_error <= row_info.error;
    end
  end

  // Walker and extractor read ports
  logic         walk_active;
  logic [BB-1:0] walk_buf;
  logic [9:0]   walk_offset;
  logic [1:0][3:0] even_address, odd_address;
  logic [255:0] walk_window;
  logic [15:0]  walk_spill;
  logic [BB-1:0] read_buf;
  logic [3:0]   read_even, read_odd;
  logic [127:0] read_window;

  rp_key_rowbuf #(.BUFFERS(NB)) u_rowbuf (
    .clk         (core_clk),
    .we          (row_we),
    .wbuf        (wbuf),
    .wslot       (wslot),
    .waddr       (row_waddr),
    .wdata       (row_wdata),
    .even_pair   (even_address),
    .odd_pair    (odd_address),
    .walk_window (walk_window),
    .walk_spill  (walk_spill),
    .read_buf    (read_buf),
    .read_even   (read_even),
    .read_odd    (read_odd),
    .read_window (read_window)
  );

  // ---------------------------------------------------------------------
  // Row checks on the header and the bank's schema

  logic [BB-1:0] prep_ptr;
  logic        prep_launch;
  logic        prep_error [NB];

  assign prep_launch = buf_state[prep_ptr] == FULL;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) prep_ptr <= '0;
    else if (prep_launch) prep_ptr <= next_buffer(prep_ptr);

  schema_t     check_schema;
  logic [15:0][3:0]   check_types;
  key_desc_t [KC-1:0] check_keys;
  logic [15:0] check_in_row;
  logic        check_error;

  assign check_schema  = schema[last_bank];
  assign check_types   = check_schema.column_type;
  assign check_keys    = check_schema.key;
  assign check_in_row  = last_in_row;

  logic [15:0]   check_reserved;
  logic [KC-1:0] check_outside;

  always_comb begin
    for (int c = 0; c < 16; c++)
      check_reserved[c] = is_reserved(check_types[c]);
    for (int k = 0; k < KC; k++)
      check_outside[k] = 4'(k) < key_limit(check_schema.key_count)
                      && !check_in_row[check_keys[k].column];
  end

  assign check_error = last_error
                    || last_bad
                    || last_columns[4:0] != check_schema.column_count
                    || |(check_in_row & check_reserved)
                    || |check_outside;

  // Decode the row's first step and its second, which starts at column 1
  // or 2, for the walker to load
  logic [7:0]  check_columns;
  step_t       check_start, check_second, check_third;

  assign check_columns = last_columns;
  assign check_start   = decode_step(check_columns <= 8'd1, check_columns <= 8'd2,
                                     check_types[0], check_types[1]);
  assign check_second  = decode_step(check_columns <= 8'd2, check_columns <= 8'd3,
                                     check_types[1], check_types[2]);
  assign check_third   = decode_step(check_columns <= 8'd3, check_columns <= 8'd4,
                                     check_types[2], check_types[3]);

  logic        prep_skip [NB];
  step_t       prep_start [NB];
  step_t       prep_next [NB];
  logic [3:0]  prep_next_column [NB];
  logic [4:0]  prep_step_column [NB];
  logic [1:0][3:0] prep_types [NB];
  logic [1:0][3:0] prep_next_types [NB];
  logic [9:0]  prep_far [NB];
  logic [NB-1:0] prep_var;

  always_ff @(posedge core_clk)
    if (prep_launch) begin
      prep_error[prep_ptr] <= check_error;
      prep_skip[prep_ptr]  <= check_error || check_columns == 8'd0;
      prep_start[prep_ptr] <= check_start;
      prep_var[prep_ptr]   <= check_start.is_var;
      prep_types[prep_ptr] <= {check_types[1], check_types[0]};
      prep_far[prep_ptr]   <= 10'd8 + 10'(check_start.sizes);
      if (check_start.pair) begin
        prep_next[prep_ptr]        <= check_third;
        prep_next_column[prep_ptr] <= 4'd2;
        prep_step_column[prep_ptr] <= check_third.pair ? 5'd4 : 5'd3;
        prep_next_types[prep_ptr]  <= {check_types[3], check_types[2]};
      end else begin
        prep_next[prep_ptr]        <= check_second;
        prep_next_column[prep_ptr] <= 4'd1;
        prep_step_column[prep_ptr] <= check_second.pair ? 5'd3 : 5'd2;
        prep_next_types[prep_ptr]  <= {check_types[2], check_types[1]};
      end
    end

  // ---------------------------------------------------------------------
  // Offset walker. Each cycle it steps over one column, and over the next
  // one too when that has a fixed width, so the only length it reads is
  // the current column's prefix.

  logic [BB-1:0] walk_ptr;
  logic        walk_take;
  logic        walk_skip;
  logic        walk_finish;
  logic [3:0]  walk_column;
  logic [9:0]  walk_far;
  logic [8:0]  walk_limit;
  logic        walk_past;
  logic        walk_var;
  logic        walk_wide;
  logic        walk_pair;
  logic        walk_last;
  logic [4:0]  walk_first_size;
  logic [3:0]  walk_first_type;
  logic [3:0]  walk_second_type;

  logic [7:0]  found_offset [NB][KC];
  logic [LB-1:0] found_length [NB][KC];
  logic [3:0]  found_type [NB][KC];
  logic        found_error [NB];

  // A row is taken when the walker is idle or in its last step, and needs
  // no step if it is an error row or has no columns
  assign walk_finish = walk_active && walk_last;
  assign walk_take   = (!walk_active || walk_finish) && buf_state[walk_ptr] == PREPARED;
  assign walk_skip   = prep_skip[walk_ptr];

  if (NB == 2) begin : g_buffer_slots
    assign wslot     = wbuf;
    assign take_slot = walk_ptr;
    assign walk_slot = walk_buf;
    assign slot_free = 1'b1;
  end else begin : g_copy_slots
    logic [BB-1:0] behind;
    logic [2:0]    behind_state;

    // Take the slots in turn, in writing and in walking
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        wslot     <= 1'b0;
        take_slot <= 1'b0;
      end else begin
        if (row_done) wslot <= !wslot;
        if (walk_take) take_slot <= !take_slot;
      end

    always_ff @(posedge core_clk)
      if (walk_take) walk_slot <= take_slot;

    // Free the slot once its last row has left the walker. The last step is
    // the slot's last read, walk_record comes a cycle later, and the state is
    // WALKED from the cycle after that.
    always_comb begin
      behind = wbuf;
      for (int i = 0; i < NB - 2; i++) behind = next_buffer(behind);
    end

    assign behind_state = buf_state[behind];
    assign slot_free    = behind_state == EMPTY || behind_state == WALKED
                       || behind_state == EXTRACTING;
  end

  // The walker keeps the decode of the current step and of the next one in
  // registers, and decodes the step after that from walk_step_column, so
  // that every adder and select in the step loop sees registered sizes
  logic [15:0][3:0]   walk_types;
  logic [15:0][3:0]   walk_types_after;
  key_desc_t [KC-1:0] walk_keys;
  logic [4:0]         walk_step_column;
  logic [4:0]         walk_last_one, walk_last_two;
  step_t              step_after;
  step_t              walk_next;
  logic [3:0]         walk_next_column;
  logic [3:0]         walk_next_first_type, walk_next_second_type;

  always_comb
    for (int c = 0; c < 16; c++)
      walk_types_after[c] = c < 15 ? walk_types[c+1] : 4'd0;

  // Compare the step column with limits registered at the take, so that
  // no adder sits in front of the compare
  assign step_after  = decode_step(walk_step_column >= walk_last_one,
                                   walk_step_column >= walk_last_two,
                                   walk_types[walk_step_column[3:0]],
                                   walk_types_after[walk_step_column[3:0]]);

  // Read the length prefix through a one-hot select over the lanes of both
  // walker slots, all zero for a fixed-width column, so that such a column
  // reads a zero length
  logic [7:0]  prefix_low;
  logic        prefix_high_set;
  logic [7:0]  prefix_length;
  logic        prefix_long;
  logic [7:0]  near_offset, mid_offset;
  logic [9:0]  next_offset, far_after;
  logic [9:0]  far_base, far_next;
  logic [7:0]  far_length;

  rp_key_lane_select u_lane_select (
    .clk         (core_clk),
    .window      (walk_window),
    .spill       (walk_spill),
    .load        (walk_take),
    .load_buffer (prep_var[walk_ptr] ? 2'b01 << take_slot : 2'b00),
    .step        (walk_active),
    .step_var    (walk_next.is_var),
    .step_buf    (walk_slot),
    .step_lane   (next_offset[3:0]),
    .prefix_low  (prefix_low),
    .prefix_high_set (prefix_high_set)
  );

  // A 16-bit length of 256 or more runs past any row, so only its low byte
  // is added and the high byte only raises the error
  assign prefix_length = prefix_low;
  assign prefix_long   = walk_wide && prefix_high_set;

  // The next offset adds the length to a register that already holds this
  // step's fixed bytes, so the select decode follows a two-operand adder.
  // Offsets carry two bits above the row so that a row that runs past its
  // length is seen, one cycle later, by comparing registers.
  assign near_offset = walk_offset[7:0] + 8'(walk_first_size);
  assign mid_offset  = near_offset + prefix_length;
  assign next_offset = walk_far + 10'(prefix_length);
  assign far_after   = walk_far + 10'(walk_next.sizes);

  // Select the first step's offset ahead of the last adder, so that a take
  // adds no LUT behind the carry chain of walk_far
  assign far_base    = walk_take ? prep_far[walk_ptr] : far_after;
  assign far_length  = walk_take ? 8'd0 : prefix_length;
  assign far_next    = far_base + 10'(far_length);

  logic [3:0]  issue_even, issue_odd;
  logic [1:0]  walk_on;

  if (NB == 2) begin : g_shared_address
    // Each bank of each buffer has its own address register. It follows
    // the walker while that buffer is walked and the extraction otherwise,
    // which never holds the same buffer. Yosys moves these registers into
    // the RAM read ports, so they are given no enable or reset, and the
    // extraction keeps its own copy in read_even and read_odd. That leaves
    // one 2:1 LUT behind the adder of the step loop.
    (* keep *) logic [1:0][3:0] even_other, odd_other;

    always_comb
      for (int b = 0; b < 2; b++)
        if (walk_take && take_slot == 1'(b)) begin
          even_other[b] = 4'd0;
          odd_other[b]  = 4'd0;
        end else if (advance) begin
          even_other[b] = issue_even;
          odd_other[b]  = issue_odd;
        end else begin
          even_other[b] = read_even;
          odd_other[b]  = read_odd;
        end

    always_ff @(posedge core_clk)
      for (int b = 0; b < 2; b++) begin
        even_address[b] <= walk_on[b] ? next_offset[7:4] : even_other[b];
        odd_address[b]  <= walk_on[b] ? next_offset[7:4] : odd_other[b];
      end
  end else begin : g_walk_address
    // The walker's slots have their own read ports, so a slot's address
    // follows the walker while it is walked and is cleared otherwise, a
    // synchronous reset with no LUT behind the adder
    always_ff @(posedge core_clk)
      for (int b = 0; b < 2; b++) begin
        even_address[b] <= walk_on[b] ? next_offset[7:4] : 4'd0;
        odd_address[b]  <= walk_on[b] ? next_offset[7:4] : 4'd0;
      end
  end

  // The end of a step, and a long 16-bit length, are checked one cycle
  // later, so the last step is recorded in the cycle after it
  logic        walk_long;
  logic        walk_beyond;
  logic        walk_record;
  logic [BB-1:0] record_buf;
  logic        record_past;
  logic        record_long;
  logic [9:0]  record_end;
  logic [8:0]  record_limit;

  assign walk_beyond = walk_offset > 10'(walk_limit) || walk_far > 10'(walk_limit);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      walk_ptr    <= '0;
      walk_active <= 1'b0;
      walk_on     <= 2'b00;
      walk_record <= 1'b0;
    end else begin
      walk_record <= walk_finish;
      if (walk_take) begin
        walk_ptr    <= next_buffer(walk_ptr);
        walk_active <= !walk_skip;
        walk_on     <= walk_skip ? 2'b00 : 2'b01 << take_slot;
      end else if (walk_finish) begin
        walk_active <= 1'b0;
        walk_on     <= 2'b00;
      end
    end

  always_ff @(posedge core_clk)
    if (walk_finish) begin
      record_buf   <= walk_buf;
      record_past  <= walk_past || walk_long || walk_beyond;
      record_long  <= prefix_long;
      record_end   <= next_offset;
      record_limit <= walk_limit;
    end

  // The prepared values of the row being taken. The first step's sizes are
  // already in prep_far, so that field is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       take_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0] take_types, take_next_types;
  logic [4:0]  take_columns;

  assign take_start      = prep_start[walk_ptr];
  assign take_types      = prep_types[walk_ptr];
  assign take_next_types = prep_next_types[walk_ptr];
  assign take_columns    = head_columns[walk_ptr][4:0];

  always_ff @(posedge core_clk)
    if (walk_take) begin
      walk_buf              <= walk_ptr;
      walk_types            <= schema[info_bank[walk_ptr]].column_type;
      walk_keys             <= schema[info_bank[walk_ptr]].key;
      walk_column           <= '0;
      walk_offset           <= 10'd8;
      walk_far              <= far_next;
      walk_limit            <= head_length[walk_ptr][8:0];
      walk_past             <= 1'b0;
      walk_long             <= 1'b0;
      walk_var              <= take_start.is_var;
      walk_wide             <= take_start.wide;
      walk_pair             <= take_start.pair;
      walk_last             <= take_start.last;
      walk_first_size       <= take_start.first_size;
      walk_first_type       <= take_types[0];
      walk_second_type      <= take_types[1];
      walk_next             <= prep_next[walk_ptr];
      walk_next_column      <= prep_next_column[walk_ptr];
      walk_next_first_type  <= take_next_types[0];
      walk_next_second_type <= take_next_types[1];
      walk_step_column      <= prep_step_column[walk_ptr];
      walk_last_one         <= take_columns - 5'd1;
      walk_last_two         <= take_columns > 5'd2 ? take_columns - 5'd2 : 5'd0;
    end else if (walk_active) begin
      walk_column           <= walk_next_column;
      walk_offset           <= next_offset;
      walk_far              <= far_next;
      walk_past             <= walk_past || walk_long || walk_beyond;
      walk_long             <= prefix_long;
      walk_var              <= walk_next.is_var;
      walk_wide             <= walk_next.wide;
      walk_pair             <= walk_next.pair;
      walk_last             <= walk_next.last;
      walk_first_size       <= walk_next.first_size;
      walk_first_type       <= walk_next_first_type;
      walk_second_type      <= walk_next_second_type;
      walk_next             <= step_after;
      walk_next_column      <= walk_step_column[3:0];
      walk_next_first_type  <= walk_types[walk_step_column[3:0]];
      walk_next_second_type <= walk_types_after[walk_step_column[3:0]];
      walk_step_column      <= walk_step_column + (step_after.pair ? 5'd2 : 5'd1);
    end

  // Record the first data byte, string length and type of every key column
  // as the walker passes it. The values are registered first and written to
  // the tables in the next cycle.
  logic          hold_valid;
  logic [BB-1:0] hold_buf;
  logic [KC-1:0] hold_first, hold_second;
  logic [7:0]    hold_offset, hold_mid, hold_length;
  logic [3:0]    hold_first_type, hold_second_type;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) hold_valid <= 1'b0;
    else hold_valid <= walk_active;

  always_ff @(posedge core_clk) begin
    hold_buf         <= walk_buf;
    hold_offset      <= walk_var ? near_offset : walk_offset[7:0];
    hold_mid         <= mid_offset;
    hold_length      <= prefix_length;
    hold_first_type  <= walk_first_type;
    hold_second_type <= walk_second_type;
    for (int k = 0; k < KC; k++) begin
      hold_first[k]  <= walk_keys[k].column == walk_column;
      hold_second[k] <= walk_pair && walk_keys[k].column == walk_column + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_valid)
      for (int k = 0; k < KC; k++)
        if (hold_first[k]) begin
          found_offset[hold_buf][k] <= hold_offset;
          found_length[hold_buf][k] <= hold_length > 8'(CHARS) ? LB'(CHARS) : LB'(hold_length);
          found_type[hold_buf][k]   <= hold_first_type;
        end else if (hold_second[k]) begin
          found_offset[hold_buf][k] <= hold_mid;
          found_type[hold_buf][k]   <= hold_second_type;
        end
    if (walk_record)
      found_error[record_buf] <= record_past || record_long || record_end > 10'(record_limit);
    if (walk_take && walk_skip)
      found_error[walk_ptr] <= prep_error[walk_ptr];
  end

  // ---------------------------------------------------------------------
  // Sequencer: key columns in key order, one operation a cycle

  logic [BB-1:0] seq_ptr;
  logic        seq_take;
  logic        seq_active;
  logic [BB-1:0] seq_buf;
  logic        seq_bank;
  logic [3:0]  seq_count;
  logic [3:0]  fetch_index;
  logic [PB-1:0] key_pos;
  logic        row_first;
  logic        row_end;
  key_desc_t [KC-1:0] seq_keys;
  key_desc_t   take_key;
  logic [3:0]  take_count;
  logic        take_short;

  // A row is taken while the sequencer is idle. An error row or an empty
  // key is answered by one operation at once.
  assign seq_keys    = schema[seq_bank].key;
  assign take_key    = schema[info_bank[seq_ptr]].key[0];
  assign take_count  = key_limit(schema[info_bank[seq_ptr]].key_count);
  assign take_short  = found_error[seq_ptr] || take_count == 4'd0;
  assign seq_take    = advance && buf_state[seq_ptr] == WALKED && !seq_active;

  // Fetch stage: the key column's description
  logic          fetch_valid;
  logic [KI-1:0] fetch_key;
  logic          fetch_descending;
  logic          fetch_nullable;
  logic          fetch_nulls_last;
  logic [3:0]    fetch_collation;
  logic          fetch_last;
  logic [3:0]    fetch_column;
  logic          fetch_next;

  // Column stage: the column under issue
  logic        col_valid;
  logic [1:0]  col_kind;
  logic [1:0]  col_width;
  logic [1:0]  col_numeric;
  logic        col_split;
  logic        col_upper;
  logic        col_forward;
  logic        col_second;
  logic        col_descending;
  logic        col_nullable;
  logic        col_nulls_last;
  logic        col_first;
  logic        col_last;
  logic [3:0]  col_collation;
  logic [4:0]  col_span;
  logic [7:0]  col_read;
  logic [LB-1:0] col_left;

  // Derive the column stage from what the walker found
  logic [3:0]  fetch_type;
  logic        fetch_null;

  assign fetch_type = found_type[seq_buf][fetch_key];
  assign fetch_null = fetch_nullable && head_nulls[seq_buf][fetch_column];

  // Issue an operation for the current column
  op_t         issue_op;
  logic [4:0]  issue_bytes;
  logic [5:0]  issue_end;
  logic        issue_done;
  logic        issue_last;
  logic [1:0]  issue_chars;
  logic [7:0]  issue_read;

  always_comb begin
    issue_op            = '0;
    issue_op.valid      = 1'b1;
    issue_op.first      = row_first;
    issue_op.bank       = seq_bank;
    issue_op.kind       = col_kind;
    issue_op.width      = col_width;
    issue_op.numeric    = col_second ? NUM_PLAIN : col_numeric;
    issue_op.forward    = col_forward;
    issue_op.descending = col_descending;
    issue_op.null_value = col_kind == OP_MARKER;
    issue_op.nulls_last = col_nulls_last;
    issue_op.collation  = col_collation;
    issue_op.pos        = key_pos;
    issue_chars         = col_left > LB'(1) ? 2'd2 : 2'(col_left);
    issue_read          = col_read;
    issue_done          = 1'b1;
    case (col_kind)
      OP_VALUE: begin
        // A 16-byte value is two operations, the upper half first for a
        // decimal and the lower half first for a UUID
        issue_op.marker = col_nullable && !col_second;
        issue_bytes     = 5'(issue_op.marker) + (5'd1 << col_width);
        issue_done      = !col_split || col_second;
        if (col_upper) issue_read = col_read + 8'd8;
      end
      OP_STRING: begin
        issue_op.marker     = col_nullable && col_first;
        issue_op.chars      = issue_chars;
        issue_op.terminator = col_left <= LB'(2);
        issue_done          = issue_op.terminator;
        issue_bytes         = 5'(issue_op.marker) + 5'({issue_chars, 1'b0})
                            + (issue_op.terminator ? 5'd2 : 5'd0);
      end
      default: begin
        issue_op.marker = 1'b1;
        issue_bytes     = 5'd1 + col_span;
      end
    endcase
    issue_end     = 6'(key_pos) + 6'(issue_bytes);
    issue_last    = issue_end >= 6'(KB) || (issue_done && col_last);
    issue_op.last = issue_last;
  end

  logic fetch_move;

  // The column stage loads without waiting for the row's end, which
  // discards what was loaded, so the load enables need no key position
  assign row_end    = col_valid && issue_last;
  assign fetch_move = fetch_valid && (!col_valid || issue_done);
  assign fetch_next = seq_active && (!fetch_valid || fetch_move) && fetch_index < seq_count;

  // Operation entering the read stage. Byte j of the stage's output is the
  // window byte read_tail-j, so a value comes out big-endian; a string pair
  // is read as a 2-byte value.
  op_t         read_op;
  logic [2:0]  read_tail;
  logic [7:0]  read_high;
  logic [3:0]  issue_top;
  logic [3:0]  issue_tail;

  assign issue_top  = col_kind == OP_STRING ? 4'd1 : (4'd1 << col_width) - 4'd1;
  assign issue_tail = issue_read[3:0] + issue_top;
  assign issue_odd  = issue_read[7:4];
  assign issue_even = issue_read[7:4] + 4'(issue_read[3]);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      seq_ptr     <= '0;
      seq_active  <= 1'b0;
      fetch_valid <= 1'b0;
      col_valid   <= 1'b0;
      read_op     <= '0;
    end else if (advance) begin
      if (col_valid) read_op <= issue_op;
      else read_op <= '0;

      if (fetch_move) col_valid <= 1'b1;
      else if (col_valid && issue_done) col_valid <= 1'b0;

      if (fetch_next) fetch_valid <= 1'b1;
      else if (fetch_move) fetch_valid <= 1'b0;

      if (row_end) begin
        seq_active  <= 1'b0;
        fetch_valid <= 1'b0;
        col_valid   <= 1'b0;
      end

      if (seq_take) begin
        seq_ptr <= next_buffer(seq_ptr);
        if (take_short) begin
          read_op.valid <= 1'b1;
          read_op.first <= 1'b1;
          read_op.last  <= 1'b1;
          read_op.error <= found_error[seq_ptr];
          read_op.bank  <= info_bank[seq_ptr];
        end else begin
          seq_active  <= 1'b1;
          fetch_valid <= 1'b1;
        end
      end
    end

  always_ff @(posedge core_clk)
    if (advance) begin
      if (fetch_next) begin
        fetch_key        <= KI'(fetch_index);
        fetch_descending <= seq_keys[KI'(fetch_index)].descending;
        fetch_nullable   <= seq_keys[KI'(fetch_index)].nullable;
        fetch_nulls_last <= seq_keys[KI'(fetch_index)].nulls_last;
        fetch_collation  <= seq_keys[KI'(fetch_index)].collation;
        fetch_column     <= seq_keys[KI'(fetch_index)].column;
        fetch_last       <= fetch_index == seq_count - 4'd1;
        fetch_index      <= fetch_index + 4'd1;
      end

      if (fetch_move) begin
        col_kind       <= fetch_null ? OP_MARKER : is_string(fetch_type) ? OP_STRING : OP_VALUE;
        col_split      <= fetch_type == TYPE_DEC128 || fetch_type == TYPE_UUID;
        col_upper      <= fetch_type == TYPE_DEC128;
        col_forward    <= fetch_type == TYPE_UUID;
        col_second     <= 1'b0;
        col_descending <= fetch_descending;
        col_nullable   <= fetch_nullable;
        col_nulls_last <= fetch_nulls_last;
        col_collation  <= fetch_collation;
        col_first      <= 1'b1;
        col_last       <= fetch_last;
        col_span       <= is_string(fetch_type) ? 5'd0 : type_bytes(fetch_type);
        col_read       <= found_offset[seq_buf][fetch_key];
        col_left       <= found_length[seq_buf][fetch_key];
        case (fetch_type)
          TYPE_INT8:                           col_width <= 2'd0;
          TYPE_INT16:                          col_width <= 2'd1;
          TYPE_INT32, TYPE_FLOAT32, TYPE_DATE: col_width <= 2'd2;
          default:                             col_width <= 2'd3;
        endcase
        case (fetch_type)
          TYPE_FLOAT32: col_numeric <= NUM_FLOAT32;
          TYPE_FLOAT64: col_numeric <= NUM_FLOAT64;
          TYPE_UUID:    col_numeric <= NUM_PLAIN;
          default:      col_numeric <= NUM_INTEGER;
        endcase
      end else if (col_valid) begin
        col_first  <= 1'b0;
        col_second <= 1'b1;
        col_upper  <= col_split && !col_upper;
        col_left   <= col_left - LB'(issue_chars);
        if (col_kind == OP_STRING) col_read <= col_read + 8'd2;
      end

      if (col_valid) begin
        key_pos   <= PB'(issue_end);
        row_first <= 1'b0;
      end

      read_buf  <= seq_take && take_short ? seq_ptr : seq_buf;
      read_tail <= issue_tail[2:0];
      read_even <= issue_even;
      read_odd  <= issue_odd;
      for (int k = 0; k < 8; k++)
        read_high[k] <= 4'(issue_tail - 4'(k)) >= 4'd8;

      // The first fetch of a row is made while it is taken
      if (seq_take && !take_short) begin
        seq_buf          <= seq_ptr;
        seq_bank         <= info_bank[seq_ptr];
        seq_count        <= take_count;
        fetch_key        <= '0;
        fetch_descending <= take_key.descending;
        fetch_nullable   <= take_key.nullable;
        fetch_nulls_last <= take_key.nulls_last;
        fetch_collation  <= take_key.collation;
        fetch_column     <= take_key.column;
        fetch_last       <= take_count == 4'd1;
        fetch_index      <= 4'd1;
        key_pos          <= '0;
        row_first        <= 1'b1;
      end
    end

  // ---------------------------------------------------------------------
  // Read stage: eight bytes from the operation's offset

  op_t         norm_op;
  logic [7:0]  norm_bytes [8];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) norm_op <= '0;
    else if (advance) norm_op <= read_op;

  // The eight bytes wanted are eight adjacent window bytes, so each byte
  // lane holds exactly one of them, in the even or the odd unit. Fold the
  // two units into one lane each, then rotate the lanes in three 2:1
  // stages; a 16:1 select per bit costs about twice as many LUT4s.
  logic [7:0]  read_lane [8];
  logic [7:0]  read_reversed [8];
  logic [7:0]  read_by_one [8];
  logic [7:0]  read_by_two [8];
  logic [7:0]  read_aligned [8];

  always_comb begin
    for (int k = 0; k < 8; k++)
      read_lane[k] = read_high[k] ? read_window[64 + 8*k +: 8] : read_window[8*k +: 8];
    for (int j = 0; j < 8; j++)
      read_reversed[j] = read_lane[(8 - j) % 8];
    for (int j = 0; j < 8; j++)
      read_by_one[j] = read_tail[0] ? read_reversed[(j + 7) % 8] : read_reversed[j];
    for (int j = 0; j < 8; j++)
      read_by_two[j] = read_tail[1] ? read_by_one[(j + 6) % 8] : read_by_one[j];
    for (int j = 0; j < 8; j++)
      read_aligned[j] = read_tail[2] ? read_by_two[(j + 4) % 8] : read_by_two[j];
  end

  always_ff @(posedge core_clk)
    if (advance)
      for (int j = 0; j < 8; j++)
        norm_bytes[j] <= read_aligned[j];

  // ---------------------------------------------------------------------
  // Normalize stage: big-endian value, order and float rules, and the
  // collation lookup of two string bytes

  logic [63:0] norm_value;
  logic [63:0] norm_ordered;
  logic [31:0] single;
  logic [63:0] double;

  always_comb begin
    norm_value = {norm_bytes[0], norm_bytes[1], norm_bytes[2], norm_bytes[3],
                  norm_bytes[4], norm_bytes[5], norm_bytes[6], norm_bytes[7]};

    // Fold every NaN to one value above infinity, and -0 to +0
    single = norm_value[63:32];
    if (single[30:23] == 8'hFF && single[22:0] != '0) begin
      single = 32'hFF80_0001;
    end else begin
      if (single == 32'h8000_0000) single = '0;
      single = single[31] ? ~single : {1'b1, single[30:0]};
    end

    double = norm_value;
    if (double[62:52] == 11'h7FF && double[51:0] != '0) begin
      double = 64'hFFF0_0000_0000_0001;
    end else begin
      if (double == 64'h8000_0000_0000_0000) double = '0;
      double = double[63] ? ~double : {1'b1, double[62:0]};
    end

    case (norm_op.numeric)
      NUM_INTEGER: norm_ordered = {~norm_value[63], norm_value[62:0]};
      NUM_FLOAT32: norm_ordered = {single, 32'd0};
      NUM_FLOAT64: norm_ordered = double;
      default:     norm_ordered = norm_value;
    endcase
    if (norm_op.descending) norm_ordered = ~norm_ordered;
  end

  logic [17:0] first_word, second_word;

  rp_key_coll u_coll (
    .clk          (core_clk),
    .enable       (advance),
    .col_we       (col_we),
    .col_addr     (col_addr),
    .col_word     (col_word),
    .collation    (norm_op.collation),
    .first_char   (norm_bytes[1]),
    .second_char  (norm_bytes[0]),
    .first_word   (first_word),
    .second_word  (second_word)
  );

  op_t         look_op;
  logic [63:0] look_value;
  logic [1:0][7:0] look_chars;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) look_op <= '0;
    else if (advance) look_op <= norm_op;

  // Keep the bytes looked up, for the address of a failed entry
  always_ff @(posedge core_clk)
    if (advance) begin
      look_value <= norm_ordered;
      look_chars <= {norm_bytes[1], norm_bytes[0]};
    end

  // ---------------------------------------------------------------------
  // Lookup stage: register the weights

  // The operation record is carried whole, so the fields that only earlier
  // stages use are left unread here
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         frag_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] frag_value;
  logic [31:0] frag_weights;
  logic [1:0][1:0] frag_parity;
  logic [1:0][7:0] frag_chars;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) frag_op <= '0;
    else if (advance) frag_op <= look_op;

  // Reverse a UUID's bytes here, clear of the normalize logic, because the
  // read stage gives every value last byte first
  always_ff @(posedge core_clk)
    if (advance) begin
      for (int j = 0; j < 8; j++)
        frag_value[63 - 8*j -: 8] <= look_op.forward ? look_value[8*j +: 8]
                                                     : look_value[63 - 8*j -: 8];
      frag_weights <= {first_word[15:0], second_word[15:0]};
      frag_parity  <= {first_word[17:16], second_word[17:16]};
      frag_chars   <= look_chars;
    end

  // ---------------------------------------------------------------------
  // Parity of the two entries, checked from registered copies beside the
  // fragment logic. Only a string operation's characters count, because
  // the ports also read for values, idle cycles and past an odd string's
  // end.
  logic       first_counted, second_counted;
  logic       first_bad, second_bad;
  logic       first_failed, second_failed;
  logic       entry_failed;

  assign first_counted  = frag_op.kind == OP_STRING && frag_op.chars != 2'd0;
  assign second_counted = frag_op.kind == OP_STRING && frag_op.chars == 2'd2;
  assign first_bad      = ^{frag_parity[1][1], frag_weights[31:24]}
                       || ^{frag_parity[1][0], frag_weights[23:16]};
  assign second_bad     = ^{frag_parity[0][1], frag_weights[15:8]}
                       || ^{frag_parity[0][0], frag_weights[7:0]};
  assign first_failed   = first_counted && first_bad;
  assign second_failed  = second_counted && second_bad;
  assign entry_failed   = first_failed || second_failed;

  // Report a failed operation once, as it leaves the stage, with the entry
  // of its first failed character
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) coll_error <= 1'b0;
    else coll_error <= advance && entry_failed;

  always_ff @(posedge core_clk)
    if (advance)
      coll_error_addr <= {frag_op.collation, first_failed ? frag_chars[1] : frag_chars[0]};

  // ---------------------------------------------------------------------
  // Fragment stage: marker, value or weights and terminator, as up to nine
  // key bytes

  logic [7:0]  mark_byte, fill_byte;
  logic [7:0]  body [8];
  logic [7:0]  fragment [9];
  logic [4:0]  frag_bytes;

  always_comb begin
    mark_byte = !frag_op.null_value ? 8'h01 : frag_op.nulls_last ? 8'hFF : 8'h00;
    fill_byte = frag_op.descending ? 8'hFF : 8'h00;
    for (int j = 0; j < 8; j++) begin
      if (frag_op.kind == OP_VALUE)
        body[j] = frag_value[63 - 8*j -: 8];
      else if (j < 4 && 3'(j) < {frag_op.chars, 1'b0})
        body[j] = frag_weights[31 - 8*j -: 8] ^ fill_byte;
      else
        body[j] = fill_byte;
    end
    fragment[0] = frag_op.marker ? mark_byte : body[0];
    for (int j = 1; j < 9; j++)
      fragment[j] = frag_op.marker ? body[j-1] : (j < 8 ? body[j % 8] : 8'h00);
    case (frag_op.kind)
      OP_VALUE:  frag_bytes = 5'(frag_op.marker) + (5'd1 << frag_op.width);
      OP_STRING: frag_bytes = 5'(frag_op.marker) + 5'({frag_op.chars, 1'b0})
                            + (frag_op.terminator ? 5'd2 : 5'd0);
      OP_MARKER: frag_bytes = 5'd1;
      OP_NONE:   frag_bytes = 5'd0;
    endcase
  end

  logic        place_valid;
  logic        place_first;
  logic        place_last;
  logic        place_error;
  logic        place_bank;
  logic [3:0]  place_pos;
  logic [KB-1:0] place_mask;
  logic [7:0]  place_bytes [9];
  logic [PB:0] frag_end;
  logic [KB-1:0] from_pos, before_end;

  // Mark the key bytes that the fragment covers
  assign frag_end   = (PB+1)'(frag_op.pos) + (PB+1)'(frag_bytes);
  assign from_pos   = {KB{1'b1}} << frag_op.pos;
  assign before_end = ~({KB{1'b1}} << frag_end);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) place_valid <= 1'b0;
    else if (advance) place_valid <= frag_op.valid;

  always_ff @(posedge core_clk)
    if (advance) begin
      place_first <= frag_op.first;
      place_last  <= frag_op.last;
      place_error <= frag_op.error || entry_failed;
      place_bank  <= frag_op.bank;
      place_pos   <= frag_op.pos[3:0];
      place_mask  <= from_pos & before_end;
      for (int j = 0; j < 9; j++)
        place_bytes[j] <= fragment[j];
    end

  // ---------------------------------------------------------------------
  // Place stage: rotate the fragment to its key position and write it

  logic [7:0] rotated [16];
  logic [7:0] key_bytes [KB];
  logic [7:0] key_next [KB];
  logic [3:0] place_lane [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      place_lane[i] = 4'(i) - place_pos;
      rotated[i]    = place_lane[i] <= 4'd8 ? place_bytes[place_lane[i]] : 8'h00;
    end
    for (int i = 0; i < KB; i++) begin
      if (place_mask[i])
        key_next[i] = rotated[i % 16];
      else
        key_next[i] = place_first ? 8'h00 : key_bytes[i];
    end
  end

  always_ff @(posedge core_clk)
    if (advance && place_valid)
      for (int i = 0; i < KB; i++)
        key_bytes[i] <= key_next[i];

  // Deliver the key with the row's last operation
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) out_valid <= 1'b0;
    else if (advance && place_valid && place_last) out_valid <= 1'b1;
    else if (key_ready) out_valid <= 1'b0;

  // Collect the errors of every operation of a row, so that a failed
  // entry in its first or a middle operation reaches the key
  logic row_failed;
  logic row_error;

  assign row_error = place_error || (row_failed && !place_first);

  always_ff @(posedge core_clk)
    if (advance && place_valid) row_failed <= row_error;

  // Drive the key from the assembly register itself, which holds while a
  // key waits, because the next row's first write needs advance
  always_ff @(posedge core_clk)
    if (advance && place_valid && place_last) begin
      key_bank  <= place_bank;
      key_error <= row_error;
    end

  always_comb
    for (int i = 0; i < KB; i++)
      key[8*(KB-1-i) +: 8] = key_bytes[i];

  assign key_valid = out_valid;

  // ---------------------------------------------------------------------
  // Buffer states

  logic release_buf;

  assign release_buf = advance && read_op.valid && read_op.last;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int b = 0; b < NB; b++)
        buf_state[b] <= EMPTY;
    end else begin
      for (int b = 0; b < NB; b++)
        case (buf_state[b])
          EMPTY:      if (row_done && wbuf == BB'(b)) buf_state[b] <= FULL;
                      else if (row_we && wbuf == BB'(b)) buf_state[b] <= FILLING;
          FILLING:    if (row_done && wbuf == BB'(b)) buf_state[b] <= FULL;
          FULL:       if (prep_launch && prep_ptr == BB'(b)) buf_state[b] <= PREPARED;
          PREPARED:   if (walk_take && walk_ptr == BB'(b)) buf_state[b] <= walk_skip ? WALKED : WALKING;
          WALKING:    if (walk_record && record_buf == BB'(b)) buf_state[b] <= WALKED;
          WALKED:     if (seq_take && seq_ptr == BB'(b)) buf_state[b] <= EXTRACTING;
          EXTRACTING: if (release_buf && read_buf == BB'(b)) buf_state[b] <= EMPTY;
          default:    buf_state[b] <= EMPTY;
        endcase
    end

endmodule
