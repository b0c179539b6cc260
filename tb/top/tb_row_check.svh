  // Row check timing of the key assembler
  //
  // A row must be checked in the cycle after its row_done, and the last_*
  // registers must then hold that row's header and row_info, because the
  // check reads them with no select by buffer. A check with no row_done in
  // the cycle before is an error too. The unit testbench names its own
  // instance in ROW_CHECK_ASM and ROW_CHECK_LANES before it includes this
  // file.
`ifndef ROW_CHECK_ASM
`define ROW_CHECK_ASM(lane) dut.g_lane[lane].u_lane.u_key_asm
`define ROW_CHECK_LANES rp_pkg::LANES
`define ROW_CHECK_TOP
`endif

`ifndef NO_INCLUDES
  longint row_checks [`ROW_CHECK_LANES];
  bit     row_check_reported = 1'b0;

  for (genvar k = 0; k < `ROW_CHECK_LANES; k++) begin : g_row_timing
    logic [63:0] header = '0;
    logic        due = 1'b0;
    logic [63:0] due_header;
    logic        due_bank;
    logic        due_error;
    int          due_buffer;
    longint      rows = 0;

    initial row_checks[k] = 0;

    always @(posedge `ROW_CHECK_ASM(k).core_clk) begin
      logic [63:0] head;
      logic [7:0]  columns;
      logic [15:0] length;
      logic [15:0] in_row;
      logic        bad;
      string       problem;

      if (`ROW_CHECK_ASM(k).core_rst) begin
        due <= 1'b0;
      end else begin
        // check the row whose row_done came in the cycle before
        if (due) begin
          columns = due_header[23:16];
          length  = due_header[15:0];
          in_row  = ~(16'hFFFF << columns[4:0]);
          bad     = columns > 8'd16 || length < 16'd8 || length > 16'd256;
          problem = "";
          if (!`ROW_CHECK_ASM(k).prep_launch)
            problem = "no row check in the cycle after row_done";
          else if (int'(`ROW_CHECK_ASM(k).prep_ptr) != due_buffer)
            problem = $sformatf("the check took buffer %0d, the row is in buffer %0d",
                                `ROW_CHECK_ASM(k).prep_ptr, due_buffer);
          else if (`ROW_CHECK_ASM(k).last_columns !== columns || `ROW_CHECK_ASM(k).last_in_row !== in_row
                   || `ROW_CHECK_ASM(k).last_bad !== bad || `ROW_CHECK_ASM(k).last_bank !== due_bank
                   || `ROW_CHECK_ASM(k).last_error !== due_error)
            problem = {$sformatf("last_columns %0d, last_in_row %04h, last_bad %b, last_bank %b, last_error %b",
                                 `ROW_CHECK_ASM(k).last_columns, `ROW_CHECK_ASM(k).last_in_row,
                                 `ROW_CHECK_ASM(k).last_bad, `ROW_CHECK_ASM(k).last_bank,
                                 `ROW_CHECK_ASM(k).last_error),
                       $sformatf(" for a row of %0d columns and %0d bytes (%04h, %b), bank %b, error %b",
                                 columns, length, in_row, bad, due_bank, due_error)};
          if (problem == "") row_checks[k]++;
          else fail($sformatf("row check: lane %0d row %0d: %0s", k, rows - 1, problem));
        end else if (`ROW_CHECK_ASM(k).prep_launch) begin
          fail($sformatf("row check: lane %0d: a row check with no row_done in the cycle before", k));
        end

        // take the header as it is written, and the row at its row_done
        head = `ROW_CHECK_ASM(k).row_we && `ROW_CHECK_ASM(k).row_waddr == 5'd0
             ? `ROW_CHECK_ASM(k).row_wdata : header;
        header <= head;
        due    <= `ROW_CHECK_ASM(k).row_done;
        if (`ROW_CHECK_ASM(k).row_done) begin
          due_header <= head;
          due_bank   <= `ROW_CHECK_ASM(k).row_info.bank;
          due_error  <= `ROW_CHECK_ASM(k).row_info.error;
          due_buffer <= int'(`ROW_CHECK_ASM(k).wbuf);
          rows       <= rows + 1;
        end
      end
    end
  end

  // Every lane must have checked rows, so that a checker that never fires
  // fails the run
  task automatic row_check_summary();
    longint total;
    total = 0;
    for (int k = 0; k < `ROW_CHECK_LANES; k++) begin
      $display("row check: lane %0d: %0d rows checked in the cycle after their row_done", k, row_checks[k]);
      if (row_checks[k] == 0) fail($sformatf("row check: lane %0d never checked a row", k));
      else passed++;
      total += row_checks[k];
    end
    $display("row check: %0d rows checked in %0d lanes", total, `ROW_CHECK_LANES);
    row_check_reported = 1'b1;
  endtask

`ifdef ROW_CHECK_TOP
  // Report as the last result arrives, which is before the closing checks
  // of the main sequence end the run
  initial begin
    wait (links_loaded);
    while (!all_received()) @(expect_next[0] or expect_next[1] or expect_next[2]);
    row_check_summary();
  end

  // A run that ends early prints its count without a verdict
  final
    if (!row_check_reported) begin
      longint total;
      total = 0;
      for (int k = 0; k < `ROW_CHECK_LANES; k++) total += row_checks[k];
      $display("row check: the run ended before its summary, %0d rows checked", total);
    end
`endif
`endif

`undef ROW_CHECK_ASM
`undef ROW_CHECK_LANES
`ifdef ROW_CHECK_TOP
`undef ROW_CHECK_TOP
`endif
