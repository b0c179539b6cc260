// Top-level testbench

`timescale 1ns/1fs

module tb_top;

  import rp_pkg::*;

  // pins
  logic       clk_ref_25;
  logic       reset_n;
  logic       qspi_sck;
  logic       qspi_cs_n;
  wire  [3:0] qspi_io;
  logic [3:0] host_io;
  logic       host_io_oe;
  wire        irq_n;
  wire  [3:0] led;
  wire  [2:0] rx_ck;
  wire  [2:0][7:0] rx_d;
  wire        tx_ck;
  wire  [7:0] tx_d;

  assign qspi_io = host_io_oe ? host_io : 4'bzzzz;

  rp_top dut (
    .clk_ref_25 (clk_ref_25),
    .reset_n    (reset_n),
    .qspi_sck   (qspi_sck),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io    (qspi_io),
    .irq_n      (irq_n),
    .led        (led),
    .rx0_ck     (rx_ck[0]),
    .rx0_d      (rx_d[0]),
    .rx1_ck     (rx_ck[1]),
    .rx1_d      (rx_d[1]),
    .rx2_ck     (rx_ck[2]),
    .rx2_d      (rx_d[2]),
    .tx_ck      (tx_ck),
    .tx_d       (tx_d)
  );

  tb_bridge #(.LINK(0), .PPM_BASE( 60.0)) u_bridge0 (.ck(rx_ck[0]), .d(rx_d[0]));
  tb_bridge #(.LINK(1), .PPM_BASE(-85.0)) u_bridge1 (.ck(rx_ck[1]), .d(rx_d[1]));
  tb_bridge #(.LINK(2), .PPM_BASE(120.0)) u_bridge2 (.ck(rx_ck[2]), .d(rx_d[2]));

  // shared state with the bridges
  bit          links_loaded;
  bit          links_go;
  bit          host_done;
  int          host_marker;
  bit          result_link_up;
  logic [2:0]  result_up;
  logic [2:0]  result_xoff;
  logic [2:0]  xoff_seen;
  logic [2:0]  result_loss;
  bit          loss_new[3];
  logic [31:0] loss_first[3];
  logic        loss_bank_valid[3];
  logic        loss_bank[3];
  int          loss_count[3];
  realtime     fault_time[3];
  realtime     domain_loss_time[3];
  realtime     worst_report;
  logic [2:0]  link_reset_req;
  realtime     xoff_header_time[3];
  realtime     xoff_last_time[3];
  longint      fault_bound[3];
  int          faults_made[3];
  int          clock_stops[3];
  int          new_reports[3];
  int          stop_turn;
  bit          stop_busy;
  realtime     gather_until;
  real         report_bound_ns;

  // scoreboard
  logic [31:0] expect_seq[3][$];
  logic [8:0]  expect_range[3][$];
  logic        expect_error[3][$];
  int          expect_next[3];
  longint      passed;
  longint      failed;
  longint      reports;
  longint      frames_received;
  longint      frames_bad;
  realtime     first_result[3];
  realtime     last_result[3];
  longint      results_seen[3];
  string       case_dir;
  string       variant;

  // row accounting
  int          sent_count[longint];
  int          result_count[longint];
  int          lost_count[longint];
  int          rows_expected[3];
  int          highest_sent[3];

  // result words of one link, kept for a test that judges them itself
  int          kept_link = -1;
  logic [31:0] kept_results[$];

  // reference clock
  initial begin
    clk_ref_25 = 0;
    forever #20 clk_ref_25 = ~clk_ref_25;
  end

  function automatic void fail(input string message);
    failed++;
    if (failed <= 20) $display("[%0.3f us] FAIL %s", $realtime / 1000.0, message);
  endfunction

  // Read the expected results. They are gathered in plain queues and
  // stored once, because Verilator copies a whole queue of an array on
  // every push, which makes a load of 2^20 rows take most of an hour.
  task automatic load_expect(input int link);
    int fd, code;
    string tag;
    logic [31:0] seq;
    logic [8:0] range_index;
    logic error;
    string path;
    logic [31:0] seqs[$];
    logic [8:0] ranges[$];
    logic errors[$];
    path = {case_dir, $sformatf("/expect%0d.txt", link)};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1) $fatal(1, "%s ends without E", path);
      if (tag == "E") break;
      if (tag != "X") $fatal(1, "%s: unknown record %s", path, tag);
      code = $fscanf(fd, "%h %h %h", seq, range_index, error);
      if (code != 3) $fatal(1, "%s: bad X record", path);
      if (seq != seqs.size()) $fatal(1, "%s: row %0d out of order", path, seq);
      seqs.push_back(seq);
      ranges.push_back(range_index);
      errors.push_back(error);
      sent_count[{32'(link), seq}] = 0;
      result_count[{32'(link), seq}] = 0;
      lost_count[{32'(link), seq}] = 0;
      rows_expected[link]++;
    end
    $fclose(fd);
    expect_seq[link] = seqs;
    expect_range[link] = ranges;
    expect_error[link] = errors;
    $display("[%0.3f us] link %0d: %0d rows expected", $realtime / 1000.0, link, expect_seq[link].size());
  endtask

  // QSPI host
  bit qspi_busy;

  task automatic qspi_nibble_out(input logic [3:0] nibble);
    host_io = nibble;
    #40 qspi_sck = 1;
    #40 qspi_sck = 0;
  endtask

  task automatic qspi_header(input logic [7:0] command, input logic [23:0] address);
    logic [31:0] bits;
    bits = {command, address};
    qspi_cs_n = 0;
    host_io_oe = 1;
    #40;
    for (int i = 7; i >= 0; i--) qspi_nibble_out(bits[4*i +: 4]);
  endtask

  task automatic qspi_end();
    host_io_oe = 0;
    #40 qspi_cs_n = 1;
    #80;
  endtask

  task automatic qspi_acquire();
    while (qspi_busy) #10;
    qspi_busy = 1;
  endtask

  task automatic qspi_write_burst(input logic [23:0] address, input logic [31:0] words[$]);
    qspi_acquire();
    qspi_header(8'h02, address);
    foreach (words[w])
      for (int i = 7; i >= 0; i--) qspi_nibble_out(words[w][4*i +: 4]);
    qspi_end();
    qspi_busy = 0;
  endtask

  task automatic qspi_read(input logic [23:0] address, output logic [31:0] data);
    qspi_acquire();
    qspi_header(8'h0B, address);
    host_io_oe = 0;
    for (int i = 0; i < 8; i++) begin
      #40 qspi_sck = 1;
      #40 qspi_sck = 0;
    end
    for (int i = 7; i >= 0; i--) begin
      #40 qspi_sck = 1;
      #40 data[4*i +: 4] = qspi_io;
      qspi_sck = 0;
    end
    qspi_end();
    qspi_busy = 0;
  endtask

  task automatic qspi_write(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    qspi_write_burst(address, words);
  endtask

  // resets asked for by the bridges
  logic [2:0] domain_reset_req;
  longint     unlock_ns[2];

  initial begin
    link_reset_req = '0;
    domain_reset_req = '0;
    unlock_ns[0] = 0;
    unlock_ns[1] = 0;
    forever begin
      #100;
      for (int l = 0; l < 3; l++)
        if (link_reset_req[l]) begin
          link_reset_req[l] = 0;
          qspi_write(24'h000100, 32'h1 << (8 + l));
        end
      for (int d = 0; d < 3; d++)
        if (domain_reset_req[d]) begin
          logic [31:0] status;
          domain_reset_req[d] = 0;
          qspi_write(24'h000001, 32'h1 << d);

          // hold the port until the domains are out of reset
          qspi_busy = 1;
          #1000;
          qspi_busy = 0;
          do begin
            #1000;
            qspi_read(24'h000002, status);
          end while (status[3:2] != 2'b00);
          $display("[%0.3f us] domain reset %0d over", $realtime / 1000.0, d);
        end
    end
  end

  // drop a PLL's lock for a while
  initial forever begin
    #100;
    if (unlock_ns[0] != 0) begin
      dut.u_io.u_pll_core.sim_unlock = 1'b1;
      #(unlock_ns[0] * 1.0);
      dut.u_io.u_pll_core.sim_unlock = 1'b0;
      unlock_ns[0] = 0;
    end
    if (unlock_ns[1] != 0) begin
      dut.u_io.u_pll_tx.sim_unlock = 1'b1;
      #(unlock_ns[1] * 1.0);
      dut.u_io.u_pll_tx.sim_unlock = 1'b0;
      unlock_ns[1] = 0;
    end
  end

`include "tb/top/tb_result_bridge.svh"

  // Rates come from least-squares fits of arrival time against the count of
  // results, and of send time against the count of rows sent, each over all
  // three links. An end point alone carries up to a frame (240 ns) of jitter,
  // 0.5 % of a 50 us window.
  typedef struct {
    longint  count;
    realtime origin;
    real     sum_time;
    real     sum_index_time;
  } rate_fit_t;
  rate_fit_t result_fit;
  rate_fit_t sent_fit;

  // links that the rate checks count (+rate_links=<mask>, all three by default)
  logic [2:0] rate_links;
  initial if (!$value$plusargs("rate_links=%b", rate_links)) rate_links = 3'b111;

  function automatic rate_fit_t fit_add(input rate_fit_t fit, input realtime now);
    if (fit.count == 0) fit.origin = now;
    fit.sum_time += now - fit.origin;
    fit.sum_index_time += fit.count * (now - fit.origin);
    fit.count++;
    return fit;
  endfunction

  // rows per second, the inverse of the fitted time per row
  function automatic real fit_rate(input rate_fit_t fit);
    real n, covariance, variance;
    n = fit.count;
    covariance = fit.sum_index_time - (n - 1.0) / 2.0 * fit.sum_time;
    variance = n * (n * n - 1.0) / 12.0;
    return covariance > 0.0 ? 1.0e9 * variance / covariance : 0.0;
  endfunction

  // called by the bridges
  function automatic void row_sent(input int link, input logic [31:0] seq);
    if (rate_links[link]) sent_fit = fit_add(sent_fit, $realtime);
    if (seq >= rows_expected[link]) begin
      fail($sformatf("link %0d: row %0d sent but not expected", link, seq));
      return;
    end
    sent_count[{32'(link), seq}]++;
    if (int'(seq) > highest_sent[link]) highest_sent[link] = seq;
  endfunction

  function automatic void rows_lost(input int link, input logic [31:0] first_lost);
    longint key;
    for (longint r = longint'(first_lost); r <= highest_sent[link]; r++) begin
      key = {32'(link), 32'(r)};
      lost_count[key] += sent_count[key] - result_count[key] - lost_count[key] -
                         (dup_count.exists(key) ? dup_count[key] : 0);
    end
  endfunction

  // Every row ends in one result or in a loss of the bridge, and every
  // send is a result, a send covered by a loss report, a dropped duplicate
  // or a loss of the bridge
  task automatic check_accounting();
    int bad, sends, results, lost, duplicates, bridge_lost;
    int row_results, row_lost, row_duplicates, row_bridge_lost;
    longint key;
    for (int l = 0; l < 3; l++) begin
      bad = 0;
      sends = 0;
      results = 0;
      lost = 0;
      duplicates = 0;
      bridge_lost = 0;
      for (int r = 0; r < rows_expected[l]; r++) begin
        key = {32'(l), 32'(r)};
        row_results = result_count[key];
        row_lost = lost_count[key];
        row_duplicates = dup_count.exists(key) ? dup_count[key] : 0;
        row_bridge_lost = bridge_lost_count.exists(key) ? bridge_lost_count[key] : 0;
        sends += sent_count[key];
        results += row_results;
        lost += row_lost;
        duplicates += row_duplicates;
        bridge_lost += row_bridge_lost;
        if (row_results + row_bridge_lost != 1 ||
            sent_count[key] != row_results + row_lost + row_duplicates + row_bridge_lost) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("link %0d row %0d: sent %0d times, %0d results, %0d loss reports, %0d duplicates, %0d lost by the bridge",
                           l, r, sent_count[key], row_results, row_lost, row_duplicates, row_bridge_lost));
        end
      end
      if (bad == 0) passed++;
      $display("[%0.3f us] link %0d: %0d rows, %0d sends, %0d results, %0d covered by loss reports, %0d duplicates dropped, %0d lost by the bridge, %0d wrong",
               $realtime / 1000.0, l, rows_expected[l], sends, results, lost, duplicates, bridge_lost, bad);
    end
  endtask

  // a result as the bridge delivers it, timed at the pins
  task automatic handle_result(input logic [31:0] word, input realtime pin_time);
    int link;
    int index;
    logic want_error;
    logic [8:0] want_range;
    link = word[31:30];
    index = expect_next[link];
    if (link == kept_link) kept_results.push_back(word);
    host_reset_result(link, pin_time);
    check_result_once(link, word);
    if (index >= expect_seq[link].size()) begin
      fail($sformatf("link %0d: extra result %08h", link, word));
      return;
    end
    if (word[19:0] != expect_seq[link][index][19:0]) begin
      fail($sformatf("link %0d: result for row %0d, expected row %0d (word %08h)", link,
                     word[19:0], expect_seq[link][index], word));
      return;
    end
    want_error = expect_error[link][index];
    want_range = expect_range[link][index];
    collation_outcome(link, index, want_error, want_range);
    if (word[29] !== want_error || word[28:20] !== want_range)
      fail($sformatf("link %0d row %0d: range %0d error %0d, expected range %0d error %0d",
                     link, expect_seq[link][index], word[28:20], word[29], want_range, want_error));
    else
      passed++;
    result_count[{32'(link), 32'(index)}]++;
    if (results_seen[link] == 0) first_result[link] = pin_time;
    last_result[link] = pin_time;
    results_seen[link]++;
    if (rate_links[link]) result_fit = fit_add(result_fit, pin_time);
    expect_next[link]++;
    if (expect_next[link] % 1000 == 0)
      $display("[%0.3f us] link %0d: %0d of %0d results checked", $realtime / 1000.0, link, expect_next[link],
               expect_seq[link].size());
  endtask

  task automatic handle_loss(input logic [31:0] word, input logic [31:0] first_lost,
                             input realtime word_time, input realtime check_time);
    int link;
    int count;
    link = word[25:24];
    count = word[23:16];
    if (link > 2) begin
      fail($sformatf("loss report for link %0d", link));
      return;
    end
    if (count == loss_count[link]) return;
    loss_count[link] = count;
    reports++;
    new_reports[link]++;

    // A row returned in a block whose commit was not certain may be
    // reported lost, and its replayed result must then come as a duplicate.
    // The bridge's check fails a report below the rows it has freed.
    bridge_report(link, first_lost);
    begin
      int returned;
      returned = 0;
      // longint, so that a report past 2^31 (a wrong rebuild can make one)
      // does not start the loop below row 0
      for (longint r = longint'(first_lost); r <= highest_sent[link] && r < rows_expected[link]; r++)
        if (result_count[{32'(link), 32'(r)}] != 0) begin
          returned_then_reported[{32'(link), 32'(r)}] = 1;
          returned++;
        end
      if (returned != 0)
        $display("[%0.3f us] link %0d: %0d rows from %0d returned before the report, their replay must come as duplicates",
                 $realtime / 1000.0, link, returned, first_lost);
    end

    // a row that was not wholly in the frames before the fault cannot have been dispatched
    if (fault_bound[link] >= 0) begin
      if (longint'(first_lost) > fault_bound[link])
        fail($sformatf("link %0d: first lost row %0d is past row %0d, which was not wholly received",
                       link, first_lost, fault_bound[link]));
      else passed++;
      fault_bound[link] = -1;
    end
    note_reported_lost(link, first_lost);
    loss_first[link] = first_lost;
    loss_bank_valid[link] = word[9];
    loss_bank[link] = word[8];
    loss_new[link] = 1;

    // a link fault must be reported within 10 us, unless a domain reset
    // near it took the link down first
    if (fault_time[link] > 0 && domain_loss_time[link] > fault_time[link] - 10000.0) begin
      $display("[%0.3f us] link %0d: fault not timed, a domain reset took the link down",
               $realtime / 1000.0, link);
      fault_time[link] = 0;
    end
    if (fault_time[link] > 0) begin
      if (check_time - fault_time[link] > worst_report) worst_report = check_time - fault_time[link];
      $display("[%0.3f us] link %0d: loss report at the pins %0.3f us after the fault, frame checked after %0.3f us",
               $realtime / 1000.0, link, (word_time - fault_time[link]) / 1000.0,
               (check_time - fault_time[link]) / 1000.0);
      if (check_time - fault_time[link] > report_bound_ns)
        fail($sformatf("link %0d: loss reported %0.3f us after the fault", link,
                       (check_time - fault_time[link]) / 1000.0));
      else passed++;
      fault_time[link] = 0;
    end
    $display("[%0.3f us] link %0d: loss report %0d, first lost row %0d, bank %s", $realtime / 1000.0, link, count,
             first_lost, word[9] ? (word[8] ? "1" : "0") : "none");
  endtask

  // host register traffic
  task automatic run_host();
    int fd, code;
    string tag;
    string path;
    logic [23:0] address;
    logic [31:0] data, mask, value;
    int count, link;
    longint number;
    logic [31:0] words[$];
    logic [31:0] seq;

    path = {case_dir, "/host.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1) $fatal(1, "%s ends without E", path);
      case (tag)
        "E": break;
        "B": begin
          code = $fscanf(fd, "%h %h", address, count);
          words.delete();
          for (int i = 0; i < count; i++) begin
            code = $fscanf(fd, "%s %h", tag, data);
            if (code != 2 || tag != "D") $fatal(1, "%s: bad D record", path);
            words.push_back(data);
          end
          qspi_write_burst(address, words);
        end
        "R": begin
          code = $fscanf(fd, "%h %h %h", address, data, mask);
          qspi_read(address, value);
          if ((value & mask) !== data)
            fail($sformatf("read %06h = %08h, expected %08h under mask %08h", address, value,
                           data, mask));
          else passed++;
        end
        "P": begin
          code = $fscanf(fd, "%h %h %h", address, data, mask);
          count = 0;
          do begin
            qspi_read(address, value);
            count++;
            if (count % 100 == 0)
              $display("[%0.3f us] host: polling %06h = %08h", $realtime / 1000.0, address, value);
          end while ((value & mask) !== data && count < 20000);
          if ((value & mask) !== data) fail($sformatf("poll of %06h timed out", address));
        end
        "W": begin
          code = $fscanf(fd, "%d %h", link, seq);
          while (!(expect_next[link] > 0 && expect_next[link] <= expect_seq[link].size() &&
                   expect_seq[link][expect_next[link]-1] >= seq)) #100;
        end
        "T": begin
          code = $fscanf(fd, "%d", number);
          #(number * 1.0);
        end
        "M": begin
          code = $fscanf(fd, "%d", number);
          host_marker = int'(number);
          $display("[%0.3f us] host: marker %0d", $realtime / 1000.0, host_marker);
        end
        "G": begin
          links_go = 1;
          $display("[%0.3f us] host: links started", $realtime / 1000.0);
        end
        default: $fatal(1, "%s: unknown record %s", path, tag);
      endcase
    end
    $fclose(fd);
    $display("[%0.3f us] host: register traffic done", $realtime / 1000.0);
  endtask

  // check the predicted counters
  task automatic check_counters();
    int fd, code;
    string tag, name;
    logic [31:0] value, expected;
    logic [23:0] address;
    fd = $fopen({case_dir, "/counters.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open counters.txt");
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1 || tag == "E") break;
      code = $fscanf(fd, "%s %h", name, expected);
      case (name)
        "ERROR_ROWS":    address = 24'h000113;
        "ECC_CORRECTED": address = 24'h000114;
        "ECC_FATAL":     address = 24'h000115;
        "PARITY_COLLATION": address = 24'h000120;
        default: $fatal(1, "unknown counter %s", name);
      endcase
      expected += collation_counter_extra(name);
      if (reports != 0) begin
        $display("[%0.3f us] counter %s not checked: rows were replayed after a loss", $realtime / 1000.0, name);
        continue;
      end
      qspi_read(address, value);
      if (value !== expected) fail($sformatf("counter %s = %0d, expected %0d", name, value,
                                             expected));
      else begin
        passed++;
        $display("[%0.3f us] counter %s = %0d as predicted", $realtime / 1000.0, name, value);
      end
    end
    $fclose(fd);
  endtask

  // every fault of a review run is its own loss, reported and timed
  task automatic check_faults();
    int armed;
    for (int l = 0; l < 3; l++) begin
      case (l)
        0: armed = u_bridge0.armed_stops.size();
        1: armed = u_bridge1.armed_stops.size();
        default: armed = u_bridge2.armed_stops.size();
      endcase
      if (armed != 0) fail($sformatf("link %0d: %0d clock stops never found every link under XOFF", l, armed));
      else if (faults_made[l] != new_reports[l])
        fail($sformatf("link %0d: %0d faults, %0d loss reports", l, faults_made[l], new_reports[l]));
      else if (fault_time[l] > 0) fail($sformatf("link %0d: the last fault was never reported", l));
      else passed++;
      $display("[%0.3f us] link %0d: %0d faults, %0d loss reports", $realtime / 1000.0, l,
               faults_made[l], new_reports[l]);
    end
  endtask

  function automatic bit all_received();
    for (int l = 0; l < 3; l++)
      if (expect_next[l] < expect_seq[l].size()) return 0;
    return 1;
  endfunction

  // read what one bridge sent: rows, bytes, and the times of its first and last row
  task automatic bridge_sent(input int link, output longint rows, output longint bytes,
                             output realtime first, output realtime last);
    case (link)
      0: begin rows = u_bridge0.rows_sent; bytes = u_bridge0.row_bytes_sent;
               first = u_bridge0.first_row_time; last = u_bridge0.last_row_time; end
      1: begin rows = u_bridge1.rows_sent; bytes = u_bridge1.row_bytes_sent;
               first = u_bridge1.first_row_time; last = u_bridge1.last_row_time; end
      default: begin rows = u_bridge2.rows_sent; bytes = u_bridge2.row_bytes_sent;
               first = u_bridge2.first_row_time; last = u_bridge2.last_row_time; end
    endcase
  endtask

  // Rates over one window for all links, from the first result of any link
  // to the last, and over one window from the first row that any bridge sent
  // to the last. A link's own first and last result would overstate the sum
  // when the links carry different counts and the lanes set the pace.
  localparam real LINK_ROW_RATE = 1.4e9 / 3.0;

  task automatic report_rates();
    longint  results, sent, sent_bytes, rows, bytes;
    realtime start, stop, sent_start, sent_stop, first, last;
    real     total, total_bytes, offered, offered_bytes;
    real     link_rate[3], link_bytes[3], row_size[3];
    real     predicted, tolerance;
    string   prediction;
    bit      counted, equal_counts;

    // find the window of the results
    results = 0;
    counted = 0;
    for (int l = 0; l < 3; l++) begin
      if (results_seen[l] == 0 || !rate_links[l]) continue;
      if (!counted || first_result[l] < start) start = first_result[l];
      if (!counted || last_result[l] > stop) stop = last_result[l];
      counted = 1;
      results += results_seen[l];
    end

    // find the window of the rows sent
    sent = 0;
    sent_bytes = 0;
    counted = 0;
    for (int l = 0; l < 3; l++) begin
      bridge_sent(l, rows, bytes, first, last);
      row_size[l] = rows > 0 ? real'(bytes) / rows : 0.0;
      if (rows == 0 || !rate_links[l]) continue;
      if (!counted || first < sent_start) sent_start = first;
      if (!counted || last > sent_stop) sent_stop = last;
      counted = 1;
      sent += rows;
      sent_bytes += bytes;
    end

    total = results >= 2 ? fit_rate(result_fit) : 0.0;
    offered = sent >= 2 ? fit_rate(sent_fit) : 0.0;
    if (total <= 0.0 || offered <= 0.0) begin
      $display("rate: total results not measured (%0d results, %0d rows sent)", results, sent);
      if ($test$plusargs("check_rate") || $test$plusargs("predict_rate"))
        fail("the rate cannot be measured without two results and two rows sent");
      return;
    end

    // give each link its share of the results in the common window
    total_bytes = 0.0;
    for (int l = 0; l < 3; l++) begin
      link_rate[l] = rate_links[l] ? total * results_seen[l] / results : 0.0;
      link_bytes[l] = link_rate[l] * row_size[l];
      total_bytes += link_bytes[l];
    end
    offered_bytes = offered * sent_bytes / sent;

    $display("rate: results from %0.3f to %0.3f us, rows sent from %0.3f to %0.3f us",
             start / 1000.0, stop / 1000.0, sent_start / 1000.0, sent_stop / 1000.0);
    $display("rate: end points %0.3f M rows/s of results, %0.3f M rows/s offered",
             (results - 1) / ((stop - start) * 1.0e-3), (sent - 1) / ((sent_stop - sent_start) * 1.0e-3));
    for (int l = 0; l < 3; l++)
      $display("rate: link %0d %0d results, %0.3f M rows/s, %0.1f MB/s of %0.1f-byte rows",
               l, results_seen[l], link_rate[l] / 1.0e6, link_bytes[l] / 1.0e6, row_size[l]);
    $display("rate: XOFF seen on links %03b", xoff_seen);
    $display("rate: total results %0.3f M rows/s, %0.4f GB/s of rows, offered %0.3f M rows/s, %0.4f GB/s of rows",
             total / 1.0e6, total_bytes / 1.0e9, offered / 1.0e6, offered_bytes / 1.0e9);

    // require the same number of rows on every link
    equal_counts = 1;
    for (int l = 1; l < 3; l++)
      for (int m = 0; m < l; m++)
        if (rate_links[l] && rate_links[m] && rows_expected[l] != rows_expected[m]) equal_counts = 0;
    if ($test$plusargs("check_rate") || $test$plusargs("predict_rate")) begin
      if (equal_counts) passed++;
      else fail($sformatf("a rate case needs equal row counts, the links carry %0d, %0d and %0d",
                          rows_expected[0], rows_expected[1], rows_expected[2]));
    end

    // require 1.4 GB/s of rows, a third on each link, and results that keep
    // up with what the bridges offered
    if ($test$plusargs("check_rate")) begin
      if (total_bytes >= 0.999 * LINK_ROW_RATE * $countones(rate_links)) passed++;
      else fail($sformatf("results %0.4f GB/s of rows, below %0.1f GB/s", total_bytes / 1.0e9,
                          LINK_ROW_RATE * $countones(rate_links) / 1.0e9));
      for (int l = 0; l < 3; l++)
        if (!rate_links[l]) continue;
        else if (link_bytes[l] >= 0.999 * LINK_ROW_RATE) passed++;
        else fail($sformatf("link %0d results %0.1f MB/s of rows, below %0.1f MB/s", l,
                            link_bytes[l] / 1.0e6, LINK_ROW_RATE / 1.0e6));
      if (total >= 0.999 * offered) passed++;
      else fail($sformatf("results %0.3f M rows/s behind the offered %0.3f M rows/s",
                          total / 1.0e6, offered / 1.0e6));
    end

    // compare a rate that the lanes set with its prediction (rows/s,tolerance)
    if ($value$plusargs("predict_rate=%s", prediction)) begin
      if ($sscanf(prediction, "%f,%f", predicted, tolerance) != 2 || predicted <= 0.0 ||
          tolerance <= 0.0)
        fail($sformatf("cannot read +predict_rate=%s", prediction));
      else begin
        $display("rate: predicted %0.3f M rows/s, within %0.1f %%, measured %0.3f M rows/s, %0.2f %% off",
                 predicted / 1.0e6, 100.0 * tolerance, total / 1.0e6,
                 100.0 * (total - predicted) / predicted);
        if (total >= (1.0 - tolerance) * predicted && total <= (1.0 + tolerance) * predicted) passed++;
        else fail($sformatf("results %0.3f M rows/s, predicted %0.3f M rows/s within %0.1f %%",
                            total / 1.0e6, predicted / 1.0e6, 100.0 * tolerance));
      end
    end
  endtask

  // a row may start only into a free buffer, which the lane's registered
  // row_ready must not have hidden
  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_check
    always @(posedge dut.core_clk)
      if (dut.row_we[lane] && dut.row_waddr[lane] == 5'd0 &&
          !dut.g_lane[lane].u_lane.buffer_free)
        fail($sformatf("lane %0d: a row started into a full buffer", lane));
  end

  // lost link's claim against loads of its bank
  localparam logic [23:0] BANK_STATUS = 24'h000101;
  localparam logic [23:0] IRQ_STATUS  = 24'h000004;
  localparam logic [23:0] REFUSED     = 24'h00011A;
  localparam logic [23:0] CONTROL     = 24'h000100;

  task automatic check_read(input logic [23:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    qspi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: %06h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
    else begin
      passed++;
      $display("[%0.3f us] claim: %s (%06h = %08h)", $realtime / 1000.0, what, address, value);
    end
  endtask

  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask,
                             input realtime limit, input string what);
    logic [31:0] value;
    realtime give_up;
    give_up = $realtime + limit;
    do qspi_read(BANK_STATUS, value);
    while ((value & mask) !== (expected & mask) && $realtime < give_up);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: BANK_STATUS %08h after %0.1f us", what, value, limit / 1000.0));
    else begin
      passed++;
      $display("[%0.3f us] claim: %s (BANK_STATUS = %08h)", $realtime / 1000.0, what, value);
    end
  endtask

  // a load into the claimed bank must be refused and write nothing
  task automatic try_refused_load(input int link, input int bank);
    logic [31:0] refused_before, words[$];
    logic [23:0] root;
    qspi_read(REFUSED, refused_before);
    check_read(BANK_STATUS, 32'h0, 32'h1 << bank, $sformatf("bank %0d not free", bank));
    check_read(BANK_STATUS, 32'(2 + bank) << (4 + 2 * link),
               (32'h3 << (4 + 2 * link)) | (32'h1 << (10 + link)),
               $sformatf("link %0d claims bank %0d and is not valid", link, bank));

    // the root splitter, all ones, would move every key below it
    root = 24'h010000 + 24'h1000 * bank + 24'(KEY_BYTES / 4) * 24'd255;
    for (int w = 0; w < KEY_BYTES / 4; w++) words.push_back(32'hFFFF_FFFF);
    qspi_write_burst(root, words);
    check_read(REFUSED, refused_before + 1, 32'hFFFF_FFFF, "load refused and counted");
    check_read(BANK_STATUS, 32'h1_0000, 32'h1_0000 | (32'h4 << bank), "refused bit set, bank not open");
    check_read(IRQ_STATUS, 32'h8, 32'h8, "refused-write interrupt set");

    // clear the refusal so the loads that follow can check theirs
    qspi_write(CONTROL, 32'h80);
    qspi_write(IRQ_STATUS, 32'h8);
    check_read(BANK_STATUS, 32'h0, 32'h1_0000, "refused bit cleared");
  endtask

  // release link 2's claim, which a valid link 0 cannot release, then load
  // and commit bank 1 again
  task automatic release_claim_and_load();
    logic [31:0] status, schema_word;
    qspi_read(BANK_STATUS, status);
    qspi_write(CONTROL, 32'h1 << 2);
    check_read(BANK_STATUS, status, 32'h3 << 4, "release of link 0 ignored while it is valid");
    qspi_write(CONTROL, 32'h1 << 4);
    check_read(BANK_STATUS, 32'h0, 32'h3 << 8, "link 2 released, no claim");
    poll_status(32'h2, 32'h2, 20000.0, "bank 1 free");
    qspi_read(24'h000220, schema_word);
    qspi_write(24'h000220, schema_word);
    check_read(BANK_STATUS, 32'h8, 32'h1_0008, "load of bank 1 accepted, bank open");
    qspi_write(CONTROL, 32'h2);
    check_read(BANK_STATUS, 32'h0, 32'h1_0008, "bank 1 committed");
  endtask

  initial if ($test$plusargs("claim_probe")) begin : claim_probe
    logic [31:0] status;
    wait (links_go);

    // first stop, claim on bank 0
    wait (clock_stops[2] >= 1);
    $display("[%0.3f us] claim: link 2 stopped while it claims bank 0", $realtime / 1000.0);
    poll_status(32'h0, 32'h1 << 12, 20000.0, "link 2 lost");
    poll_status(32'h0F0, 32'h0F0, 100000.0, "links 0 and 1 moved to bank 1");
    try_refused_load(2, 0);

    qspi_write(24'h000001, 32'h1);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
    $display("[%0.3f us] claim: core reset over", $realtime / 1000.0);
    try_refused_load(2, 0);
    poll_status(32'h1 << 12, 32'h1 << 12, 400000.0, "link 2 valid again after its resent batch-start");

    // second stop, claim on bank 1
    wait (clock_stops[2] >= 2);
    $display("[%0.3f us] claim: link 2 stopped while it claims bank 1", $realtime / 1000.0);
    poll_status(32'h0, 32'h1 << 12, 20000.0, "link 2 lost");
    try_refused_load(2, 1);
    release_claim_and_load();
    $display("[%0.3f us] claim: probe done", $realtime / 1000.0);
  end

  // review tests: loss behind a held batch-start, transmit reset during a claim

  // The flow control budget gives 538 words when XOFF rises and 2.63 us of
  // sending at 125 words/us after it, so a buffer behind a held batch-start
  // can reach 867 words. A case whose buffer stays below that at the loss
  // fails, so that a milder fill cannot pass for this one.
  localparam int HOLD_FILL_WORDS = 867;

  int          hold_stops[3];
  bit          hold_armed[3];
  int          hold_level[3];
  int          hold_fill_low[3];
  int          hold_fill_high[3];
  int          hold_dispatched[3];
  bit          tx_claim_done;
  int          reported_sends[longint];

  // rows that a loss report covers, with the sends that it covers
  function automatic void note_reported_lost(input int link, input logic [31:0] first_lost);
    longint key;
    // longint, so that a report past 2^31 (a wrong rebuild can make one)
    // does not start the loop below row 0
    for (longint r = longint'(first_lost); r <= highest_sent[link] && r < rows_expected[link]; r++) begin
      key = {32'(link), 32'(r)};
      if (result_count[key] == 0) reported_sends[key] = sent_count[key];
    end
  endfunction

  // A row may return one result, and none after a loss report that covers it
  // unless it was sent again. The word carries bits 19:0 of the row, so the
  // row is the one nearest to the scoreboard's count with those bits.
  function automatic void check_result_once(input int link, input logic [31:0] word);
    longint key;
    logic signed [19:0] ahead;
    ahead = word[19:0] - 20'(expect_next[link]);
    key = {32'(link), 32'(longint'(expect_next[link]) + longint'(ahead))};
    if (!result_count.exists(key)) return;
    if (result_count[key] != 0)
      fail($sformatf("link %0d: row %0d returned twice (word %08h)", link, word[19:0], word));
    else if (reported_sends.exists(key) && reported_sends[key] >= sent_count[key])
      fail($sformatf("link %0d: row %0d returned after a loss report covered it (word %08h)", link,
                     word[19:0], word));
  endfunction

  // Pass the links' reload marker as soon as the bank opens, so that their
  // batch-starts for it reach the core while the load is in progress
  initial if ($test$plusargs("stop_under_hold")) begin : early_marker
    logic [1:0] loading_last;
    int         reloads;
    wait (links_go);
    loading_last = dut.bank_loading;
    reloads = 0;
    forever begin
      @(posedge dut.core_clk);
      if ((dut.bank_loading & ~loading_last) != 2'b00) begin
        reloads++;
        if (host_marker < reloads) host_marker = reloads;
        $display("[%0.3f us] hold: bank %0d open for loading, links pass marker %0d", $realtime / 1000.0,
                 dut.bank_loading[1], host_marker);
        for (int l = 0; l < 3; l++) hold_dispatched[l] = 0;
      end
      loading_last = dut.bank_loading;
    end
  end

  // called by a bridge when it stops its clock behind a held batch-start
  function automatic void hold_stop(input int link);
    hold_stops[link]++;
    hold_armed[link] = 1;
    hold_level[link] = 2 * int'(dut.head_avail[link]);
    $display("[%0.3f us] hold: link %0d stop %0d behind a held batch-start, %0d words published, %0d rows of the link dispatched since the bank opened",
             $realtime / 1000.0, link, hold_stops[link], hold_level[link], hold_dispatched[link]);
    if (hold_dispatched[link] != 0)
      fail($sformatf("link %0d: %0d rows dispatched while its batch-start should be held", link,
                     hold_dispatched[link]));
    else passed++;
  endfunction

  // Follow the fill of a stopped link until the loss empties its buffer. The
  // loss pulse and the emptied pointers come on the same edge, so the level
  // of the cycle before is the one that counts.
  always @(posedge dut.core_clk) begin
    for (int l = 0; l < 3; l++) begin
      if (!hold_armed[l]) continue;
      if (dut.link_loss[l]) begin
        hold_armed[l] = 0;
        if (hold_stops[l] == 1 || hold_level[l] < hold_fill_low[l]) hold_fill_low[l] = hold_level[l];
        if (hold_level[l] > hold_fill_high[l]) hold_fill_high[l] = hold_level[l];
        $display("[%0.3f us] hold: link %0d held %0d words when the loss emptied its buffer", $realtime / 1000.0,
                 l, hold_level[l]);
        if (hold_level[l] < HOLD_FILL_WORDS)
          fail($sformatf("link %0d: ingest buffer held %0d words at the loss, below %0d", l,
                         hold_level[l], HOLD_FILL_WORDS));
        else passed++;
        if (dut.bank_loading == 2'b00)
          fail($sformatf("link %0d: the bank was committed before the loss", l));
        else passed++;
      end else if (2 * int'(dut.head_avail[l]) > hold_level[l]) begin
        hold_level[l] = 2 * int'(dut.head_avail[l]);
      end
    end
  end

  // count the rows dispatched while a bank loads
  always @(posedge dut.core_clk)
    if (dut.bank_loading != 2'b00)
      for (int l = 0; l < 3; l++)
        if (dut.rows_dispatched[l]) hold_dispatched[l]++;

  // transmit reset through the register port, then wait for both domains
  task automatic transmit_reset();
    logic [31:0] status;
    qspi_write(24'h000001, 32'h2);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
    $display("[%0.3f us] claim: transmit reset over", $realtime / 1000.0);
  endtask

  initial if ($test$plusargs("tx_claim_probe")) begin : tx_claim_probe
    tx_claim_done = 0;
    wait (links_go);

    // first stop, claim on bank 0, ended by the resent batch-start
    wait (clock_stops[2] >= 1);
    $display("[%0.3f us] claim: link 2 stopped while it claims bank 0", $realtime / 1000.0);
    poll_status(32'h0, 32'h1 << 12, 20000.0, "link 2 lost");
    poll_status(32'h0F0, 32'h0F0, 100000.0, "links 0 and 1 moved to bank 1");
    try_refused_load(2, 0);
    transmit_reset();
    try_refused_load(2, 0);
    poll_status(32'h3 << 10, 32'h3 << 10, 100000.0, "links 0 and 1 valid again after the transmit reset");
    check_read(BANK_STATUS, 32'h0F0, 32'h0F0, "links 0 and 1 still claim bank 1");
    poll_status(32'h1 << 12, 32'h1 << 12, 400000.0, "link 2 valid again after its resent batch-start");

    // second stop, claim on bank 1, ended by the host's release
    wait (clock_stops[2] >= 2);
    $display("[%0.3f us] claim: link 2 stopped while it claims bank 1", $realtime / 1000.0);
    poll_status(32'h0, 32'h1 << 12, 20000.0, "link 2 lost");
    try_refused_load(2, 1);
    transmit_reset();
    try_refused_load(2, 1);
    poll_status(32'h3 << 10, 32'h3 << 10, 100000.0, "links 0 and 1 valid again after the transmit reset");
    release_claim_and_load();
    tx_claim_done = 1;
    $display("[%0.3f us] claim: probe done", $realtime / 1000.0);
  end

  // closing checks of these tests, so that a step that never ran fails
  task automatic review_extra_checks();
    if ($test$plusargs("stop_under_hold")) begin
      check_faults();
      for (int l = 0; l < 3; l++)
        if (faults_made[l] != 0) begin
          if (hold_stops[l] != faults_made[l])
            fail($sformatf("link %0d: %0d of %0d clock stops behind a held batch-start", l,
                           hold_stops[l], faults_made[l]));
          else passed++;
          $display("[%0.3f us] hold: link %0d stopped %0d times, ingest buffer %0d to %0d words at the losses",
                   $realtime / 1000.0, l, hold_stops[l], hold_fill_low[l], hold_fill_high[l]);
        end
    end
    if ($test$plusargs("tx_claim_probe")) begin
      if (!tx_claim_done) fail("the transmit reset probe did not finish");
      else passed++;
    end
  endtask

  // parity errors injected through PARITY_INJECT

  localparam logic [23:0] PARITY_LAST     = 24'h000106;
  localparam int          LONG_TRAINING   = 64;
  localparam int          SHORT_TRAINING  = 4;
  localparam int          CAUSE_RESET     = 8;
  localparam int          CAUSE_PARITY    = 9;

  typedef struct {
    int link;
    int cause;
    int count;
  } loss_expect_t;

  bit           parity_case;
  int           collation_code;
  int           collation_entry;
  int           collation_lane = -1;
  int           collation_reads[longint];
  loss_expect_t loss_expect[$];
  int           losses_by_cause[3][16];
  int           short_training_expect = -1;
  int           training_frames_now;
  int           training_runs[$];

  // dispatch monitor
  int           lane_of[longint];
  int           lane_starts[$];
  int           link_starts[$];
  int           dispatched[3];
  bit           monitor_unsure;
  int           lane_hits;
  int           lane_hit_operations;
  int           other_lane_hits;

  // read what the model predicts beyond the results
  task automatic load_parity();
    int fd, code, link, count;
    string tag, path, kind;
    logic [31:0] value, entry, seq;
    path = {case_dir, "/parity.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1) $fatal(1, "%s ends without E", path);
      if (tag == "E") break;
      parity_case = 1;
      case (tag)
        "I": begin
          code = $fscanf(fd, "%h %h", value, entry);
          if (code != 2) $fatal(1, "%s: bad I record", path);
          collation_code = value;
          collation_entry = entry;
          collation_lane = value >= 16 ? int'(value) - 16 : -1;
        end
        "Y": begin
          code = $fscanf(fd, "%d %h %h", link, seq, value);
          if (code != 3) $fatal(1, "%s: bad Y record", path);
          collation_reads[{32'(link), seq}] = value;
        end
        "C": begin
          code = $fscanf(fd, "%d %s %d", link, kind, count);
          if (code != 3 || (kind != "parity" && kind != "reset")) $fatal(1, "%s: bad C record", path);
          loss_expect.push_back('{link: link, cause: kind == "parity" ? CAUSE_PARITY : CAUSE_RESET,
                                  count: count});
        end
        "S": begin
          code = $fscanf(fd, "%d", count);
          if (code != 1) $fatal(1, "%s: bad S record", path);
          short_training_expect = count;
        end
        default: $fatal(1, "%s: unknown record %s", path, tag);
      endcase
    end
    $fclose(fd);
    if (collation_code != 0)
      $display("[%0.3f us] parity: collation entry %03h injected in %s, read by %0d rows", $realtime / 1000.0,
               collation_entry, collation_lane < 0 ? "every lane" : $sformatf("lane %0d", collation_lane),
               collation_reads.size());
  endtask

  // Pair each row start in a lane with the link of the start that the
  // dispatcher reports, in order, and number the rows of each link. The
  // numbering holds only while no link is lost.
  always @(posedge dut.core_clk) begin
    for (int k = 0; k < LANES; k++)
      if (dut.row_we[k] && dut.row_waddr[k] == 5'd0) lane_starts.push_back(k);
    for (int l = 0; l < 3; l++)
      if (dut.rows_dispatched[l]) link_starts.push_back(l);
    while (lane_starts.size() != 0 && link_starts.size() != 0) begin
      int l;
      l = link_starts.pop_front();
      lane_of[{32'(l), 32'(dispatched[l])}] = lane_starts.pop_front();
      dispatched[l]++;
    end
    for (int l = 0; l < 3; l++)
      if (dut.link_loss[l]) begin
        losses_by_cause[l][dut.loss_cause[l]]++;
        monitor_unsure = 1;
      end
  end

  // A row that reads an entry injected in one lane is an error row only
  // in that lane
  function automatic void collation_outcome(input int link, input int index, inout logic want_error,
                                            inout logic [8:0] want_range);
    longint key;
    if (collation_lane < 0) return;
    key = {32'(link), 32'(index)};
    if (!collation_reads.exists(key)) return;
    if (!lane_of.exists(key)) begin
      fail($sformatf("link %0d row %0d: the dispatch monitor saw no lane for it", link, index));
      return;
    end
    if (lane_of[key] == collation_lane) begin
      want_error = 1;
      want_range = 0;
      lane_hits++;
      lane_hit_operations += collation_reads[key];
    end else begin
      other_lane_hits++;
    end
  endfunction

  // counts that depend on the lanes, added to the model's
  function automatic int collation_counter_extra(input string name);
    if (collation_lane < 0) return 0;
    if (name == "ERROR_ROWS") return lane_hits;
    if (name == "PARITY_COLLATION") return lane_hit_operations;
    return 0;
  endfunction

  // length of each training run at the pins
  always @(bridge_frame_seen)
    if (in_training) begin
      training_frames_now++;
    end else if (training_frames_now != 0) begin
      training_runs.push_back(training_frames_now);
      training_frames_now = 0;
    end

  task automatic parity_summary();
    logic [31:0] value;
    bit          errors, code_ok;
    int          short_runs;
    if (!parity_case) return;

    // collation: last error, interrupt, and both sides of the lane rule
    if (collation_code != 0) begin
      errors = collation_lane < 0 ? collation_reads.size() != 0 : lane_hits != 0;
      qspi_read(PARITY_LAST, value);
      code_ok = collation_lane < 0 ? value[20:16] >= 5'd16 && value[20:16] < 5'(16 + LANES)
                                   : value[20:16] == 5'(16 + collation_lane);
      if (errors ? !(value[31] && value[15:0] == 16'(collation_entry) && code_ok) : value != 0)
        fail($sformatf("PARITY_LAST reads %08h after %0s collation error", value, errors ? "a" : "no"));
      else passed++;
      $display("[%0.3f us] parity: PARITY_LAST %08h, RAM code %0d", $realtime / 1000.0, value, value[20:16]);
      qspi_read(IRQ_STATUS, value);
      if (value[6] !== errors) fail($sformatf("IRQ_STATUS reads %08h, parity bit expected %0d", value, errors));
      else passed++;
      if (collation_lane >= 0) begin
        if (monitor_unsure) fail("a link was lost, so the dispatch monitor cannot number the rows");
        if (lane_hits == 0) fail($sformatf("no row of lane %0d read the injected entry", collation_lane));
        if (other_lane_hits == 0) fail("no row of another lane read the injected entry");
        if (!monitor_unsure && lane_hits != 0 && other_lane_hits != 0) passed++;
        $display("[%0.3f us] parity: %0d rows of lane %0d read the entry (%0d operations), %0d rows of other lanes",
                 $realtime / 1000.0, lane_hits, collation_lane, lane_hit_operations, other_lane_hits);
      end
    end

    // losses of each cause
    foreach (loss_expect[i]) begin
      if (losses_by_cause[loss_expect[i].link][loss_expect[i].cause] != loss_expect[i].count)
        fail($sformatf("link %0d: %0d losses of cause %0d, expected %0d", loss_expect[i].link,
                       losses_by_cause[loss_expect[i].link][loss_expect[i].cause], loss_expect[i].cause,
                       loss_expect[i].count));
      else passed++;
    end

    // The first run is cut by the bridge's framing. Each later one is 64
    // frames, or 4 after a result buffer error.
    if (short_training_expect >= 0) begin
      short_runs = 0;
      for (int i = 1; i < training_runs.size(); i++)
        if (training_runs[i] == SHORT_TRAINING) short_runs++;
        else if (training_runs[i] != LONG_TRAINING)
          fail($sformatf("training run %0d of %0d frames", i, training_runs[i]));
      if (short_runs != short_training_expect)
        fail($sformatf("%0d training runs of %0d frames, expected %0d", short_runs, SHORT_TRAINING,
                       short_training_expect));
      else passed++;
      $display("[%0.3f us] parity: %0d training runs after the first, %0d of them short", $realtime / 1000.0,
               training_runs.size() > 0 ? training_runs.size() - 1 : 0, short_runs);
    end
  endtask

  // report every loss with its cause
  always @(posedge dut.core_clk)
    for (int l = 0; l < 3; l++)
      if (dut.link_loss[l]) begin
        $display("[%0.3f us] link %0d: loss taken, cause %0d", $realtime / 1000.0, l, dut.loss_cause[l]);

        if (dut.loss_cause[l] == 4'd8) domain_loss_time[l] = $realtime;
      end

  // main sequence
  initial begin
    longint timeout_us;
    longint bound_ns;
    realtime deadline;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=<dir>");
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;

    // the bound on the time to report can be lowered, never raised
    report_bound_ns = 10000.0;
    if ($value$plusargs("report_bound_ns=%d", bound_ns) && bound_ns < 10000)
      report_bound_ns = bound_ns;
    stop_turn = 0;
    stop_busy = 0;
    gather_until = -1.0e9;
    passed = 0;
    failed = 0;
    result_fit = '{count: 0, origin: 0.0, sum_time: 0.0, sum_index_time: 0.0};
    sent_fit = result_fit;
    worst_report = 0;
    reports = 0;
    host_marker = -1;
    links_go = 0;
    host_done = 0;
    qspi_busy = 0;
    qspi_sck = 0;
    qspi_cs_n = 1;
    host_io = '0;
    host_io_oe = 0;
    for (int l = 0; l < 3; l++) begin
      loss_new[l] = 0;
      loss_count[l] = -1;
      fault_time[l] = 0;
      domain_loss_time[l] = -1.0e9;
      expect_next[l] = 0;
      results_seen[l] = 0;
      xoff_header_time[l] = 0;
      xoff_last_time[l] = 0;
      fault_bound[l] = -1;
      faults_made[l] = 0;
      clock_stops[l] = 0;
      new_reports[l] = 0;
      highest_sent[l] = -1;
      rows_expected[l] = 0;
      load_expect(l);
    end
    load_parity();
    u_bridge0.load({case_dir, "/link0.txt"});
    u_bridge1.load({case_dir, "/link1.txt"});
    u_bridge2.load({case_dir, "/link2.txt"});
    links_loaded = 1;

    $display("[%0.3f us] reset", $realtime / 1000.0);
    reset_n = 0;
    #1000 reset_n = 1;

    fork
      begin
        deadline = timeout_us * 1000.0;
        #(deadline);
        fail($sformatf("time-out after %0d us", timeout_us));
        for (int l = 0; l < 3; l++)
          $display("link %0d: %0d of %0d results", l, expect_next[l], expect_seq[l].size());
        $display("tb: %0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    // wait for the result link and the register port
    wait (result_link_up);
    $display("[%0.3f us] result link up", $realtime / 1000.0);
    run_host();
    host_done = 1;
    while (!all_received() || aimed_resets < aim_count + (aim_count > 0 ? 1 : 0) || host_reset_busy()) begin
      #1000;
      bridge_watch_end();
    end
    check_counters();
    check_accounting();
    parity_summary();
    bridge_summary();
    aimed_summary();
    review_extra_checks();
    first_cycle_summary();
    tx_lock_summary();
    buffer_probe_summary();
    parity_place_summary();
    host_reset_summary();
    report_runs_summary();
    wrap_summary();
    if ($test$plusargs("word_sweep") || $test$plusargs("stop_under_xoff")) check_faults();
    report_rates();
    $display("[%0.3f us] result frames %0d, bad %0d, loss reports %0d", $realtime / 1000.0, frames_received,
             frames_bad, reports);
    if (worst_report > 0)
      $display("[%0.3f us] slowest loss report %0.3f us after its link fault", $realtime / 1000.0,
               worst_report / 1000.0);
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

`include "tb/top/tb_first_cycle.svh"
`include "tb/top/tb_block_resets.svh"
`include "tb/top/tb_tx_lock.svh"
`include "tb/top/tb_buffer_probe.svh"
`include "tb/top/tb_row_check.svh"
`include "tb/top/tb_parity_place.svh"
`include "tb/top/tb_host_reset.svh"
`include "tb/top/tb_report_runs.svh"
`include "tb/top/tb_wrap.svh"
`include "tb/top/tb_reset_counts.svh"
`include "tb/top/tb_bank_resets.svh"

endmodule
