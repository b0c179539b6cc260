// Bank claims and held batch-starts across core and transmit resets

`ifdef NO_INCLUDES
  initial begin
    string test;
    if ($value$plusargs("bank_resets=%s", test)) $fatal(1, "+bank_resets needs the RTL testbench");
  end
`else
  localparam logic [23:0] BANK_RESET_ADDRESS = 24'h000001;
  localparam logic [23:0] BANK_PORT_STATUS   = 24'h000002;
  localparam logic [23:0] BANK_SCHEMA_BASE   = 24'h000200;
  localparam logic [23:0] BANK_SPLITTER_BASE = 24'h010000;
  localparam int          BANK_ROOT          = 255;

  // rows of the case files: bank_claim has rows 0 to 119 on bank 1 and the
  // rest on bank 0, bank_hold has rows 10 to 15 behind its batch-start for bank 1
  localparam int          CLAIM_BANK_ONE_ROWS = 120;
  localparam int          CLAIM_FIRST_ROWS    = 124;
  localparam int          HOLD_FIRST_HELD     = 10;
  localparam int          HOLD_LAST_HELD      = 15;

  localparam realtime     BANK_REPORT_LIMIT_NS = 50000.0;
  localparam realtime     BANK_HOLD_NS         = 15000.0;
  localparam realtime     BANK_LIMIT_NS        = 200000.0;

  // record kinds of the bridge model
  localparam int          BRIDGE_ROW     = 0;
  localparam int          BRIDGE_CONTROL = 1;

  string       bank_test = "";
  string       bank_domain_name;
  int          bank_domain;
  bit          bank_test_done;

  // grants of link 0's batch-starts
  event        bank_zero_granted;
  realtime     bank_zero_grant_time = -1.0;
  realtime     bank_core_reset_time = -1.0;

  always @(posedge dut.core_clk)
    if (dut.batch_start && dut.batch_link == 2'd0 && !dut.batch_bank && bank_zero_grant_time < 0.0) begin
      bank_zero_grant_time = $realtime;
      -> bank_zero_granted;
    end

  always @(posedge dut.core_rst)
    if (bank_test != "" && bank_core_reset_time < 0.0 && bank_zero_grant_time >= 0.0) bank_core_reset_time = $realtime;

  // Keep the port between the test's own accesses, so that the host's
  // closing read, and with it the end of the run, waits for the test. The
  // port is handed back and taken again in one time step, so no other
  // process can take it in between.
  bit          bank_port_kept;

  task automatic bank_read(input logic [23:0] address, output logic [31:0] data);
    if (bank_port_kept) qspi_busy = 0;
    qspi_read(address, data);
    if (bank_port_kept) qspi_busy = 1;
  endtask

  task automatic bank_write_burst(input logic [23:0] address, input logic [31:0] words[$]);
    if (bank_port_kept) qspi_busy = 0;
    qspi_write_burst(address, words);
    if (bank_port_kept) qspi_busy = 1;
  endtask

  task automatic bank_write(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    bank_write_burst(address, words);
  endtask

  function automatic string bank_name(input logic valid, input logic bank);
    return !valid ? "none" : bank ? "1" : "0";
  endfunction

  task automatic bank_pass(input string what);
    passed++;
    $display("[%0.3f us] bank resets: %s", $realtime / 1000.0, what);
  endtask

  task automatic bank_check(input bit good, input string what, input string failure);
    if (good) bank_pass(what);
    else fail($sformatf("bank resets: %s", failure));
  endtask

  task automatic bank_status(output logic [31:0] status);
    bank_read(BANK_STATUS, status);
    $display("[%0.3f us] bank resets: BANK_STATUS = %08h", $realtime / 1000.0, status);
  endtask

  // link 0 valid with a claim on bank 1
  function automatic bit valid_on_one(input logic [31:0] status);
    return status[5:4] == 2'b11 && status[10];
  endfunction

  task automatic clear_refusal();
    bank_write(CONTROL, 32'h80);
    bank_write(IRQ_STATUS, 32'h8);
  endtask

  task automatic wait_domains();
    logic [31:0] status;
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(BANK_PORT_STATUS, status);
    end while (status[3:2] != 2'b00);
    $display("[%0.3f us] bank resets: %s reset over", $realtime / 1000.0, bank_domain_name);
  endtask

  task automatic bank_domain_reset();
    $display("[%0.3f us] bank resets: RESET[%0d] written", $realtime / 1000.0, bank_domain);
    qspi_write(BANK_RESET_ADDRESS, 32'h1 << bank_domain);
    wait_domains();
  endtask

  // Send the RESET word up to its last nibble and clock that nibble in
  // on the grant of link 0's batch-start for bank 0, so that the reset
  // lands a few core cycles after it
  task automatic bank_armed_reset();
    logic [31:0] word;
    word = 32'h1 << bank_domain;
    qspi_acquire();
    qspi_header(8'h02, BANK_RESET_ADDRESS);
    for (int i = 7; i >= 1; i--) qspi_nibble_out(word[4*i +: 4]);
    host_io = word[3:0];
    if (bank_zero_grant_time >= 0.0)
      fail("bank resets: the batch-start for bank 0 was granted before the RESET word was ready");
    else @(bank_zero_granted);
    qspi_sck = 1;
    #40 qspi_sck = 0;
    qspi_end();
    $display("[%0.3f us] bank resets: RESET[%0d] clocked in on the grant of link 0's batch-start for bank 0",
             $realtime / 1000.0, bank_domain);
    wait_domains();
    if (bank_core_reset_time >= 0.0)
      $display("[%0.3f us] bank resets: the core reset came %0.0f ns after the grant", $realtime / 1000.0,
               bank_core_reset_time - bank_zero_grant_time);
  endtask

  // wait for the next loss report of link 0 after count reports
  task automatic wait_report(input int count, input string what, output bit seen);
    realtime give_up;
    give_up = $realtime + BANK_REPORT_LIMIT_NS;
    while (new_reports[0] <= count && $realtime < give_up) #100;
    seen = new_reports[0] > count;
    if (!seen) fail($sformatf("bank resets: no %s of link 0 within %0.0f us", what, BANK_REPORT_LIMIT_NS / 1000.0));
    else $display("[%0.3f us] bank resets: %s names row %0d, bank %s", $realtime / 1000.0, what, loss_first[0],
                  bank_name(loss_bank_valid[0], loss_bank[0]));
  endtask

  // Banks that a report of the bank_claim stream may name for its first
  // lost row: the bank of the row before it, or one that a batch-start
  // between the two sets, since the replay repeats that batch-start
  function automatic bit claim_bank_allowed(input logic [31:0] first, input logic valid, input logic bank);
    if (first == 0) return !valid || bank;
    if (first < CLAIM_BANK_ONE_ROWS) return valid && bank;
    if (first == CLAIM_BANK_ONE_ROWS) return valid;
    return valid && !bank;
  endfunction

  // bridge state: the record of link 0's batch-start for bank 0, and
  // whether the replay has put it in a frame since the reset
  int          zero_record = -1;
  longint      resends_at_reset;

  function automatic int find_zero_record();
    for (int i = 1; i < u_bridge0.records.size(); i++)
      if (u_bridge0.records[i].kind == BRIDGE_ROW && u_bridge0.records[i].seq == CLAIM_BANK_ONE_ROWS)
        return i - 1;
    return -1;
  endfunction

  function automatic bit replay_passed_zero();
    return u_bridge0.resends > resends_at_reset && u_bridge0.cursor > zero_record;
  endfunction

  // place the reset and judge the first report
  task automatic claim_reset(output logic [31:0] first);
    int reports_before;
    bit seen;
    wait (links_go);
    zero_record = find_zero_record();
    if (zero_record < 0 || u_bridge0.records[zero_record].kind != BRIDGE_CONTROL)
      $fatal(1, "bank resets: link 0 has no batch-start before row %0d, run bank_claim_a or _b", CLAIM_BANK_ONE_ROWS);
    reports_before = new_reports[0];
    bank_armed_reset();
    resends_at_reset = u_bridge0.resends;
    wait_report(reports_before, "the report after the reset", seen);
    first = loss_first[0];
    if (!seen) return;
    bank_check(first >= 1 && first < CLAIM_BANK_ONE_ROWS,
               $sformatf("%s reset placed: the report names row %0d, a row of bank 1", bank_domain_name, first),
               $sformatf("the reset was not placed between the grant of the batch-start for bank 0 and the commit of bank 1's last results: the report names row %0d",
                         first));
    bank_check(claim_bank_allowed(first, loss_bank_valid[0], loss_bank[0]),
               "the report after the reset names the bank of the row before its first lost row",
               $sformatf("the report after the reset names row %0d and bank %s", first,
                         bank_name(loss_bank_valid[0], loss_bank[0])));
  endtask

  // wait for link 0's first batch to be answered again
  task automatic wait_claim_rows();
    realtime give_up;
    give_up = $realtime + BANK_LIMIT_NS;
    while (expect_next[0] < CLAIM_FIRST_ROWS && $realtime < give_up) #500;
    if (expect_next[0] < CLAIM_FIRST_ROWS)
      fail($sformatf("bank resets: link 0 answered %0d of its first %0d rows", expect_next[0], CLAIM_FIRST_ROWS));
  endtask

  // A second loss before the link resumes must name the bank of its
  // first lost row, so that the replay searches it there
  task automatic second_loss();
    logic [31:0] first;
    int reports_before;
    bit seen;
    claim_reset(first);
    #2000;
    reports_before = new_reports[0];
    $display("[%0.3f us] bank resets: CONTROL[8] written, a second loss of link 0 before it resumes",
             $realtime / 1000.0);
    bank_write(CONTROL, 32'h100);
    wait_report(reports_before, "the report of the second loss", seen);
    if (seen) begin
      bank_check(u_bridge0.resends == resends_at_reset,
                 "the second loss came before the bridge replayed",
                 "the bridge replayed before the second loss");
      bank_check(claim_bank_allowed(loss_first[0], loss_bank_valid[0], loss_bank[0]),
                 $sformatf("the report of the second loss names row %0d and the bank that governs it", loss_first[0]),
                 $sformatf("the report of the second loss names row %0d and bank %s, the row is in bank %0d",
                           loss_first[0], bank_name(loss_bank_valid[0], loss_bank[0]),
                           loss_first[0] <= CLAIM_BANK_ONE_ROWS ? 1 : 0));
    end
    wait_claim_rows();
    $display("[%0.3f us] bank resets: second-loss done, %0d rows of bank 1 replayed from row %0d",
             $realtime / 1000.0, CLAIM_BANK_ONE_ROWS - int'(loss_first[0]), loss_first[0]);
    bank_test_done = 1;
  endtask

  // schema words 0 to 2 and key word 0 of a bank, as the case loaded them
  logic [31:0] schema_words[4];

  task automatic read_schema(input int bank);
    for (int n = 0; n < 4; n++)
      bank_read(BANK_SCHEMA_BASE + 24'h20 * bank + 24'(n < 3 ? n : 8), schema_words[n]);
    $display("[%0.3f us] bank resets: bank %0d schema words %08h %08h %08h, key %08h", $realtime / 1000.0, bank,
             schema_words[0], schema_words[1], schema_words[2], schema_words[3]);
  endtask

  task automatic write_schema(input int bank);
    logic [31:0] words[$];
    for (int n = 0; n < 3; n++) words.push_back(schema_words[n]);
    bank_write_burst(BANK_SCHEMA_BASE + 24'h20 * bank, words);
  endtask

  // write key word 0 and a root splitter of one byte value
  task automatic finish_load(input int bank, input logic [7:0] root_byte);
    logic [31:0] words[$];
    bank_write(BANK_SCHEMA_BASE + 24'h20 * bank + 24'h8, schema_words[3]);
    for (int w = 0; w < KEY_BYTES / 4; w++) words.push_back({4{root_byte}});
    bank_write_burst(BANK_SPLITTER_BASE + 24'h1000 * bank + 24'(KEY_BYTES / 4 * BANK_ROOT), words);
  endtask

  task automatic commit_bank(input int bank);
    logic [31:0] status;
    bank_write(CONTROL, 32'h1 << bank);
    bank_status(status);
    bank_check(!status[2 + bank] && !status[16], $sformatf("bank %0d committed", bank),
               $sformatf("the commit of bank %0d left BANK_STATUS %08h", bank, status));
  endtask

  // One try to load bank 1's next batch, whose root splitter puts every key
  // in range 255. A refused try is cleared; an accepted one is finished.
  task automatic try_next_batch(output bit accepted);
    logic [31:0] status;
    bit passed_zero;
    passed_zero = replay_passed_zero();
    write_schema(1);
    bank_status(status);
    bank_check(!status[0], "bank 0 not free", $sformatf("bank 0 is free while link 0's replay can reach it (BANK_STATUS %08h)", status));
    accepted = status[3] && !status[16];
    if (!accepted) begin
      bank_check(status[16] && !status[1] && !status[3],
                 $sformatf("load of bank 1 refused, bank 1 not free, link 0 at record %0d of its stream", u_bridge0.cursor),
                 $sformatf("BANK_STATUS %08h after a write to bank 1", status));
      clear_refusal();
      return;
    end
    bank_check(passed_zero,
               $sformatf("load of bank 1 accepted once link 0's replay had passed its batch-start for bank 0 (record %0d)", zero_record),
               $sformatf("load of bank 1 accepted while link 0's replay still needs bank 1 (%s, record %0d of its stream)",
                         u_bridge0.resends > resends_at_reset ? "replay under way" : "replay not started",
                         u_bridge0.cursor));
    finish_load(1, 8'hFF);
    commit_bank(1);
  endtask

  // No bank may be loaded while the replay after the reset can reach it
  task automatic early_load();
    logic [31:0] first, status, schema_zero;
    bit accepted, early;
    int tries, early_tries;
    realtime give_up;
    claim_reset(first);
    read_schema(1);
    bank_status(status);
    bank_check(!status[0] && !status[1] && status[3:2] == 2'b00,
               "both banks not free and none open after the reset",
               $sformatf("BANK_STATUS %08h after the reset, bank 1 is needed by rows %0d to %0d and bank 0 by the rest",
                         status, first, CLAIM_BANK_ONE_ROWS - 1));

    // bank 1, from before the replay until it is loaded
    tries = 0;
    early_tries = 0;
    accepted = 0;
    give_up = $realtime + BANK_LIMIT_NS;
    while (!accepted && $realtime < give_up && highest_sent[0] < CLAIM_FIRST_ROWS) begin
      early = u_bridge0.resends == resends_at_reset;
      try_next_batch(accepted);
      tries++;
      if (early) early_tries++;

      // bank 0, named by the replay's batch-start, once before the replay
      if (tries == 1) begin
        bank_read(BANK_SCHEMA_BASE, schema_zero);
        bank_write(BANK_SCHEMA_BASE, schema_zero);
        bank_status(status);
        bank_check(status[16] && !status[2], "write to bank 0 refused",
                   $sformatf("write to bank 0 accepted while link 0's replay needs it (BANK_STATUS %08h)", status));
        if (status[2]) commit_bank(0);
        clear_refusal();
      end
      if (!accepted) #2000;
    end
    bank_check(early_tries > 0, $sformatf("%0d loads of bank 1 tried before link 0 replayed", early_tries),
               "no load of bank 1 was tried before link 0 replayed");
    bank_check(accepted, $sformatf("load of bank 1 accepted at try %0d", tries),
               $sformatf("bank 1 never loaded in %0d tries, link 0 has replayed the rows that need it", tries));
    $display("[%0.3f us] bank resets: early-load done, %0d tries, rows %0d to %0d of bank 1 replayed",
             $realtime / 1000.0, tries, first, CLAIM_BANK_ONE_ROWS - 1);
    bank_test_done = 1;
  endtask

  // rows of bank_hold answered so far past the held batch-start
  function automatic int held_answered();
    return expect_next[0] > HOLD_FIRST_HELD ? expect_next[0] - HOLD_FIRST_HELD : 0;
  endfunction

  // A batch-start for a bank whose load a reset broke must be held until
  // the bank has been written again from schema word 0 and committed
  task automatic held_start(input bit late);
    logic [31:0] status;
    realtime give_up;
    longint key;
    int sends;
    wait (links_go);
    read_schema(1);
    while (expect_next[0] < HOLD_FIRST_HELD) #500;

    // open bank 1 with a root splitter that puts every key in range 255
    write_schema(1);
    finish_load(1, 8'hFF);
    bank_status(status);
    bank_check(status[3] && !status[16], "bank 1 open with a new root splitter",
               $sformatf("BANK_STATUS %08h after writing bank 1", status));

    // reset with the batch-start held, or before it arrives
    key = {32'd0, 32'(HOLD_LAST_HELD)};
    if (!late) begin
      while (sent_count[key] < 1) #500;
      #5000;
      bank_status(status);
      bank_check(held_answered() == 0 && status[3] && !valid_on_one(status),
                 "batch-start for bank 1 held 5 us with bank 1 open",
                 $sformatf("%0d rows answered past the batch-start for the open bank 1 (BANK_STATUS %08h)",
                           held_answered(), status));
    end
    bank_domain_reset();
    qspi_acquire();
    bank_port_kept = 1;
    bank_status(status);
    bank_check(status[18], "load of bank 1 marked broken",
               $sformatf("BANK_STATUS %08h after the reset, the load of bank 1 is not marked broken", status));

    // the replay, or the first send, of the batch-start and its rows
    sends = late ? 1 : 2;
    give_up = $realtime + BANK_LIMIT_NS;
    while (sent_count[key] < sends && $realtime < give_up) #500;
    if (sent_count[key] < sends) fail($sformatf("bank resets: link 0 did not send row %0d after the reset", HOLD_LAST_HELD));
    else $display("[%0.3f us] bank resets: link 0 sent the batch-start for bank 1 and its rows %0s the reset",
                  $realtime / 1000.0, late ? "first after" : "again after");
    #(BANK_HOLD_NS);
    bank_status(status);
    bank_check(held_answered() == 0 && status[18] && !valid_on_one(status),
               $sformatf("batch-start for bank 1 held %0.0f us with its load broken, link 0 not valid on bank 1",
                         BANK_HOLD_NS / 1000.0),
               $sformatf("%0d of rows %0d to %0d answered %0.0f us after they were sent, with bank 1's load broken (BANK_STATUS %08h)",
                         held_answered(), HOLD_FIRST_HELD, HOLD_LAST_HELD, BANK_HOLD_NS / 1000.0, status));

    // write bank 1 again from schema word 0 with its own root splitter
    write_schema(1);
    bank_status(status);
    bank_check(status[3] && !status[18] && !status[16], "bank 1 written again from schema word 0, open and not broken",
               $sformatf("BANK_STATUS %08h after writing bank 1 again from schema word 0", status));
    if (!status[3] || status[16]) begin
      clear_refusal();
    end else begin
      finish_load(1, 8'h00);
      bank_check(held_answered() == 0, "batch-start for bank 1 still held before the commit",
                 $sformatf("%0d rows answered before the commit of bank 1", held_answered()));
      bank_write(CONTROL, 32'h2);
    end
    $display("[%0.3f us] bank resets: %s done, %0d of the held rows answered before the commit",
             $realtime / 1000.0, late ? "late-start" : "held-start", held_answered());
    bank_test_done = 1;
    bank_port_kept = 0;
    qspi_busy = 0;
  endtask

  initial begin
    if ($value$plusargs("bank_resets=%s", bank_test)) begin
      if (!$value$plusargs("bank_reset=%s", bank_domain_name)) bank_domain_name = "core";
      if (bank_domain_name != "core" && bank_domain_name != "tx")
        $fatal(1, "+bank_reset=%s: give core or tx", bank_domain_name);
      bank_domain = bank_domain_name == "core" ? 0 : 1;
      $display("[%0.3f us] bank resets: %s with RESET[%0d]", $realtime / 1000.0, bank_test, bank_domain);
      case (bank_test)
        "second-loss": second_loss();
        "early-load":  early_load();
        "held-start":  held_start(0);
        "late-start":  held_start(1);
        default: $fatal(1, "+bank_resets=%s: give second-loss, early-load, held-start or late-start", bank_test);
      endcase
    end
  end

  final
    if (bank_test != "" && !bank_test_done) begin
      $display("FAIL bank resets: %s did not finish before the run ended", bank_test);
      $display("bank resets: not done");
    end
`endif
