// Core registers and loaders

module rp_core_regs (
  input  logic                             core_clk,
  input  logic                             core_hard_rst,
  input  logic                             core_rst,

  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic                             req_write,
  input  logic [23:0]                      req_addr,
  input  logic [31:0]                      req_wdata,
  output logic                             rsp_valid,
  output logic [31:0]                      rsp_data,

  output logic                             write_check,
  output logic                             write_bank,
  input  logic                             write_accept,
  output logic                             collation_check,
  input  logic                             collation_accept,
  output logic [1:0]                       commit,
  output logic [2:0]                       link_release,
  input  logic [2:0]                       link_valid,
  input  logic [1:0]                       bank_free,
  input  logic [1:0]                       bank_loading,
  input  logic [2:0][1:0]                  claim,
  output logic [1:0]                       bank_broken,

  output logic [1:0]                       hist_clear,
  output logic                             read_req,
  output logic                             read_bank,
  output logic [8:0]                       read_range,
  input  logic                             read_valid,
  input  logic [31:0]                      read_data,

  output logic [2:0]                       link_soft_rst,
  input  logic [2:0]                       link_up,
  input  logic [2:0]                       dispatching,
  input  logic [2:0]                       xoff,
  input  logic [2:0]                       loss_pending,
  input  logic [2:0]                       link_lost,
  input  logic [2:0]                       rows_dispatched,
  input  logic                             error_row,
  input  logic [rp_pkg::LANES-1:0]         ecc_corrected,
  input  logic [rp_pkg::LANES-1:0]         ecc_fatal,
  input  logic [rp_pkg::LANES-1:0][9:0]    ecc_fatal_addr,

  output rp_pkg::schema_t [1:0]            schema,
  output logic                             spl_we,
  output logic                             spl_bank,
  output logic [8:0]                       spl_node,
  output logic [rp_pkg::SPLITTER_BITS-1:0] spl_data,
  output logic [rp_pkg::LANES-1:0]         col_we,
  output logic [11:0]                      col_addr,
  output logic [17:0]                      col_word,

  input  logic                             load_dropped,

  output logic [6:0]                       inject_bit,
  output logic [2:0]                       ingest_inject_arm,
  input  logic [2:0]                       ingest_inject_done,
  output logic                             order_inject_arm,
  input  logic                             order_inject_done,
  output logic                             result_inject_arm,
  input  logic                             result_inject_done,
  output logic [1:0]                       hist_inject_arm,
  input  logic [1:0]                       hist_inject_done,

  output logic                             clear_counters,
  output logic [7:0]                       control_offset,
  input  logic [31:0]                      parity_word,
  input  logic                             parity_event,

  output logic [6:0]                       irq_event
);

  import rp_pkg::*;

  localparam int WORD_BITS       = $clog2(SPLITTER_WORDS);
  localparam int INDEX_BITS      = 12 - WORD_BITS;
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  // Control block offsets from 0x000100
  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_BANK_STATUS    = 8'h01;
  localparam logic [7:0] REG_LINK_STATUS    = 8'h02;
  localparam logic [7:0] REG_INJECT         = 8'h03;
  localparam logic [7:0] REG_PARITY_INJECT  = 8'h04;
  localparam logic [7:0] REG_ROWS           = 8'h10;
  localparam logic [7:0] REG_ERROR_ROWS     = 8'h13;
  localparam logic [7:0] REG_ECC_CORRECTED  = 8'h14;
  localparam logic [7:0] REG_ECC_FATAL      = 8'h15;
  localparam logic [7:0] REG_ECC_FATAL_ADDR = 8'h16;
  localparam logic [7:0] REG_LOSSES         = 8'h17;
  localparam logic [7:0] REG_REFUSED        = 8'h1A;

  // Block RAM codes of PARITY_INJECT
  localparam logic [4:0] RAM_COLLATION_ALL = 5'd1;
  localparam logic [4:0] RAM_ORDER         = 5'd2;
  localparam logic [4:0] RAM_RESULT        = 5'd3;
  localparam logic [4:0] RAM_HISTOGRAM     = 5'd4;
  localparam logic [4:0] RAM_INGEST        = 5'd8;
  localparam logic [4:0] RAM_COLLATION     = 5'd16;

  // Map sorted index i to its node, 2**(8-z) + (j >> (z+1)) for rank
  // j = i + 1 with z trailing zeros
  function automatic logic [8:0] splitter_node(input logic [8:0] index);
    logic [9:0] rank;
    logic [8:0] node;
    rank = {1'b0, index} + 10'd1;
    node = '0;
    for (int z = 8; z >= 0; z--)
      if (rank[z] && (rank & ((10'd1 << z) - 10'd1)) == '0)
        node = 9'((10'd1 << (8 - z)) + (rank >> (z + 1)));
    return node;
  endfunction

  // Request stages and check kinds
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXEC,
    STATE_ENCODE,
    STATE_CHECK,
    STATE_WRITE,
    STATE_SPREAD,
    STATE_HISTOGRAM,
    STATE_READ
  } state_e;

  typedef enum logic [1:0] {
    CHECK_SCHEMA,
    CHECK_SPLITTER,
    CHECK_COLLATION
  } check_e;

  state_e      state;
  check_e      check_kind;
  logic        check_bank;
  logic        op_write;
  logic [23:0] op_addr;
  logic [31:0] op_wdata;

  assign req_ready = state == STATE_IDLE;

  // Decode the address
  logic                  in_control, in_schema, in_splitter, in_collation, in_histogram;
  logic [7:0]            control_reg;
  logic [4:0]            schema_field;
  logic                  schema_mapped;
  logic [INDEX_BITS-1:0] splitter_index;
  logic [WORD_BITS-1:0]  splitter_word;
  logic                  splitter_mapped;

  assign in_control   = op_addr[23:8]  == 16'h0001;
  assign in_schema    = op_addr[23:6]  == 18'h00008;
  assign in_splitter  = op_addr[23:13] == 11'h008;
  assign in_collation = op_addr[23:12] == 12'h020;
  assign in_histogram = op_addr[23:10] == 14'h00C0;

  assign control_reg     = op_addr[7:0];
  assign schema_field    = op_addr[4:0];
  assign schema_mapped   = schema_field <= 5'd2 ||
                           (schema_field >= 5'd8 && schema_field < 5'(8 + KEY_COLS));
  assign splitter_index  = op_addr[11:WORD_BITS];
  assign splitter_word   = op_addr[WORD_BITS-1:0];
  assign splitter_mapped = splitter_index < INDEX_BITS'(SPLITTERS);

  // Check writes against the bank controller
  logic accepted;
  logic accepted_q;
  logic write_now;

  assign write_check     = state == STATE_CHECK && check_kind != CHECK_COLLATION;
  assign write_bank      = check_bank;
  assign collation_check = state == STATE_CHECK && check_kind == CHECK_COLLATION;
  assign accepted        = state == STATE_CHECK &&
                           (check_kind == CHECK_COLLATION ? collation_accept : write_accept);

  // Write a cycle after the check, so that the bank controller's answer
  // ends at a flop instead of fanning out to the schema and loader
  assign write_now       = state == STATE_WRITE && accepted_q;

  // Registers kept through a core reset
  // They take the hard reset synchronously, so that it shares the
  // flip-flops' reset input with the counter clear instead of a LUT per
  // bit. The core clock runs while the hard reset is held.
  logic [2:0][31:0] rows_count, loss_count;
  logic [31:0]      error_count, corrected_count, fatal_count, refused_count;
  logic [9:0]       fatal_addr;
  logic             refused;
  logic [17:0]      inject;
  logic [4:0]       parity_code;
  logic [LANES-1:0] col_armed;
  logic [1:0]       broken;

  // Schema registers, each key column as {collation, nulls last, nullable,
  // descending, column} to match key_desc_t
  logic schema_we;

  assign schema_we = write_now && check_kind == CHECK_SCHEMA;

  for (genvar b = 0; b < 2; b++) begin : g_schema
    logic [KEY_COLS-1:0][10:0] keys;
    logic [3:0]                key_count;
    logic [1:0][31:0]          types;
    logic [4:0]                column_count;

    always_ff @(posedge core_clk) begin
      if (core_hard_rst) begin
        keys         <= '0;
        key_count    <= '0;
        types        <= '0;
        column_count <= '0;
      end else if (schema_we && check_bank == b[0]) begin
        if (schema_field == 5'd0) begin
          column_count <= op_wdata[4:0];
          key_count    <= op_wdata[11:8];
        end
        if (schema_field == 5'd1) types[0] <= op_wdata;
        if (schema_field == 5'd2) types[1] <= op_wdata;
        for (int k = 0; k < KEY_COLS; k++)
          if (schema_field == 5'(8 + k)) keys[k] <= {op_wdata[11:8], op_wdata[6:0]};
      end
    end
  end

  assign schema[0] = {g_schema[0].keys, g_schema[0].key_count, g_schema[0].types,
                      g_schema[0].column_count};
  assign schema[1] = {g_schema[1].keys, g_schema[1].key_count, g_schema[1].types,
                      g_schema[1].column_count};

  // Read back the schema
  logic [31:0] schema_word;

  logic [KEY_COLS-1:0][10:0] bank_keys;
  logic [63:0]               bank_types;
  logic [10:0]               key_word;
  logic [2:0]                key_index;

  assign bank_keys  = op_addr[5] ? g_schema[1].keys  : g_schema[0].keys;
  assign bank_types = op_addr[5] ? g_schema[1].types : g_schema[0].types;
  assign key_index  = schema_field[2:0];
  assign key_word   = bank_keys[key_index];

  always_comb begin
    case (schema_field)
      5'd0:    schema_word = op_addr[5] ?
                 {20'd0, g_schema[1].key_count, 3'd0, g_schema[1].column_count} :
                 {20'd0, g_schema[0].key_count, 3'd0, g_schema[0].column_count};
      5'd1:    schema_word = bank_types[31:0];
      5'd2:    schema_word = bank_types[63:32];
      default: schema_word = schema_mapped ? {20'd0, key_word[10:7], 1'b0, key_word[6:0]} : '0;
    endcase
  end

  // Read back the control block
  // The parity registers answer from u_parity, which returns zero for every
  // other offset. Its word is registered there, because u_parity sits in the
  // register port's rectangle, so a control read takes one more cycle.
  logic [31:0] control_word;

  assign control_offset = control_reg;

  always_comb begin
    case (control_reg)
      REG_BANK_STATUS:         control_word = {13'd0, broken, refused, 3'd0, link_valid, claim,
                                               bank_loading, bank_free};
      REG_LINK_STATUS:         control_word = {20'd0, loss_pending, xoff, dispatching, link_up};
      REG_INJECT:              control_word = {14'd0, inject};
      REG_PARITY_INJECT:       control_word = {19'd0, parity_code, 1'b0, inject_bit};
      REG_ROWS:                control_word = rows_count[0];
      REG_ROWS + 8'd1:         control_word = rows_count[1];
      REG_ROWS + 8'd2:         control_word = rows_count[2];
      REG_ERROR_ROWS:          control_word = error_count;
      REG_ECC_CORRECTED:       control_word = corrected_count;
      REG_ECC_FATAL:           control_word = fatal_count;
      REG_ECC_FATAL_ADDR:      control_word = {22'd0, fatal_addr};
      REG_LOSSES:              control_word = loss_count[0];
      REG_LOSSES + 8'd1:       control_word = loss_count[1];
      REG_LOSSES + 8'd2:       control_word = loss_count[2];
      REG_REFUSED:             control_word = refused_count;
      default:                 control_word = '0;
    endcase
  end

  // Assemble and encode splitters
  logic splitter_we;

  assign splitter_we = state == STATE_EXEC && op_write && in_splitter && splitter_mapped;

  rp_loader_splitter u_splitter (
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .word_we       (splitter_we),
    .word_index    (splitter_word),
    .word_data     (op_wdata),
    .encode        (state == STATE_ENCODE),
    .inject        (inject),
    .encoded       (spl_data)
  );

  // Count the refusals of this cycle
  // A commit of a bank whose load is broken is refused like a histogram clear
  // of a bank in use, once for each bank named.
  logic [2:0] refuse;
  logic       control_write;
  logic [1:0] clear_refused;
  logic [1:0] commit_refused;

  assign control_write  = state == STATE_EXEC && op_write && in_control &&
                          control_reg == REG_CONTROL;
  assign clear_refused  = control_write ? op_wdata[6:5] & ~bank_free : 2'b00;
  assign commit_refused = control_write ? op_wdata[1:0] & broken : 2'b00;

  always_comb begin
    refuse = '0;
    if (control_write)
      refuse = 3'($countones({clear_refused, commit_refused}));
    else if (state == STATE_EXEC && op_write && in_collation && op_wdata[15:0] == '0)
      refuse = 3'd1;
    else if (state == STATE_WRITE && !accepted_q)
      refuse = 3'd1;
  end

  // Form the stored collation word
  // A lane injection is written in two cycles, the flipped word to the armed
  // lane first, because the armed lanes are cleared in that cycle.
  logic [17:0] clean_word;
  logic [17:0] flip_mask;

  assign clean_word = {^op_wdata[15:8], ^op_wdata[7:0], op_wdata[15:0]};
  assign flip_mask  = 18'd1 << inject_bit[4:0];

  // Sequence the requests
  // The core reset clears the sequencer on a core clock edge, because it
  // writes the splitter and collation RAMs, the schemas and the registers
  // kept through that reset, and an asynchronous clear between two edges
  // could tear a write.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state         <= STATE_IDLE;
      check_kind    <= CHECK_SCHEMA;
      check_bank    <= 1'b0;
      op_write      <= 1'b0;
      accepted_q    <= 1'b0;
      op_addr       <= '0;
      op_wdata      <= '0;
      rsp_valid     <= 1'b0;
      rsp_data      <= '0;
      read_req      <= 1'b0;
      read_bank     <= 1'b0;
      read_range    <= '0;
      spl_we        <= 1'b0;
      spl_bank      <= 1'b0;
      spl_node      <= '0;
      col_we        <= '0;
      col_addr      <= '0;
      col_word      <= '0;
      commit        <= '0;
      link_release  <= '0;
      hist_clear    <= '0;
      link_soft_rst <= '0;
    end else begin
      rsp_valid     <= 1'b0;
      read_req      <= 1'b0;
      spl_we        <= 1'b0;
      col_we        <= '0;
      commit        <= '0;
      link_release  <= '0;
      hist_clear    <= '0;
      link_soft_rst <= '0;

      case (state)
        STATE_IDLE:
          if (req_valid) begin
            op_write <= req_write;
            op_addr  <= req_addr;
            op_wdata <= req_wdata;
            state    <= STATE_EXEC;
          end

        STATE_EXEC: begin
          state <= STATE_IDLE;
          if (!op_write) begin
            if (in_histogram) begin
              read_req   <= 1'b1;
              read_bank  <= op_addr[9];
              read_range <= op_addr[8:0];
              state      <= STATE_HISTOGRAM;
            end else if (in_control) begin
              state <= STATE_READ;
            end else begin
              rsp_valid <= 1'b1;
              rsp_data  <= in_schema ? schema_word : '0;
            end
          end else if (control_write) begin
            commit        <= op_wdata[1:0] & ~broken;
            link_release  <= op_wdata[4:2];
            hist_clear    <= op_wdata[6:5] & bank_free;
            link_soft_rst <= op_wdata[10:8];
          end else if (in_schema && schema_mapped) begin
            check_kind <= CHECK_SCHEMA;
            check_bank <= op_addr[5];
            state      <= STATE_CHECK;
          end else if (in_splitter && splitter_mapped && splitter_word ==
                       WORD_BITS'(SPLITTER_WORDS - 1)) begin
            check_kind <= CHECK_SPLITTER;
            check_bank <= op_addr[12];
            spl_bank   <= op_addr[12];
            spl_node   <= splitter_node(9'(splitter_index));
            state      <= STATE_ENCODE;
          end else if (in_collation && op_wdata[15:0] != '0) begin
            check_kind <= CHECK_COLLATION;
            state      <= STATE_CHECK;
          end
        end

        STATE_ENCODE:
          state <= STATE_CHECK;

        STATE_CHECK: begin
          accepted_q <= accepted;
          state      <= STATE_WRITE;
        end

        STATE_WRITE: begin
          state <= STATE_IDLE;
          if (write_now && check_kind == CHECK_SPLITTER) spl_we <= 1'b1;
          if (write_now && check_kind == CHECK_COLLATION) begin
            col_addr <= op_addr[11:0];
            if (col_armed == '0) begin
              col_we   <= '1;
              col_word <= clean_word;
            end else begin
              col_we   <= col_armed;
              col_word <= clean_word ^ flip_mask;
              if (~col_armed != '0) state <= STATE_SPREAD;
            end
          end
        end

        // Answer a control read once u_parity has registered its word
        STATE_READ: begin
          rsp_valid <= 1'b1;
          rsp_data  <= control_word | parity_word;
          state     <= STATE_IDLE;
        end

        // Write the clean word to the lanes that the injection left out
        STATE_SPREAD: begin
          col_we   <= ~col_we;
          col_word <= clean_word;
          state    <= STATE_IDLE;
        end

        default:
          if (read_valid) begin
            rsp_valid <= 1'b1;
            rsp_data  <= read_data;
            state     <= STATE_IDLE;
          end
      endcase
    end
  end

  // Hold the injection until a splitter is stored
  always_ff @(posedge core_clk) begin
    if (core_hard_rst)
      inject <= '0;
    else if (state == STATE_EXEC && op_write && in_control && control_reg == REG_INJECT)
      inject <= op_wdata[17:0];
    else if (write_now && check_kind == CHECK_SPLITTER)
      inject <= '0;
  end

  // Hold the parity injection until its RAM takes it
  // A write that names no RAM of this image, or a bit beyond the RAM's word,
  // is stored as zero, so that no injection is left waiting that never applies.
  logic             parity_inject_write;
  logic [4:0]       write_code;
  logic [6:0]       write_bit;
  logic             write_named;
  logic             collation_applied;
  logic             parity_applied;

  assign parity_inject_write = state == STATE_EXEC && op_write && in_control &&
                               control_reg == REG_PARITY_INJECT;
  assign write_code          = op_wdata[12:8];
  assign write_bit           = op_wdata[6:0];

  always_comb begin
    if (write_code == RAM_COLLATION_ALL ||
        (write_code >= RAM_COLLATION && write_code < RAM_COLLATION + 5'(LANES)))
      write_named = write_bit < 7'd18;
    else if (write_code == RAM_ORDER)
      write_named = write_bit < 7'd25;
    else if (write_code == RAM_RESULT)
      write_named = write_bit < 7'd35;
    else if (write_code == RAM_HISTOGRAM || write_code == RAM_HISTOGRAM + 5'd1)
      write_named = write_bit < 7'd33;
    else if (write_code >= RAM_INGEST && write_code < RAM_INGEST + 5'd3)
      write_named = write_bit < 7'd69;
    else
      write_named = 1'b0;
  end

  assign collation_applied = write_now && check_kind == CHECK_COLLATION && col_armed != '0;
  assign parity_applied    = collation_applied ||
                             (ingest_inject_done & ingest_inject_arm) != '0 ||
                             (order_inject_done && order_inject_arm) ||
                             (result_inject_done && result_inject_arm) ||
                             (hist_inject_done & hist_inject_arm) != '0;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      parity_code       <= '0;
      inject_bit        <= '0;
      col_armed         <= '0;
      ingest_inject_arm <= '0;
      order_inject_arm  <= 1'b0;
      result_inject_arm <= 1'b0;
      hist_inject_arm   <= '0;
    end else if (parity_inject_write) begin
      parity_code <= write_named ? write_code : '0;
      inject_bit  <= write_named ? write_bit  : '0;
      for (int lane = 0; lane < LANES; lane++)
        col_armed[lane] <= write_named && (write_code == RAM_COLLATION_ALL ||
                                           write_code == RAM_COLLATION + 5'(lane));
      for (int l = 0; l < 3; l++)
        ingest_inject_arm[l] <= write_named && write_code == RAM_INGEST + 5'(l);
      order_inject_arm  <= write_named && write_code == RAM_ORDER;
      result_inject_arm <= write_named && write_code == RAM_RESULT;
      for (int b = 0; b < 2; b++)
        hist_inject_arm[b] <= write_named && write_code == RAM_HISTOGRAM + 5'(b);
    end else if (parity_applied) begin
      parity_code       <= '0;
      inject_bit        <= '0;
      col_armed         <= '0;
      ingest_inject_arm <= '0;
      order_inject_arm  <= 1'b0;
      result_inject_arm <= 1'b0;
      hist_inject_arm   <= '0;
    end
  end

  // Register the counted events
  logic [2:0]                      rows_q, lost_q;
  logic                            error_q;
  logic [LANES-1:0]                corrected_q, fatal_q;
  logic [LANES-1:0][9:0]           fatal_addr_q;
  logic [LANE_COUNT_BITS-1:0]      corrected_sum, fatal_sum;
  logic                            fatal_seen;
  logic [9:0]                      fatal_pick;
  logic [2:0]                      refuse_q;

  // The first stage takes events from units that a core reset clears, and
  // drops the losses that the reset itself causes. Every stage clears on a
  // core clock edge, because it steers the counters and IRQ_STATUS, which
  // are kept through that reset. A result's error flag comes from the result
  // buffer write, and only the hard reset clears it on its way.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rows_q       <= '0;
      lost_q       <= '0;
      corrected_q  <= '0;
      fatal_q      <= '0;
      fatal_addr_q <= '0;
    end else begin
      rows_q       <= rows_dispatched;
      lost_q       <= link_lost;
      corrected_q  <= ecc_corrected;
      fatal_q      <= ecc_fatal;
      fatal_addr_q <= ecc_fatal_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      error_q        <= 1'b0;
      corrected_sum  <= '0;
      fatal_sum      <= '0;
      fatal_seen     <= 1'b0;
      fatal_pick     <= '0;
      refuse_q       <= '0;
      clear_counters <= 1'b0;
    end else begin
      error_q        <= error_row;
      corrected_sum  <= LANE_COUNT_BITS'($countones(corrected_q));
      fatal_sum      <= LANE_COUNT_BITS'($countones(fatal_q));
      fatal_seen     <= |fatal_q;
      refuse_q       <= refuse;
      clear_counters <= control_write && op_wdata[7];

      // Keep the address of the lowest lane when several report at once
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (fatal_q[lane]) fatal_pick <= fatal_addr_q[lane];
    end
  end

  // Count
  always_ff @(posedge core_clk) begin
    if (core_hard_rst || clear_counters) begin
      rows_count      <= '0;
      loss_count      <= '0;
      error_count     <= '0;
      corrected_count <= '0;
      fatal_count     <= '0;
      refused_count   <= '0;
      fatal_addr      <= '0;
      refused         <= 1'b0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        rows_count[l] <= rows_count[l] + 32'(rows_q[l]);
        loss_count[l] <= loss_count[l] + 32'(lost_q[l]);
      end
      error_count     <= error_count + 32'(error_q);
      corrected_count <= corrected_count + 32'(corrected_sum);
      fatal_count     <= fatal_count + 32'(fatal_sum);
      refused_count   <= refused_count + 32'(refuse_q);
      if (fatal_seen)      fatal_addr <= fatal_pick;
      if (refuse_q != '0)  refused    <= 1'b1;
    end
  end

  // Mark broken loads
  // The bank controller drops its loading flags at once when a core reset
  // asserts, so a copy that only that reset's synchronized view clears tells
  // which banks were open when it began.
  logic       reset_seen;
  logic [1:0] open_copy;

  rp_cdc_bits u_reset_seen (
    .clk (core_clk),
    .rst (core_hard_rst),
    .d   (core_rst),
    .q   (reset_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) begin
      open_copy <= '0;
      broken    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reset_seen || commit[b]) open_copy[b] <= 1'b0;
        else if (bank_loading[b])    open_copy[b] <= 1'b1;

        if (open_copy[b] && (reset_seen || load_dropped))
          broken[b] <= 1'b1;
        else if (schema_we && check_bank == b[0] && schema_field == 5'd0)
          broken[b] <= 1'b0;
      end
    end
  end

  // Raise interrupt events, bit 5 left to the register domain
  // The hard reset alone clears them, so that a parity event survives the
  // reset it causes. Each takes the same events as its counter, so the
  // losses of a core reset raise neither. Bit 6 comes registered from
  // u_parity.
  logic [5:0] irq_low;

  always_ff @(posedge core_clk) begin
    if (core_hard_rst) irq_low <= '0;
    else               irq_low <= {1'b0, |fatal_q, |refuse, lost_q};
  end

  assign irq_event = {parity_event, irq_low};
  assign bank_broken = broken;

endmodule
