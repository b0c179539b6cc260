// Sequence wrap

`ifdef NO_INCLUDES
  task automatic wrap_summary();
    if ($test$plusargs("wrap")) fail("+wrap needs the RTL testbench");
  endtask
`else
  // Link 0 carries the rows. The steps are placed by its results at the
  // bridge, which lag the pins by up to a block, and each step waits for
  // its loss reports before the next one is armed.
  localparam longint      WRAP_FIELD        = 64'h10_0000;
  localparam int          WRAP_WINDOW       = 1000;
  localparam int          WRAP_CORE_BEFORE  = 600;
  localparam int          WRAP_TX_WATCH     = 200;
  localparam int          WRAP_CORE_AFTER   = 300;
  localparam int          WRAP_NEAR         = 64;
  localparam realtime     WRAP_LIMIT_NS     = 500000.0;
  localparam logic [23:0] WRAP_RESET        = 24'h000001;
  localparam logic [23:0] WRAP_PORT_STATUS  = 24'h000002;

  localparam int WRAP_BEFORE = 0;
  localparam int WRAP_TX     = 1;
  localparam int WRAP_AFTER  = 2;

  // options
  bit          wrap_test;
  longint      wrap_point;
  int          wrap_shift;
  bit          wrap_aim_late;

  // steps
  bit          wrap_done[3];
  bit          wrap_reported[3];
  logic [31:0] wrap_first_lost[3];
  int          wrap_other[3][3];
  realtime     wrap_time[3];
  int          wrap_aim_position = -1;
  int          wrap_landing_position = -1;
  int          wrap_landing_word = -1;

  function automatic string wrap_step_name(input int step);
    case (step)
      WRAP_BEFORE: return "core reset before the wrap";
      WRAP_TX:     return "transmit reset across the wrap";
      default:     return "core reset after the wrap";
    endcase
  endfunction

  // low 20 bits of a row number, as the result word carries it
  function automatic logic [19:0] wrap_field(input longint row);
    return 20'(row);
  endfunction

  task automatic wrap_wait_results(input longint count);
    while (longint'(expect_next[0]) < count) #100;
  endtask

  // Note where the other links stand, so that the summary can tell that the
  // reset hit them in traffic
  task automatic wrap_note_others(input int step);
    for (int l = 0; l < 3; l++) wrap_other[step][l] = expect_next[l];
    wrap_time[step] = $realtime;
  endtask

  // wait for link 0's report after a step and judge where it fell
  task automatic wrap_take_report(input int step, input int reports_before);
    realtime give_up;
    logic [31:0] first;
    give_up = $realtime + WRAP_LIMIT_NS;
    while (new_reports[0] == reports_before && $realtime < give_up) #100;
    if (new_reports[0] == reports_before) begin
      fail($sformatf("wrap: no loss report of link 0 after the %s", wrap_step_name(step)));
      return;
    end
    first = loss_first[0];
    wrap_reported[step] = 1;
    wrap_first_lost[step] = first;
    $display("[%0.3f us] wrap: %s, link 0 report names row %0d (field %05h), wrap point %0d, the bridge counts %0d results",
             $realtime / 1000.0, wrap_step_name(step), first, wrap_field(first), wrap_point, bridge_next[0]);
    case (step)
      WRAP_BEFORE:
        if (longint'(first) >= wrap_point - WRAP_WINDOW && longint'(first) < wrap_point) passed++;
        else fail($sformatf("wrap: the core reset before the wrap names row %0d, outside rows %0d to %0d", first,
                            wrap_point - WRAP_WINDOW, wrap_point - 1));
      WRAP_AFTER:
        if (longint'(first) >= wrap_point && longint'(first) < wrap_point + WRAP_WINDOW) passed++;
        else fail($sformatf("wrap: the core reset after the wrap names row %0d, outside rows %0d to %0d", first,
                            wrap_point, wrap_point + WRAP_WINDOW - 1));
      default:
        // the bridge holds results past the wrap point that the replay repeats
        if (longint'(first) < wrap_point && longint'(bridge_next[0]) > wrap_point) passed++;
        else fail($sformatf("wrap: the transmit reset names row %0d with %0d results at the bridge, the wrap point %0d is not between them",
                            first, bridge_next[0], wrap_point));
    endcase
  endtask

  // RESET[0] through the register port, then wait for the domains
  task automatic wrap_core_reset(input int step);
    logic [31:0] status;
    int          reports_before;
    reports_before = new_reports[0];
    wrap_note_others(step);
    $display("[%0.3f us] wrap: %s, link 0 at %0d results, links 1 and 2 at %0d and %0d", $realtime / 1000.0,
             wrap_step_name(step), expect_next[0], expect_next[1], expect_next[2]);
    qspi_write(WRAP_RESET, 32'h1);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(WRAP_PORT_STATUS, status);
    end while (status[3:2] != 2'b00);
    wrap_done[step] = 1;
    wrap_take_report(step, reports_before);
  endtask

  // Scan the block that the bridge holds for link 0's rows around the wrap
  // point: one of the WRAP_NEAR rows before it, and the row at it
  task automatic wrap_scan_block(output bit earlier, output bit at);
    logic [19:0] from_point;
    earlier = 0;
    at = 0;
    for (int p = 0; p <= bridge_position && p < 6; p++) begin
      if (!block_received[p] || !block_good[p]) continue;
      for (int i = 0; i < 28; i++) begin
        if (block_payload[p][i][31:30] == LINK_NONE) begin
          if (block_payload[p][i][29:26] == 4'd1) i++;
          continue;
        end
        if (block_payload[p][i][31:30] != 2'd0) continue;
        from_point = block_payload[p][i][19:0] - wrap_field(wrap_point);
        if (from_point == 0) at = 1;
        if (from_point >= 20'(-WRAP_NEAR)) earlier = 1;
      end
    end
  endtask

  // The RESET[1] word is sent up to its last SCK edge, which waits for the
  // end of the frame that carries link 0's row at the wrap point. The
  // reset reaches the framer about 0.17 us later, inside the next frame,
  // so the block is cut before its commit and the bridge holds rows from
  // both sides of the wrap point, which the replay repeats.
  task automatic wrap_aimed_transmit_reset();
    logic [31:0] data, status;
    int          reports_before;
    bit          earlier, at;
    realtime     give_up;
    data = 32'h2;
    qspi_acquire();
    qspi_header(8'h02, WRAP_RESET);
    for (int i = 7; i >= 1; i--) qspi_nibble_out(data[4*i +: 4]);
    host_io = data[3:0];
    #40;
    $display("[%0.3f us] wrap: RESET[1] word waits for its last SCK edge, link 0 at %0d results", $realtime / 1000.0,
             expect_next[0]);

    // a planted late aim (+wrap_aim_late) fires a block later, after the
    // block that holds the wrap point has been committed
    earlier = 0;
    at = 0;
    give_up = $realtime + WRAP_LIMIT_NS;
    do begin
      @(bridge_frame_seen);
      if (in_training || bridge_position < 0 || bridge_position > 5) continue;
      wrap_scan_block(earlier, at);
    end while (!at && $realtime < give_up);
    if (at && wrap_aim_late) begin
      do @(bridge_frame_seen); while (bridge_position != 0 || in_training);
      $display("[%0.3f us] wrap: planted late aim, the RESET[1] word waits for the next block", $realtime / 1000.0);
    end
    if (!at) fail("wrap: link 0's row at the wrap point never reached the bridge while the RESET[1] word waited");
    else if (!earlier)
      $display("[%0.3f us] wrap: no row of link 0 before the wrap point in the block of row %0d, the replay cannot cross it",
               $realtime / 1000.0, wrap_point);
    wrap_aim_position = bridge_position;
    wrap_note_others(WRAP_TX);
    reports_before = new_reports[0];
    $display("[%0.3f us] wrap: RESET[1] word completes after the frame at block position %0d, %0s", $realtime / 1000.0,
             bridge_position, earlier ? "rows of link 0 from both sides of the wrap point in the block" :
             "no row of link 0 before the wrap point in the block");
    fork
      begin
        qspi_sck = 1;
        #40 qspi_sck = 0;
        qspi_end();
      end
      begin
        give_up = $realtime + 2000.0;
        do @(posedge dut.tx_clk); while (!dut.u_link_tx.tx_sync_rst && $realtime < give_up);
        wrap_landing_position = int'(dut.u_link_tx.frame_pos);
        wrap_landing_word = int'(dut.u_link_tx.word_index);
        $display("[%0.3f us] wrap: the transmit reset reached the framer at block position %0d, word %0d",
                 $realtime / 1000.0, wrap_landing_position, wrap_landing_word);
      end
    join

    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(WRAP_PORT_STATUS, status);
    end while (status[3:2] != 2'b00);
    wrap_done[WRAP_TX] = 1;
    wrap_take_report(WRAP_TX, reports_before);
  endtask

  initial begin
    wrap_test = $test$plusargs("wrap");
    if (!$value$plusargs("wrap_at=%d", wrap_point)) wrap_point = WRAP_FIELD;
    if (!$value$plusargs("wrap_shift=%d", wrap_shift)) wrap_shift = 0;
    wrap_aim_late = $test$plusargs("wrap_aim_late");
    if (wrap_test) begin
      $display("[%0.3f us] wrap: resets placed around row %0d of link 0%0s", $realtime / 1000.0, wrap_point,
               wrap_point == WRAP_FIELD ? ", where its 20-bit field wraps" : "");
      if (wrap_shift != 0) $display("[%0.3f us] wrap: core resets moved %0d rows away from the wrap point",
                                    $realtime / 1000.0, wrap_shift);
      wait (links_go);
      wrap_wait_results(wrap_point - WRAP_CORE_BEFORE - wrap_shift);
      wrap_core_reset(WRAP_BEFORE);
      wrap_wait_results(wrap_point - WRAP_TX_WATCH);
      wrap_aimed_transmit_reset();
      wrap_wait_results(wrap_point + WRAP_CORE_AFTER + wrap_shift);
      wrap_core_reset(WRAP_AFTER);
    end
  end

  task automatic wrap_summary();
    int below, above;
    real rate;
    if (!wrap_test) return;

    // every step ran and was reported
    for (int step = 0; step < 3; step++)
      if (!wrap_done[step] || !wrap_reported[step])
        fail($sformatf("wrap: the %s did not run to its report", wrap_step_name(step)));
      else passed++;

    // links 1 and 2 carried rows at each step
    for (int step = 0; step < 3; step++)
      for (int l = 1; l < 3; l++)
        if (wrap_done[step] && !(wrap_other[step][l] > 0 && wrap_other[step][l] < rows_expected[l]))
          fail($sformatf("wrap: link %0d had %0d of its %0d results at the %s, so it carried no rows then", l,
                         wrap_other[step][l], rows_expected[l], wrap_step_name(step)));
        else if (wrap_done[step]) passed++;

    // link 0's duplicates on both sides of the wrap point
    below = 0;
    above = 0;
    foreach (dup_count[key])
      if (key[63:32] == 0) begin
        if (longint'(key[31:0]) < wrap_point) below += dup_count[key];
        else above += dup_count[key];
      end
    $display("wrap: link 0 duplicates dropped, %0d below row %0d and %0d from it on", below, wrap_point, above);
    if (below > 0 && above > 0) passed++;
    else fail($sformatf("wrap: link 0 dropped %0d duplicates below row %0d and %0d from it on, so the drop never acted across the wrap point",
                        below, wrap_point, above));

    // the 20-bit field wrapped, and the scoreboard took every row past it
    if (longint'(expect_next[0]) > WRAP_FIELD && longint'(bridge_next[0]) > WRAP_FIELD) passed++;
    else fail($sformatf("wrap: link 0 ends at %0d results, so its 20-bit sequence field never wrapped",
                        expect_next[0]));

    rate = results_seen[0] > 1 ? (results_seen[0] - 1) / ((last_result[0] - first_result[0]) * 1.0e-3) : 0.0;
    $display("wrap: link 0 %0d results in %0.3f ms, %0.3f M rows/s over its whole run", results_seen[0],
             (last_result[0] - first_result[0]) / 1.0e6, rate);
    for (int step = 0; step < 3; step++)
      $display("wrap: %s at %0.3f us, first lost row %0d, links 0, 1 and 2 at %0d, %0d and %0d results", wrap_step_name(step),
               wrap_time[step] / 1000.0, wrap_first_lost[step], wrap_other[step][0], wrap_other[step][1],
               wrap_other[step][2]);
    $display("wrap: RESET[1] completed after block position %0d, landed at position %0d word %0d", wrap_aim_position,
             wrap_landing_position, wrap_landing_word);
  endtask
`endif
