// Key assembler testbench

`timescale 1ns / 1ps

module tb_key_asm;

  import rp_pkg::*;

  localparam int DEPTH = 1 << 14;
  localparam int WATCHDOG = 20000;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 row_ready;
  logic                 row_we = 1'b0;
  logic [4:0]           row_waddr = '0;
  logic [63:0]          row_wdata = '0;
  logic                 row_done = 1'b0;
  row_info_t            row_info = '0;
  schema_t [1:0]        schema = '0;
  logic                 col_we = 1'b0;
  logic [11:0]          col_addr = '0;
  logic [17:0]          col_word = '0;
  logic                 key_valid;
  logic                 key_ready = 1'b1;
  logic [KEY_BITS-1:0]  key;
  logic                 key_bank;
  logic                 key_error;
  logic                 coll_error;
  logic [11:0]          coll_error_addr;

  always #5 clk = !clk;

  rp_key_asm u_dut (
    .core_clk        (clk),
    .core_rst        (rst),
    .row_ready       (row_ready),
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

  // Stored collation word as the loader forms it
  function automatic logic [17:0] collation_word(input logic [15:0] weight);
    return {^weight[15:8], ^weight[7:0], weight};
  endfunction

  // Expected results in row order
  logic [KEY_BITS-1:0] expect_key [DEPTH];
  logic                expect_error [DEPTH];
  logic                expect_bank [DEPTH];
  int                  expected = 0;
  int                  seen = 0;
  int                  passed = 0;
  int                  failed = 0;
  longint              cycle = 0;
  longint              out_cycle [DEPTH];
  int                  stall_rate = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("tb: FAIL %0s at cycle %0d", message, cycle);
    failed++;
  endfunction

  // Row check timing of the one instance
`define ROW_CHECK_ASM(lane) u_dut
`define ROW_CHECK_LANES 1
`include "tb/top/tb_row_check.svh"

  // Check every key taken
  logic [KEY_BITS-1:0] held_key;
  logic                held_valid = 1'b0;
  int                  slot;

  always @(posedge clk) begin
    if (!rst && key_valid && key_ready) begin
      slot = seen % DEPTH;
      if (seen >= expected) begin
        $display("tb: FAIL unexpected key %h", key);
        failed++;
      end else if (key_error !== expect_error[slot] || key_bank !== expect_bank[slot]
                   || (!expect_error[slot] && key !== expect_key[slot])) begin
        $display("tb: FAIL row %0d: error %b bank %b key %h, expected error %b bank %b key %h",
                 seen, key_error, key_bank, key, expect_error[slot], expect_bank[slot],
                 expect_key[slot]);
        failed++;
      end else begin
        passed++;
      end
      out_cycle[slot] = cycle;
      seen++;
    end
    if (!rst && held_valid && key !== held_key) begin
      $display("tb: FAIL key changed while held");
      failed++;
    end
    held_valid <= !rst && key_valid && !key_ready;
    held_key   <= key;
  end

  // Record every collation parity event, to be compared at the next Q
  // record
  localparam int EVENTS = 4096;
  logic [11:0] event_addr [EVENTS];
  int          events = 0;

  always @(posedge clk)
    if (!rst && coll_error) begin
      if (events < EVENTS) event_addr[events] = coll_error_addr;
      events++;
    end

  // Drive key_ready between clock edges
  always @(negedge clk)
    key_ready <= stall_rate == 0 || $urandom % 100 >= stall_rate;

  // Check that nothing is offered while in reset, from the cycle after it
  // is asserted
  logic rst_held = 1'b0;

  always @(negedge clk) rst_held <= rst;

  always @(negedge clk)
    if (rst && rst_held && (row_ready || key_valid)) begin
      $display("tb: FAIL row_ready %b or key_valid %b high in reset at cycle %0d", row_ready, key_valid, cycle);
      failed++;
    end

  // Wait until every expected key has been taken
  task automatic drain();
    int idle;
    idle = 0;
    while (seen < expected && idle < WATCHDOG) begin
      @(negedge clk);
      idle++;
    end
    if (seen < expected) begin
      $display("tb: FAIL timeout with %0d keys outstanding", expected - seen);
      failed += expected - seen;
      $display("tb: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  // Vector reader
  integer      fd;
  integer      status;
  reg [8*24:1] token;
  reg [8*40:1] group_name;
  int          write_gap = 0;
  int          late_done = 0;
  logic        refill = 1'b0;
  int          group_first = 0;
  logic [63:0] units [32];

  // Registered row_ready, as the lane gives it to the dispatcher
  logic   ready_seen = 1'b0;
  longint last_grant = -1000;

  always @(posedge clk) ready_seen <= !rst && row_ready;

  // Every record leaves the reader at a falling edge, so a row can follow
  // the previous one in the next cycle
  task automatic send_row(input logic bank, input logic error, input int count);
    int wait_cycles;
    wait_cycles = 0;
    while (refill ? !(ready_seen && cycle >= last_grant + 4) : !row_ready) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > WATCHDOG) begin
        $display("tb: FAIL row_ready stuck low");
        failed++;
        $display("tb: %0d passed, %0d failed", passed, failed);
        $finish;
      end
    end

    // Write as the dispatcher does. Its grant needs the registered
    // row_ready, and its first write lands two cycles later. The rotation
    // returns to a lane after four starts at the soonest (A has four lanes,
    // B eight), which keeps a one-unit row from taking a stale row_ready.
    if (refill) begin
      last_grant = cycle;
      repeat (2) @(negedge clk);
      if (!row_ready) begin
        $display("tb: FAIL row_ready low at the first write after a grant, cycle %0d", cycle);
        failed++;
      end
    end
    for (int u = 0; u < count; u++) begin
      while (u > 0 && write_gap > 0 && $urandom % 100 < write_gap) @(negedge clk);
      row_we    <= 1'b1;
      row_waddr <= 5'(u);
      row_wdata <= units[u];
      if (u == count - 1 && !(late_done > 0 && $urandom % 100 < late_done)) begin
        row_done      <= 1'b1;
        row_info.bank <= bank;
        row_info.error <= error;
      end
      @(negedge clk);
      row_we <= 1'b0;
      if (row_done) begin
        row_done <= 1'b0;
      end else if (u == count - 1) begin
        repeat ($urandom % 3) @(negedge clk);
        row_done       <= 1'b1;
        row_info.bank  <= bank;
        row_info.error <= error;
        @(negedge clk);
        row_done <= 1'b0;
      end
    end
  endtask

  // Print a range of figures
  function automatic string span_text(input int low, input int high);
    string text;
    if (low == high) text = $sformatf("%0d", low);
    else text = $sformatf("%0d-%0d", low, high);
    return text;
  endfunction

  // Report the sustained rate of a group of rows written back to back, from
  // the fifth key of the group on, and check it against the lane budget and
  // the predicted bound. Figures in hundredths of a cycle.
  task automatic end_group(input int budget, input int bound, input int tolerance,
                           input int u_low, input int u_high, input int s_low, input int s_high,
                           input int o_low, input int o_high);
    int     rows;
    int     first;
    int     span;
    real    per_row;
    real    error_pct;
    string  figures;
    string  verdict;
    logic   bad;
    drain();
    rows  = expected - group_first;
    first = group_first + 4;
    if (rows < 16) begin
      $display("tb: FAIL group %0s has only %0d rows", group_name, rows);
      failed++;
      return;
    end

    // Rows rotate over two or three buffers, so measure whole turns of both
    span    = (expected - 1 - first) / 6 * 6;
    per_row = real'(out_cycle[(first + span) % DEPTH] - out_cycle[first % DEPTH]) / real'(span);
    figures = $sformatf("u %0s, s %0s, o %0s, bound %0.2f", span_text(u_low, u_high),
                        span_text(s_low, s_high), span_text(o_low, o_high), real'(bound) / 100.0);
    if (!refill) figures = {figures, " with unit writes"};
    verdict = "";
    bad     = 1'b0;

    if (budget > 0) begin
      verdict = {verdict, $sformatf(", budget %0.2f", real'(budget) / 100.0)};
      if (per_row * 100.0 > real'(budget)) begin
        verdict = {verdict, " exceeded"};
        bad = 1'b1;
      end
    end

    // Both ways: a rate better than the bound means the bound is wrong too
    if (tolerance > 0) begin
      error_pct = (per_row * 100.0 - real'(bound)) / real'(bound) * 100.0;
      verdict = {verdict, $sformatf(", %0.1f%% from the bound, tolerance %0d%%", error_pct,
                                     tolerance)};
      if (error_pct > real'(tolerance) || error_pct < -real'(tolerance)) begin
        verdict = {verdict, " exceeded"};
        bad = 1'b1;
      end
    end

    if (bad) begin
      $display("tb: FAIL group %0s: %0.2f cycles per row over %0d rows (%0s)%0s", group_name,
               per_row, rows, figures, verdict);
      failed++;
    end else begin
      $display("tb: group %0s: %0.2f cycles per row over %0d rows (%0s)%0s", group_name, per_row,
               rows, figures, verdict);
      if (budget > 0 || tolerance > 0) passed++;
    end
  endtask

  initial begin
    string path;
    int    bank, columns, keys, info_error, count, gap, stall, late, dispatch, entry, weight;
    int    error_flag, budget, bound, tolerance, u_low, u_high, s_low, s_high, o_low, o_high;
    logic [63:0] unit;
    logic [KEY_BITS-1:0] value;
    logic [10:0] desc;
    logic [3:0]  column_type;
    schema_t     next_schema;
    logic [15:0][3:0] types_in;
    key_desc_t [KEY_COLS-1:0] keys_in;
    int          records;
    int          flip, wanted_events;
    logic [11:0] wanted_addr [EVENTS];
    logic        mismatch;
    string       seen_text, wanted_text;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("tb: FAIL no +vectors=<file>");
      $display("tb: 0 passed, 1 failed");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb: FAIL cannot open %0s", path);
      $display("tb: 0 passed, 1 failed");
      $finish;
    end
    $display("tb: variant with %0d-byte keys, vectors %0s", KEY_BYTES, path);

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    records = 0;

    forever begin
      status = $fscanf(fd, "%s", token);
      if (status != 1) begin
        $display("tb: FAIL vector file ends without E");
        failed++;
        break;
      end
      records++;
      if (token == "E") begin
        break;
      end else if (token == "S") begin
        // Change a schema only when no row is in the lane
        status = $fscanf(fd, "%h %h %h", bank, columns, keys);
        next_schema = '0;
        next_schema.column_count = 5'(columns);
        next_schema.key_count    = 4'(keys);
        for (int c = 0; c < 16; c++) begin
          status = $fscanf(fd, "%h", column_type);
          types_in[c] = column_type;
        end
        for (int k = 0; k < KEY_COLS; k++) begin
          status = $fscanf(fd, "%h", desc);
          keys_in[k] = desc;
        end
        next_schema.column_type = types_in;
        next_schema.key         = keys_in;
        drain();
        if (bank == 0) schema[0] = next_schema;
        else schema[1] = next_schema;
      end else if (token == "C") begin
        status = $fscanf(fd, "%h %h", entry, weight);
        drain();
        @(negedge clk);
        col_we   <= 1'b1;
        col_addr <= 12'(entry);
        col_word <= collation_word(16'(weight));
        @(negedge clk);
        col_we <= 1'b0;
      end else if (token == "F") begin
        // Write an entry with one stored bit inverted
        status = $fscanf(fd, "%h %h %d", entry, weight, flip);
        drain();
        @(negedge clk);
        col_we   <= 1'b1;
        col_addr <= 12'(entry);
        col_word <= collation_word(16'(weight)) ^ (18'd1 << flip);
        @(negedge clk);
        col_we <= 1'b0;
        $display("tb: entry %03h written with bit %0d inverted", entry, flip);
      end else if (token == "Q") begin
        // Compare the parity events since the last Q record
        status = $fscanf(fd, "%d", count);
        drain();
        repeat (4) @(negedge clk);
        wanted_events = count;
        for (int n = 0; n < count; n++) begin
          status = $fscanf(fd, "%h", entry);
          wanted_addr[n] = 12'(entry);
        end
        mismatch = events != wanted_events;
        for (int n = 0; n < count && n < events; n++)
          if (event_addr[n] !== wanted_addr[n]) mismatch = 1'b1;
        if (mismatch) begin
          $display("tb: FAIL %0d collation parity events, expected %0d", events, wanted_events);
          for (int n = 0; n < 16 && (n < events || n < wanted_events); n++) begin
            seen_text = "none";
            wanted_text = "none";
            if (n < events) seen_text = $sformatf("%03h", event_addr[n]);
            if (n < wanted_events) wanted_text = $sformatf("%03h", wanted_addr[n]);
            $display("tb:   event %0d: %0s, expected %0s", n, seen_text, wanted_text);
          end
          failed++;
        end else begin
          $display("tb: %0d collation parity events as expected", events);
          passed++;
        end
        events = 0;
      end else if (token == "T") begin
        status = $fscanf(fd, "%d %d %d %d", gap, stall, late, dispatch);
        if (status != 4) begin
          $display("tb: FAIL bad timing record");
          failed++;
        end
        drain();
        write_gap  = gap;
        stall_rate = stall;
        late_done  = late;
        refill     = dispatch != 0;
        $display("tb: write gaps %0d%%, key_ready low %0d%%, late row_done %0d%%, rows written %0s",
                 gap, stall, late, refill ? "as the dispatcher does" : "as the buffer frees");
      end else if (token == "G") begin
        status = $fscanf(fd, "%s", group_name);
        drain();
        group_first = expected;
        $display("tb: group %0s", group_name);
      end else if (token == "H") begin
        status = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", budget, bound, tolerance,
                         u_low, u_high, s_low, s_high, o_low, o_high);
        if (status != 9) begin
          $display("tb: FAIL bad group record for %0s", group_name);
          failed++;
        end else begin
          end_group(budget, bound, tolerance, u_low, u_high, s_low, s_high, o_low, o_high);
        end
      end else if (token == "Z") begin
        // Reset in mid-traffic; rows in the lane are lost
        @(negedge clk);
        rst <= 1'b1;
        repeat (3) @(negedge clk);
        rst <= 1'b0;
        seen = expected;
        last_grant = -1000;
        $display("tb: reset at cycle %0d", cycle);
      end else if (token == "R") begin
        status = $fscanf(fd, "%h %h %h", bank, info_error, count);
        for (int u = 0; u < count; u++) begin
          status = $fscanf(fd, "%s %h", token, unit);
          if (status != 2 || token != "U") begin
            $display("tb: FAIL bad unit record in row %0d", expected);
            failed++;
          end
          units[u] = unit;
        end
        status = $fscanf(fd, "%s %h %h", token, error_flag, value);
        if (status != 3 || token != "X") begin
          $display("tb: FAIL missing expected key for row %0d", expected);
          failed++;
        end
        expect_key[expected % DEPTH]   = value;
        expect_error[expected % DEPTH] = error_flag[0];
        expect_bank[expected % DEPTH]  = bank[0];
        expected++;
        send_row(bank[0], info_error[0], count);
        if (expected % 500 == 0)
          $display("tb: %0d rows written, %0d keys checked", expected, seen);
      end else begin
        $display("tb: FAIL unknown record %0s", token);
        failed++;
        break;
      end
    end

    drain();
    repeat (20) @(negedge clk);
    row_check_summary();
    $display("tb: %0d rows, %0d records", expected, records);
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
