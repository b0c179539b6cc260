// Lane testbench

`timescale 1ns/1ps

module tb_lane;
  import rp_pkg::*;

  // Clock and reset
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  always #5.555 core_clk = !core_clk;

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Unit under test
  logic                     row_ready;
  logic                     row_we = 1'b0;
  logic [4:0]               row_waddr = '0;
  logic [63:0]              row_wdata = '0;
  logic                     row_done = 1'b0;
  row_info_t                row_info = '0;
  schema_t [1:0]            schema = '0;
  logic                     col_we = 1'b0;
  logic [11:0]              col_addr = '0;
  logic [17:0]              col_word = '0;
  logic                     coll_error;
  logic [11:0]              coll_error_addr;
  logic                     spl_we = 1'b0;
  logic                     spl_bank = 1'b0;
  logic [8:0]               spl_node = '0;
  logic [SPLITTER_BITS-1:0] spl_data = '0;
  logic                     res_valid;
  logic                     res_pop = 1'b0;
  logic [8:0]               res_range;
  logic                     res_error;
  logic                     ecc_corrected;
  logic                     ecc_fatal;
  logic [9:0]               ecc_fatal_addr;

  rp_lane #(.LANE(0)) dut (.*);

  // Scoreboard
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("tb_lane: FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Results in row order: {error, range}
  logic [9:0] expected [$];
  int         gap_percent = 0;
  int         stall_percent = 0;
  longint     last_result_cycle = 0;

  always @(negedge core_clk) begin
    res_pop = 1'b0;
    if (res_valid && $urandom_range(99) >= stall_percent) begin
      res_pop = 1'b1;
      last_result_cycle = cycle;
      if (expected.size() == 0) begin
        check(1'b0, "result with no row outstanding");
      end else begin
        logic [9:0] want;
        want = expected.pop_front();
        check({res_error, res_range} == want,
              $sformatf("result error %0d range %03x, expected error %0d range %03x",
                        res_error, res_range, want[9], want[8:0]));
      end
    end
  end

  int corrected_seen = 0;
  int fatal_seen = 0;
  int parity_seen = 0;
  logic [11:0] parity_last = '0;

  always @(posedge core_clk) begin
    if (ecc_corrected) corrected_seen++;
    if (ecc_fatal) fatal_seen++;
    if (!core_rst && coll_error) begin
      parity_seen++;
      parity_last = coll_error_addr;
    end
  end

  // Write one row when the lane takes it, one unit a cycle
  logic [63:0] units [32];

  task automatic send_row(input logic bank, input logic error, input int count);
    int waited;
    @(negedge core_clk);
    while ($urandom_range(99) < gap_percent) @(negedge core_clk);
    waited = 0;
    while (!row_ready && waited < 10000) begin
      @(negedge core_clk);
      waited++;
    end
    check(row_ready, "row_ready stuck low");
    for (int u = 0; u < count; u++) begin
      row_we    = 1'b1;
      row_waddr = 5'(u);
      row_wdata = units[u];
      if (u == count - 1) begin
        row_done      = 1'b1;
        row_info.bank  = bank;
        row_info.error = error;
      end
      @(negedge core_clk);
    end
    row_we   = 1'b0;
    row_done = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d results missing after drain", expected.size()));
    expected.delete();
    repeat (4) @(negedge core_clk);
    check(!res_valid, "result left over after drain");
  endtask

  // Records
  initial begin
    string  folder, line, phase;
    int     file;
    int     bank, error, count, want_error, corrected, fatal;
    int     entry, weight, flip, parity, last;
    int     columns, key_count;
    int     types [16];
    int     descs [8];
    logic [SPLITTER_BITS-1:0]    word;
    logic [8:0]                  node, want_range;
    longint first_row;
    int     phase_rows;
    bit     ended;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tb_lane: give +vectors=<folder>");
    file = $fopen({folder, "/lane.txt"}, "r");
    if (file == 0) $fatal(1, "tb_lane: cannot open %s/lane.txt", folder);
    $display("tb_lane: key of %0d bits, vectors in %s", KEY_BITS, folder);

    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    phase = "start";
    phase_rows = 0;
    first_row = -1;
    ended = 1'b0;

    while (!ended && !$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      case (line[0])
        "P": begin
          void'($sscanf(line, "P %s", phase));
          phase_rows = 0;
          first_row = -1;
        end
        "T": void'($sscanf(line, "T %d %d", gap_percent, stall_percent));
        "S": begin
          void'($sscanf(line, "S %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        bank, columns, key_count,
                        types[0], types[1], types[2], types[3], types[4], types[5], types[6], types[7],
                        types[8], types[9], types[10], types[11], types[12], types[13], types[14],
                        types[15], descs[0], descs[1], descs[2], descs[3],
                        descs[4], descs[5], descs[6], descs[7]));
          schema[bank].column_count = 5'(columns);
          schema[bank].key_count    = 4'(key_count);
          for (int c = 0; c < MAX_COLUMNS; c++) schema[bank].column_type[c] = 4'(types[c]);
          for (int k = 0; k < KEY_COLS; k++) schema[bank].key[k] = 11'(descs[k]);
        end
        "W": begin
          void'($sscanf(line, "W %d %h %h", bank, node, word));
          spl_we   = 1'b1;
          spl_bank = bank[0];
          spl_node = node;
          spl_data = word;
          @(negedge core_clk);
          spl_we   = 1'b0;
        end
        "R": begin
          void'($sscanf(line, "R %d %d %d %h %d", bank, error, count, want_range, want_error));
          for (int u = 0; u < count; u++) begin
            if ($fgets(line, file) == 0 || $sscanf(line, "U %h", units[u]) != 1)
              check(1'b0, "row ends early");
          end
          if (first_row < 0) first_row = cycle;
          expected.push_back({want_error[0], want_range});
          send_row(bank[0], error[0], count);
          phase_rows++;
        end
        "D": begin
          drain();
          $display("tb_lane: phase %s: %0d rows, %.2f cycles per row from first row to last result",
                   phase, phase_rows,
                   phase_rows == 0 ? 0.0 : real'(last_result_cycle - first_row) / phase_rows);
        end
        "C", "F": begin
          // Write a collation entry, with one stored bit inverted for F
          flip = 0;
          void'($sscanf(line.substr(2, line.len() - 1), "%h %h %d", entry, weight, flip));
          col_we   = 1'b1;
          col_addr = 12'(entry);
          col_word = {^weight[15:8], ^weight[7:0], 16'(weight)};
          if (line[0] == "F") col_word[flip] = !col_word[flip];
          @(negedge core_clk);
          col_we = 1'b0;
        end
        "Q": begin
          void'($sscanf(line, "Q %d %h", parity, last));
          check(parity_seen == parity && (parity == 0 || parity_last == 12'(last)),
                $sformatf("phase %s: %0d collation parity events, last %03x; expected %0d, last %03x",
                          phase, parity_seen, parity_last, parity, last));
          if (parity_seen == parity)
            $display("tb_lane: phase %s: %0d collation parity events", phase, parity_seen);
          parity_seen = 0;
        end
        "N": begin
          void'($sscanf(line, "N %d %d", corrected, fatal));
          check(corrected_seen == corrected && fatal_seen == fatal,
                $sformatf("phase %s: %0d corrected, %0d uncorrectable; expected %0d, %0d",
                          phase, corrected_seen, fatal_seen, corrected, fatal));
          corrected_seen = 0;
          fatal_seen = 0;
        end
        "E": ended = 1'b1;
        default: check(1'b0, $sformatf("cannot parse record: %s", line));
      endcase
    end
    check(ended, "records end without E");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("tb_lane: FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
