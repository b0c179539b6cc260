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

  // Replays of batch-starts with no data row between them. In bank_pair
  // and bank_run every key of bank 0 goes to range 255 and every key of
  // bank 1 to range 511, and each run of batch-starts ends on bank 1.
  localparam int          REPLAY_ROWS     = 10;
  localparam logic [8:0]  BANK_ONE_RANGE  = 9'd511;
  localparam realtime     REPLAY_LIMIT_NS = 150000.0;
  localparam realtime     HOLD_END_NS     = 20000.0;

  bit          bank_link_loss;
  int          link_zero_starts;
  int          replay_gate = -1;
  int          replay_refusals;

  always @(posedge dut.core_clk)
    if (dut.batch_start && dut.batch_link == 2'd0) link_zero_starts++;

  function automatic int row_record(input int seq);
    for (int i = 0; i < u_bridge0.records.size(); i++)
      if (u_bridge0.records[i].kind == BRIDGE_ROW && u_bridge0.records[i].seq == seq) return i;
    return -1;
  endfunction

  function automatic int starts_between(input int first, input int last);
    int count;
    count = 0;
    for (int i = first; i < last; i++)
      if (u_bridge0.records[i].kind == BRIDGE_CONTROL) count++;
    return count;
  endfunction

  // bank of a row, known by its expected range
  function automatic logic row_bank(input int seq);
    return expect_range[0][seq] == BANK_ONE_RANGE;
  endfunction

  // Lose link 0 by CONTROL[8] or by a reset of the core or transmit domain.
  // A plain loss reports the link's claim, a reset the bank of the row
  // before the first lost one.
  task automatic replay_loss(input bit plain, input int first, input string what, output bit seen);
    logic [31:0] status;
    logic        bank_valid, bank;
    int          reports_before;
    bank_read(BANK_STATUS, status);
    bank_valid = plain ? status[5] : 1'b1;
    bank = plain ? status[4] : row_bank(first - 1);
    reports_before = new_reports[0];
    if (plain) begin
      $display("[%0.3f us] bank resets: CONTROL[8] written, %s", $realtime / 1000.0, what);
      bank_write(CONTROL, 32'h100);
    end else begin
      $display("[%0.3f us] bank resets: RESET[%0d] written, %s", $realtime / 1000.0, bank_domain, what);
      bank_write(BANK_RESET_ADDRESS, 32'h1 << bank_domain);
      #1000;
      do begin
        #1000;
        bank_read(BANK_PORT_STATUS, status);
      end while (status[3:2] != 2'b00);
      $display("[%0.3f us] bank resets: %s reset over", $realtime / 1000.0, bank_domain_name);
    end
    wait_report(reports_before, $sformatf("the report of %s", what), seen);
    if (!seen) return;
    bank_check(loss_first[0] == first && loss_bank_valid[0] == bank_valid && (!bank_valid || loss_bank[0] == bank),
               $sformatf("the report of %s names row %0d, the first after the run, and bank %s", what, first,
                         bank_name(bank_valid, bank)),
               $sformatf("the report of %s names row %0d and bank %s, expected row %0d and bank %s", what,
                         loss_first[0], bank_name(loss_bank_valid[0], loss_bank[0]), first,
                         bank_name(bank_valid, bank)));
  endtask

  // judge one step of a load of bank 1, which must be refused
  task automatic refused_step(input string what, input string when);
    logic [31:0] status;
    bank_status(status);
    bank_check(status[16] && !status[3] && !status[1],
               $sformatf("%s refused %s, bank 1 not free", what, when),
               $sformatf("%s %s left BANK_STATUS %08h, bank 1 governs the replayed rows", what, when, status));
    if (status[16]) begin
      replay_refusals++;
      clear_refusal();
    end
  endtask

  // wait until the replay stands in front of the run's last batch-start
  // with every batch-start before it taken, the bridge's leading one included
  task automatic wait_gate(input longint resends_before, input int starts_before, input int starts,
                           output bit reached);
    realtime give_up;
    give_up = $realtime + REPLAY_LIMIT_NS;
    while (!(u_bridge0.resends > resends_before && u_bridge0.cursor == replay_gate &&
             link_zero_starts - starts_before >= starts) && $realtime < give_up)
      #200;
    reached = $realtime < give_up;
    if (!reached)
      fail($sformatf("bank resets: the replay did not reach the run's last batch-start with %0d batch-starts taken within %0.0f us (%0d taken, record %0d)",
                     starts, REPLAY_LIMIT_NS / 1000.0, link_zero_starts - starts_before, u_bridge0.cursor));
    else
      $display("[%0.3f us] bank resets: replay stopped in front of the run's last batch-start, %0d batch-starts taken since the loss",
               $realtime / 1000.0, link_zero_starts - starts_before);
  endtask

  // With the replay between its batch-starts link 0 is valid on bank 0,
  // neither bank may be free, and every write of a load of bank 1 must be
  // refused
  task automatic gap_load();
    logic [31:0] status;
    bank_status(status);
    bank_check(status[1:0] == 2'b00 && status[5:4] == 2'b10 && status[10],
               "neither bank free between the replayed batch-starts, link 0 valid on bank 0",
               $sformatf("BANK_STATUS %08h between the replayed batch-starts, bank 1 governs the rows after the last one",
                         status));
    write_schema(1);
    refused_step("write of bank 1's schema", "between the replayed batch-starts");
    finish_load(1, 8'hFF);
    refused_step("write of bank 1's root splitter", "between the replayed batch-starts");
    bank_write(CONTROL, 32'h2);
    bank_status(status);
    bank_check(!status[3] && !status[1], "bank 1 closed and not free after its commit bit",
               $sformatf("BANK_STATUS %08h after the commit bit of bank 1", status));
  endtask

  // let the replay go on, hand back the port and close the test
  task automatic replay_end(input string kind, input int run);
    u_bridge0.stop_before = -1;
    $display("[%0.3f us] bank resets: %s done, %0d batch-starts in a row, %0d writes to bank 1 refused",
             $realtime / 1000.0, kind, run, replay_refusals);
    bank_test_done = 1;
    bank_port_kept = 0;
    qspi_busy = 0;
  endtask

  // Lose link 0 after a run of batch-starts with no data row between them
  // and stop its replay in front of the run's last batch-start. Bank 1,
  // which the last one names, must not be free, nor take a write, until the
  // replay has taken it again, and the rows after it must be searched in
  // bank 1. Bank 0 must then be free again.
  task automatic replay_run(input string kind);
    logic [31:0] status;
    realtime     give_up, let_go;
    longint      resends_before;
    int          first, row, after, run, starts, starts_before, count, good;
    bit          seen, reached, second;

    second = kind == "pair-second-loss";
    first = kind == "long-run-load" ? 30 : 20;
    wait (links_go);
    row = row_record(first);
    after = row_record(first - 1) + 1;
    replay_gate = row - 1;
    while (replay_gate > after && u_bridge0.records[replay_gate].kind != BRIDGE_CONTROL) replay_gate--;
    run = row > 0 && after > 0 ? starts_between(after, row) : 0;
    if (run < 2 || u_bridge0.records[replay_gate].kind != BRIDGE_CONTROL)
      $fatal(1, "bank resets: link 0 has no run of batch-starts before row %0d, run bank_pair_a, _b, bank_run_a or _b",
             first);
    starts = starts_between(0, row);
    read_schema(1);
    kept_link = 0;
    qspi_acquire();
    bank_port_kept = 1;

    // the run taken from the host's stream, the rows before it answered
    give_up = $realtime + BANK_LIMIT_NS;
    while ((link_zero_starts < starts || expect_next[0] < first) && $realtime < give_up) #500;
    bank_status(status);
    bank_check(link_zero_starts == starts && expect_next[0] == first && highest_sent[0] == first - 1 &&
               valid_on_one(status),
               $sformatf("%0d batch-starts in a row taken after row %0d, link 0 valid on bank 1", run, first - 1),
               $sformatf("before the loss link 0 had %0d of %0d batch-starts taken, rows up to %0d sent and %0d answered (BANK_STATUS %08h)",
                         link_zero_starts, starts, highest_sent[0], expect_next[0], status));

    // first loss, plain in pair-second-loss
    starts_before = link_zero_starts;
    resends_before = u_bridge0.resends;
    u_bridge0.stop_before = replay_gate;
    replay_loss(bank_link_loss || second, first, "the loss after the run", seen);
    if (!seen) begin
      replay_end(kind, run);
      return;
    end
    write_schema(1);
    refused_step("write of bank 1's schema", "after the report");
    wait_gate(resends_before, starts_before, run, reached);
    if (reached) gap_load();

    // second loss while the replay stands between its batch-starts
    if (second && reached) begin
      starts_before = link_zero_starts;
      resends_before = u_bridge0.resends;
      replay_loss(bank_link_loss, first, "a second loss between the replayed batch-starts", seen);
      if (!seen) begin
        replay_end(kind, run);
        return;
      end
      write_schema(1);
      refused_step("write of bank 1's schema", "after the second report");
      wait_gate(resends_before, starts_before, run, reached);
      if (reached) gap_load();
    end

    // The last batch-start, or the row after it, ends the hold, so bank 0
    // must read free and take a load. Its own schema is written again,
    // which changes nothing.
    u_bridge0.stop_before = -1;
    let_go = $realtime;
    give_up = let_go + HOLD_END_NS;
    do bank_read(BANK_STATUS, status);
    while (!(status[0] && valid_on_one(status)) && $realtime < give_up);
    bank_check(status[0] && valid_on_one(status),
               $sformatf("hold ended: bank 0 free and link 0 valid on bank 1 %0.1f us after the replay was let go (BANK_STATUS %08h)",
                         ($realtime - let_go) / 1000.0, status),
               $sformatf("BANK_STATUS %08h %0.0f us after link 0's replay was let go past its last batch-start, bank 0 is not free or link 0 not valid on bank 1",
                         status, HOLD_END_NS / 1000.0));
    write_schema(0);
    bank_status(status);
    bank_check(status[2] && !status[16], "load of bank 0 accepted after the hold",
               $sformatf("write of bank 0's schema after the hold left BANK_STATUS %08h", status));
    if (status[16]) clear_refusal();
    if (status[2]) commit_bank(0);

    // the rows after the run, searched in bank 1
    give_up = $realtime + REPLAY_LIMIT_NS;
    while (expect_next[0] < first + REPLAY_ROWS && $realtime < give_up) #500;
    count = 0;
    good = 0;
    foreach (kept_results[i]) begin
      if (kept_results[i][19:0] < first || kept_results[i][19:0] >= first + REPLAY_ROWS) continue;
      count++;
      if (kept_results[i][28:20] == BANK_ONE_RANGE && !kept_results[i][29]) good++;
      else fail($sformatf("bank resets: row %0d answered in range %0d with error flag %0d, bank 1 puts it in range %0d",
                          kept_results[i][19:0], kept_results[i][28:20], kept_results[i][29], BANK_ONE_RANGE));
    end
    bank_check(count == REPLAY_ROWS && good == REPLAY_ROWS,
               $sformatf("rows %0d to %0d answered in range %0d without error flag", first, first + REPLAY_ROWS - 1,
                         BANK_ONE_RANGE),
               $sformatf("%0d answers to rows %0d to %0d, %0d of them in range %0d without error flag", count, first,
                         first + REPLAY_ROWS - 1, good, BANK_ONE_RANGE));
    replay_end(kind, run);
  endtask

  initial begin
    if ($value$plusargs("bank_resets=%s", bank_test)) begin
      if (!$value$plusargs("bank_reset=%s", bank_domain_name)) bank_domain_name = "core";
      if (bank_domain_name != "core" && bank_domain_name != "tx" &&
          !(bank_domain_name == "link" && bank_test inside {"pair-load", "pair-second-loss", "run-load", "long-run-load"}))
        $fatal(1, "+bank_reset=%s: give core or tx, or link for a replay test", bank_domain_name);
      bank_link_loss = bank_domain_name == "link";
      bank_domain = bank_domain_name == "tx" ? 1 : 0;
      if (bank_link_loss) $display("[%0.3f us] bank resets: %s with CONTROL[8]", $realtime / 1000.0, bank_test);
      else $display("[%0.3f us] bank resets: %s with RESET[%0d]", $realtime / 1000.0, bank_test, bank_domain);
      case (bank_test)
        "second-loss":      second_loss();
        "early-load":       early_load();
        "held-start":       held_start(0);
        "late-start":       held_start(1);
        "pair-load":        replay_run(bank_test);
        "pair-second-loss": replay_run(bank_test);
        "run-load":         replay_run(bank_test);
        "long-run-load":    replay_run(bank_test);
        default: $fatal(1, "+bank_resets=%s: give second-loss, early-load, held-start, late-start, pair-load, pair-second-loss, run-load or long-run-load",
                        bank_test);
      endcase
    end
  end

  final
    if (bank_test != "" && !bank_test_done) begin
      $display("FAIL bank resets: %s did not finish before the run ended", bank_test);
      $display("bank resets: not done");
    end
`endif
