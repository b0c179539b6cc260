// Result link transmitter testbench

module tb_link_tx;
  import rp_pkg::*;

  // Clocks; the transmit clock can be stopped
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  bit   tx_running = 1'b1;

  always #5.556 core_clk = ~core_clk;

  always begin
    #4.0;
    if (tx_running) tx_clk = ~tx_clk;
  end

  // Device under test
  logic             core_hard_rst = 1'b1;
  logic             core_rst = 1'b1;
  logic             tx_hard_rst = 1'b1;
  logic             tx_rst = 1'b1;
  logic             tx_ddr_rst = 1'b1;
  logic             res_we = 1'b0;
  logic [31:0]      res_word = '0;
  bank_tag_t        res_bank = '0;
  logic [2:0]       loss_valid = '0;
  logic [2:0][31:0] loss_seq = '0;
  bank_tag_t [2:0]  loss_bank = '0;
  logic [2:0]       resumed = '0;
  logic [2:0]       xoff = '0;
  logic [2:0]       link_up = '0;
  logic             restore_req = 1'b0;
  logic             res_full, restore_ack;
  logic [2:0][31:0] restore_seq;
  logic [2:0]       loss_pending;
  logic [7:0][3:0]  tx_nib;

  rp_link_tx dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ data[i]}} & CRC_POLY);
    return crc;
  endfunction

  // ---------------------------------------------------------------------
  // Merge: writes results while res_full is low
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] word;
    bank_tag_t   bank;
  } result_t;

  // A ring of written results per link, indexed by sequence number
  localparam int RING = 4096;

  result_t      queued[3][RING];
  logic [31:0]  merge_seq[3];
  logic [31:0]  check_seq[3];
  bank_tag_t    merge_bank[3];
  bit           merge_on = 1'b0;
  int           merge_rate = 60;
  bit           in_core_reset = 1'b1;
  int           written = 0;
  int           full_cycles = 0;

  always @(negedge core_clk) begin
    int link;
    link = $urandom_range(0, 2);
    #1;
    res_we <= 1'b0;
    if (merge_on && !in_core_reset && $urandom_range(0, 99) < merge_rate) begin
      res_we   <= 1'b1;
      res_word <= {2'(link), 1'($urandom_range(0, 1)), 9'($urandom), merge_seq[link][19:0]};
      res_bank <= merge_bank[link];
    end
  end

  always @(posedge core_clk) begin
    if (res_full) full_cycles++;
    if (res_we && !res_full) begin
      int      link;
      result_t entry;
      link      = int'(res_word[31:30]);
      entry.seq  = merge_seq[link];
      entry.word = res_word;
      entry.bank = res_bank;
      queued[link][merge_seq[link] % RING] = entry;
      merge_seq[link]++;
      if ($urandom_range(0, 49) == 0) merge_bank[link] = bank_tag_t'($urandom_range(2, 3));
      written++;
    end
  end

  // ---------------------------------------------------------------------
  // Loss reports expected on the wire
  // ---------------------------------------------------------------------

  bit          report_pending[3];
  logic [7:0]  report_count[3];
  logic [31:0] report_seq[3];
  bank_tag_t   report_bank[3];
  realtime     report_changed[3];
  bit          old_pending[3];
  logic [7:0]  old_count[3];
  logic [31:0] old_seq[3];
  bank_tag_t   old_bank[3];
  realtime     state_changed = 0;

  function automatic void report_change(input int link);
    old_pending[link]    = report_pending[link];
    old_count[link]      = report_count[link];
    old_seq[link]        = report_seq[link];
    old_bank[link]       = report_bank[link];
    report_changed[link] = $realtime;
  endfunction

  task automatic lose(input int link, input logic [31:0] seq, input bank_tag_t bank);
    @(negedge core_clk);
    report_change(link);
    report_pending[link] = 1'b1;
    report_count[link]++;
    report_seq[link]  = seq;
    report_bank[link] = bank;
    loss_valid[link]  = 1'b1;
    loss_seq[link]    = seq;
    loss_bank[link]   = bank;
    @(negedge core_clk);
    loss_valid[link] = 1'b0;
  endtask

  task automatic resume(input int link);
    @(negedge core_clk);
    report_change(link);
    report_pending[link] = 1'b0;
    resumed[link] = 1'b1;
    @(negedge core_clk);
    resumed[link] = 1'b0;
  endtask

  task automatic set_state(input logic [2:0] new_xoff, input logic [2:0] new_up);
    @(negedge core_clk);
    xoff          = new_xoff;
    link_up       = new_up;
    state_changed = $realtime;
  endtask

  // ---------------------------------------------------------------------
  // Decoder: reframes the serial words and checks every frame
  // ---------------------------------------------------------------------

  logic [31:0] window[$];
  bit          locked = 1'b0;
  int          frame_pos = 0;
  int          frames = 0;
  int          result_frames = 0;
  int          idle_frames = 0;
  int          training_run = 0;
  int          training_runs[$];
  int          bad_frames = 0;
  bit          allow_bad = 1'b0;
  int          results_seen = 0;
  int          result_errors = 0;
  int          reports_seen[3];
  logic [31:0] kept_seq[3];
  bank_tag_t   kept_bank[3];
  realtime     frame_time;

  function automatic logic [31:0] gather(input logic [31:0] nibbles);
    logic [31:0] word;
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 4; t++)
        word[8*t+p] = nibbles[4*p+t];
    return word;
  endfunction

  function automatic bit frame_good();
    logic [31:0] crc = CRC_INIT;
    for (int w = 0; w < 29; w++) crc = crc_word(crc, window[w]);
    return crc == window[29];
  endfunction

  function automatic bit report_matches(input int link, input logic [31:0] head,
                                        input logic [31:0] seq, input bit use_old);
    logic [7:0]  count = use_old ? old_count[link] : report_count[link];
    logic [31:0] first = use_old ? old_seq[link] : report_seq[link];
    bank_tag_t   bank  = use_old ? old_bank[link] : report_bank[link];
    bit          pend  = use_old ? old_pending[link] : report_pending[link];
    return pend && head[23:16] == count && head[9:8] == bank && seq == first;
  endfunction

  task automatic take_frame();
    logic [31:0] header = window[0];
    logic [1:0]  kind = header[9:8];
    bit          present[3];
    bit          results_begun = 1'b0;
    logic [31:0] frame_kept[3];
    bank_tag_t   frame_bank[3];
    int          w = 1;
    int          link;
    logic [31:0] word;
    result_t     entry;

    frames++;
    check(header[7:0] == FRAME_SYNC, "sync byte");

    if (kind == FRAME_TRAINING) begin
      training_run++;
      check(header == {22'd0, FRAME_TRAINING, FRAME_SYNC}, "training header");
      for (int i = 1; i < 29; i++) check(window[i] == TRAINING_WORD, "training word");
      return;
    end
    if (training_run != 0) training_runs.push_back(training_run);
    training_run = 0;

    check(kind == FRAME_IDLE || kind == FRAME_DATA, "frame type");
    check(header[31:19] == 0, "reserved header bits");
    if (frame_time - state_changed > 1us)
      check(header[12:10] == xoff && header[15:13] == link_up, "xoff and up bits");

    for (int l = 0; l < 3; l++) begin
      present[l]    = 1'b0;
      frame_kept[l] = kept_seq[l];
      frame_bank[l] = kept_bank[l];
    end

    if (kind == FRAME_IDLE) begin
      idle_frames++;
      for (int i = 1; i < 29; i++) check(window[i] == 32'hC000_0000, "idle frame holds pad");
    end else begin
      result_frames++;
      while (w < 29) begin
        word = window[w];
        if (word[31:26] == {LINK_NONE, WORD_LOSS}) begin
          link = int'(word[25:24]);
          check(!results_begun, "loss reports lead the payload");
          check(w < 28, "loss report has its second word");
          check(link < 3 && !present[link], "one report per link");
          if (link < 3) begin
            present[link] = 1'b1;
            reports_seen[link]++;
            if (frame_time - report_changed[link] > 1us)
              check(report_matches(link, word, window[w + 1], 1'b0),
                    $sformatf("report of link %0d", link));
            else
              check(report_matches(link, word, window[w + 1], 1'b0)
                    || report_matches(link, word, window[w + 1], 1'b1),
                    $sformatf("report of link %0d while it changes", link));
          end
          w += 2;
        end else if (word[31:30] == LINK_NONE) begin
          results_begun = 1'b1;
          check(word == 32'hC000_0000, "pad word");
          w++;
        end else begin
          link = int'(word[31:30]);
          results_begun = 1'b1;
          results_seen++;
          if (check_seq[link] == merge_seq[link]) begin
            result_errors++;
            check(1'b0, $sformatf("result %h was never written", word));
          end else begin
            entry = queued[link][check_seq[link] % RING];
            if (entry.word != word || entry.seq != check_seq[link]) begin
              result_errors++;
              check(1'b0, $sformatf("result %h, expected %h", word, entry.word));
            end
            frame_kept[link] = check_seq[link] + 1;
            frame_bank[link] = entry.bank;
            check_seq[link]++;
          end
          w++;
        end
      end
    end

    for (int l = 0; l < 3; l++) begin
      check(header[16 + l] == present[l], "loss bit matches the reports");
      if (frame_time - report_changed[l] > 1us)
        check(present[l] == report_pending[l], $sformatf("report of link %0d repeats while pending", l));
      kept_seq[l]  = frame_kept[l];
      kept_bank[l] = frame_bank[l];
    end
  endtask

  // A frame counts on the edge after its CRC word, when the transmitter
  // commits it. A stop before that edge cuts the CRC word in the serializer.
  bit frame_due = 1'b0;

  // Words from a restart to the framer's first edge out of reset
  bit zero_watch = 1'b0;
  bit zero_reset_seen = 1'b0;
  int zero_words = 0;
  int zero_misses = 0;

  always @(posedge tx_clk) begin
    if (frame_due) take_frame();
    frame_due = 1'b0;

    if (zero_watch) begin
      zero_words++;
      if (gather(tx_nib) != '0) zero_misses++;
      if (dut.tx_sync_rst) zero_reset_seen = 1'b1;
      else if (zero_reset_seen) zero_watch = 1'b0;
    end

    window.push_back(gather(tx_nib));
    if (window.size() > 30) void'(window.pop_front());
    if (window.size() == 30) begin
      if (locked) begin
        frame_pos++;
        if (frame_pos == 30) begin
          frame_pos = 0;
          if (frame_good()) begin
            frame_due = 1'b1;
          end else begin
            bad_frames++;
            check(allow_bad, "frame CRC");
            locked = 1'b0;
          end
        end
      end
      if (!locked && window[0] == {22'd0, FRAME_TRAINING, FRAME_SYNC} && frame_good()) begin
        locked    = 1'b1;
        frame_pos = 0;
        frame_due = 1'b1;
      end
      if (frame_pos == 1) frame_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Restore after a core reset, as the dispatcher does
  task automatic restore(input bit after_hard);
    int guard = 0;
    @(negedge core_clk);
    restore_req = 1'b1;
    while (!restore_ack && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    check(restore_ack, "restore acknowledged");
    @(negedge core_clk);
    for (int l = 0; l < 3; l++) begin
      check(restore_seq[l] == kept_seq[l],
            $sformatf("kept number of link %0d: %h, decoded %h", l, restore_seq[l], kept_seq[l]));
      check(check_seq[l] == restore_seq[l],
            $sformatf("results of link %0d from %h to %h neither sent nor lost", l,
                      check_seq[l], restore_seq[l]));
      merge_seq[l] = restore_seq[l];
      check_seq[l] = restore_seq[l];
      if (!after_hard) begin
        report_change(l);
        report_pending[l] = 1'b1;
        report_count[l]++;
        report_seq[l]  = restore_seq[l];
        report_bank[l] = kept_bank[l];
      end
    end
    restore_req = 1'b0;
    while (restore_ack) @(posedge core_clk);
    @(negedge core_clk);
    check(loss_pending == (after_hard ? 3'b000 : 3'b111), "loss reports queued by the restore");
    $display("%t restore done, kept %h %h %h", $realtime, restore_seq[0], restore_seq[1],
             restore_seq[2]);
  endtask

  task automatic core_reset(input bit with_tx);
    $display("%t %0s reset", $realtime, with_tx ? "transmit" : "core");
    @(negedge core_clk);
    in_core_reset = 1'b1;
    core_rst      = 1'b1;
    allow_bad     = with_tx;
    if (with_tx) tx_rst = 1'b1;
    core_cycles(30);
    @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst   = 1'b0;

    // Write in the first cycle after the reset ends
    force res_we = 1'b1;
    @(posedge core_clk);
    check(res_full, "no write taken in the first cycle after reset");
    @(negedge core_clk);
    release res_we;
    restore(1'b0);
    in_core_reset = 1'b0;
    allow_bad     = 1'b0;
  endtask

  // Stop the transmit clock and reset the output registers, as a lock loss
  // of PLL 1 does, just after the serializer has taken the given word of a
  // data frame, and restart it with the reset controller's timing
  task automatic lock_loss(input int position, input realtime phase);
    int header;
    do begin
      @(posedge tx_clk);
      #0.5;
      header = frame_pos == 0 ? 0 : 30 - frame_pos;
    end while (!locked || frame_pos != (position + 1) % 30 || window[header][9:8] != FRAME_DATA);
    #(phase - 0.5);
    $display("%t lock loss after word %0d, %0.1f ns after its edge", $realtime, position, phase);
    tx_ddr_rst = 1'b1;
    tx_running = 1'b0;
    frame_due  = 1'b0;

    // the transmit and core resets follow one reference cycle later
    #40;
    in_core_reset = 1'b1;
    allow_bad     = 1'b1;
    core_rst      = 1'b1;
    tx_rst        = 1'b1;

    // release the output registers, start the clock, then end the resets
    #960;
    tx_ddr_rst = 1'b0;
    #160;
    zero_watch      = 1'b1;
    zero_reset_seen = 1'b0;
    zero_words      = 0;
    zero_misses     = 0;
    tx_running      = 1'b1;
    #200;
    @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst   = 1'b0;
    wait (!zero_watch);
    check(zero_misses == 0 && zero_words > 20,
          $sformatf("zeros from the restart to the framer's release (%0d of %0d words not)",
                    zero_misses, zero_words));

    restore(1'b0);
    in_core_reset = 1'b0;
    allow_bad     = 1'b0;
    resume(0);
    resume(1);
    resume(2);
  endtask

  initial begin
    $timeformat(-6, 2, " us", 9);
    for (int l = 0; l < 3; l++) begin
      merge_seq[l]      = 0;
      check_seq[l]      = 0;
      merge_bank[l]     = '0;
      report_pending[l] = 1'b0;
      report_count[l]   = '0;
      report_seq[l]     = '0;
      report_bank[l]    = '0;
      report_changed[l] = 0;
      reports_seen[l]   = 0;
      kept_seq[l]       = '0;
      kept_bank[l]      = '0;
      report_change(l);
    end

    // Reset; the transmit side comes out first
    $display("%t reset", $realtime);
    core_cycles(5);
    tx_ddr_rst  = 1'b0;
    tx_hard_rst = 1'b0;
    tx_rst      = 1'b0;
    core_cycles(20);
    core_hard_rst = 1'b0;
    core_rst      = 1'b0;
    @(negedge core_clk);
    check(res_full && !restore_ack && loss_pending == 0, "outputs idle after reset");
    restore(1'b1);
    in_core_reset = 1'b0;

    // Results at full rate; link 2 starts just below a 20-bit wrap
    $display("%t results", $realtime);
    merge_seq[2] = 32'h000F_FF00;
    check_seq[2] = 32'h000F_FF00;
    merge_on     = 1'b1;
    core_cycles(3000);
    set_state(3'b010, 3'b111);
    merge_rate = 95;
    core_cycles(3000);

    // Loss reports: one link, then two, each repeated until resumed
    $display("%t loss reports", $realtime);
    lose(1, 32'h0000_1234, 2'b10);
    core_cycles(800);
    lose(0, 32'h00AB_CDEF, 2'b00);
    lose(2, 32'h8000_0001, 2'b11);
    core_cycles(800);
    resume(1);
    core_cycles(500);
    lose(1, 32'h0000_1300, 2'b11);
    set_state(3'b101, 3'b011);
    core_cycles(800);
    resume(0);
    resume(1);
    resume(2);
    core_cycles(800);
    check(loss_pending == 0, "reports clear once resumed");

    // Core reset alone, then a transmit reset, both in mid-traffic
    core_reset(1'b0);
    core_cycles(1500);
    resume(0);
    resume(1);
    resume(2);
    core_cycles(500);
    core_reset(1'b1);
    core_cycles(3000);
    check(training_runs.size() >= 2 && training_runs[0] == 64 && training_runs[$] == 64,
          "64 training frames after each transmit reset");
    resume(0);
    resume(1);
    resume(2);

    // Stall the transmit clock until the buffer fills
    $display("%t buffer full", $realtime);
    merge_rate = 100;
    full_cycles = 0;
    core_cycles(10);
    tx_running = 1'b0;
    core_cycles(1400);
    check(full_cycles > 200, "res_full rises while the buffer cannot drain");
    tx_running = 1'b1;
    core_cycles(3000);

    // Drain
    $display("%t drain", $realtime);
    merge_on = 1'b0;
    core_cycles(3000);
    for (int l = 0; l < 3; l++)
      check(check_seq[l] == merge_seq[l], $sformatf("every result of link %0d sent", l));
    check(result_errors == 0, "every result in order");
    check(bad_frames == 1, $sformatf("one cut frame at the transmit reset (%0d)", bad_frames));
    check(kept_seq[2] > 32'h0010_0000, "link 2 passed the 20-bit wrap");

    // Lock losses at every word of a data frame, with the clock stopped high
    // and low
    $display("%t lock losses", $realtime);
    merge_on   = 1'b1;
    merge_rate = 95;
    for (int position = 0; position < 30; position++) begin
      lock_loss(position, 1.0);
      lock_loss(position, 5.0);
    end
    merge_on = 1'b0;
    core_cycles(3000);
    for (int l = 0; l < 3; l++)
      check(check_seq[l] == merge_seq[l], $sformatf("every result of link %0d sent after the lock losses", l));
    check(result_errors == 0, "every result in order after the lock losses");
    $display("%0d frames (%0d result, %0d idle), %0d results, %0d written, reports %0d %0d %0d",
             frames, result_frames, idle_frames, results_seen, written,
             reports_seen[0], reports_seen[1], reports_seen[2]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
