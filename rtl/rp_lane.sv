// Key lane

module rp_lane #(parameter int LANE = 0) (
  input  logic                      core_clk,
  input  logic                      core_rst,
  output logic                      row_ready,
  input  logic                      row_we,
  input  logic [4:0]                row_waddr,
  input  logic [63:0]               row_wdata,
  input  logic                      row_done,
  input  rp_pkg::row_info_t         row_info,
  input  rp_pkg::schema_t [1:0]     schema,
  input  logic                      col_we,
  input  logic [11:0]               col_addr,
  input  logic [17:0]               col_word,
  output logic                      coll_error,
  output logic [11:0]               coll_error_addr,
  input  logic                      spl_we,
  input  logic                      spl_bank,
  input  logic [8:0]                spl_node,
  input  logic [rp_pkg::SPLITTER_BITS-1:0] spl_data,
  output logic                      res_valid,
  input  logic                      res_pop,
  output logic [8:0]                res_range,
  output logic                      res_error,
  output logic                      ecc_corrected,
  output logic                      ecc_fatal,
  output logic [9:0]                ecc_fatal_addr
);

  localparam int KEY_BITS = rp_pkg::KEY_BITS;

  // Key assembly
  logic                buffer_free;
  logic                key_valid;
  logic                key_ready;
  logic [KEY_BITS-1:0] key;
  logic                key_bank;
  logic                key_error;

  // Register the free buffer for the dispatcher's grant. The delayed fall
  // is safe because only the dispatcher fills a buffer, its first write
  // lands two cycles after the start, and the rotation does not return to
  // this lane within the next four starts.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) row_ready <= 1'b0;
    else          row_ready <= buffer_free;

  rp_key_asm #(.LANE(LANE)) u_key_asm (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .row_ready       (buffer_free),
    .row_we          (row_we),
    .row_waddr       (row_waddr),
    .row_wdata       (row_wdata),
    .row_done        (row_done),
    .row_info        (row_info),
    .schema          (schema),
    .col_we          (col_we),
    .col_addr        (col_addr),
    .col_word        (col_word),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key             (key),
    .key_bank        (key_bank),
    .key_error       (key_error),
    .coll_error      (coll_error),
    .coll_error_addr (coll_error_addr)
  );

  // Key queue of two registers in series, so no entry needs a read multiplexer
  logic                in_valid, out_valid;
  logic [KEY_BITS+1:0] in_entry, out_entry;
  logic                out_ready;
  logic                advance;

  assign advance   = in_valid && (!out_valid || out_ready);
  assign key_ready = !in_valid || advance;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      in_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (key_ready) in_valid <= key_valid;
      if (advance) out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end

  always_ff @(posedge core_clk) begin
    if (key_ready) in_entry  <= {key_error, key_bank, key};
    if (advance)   out_entry <= in_entry;
  end

  // Search
  rp_search u_search (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .key_valid      (out_valid),
    .key_ready      (out_ready),
    .key            (out_entry[KEY_BITS-1:0]),
    .key_bank       (out_entry[KEY_BITS]),
    .key_error      (out_entry[KEY_BITS+1]),
    .spl_we         (spl_we),
    .spl_bank       (spl_bank),
    .spl_node       (spl_node),
    .spl_data       (spl_data),
    .res_valid      (res_valid),
    .res_pop        (res_pop),
    .res_range      (res_range),
    .res_error      (res_error),
    .ecc_corrected  (ecc_corrected),
    .ecc_fatal      (ecc_fatal),
    .ecc_fatal_addr (ecc_fatal_addr)
  );

endmodule
