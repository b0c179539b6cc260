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
  bank_tag_t [2:0]  restore_bank;
  logic [2:0]       loss_pending;
  logic [7:0][3:0]  tx_nib;
  logic             result_inject_arm = 1'b0;
  logic [6:0]       inject_bit = '0;
  logic             result_inject_done;
  logic             result_error;
  logic [9:0]       result_error_addr;
  logic             parity_tx_req;

  rp_link_tx dut (.*);

  // Results, counted per phase so that a mutant run can be judged phase by phase
  localparam int PHASE_RESET          = 0;
  localparam int PHASE_RESULTS        = 1;
  localparam int PHASE_REPORTS        = 2;
  localparam int PHASE_RESETS         = 3;
  localparam int PHASE_FULL           = 4;
  localparam int PHASE_LATE_MERGE     = 5;
  localparam int PHASE_DRAIN          = 6;
  localparam int PHASE_BLOCK_RESTORES = 7;
  localparam int PHASE_BLOCK_RESETS   = 8;
  localparam int PHASE_LOCK_LOSSES    = 9;
  localparam int PHASE_BLOCK_STOPS    = 10;
  localparam int PHASE_PARITY         = 11;
  localparam int PHASE_END            = 12;
  localparam int PHASES               = 13;

  function automatic string phase_name(input int index);
    case (index)
      PHASE_RESET:          return "reset";
      PHASE_RESULTS:        return "results";
      PHASE_REPORTS:        return "loss reports";
      PHASE_RESETS:         return "core and transmit reset";
      PHASE_FULL:           return "buffer full";
      PHASE_LATE_MERGE:     return "late merge";
      PHASE_DRAIN:          return "drain";
      PHASE_BLOCK_RESTORES: return "restores in a block";
      PHASE_BLOCK_RESETS:   return "transmit resets in a block";
      PHASE_LOCK_LOSSES:    return "lock losses in data frames";
      PHASE_BLOCK_STOPS:    return "lock losses in a block";
      PHASE_PARITY:         return "result buffer parity";
      default:              return "end";
    endcase
  endfunction

  int passed = 0;
  int failed = 0;
  int phase = PHASE_RESET;
  int phase_failed[PHASES];

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      phase_failed[phase]++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  task automatic begin_phase(input int index);
    phase = index;
    $display("%t %0s", $realtime, phase_name(index));
  endtask

  task automatic report_phases();
    for (int p = 0; p < PHASES; p++)
      $display("phase %0s: %0d failed", phase_name(p), phase_failed[p]);
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ data[i]}} & CRC_POLY);
    return crc;
  endfunction

  // ---------------------------------------------------------------------
  // Merge: writes while res_full, as seen merge_lag cycles ago, is low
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
  int           merge_lag = 0;
  bit           in_core_reset = 1'b1;
  int           written = 0;
  int           accepted = 0;
  int           refused = 0;
  int           full_cycles = 0;
  logic [2:0]   full_history = '1;
  int           merge_budget = -1;
  bit           record_writes = 1'b0;
  logic [33:0]  recorded[$];

  always @(negedge core_clk) begin
    int link;
    bit stopped;
    link    = $urandom_range(0, 2);
    stopped = merge_lag == 0 ? res_full : full_history[merge_lag - 1];
    full_history = {full_history[1:0], res_full};
    #1;
    res_we <= 1'b0;
    if (!in_core_reset && merge_on && !stopped && merge_budget != 0
        && $urandom_range(0, 99) < merge_rate) begin
      result_t entry;
      entry.seq  = merge_seq[link];
      entry.word = {2'(link), 1'($urandom_range(0, 1)), 9'($urandom), merge_seq[link][19:0]};
      entry.bank = merge_bank[link];
      queued[link][merge_seq[link] % RING] = entry;
      merge_seq[link]++;
      if ($urandom_range(0, 49) == 0) merge_bank[link] = bank_tag_t'($urandom_range(2, 3));
      written++;
      if (merge_budget > 0) merge_budget--;
      if (record_writes) recorded.push_back({entry.bank, entry.word});
      res_we   <= 1'b1;
      res_word <= entry.word;
      res_bank <= entry.bank;
    end
  end

  // Count each write by the port's rule: taken whenever the port is open,
  // also with res_full high. The core reset closes the port synchronously,
  // so the edge on which it is first seen still takes a write. A write that
  // a reset refuses is replayed after the restore and is not an error.
  bit reset_taken = 1'b0;

  always @(posedge core_clk) begin
    if (res_full) full_cycles++;
    if (res_we && (!in_core_reset || !reset_taken)) begin
      accepted++;
      if (res_full) refused++;
    end
    reset_taken = in_core_reset && (reset_taken || core_rst);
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

  task automatic resume_all();
    resume(0);
    resume(1);
    resume(2);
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

  localparam logic [31:0] PAD = 32'hC000_0000;
  localparam int BLOCK_RESULTS = 6 * PAYLOAD_WORDS;

  logic [31:0] window[$];
  bit          locked = 1'b0;
  int          frame_pos = 0;
  int          frames = 0;
  int          result_frames = 0;
  int          idle_frames = 0;
  int          parity_frames = 0;
  int          training_run = 0;
  int          training_runs[$];
  int          bad_frames = 0;
  bit          allow_bad = 1'b0;
  int          results_seen = 0;
  int          result_errors = 0;
  int          reports_seen[3];
  realtime     frame_time;

  // Numbers after the last result decoded, and after the last result of the
  // last committed block
  logic [31:0] work_seq[3];
  bank_tag_t   work_bank[3];
  logic [31:0] kept_seq[3];
  bank_tag_t   kept_bank[3];

  // Block state as decoded
  int          block_next = 0;
  logic [31:0] block_payload[6][PAYLOAD_WORDS + 1];
  bit          block_parity_bad = 1'b0;
  bit          first_block = 1'b0;
  int          blocks_committed = 0;
  int          parity_words = 0;
  int          parity_errors = 0;
  int          first_blocks = 0;
  int          first_commits = 0;

  // Frame on the pins: word just received, its frame's type and position
  int          now_word = -1;
  int          now_pos = -1;
  logic [1:0]  now_kind = FRAME_TRAINING;

  function automatic logic [31:0] gather(input logic [31:0] nibbles);
    logic [31:0] word;
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 4; t++)
        word[8*t+p] = nibbles[4*p+t];
    return word;
  endfunction

  // A training header carries the links' state, so only the sync byte, the
  // type, the position and the reserved bits are fixed
  function automatic bit training_header(input logic [31:0] word);
    return word[7:0] == FRAME_SYNC && word[9:8] == FRAME_TRAINING && word[31:19] == '0;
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

  // Forget the block in progress; its results are not committed
  function automatic void drop_block();
    block_next       = 0;
    block_parity_bad = 1'b0;
    for (int l = 0; l < 3; l++) begin
      work_seq[l]  = kept_seq[l];
      work_bank[l] = kept_bank[l];
    end
  endfunction

  task automatic check_parity(input int group, input logic [31:0] header);
    int          wrong = 0;
    logic [31:0] expected;

    parity_frames++;
    for (int i = 1; i <= PAYLOAD_WORDS; i++) begin
      expected = block_payload[group][i] ^ block_payload[group + 2][i]
                 ^ block_payload[group + 4][i];
      parity_words++;
      if (window[i] != expected) begin
        if (wrong == 0)
          $display("%t parity frame %0d word %0d: %h, expected %h", $realtime, 6 + group, i,
                   window[i], expected);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("parity frame %0d: %0d of 28 words wrong", 6 + group, wrong));
    if (wrong != 0) begin
      block_parity_bad = 1'b1;
      parity_errors++;
    end

    for (int l = 0; l < 3; l++)
      if (frame_time - report_changed[l] > 1us)
        check(header[16 + l] == report_pending[l],
              $sformatf("loss bit of link %0d in a parity frame", l));
      else
        check(header[16 + l] == report_pending[l] || header[16 + l] == old_pending[l],
              $sformatf("loss bit of link %0d in a parity frame while it changes", l));
  endtask

  // Training frames carry the same state bits as any other frame. The
  // framer's reset empties its copy of the reports, which it takes again at
  // the end of the first frame, so the first two frames of a run may carry
  // no loss bits.
  int          training_loss_frames = 0;
  logic [2:0]  training_loss[$];
  logic [2:0]  last_training_loss = '0;

  task automatic check_training_state(input logic [31:0] header);
    logic [2:0] expected;
    logic [2:0] previous;
    bit         stable = 1'b1;

    for (int l = 0; l < 3; l++) begin
      expected[l] = report_pending[l];
      previous[l] = old_pending[l];
      if (frame_time - report_changed[l] <= 1us) stable = 1'b0;
    end
    training_loss.push_back(header[18:16]);
    if (header[18:16] != 0) training_loss_frames++;
    if (training_run <= 2 && header[18:16] == 0)
      return;
    if (stable)
      check(header[18:16] == expected,
            $sformatf("training frame %0d carries loss bits %b, expected %b", training_run,
                      header[18:16], expected));
    else
      check(header[18:16] == expected || header[18:16] == previous,
            $sformatf("training frame %0d carries loss bits %b while they change, expected %b or %b",
                      training_run, header[18:16], expected, previous));
    if (frame_time - state_changed > 1us)
      check(header[12:10] == xoff && header[15:13] == link_up,
            $sformatf("xoff and up bits in training frame %0d", training_run));
  endtask

  task automatic take_frame();
    logic [31:0] header = window[0];
    logic [1:0]  kind = header[9:8];
    int          position = int'(header[21:19]);
    bit          present[3];
    bit          results_begun = 1'b0;
    int          w = 1;
    int          link;
    logic [31:0] word;
    result_t     entry;

    frames++;
    check(header[7:0] == FRAME_SYNC, "sync byte");

    if (kind == FRAME_TRAINING) begin
      training_run++;
      check(training_header(header), $sformatf("training header %h", header));
      check_training_state(header);
      for (int i = 1; i < 29; i++) check(window[i] == TRAINING_WORD, "training word");
      drop_block();
      first_block = 1'b1;
      return;
    end
    if (training_run != 0) begin
      int first = 0;
      while (first < training_loss.size() && training_loss[first] != 3'b111) first++;
      training_runs.push_back(training_run);
      last_training_loss = training_loss[$];
      if (first < training_loss.size())
        $display("%t %0d training frames, all three loss bits from frame %0d", $realtime,
                 training_run, first + 1);
      else
        $display("%t %0d training frames, loss bits %b in the last", $realtime, training_run,
                 last_training_loss);
    end
    training_run = 0;
    training_loss.delete();

    check(header[31:22] == 0, "reserved header bits");
    check(position == block_next,
          $sformatf("block position %0d, expected %0d", position, block_next));
    if (frame_time - state_changed > 1us)
      check(header[12:10] == xoff && header[15:13] == link_up, "xoff and up bits");

    // Parity frames, and the commit at the end of the block
    if (block_next >= 6) begin
      check(kind == FRAME_PARITY,
            $sformatf("type %0d at position %0d, expected parity", kind, block_next));
      check_parity(block_next - 6, header);
      if (block_next == 7) begin
        for (int l = 0; l < 3; l++) begin
          kept_seq[l]  = work_seq[l];
          kept_bank[l] = work_bank[l];
        end
        blocks_committed++;
        if (first_block) first_commits++;
        if (first_block && !block_parity_bad) first_blocks++;
        first_block      = 1'b0;
        block_parity_bad = 1'b0;
          end
      block_next = (block_next + 1) % BLOCK_FRAMES;
      return;
    end

    check(kind == FRAME_IDLE || kind == FRAME_DATA,
          $sformatf("type %0d at position %0d, expected idle or result", kind, block_next));
    for (int i = 1; i <= PAYLOAD_WORDS; i++) block_payload[block_next][i] = window[i];
    block_next++;
    for (int l = 0; l < 3; l++) present[l] = 1'b0;

    if (kind == FRAME_IDLE) begin
      idle_frames++;
      for (int i = 1; i < 29; i++) check(window[i] == PAD, "idle frame holds pad");
    end else if (kind == FRAME_DATA) begin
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
          check(word == PAD, "pad word");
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
            work_seq[link]  = check_seq[link] + 1;
            work_bank[link] = entry.bank;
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
    end
  endtask

  // A frame counts on the edge after its CRC word, when the transmitter
  // commits it. A stop before that edge cuts the CRC word in the serializer.
  bit frame_due = 1'b0;

  // Frames after a result buffer error, followed at the framer's alignment
  // through bad frames, as the bridge counts them, until training is found
  bit          parity_watch = 1'b0;
  bit          tracking = 1'b0;
  int          track_word = 0;
  int          track_frames = 0;
  int          track_good = 0;
  int          track_inverted = 0;
  int          track_parity_inverted = 0;
  int          track_cut = 0;
  logic [31:0] inverted_frame[30];

  function automatic void track_frame();
    logic [31:0] crc = CRC_INIT;
    logic [31:0] header = window[0];
    for (int w = 0; w < 29; w++) crc = crc_word(crc, window[w]);
    if (crc == window[29] && training_header(header)) begin
      tracking = 1'b0;
      return;
    end
    track_frames++;
    if (crc == window[29]) begin
      track_good++;
      $display("%t good frame at position %0d after a result buffer error", $realtime,
               header[21:19]);
    end else if (crc == ~window[29] && track_cut == 0) begin
      if (track_inverted == 0)
        for (int w = 0; w < 30; w++) inverted_frame[w] = window[w];
      track_inverted++;
      if (header[9:8] == FRAME_PARITY) track_parity_inverted++;
    end else begin
      track_cut++;
    end
  endfunction

  // Words from a restart to the framer's first edge out of reset
  bit zero_watch = 1'b0;
  bit zero_reset_seen = 1'b0;
  int zero_words = 0;
  int zero_misses = 0;

  always @(posedge tx_clk) begin
    logic [31:0] head;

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
      if (tracking && !locked) begin
        track_word++;
        if (track_word == 30) begin
          track_word = 0;
          track_frame();
        end
      end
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
            drop_block();
            if (parity_watch && !tracking) begin
              tracking   = 1'b1;
              track_word = 0;
              track_frame();
            end
          end
        end
      end
      if (!locked && training_header(window[0]) && frame_good()) begin
        locked    = 1'b1;
        frame_pos = 0;
        frame_due = 1'b1;
        tracking  = 1'b0;
      end
      if (frame_pos == 1) frame_time = $realtime;
    end

    now_word = -1;
    if (locked) begin
      head     = window[frame_pos == 0 ? 0 : 30 - frame_pos];
      now_word = frame_pos == 0 ? 29 : frame_pos - 1;
      now_kind = head[9:8];
      now_pos  = int'(head[21:19]);
    end
  end

  // Parity error outputs of the unit
  int         parity_requests = 0;
  int         error_pulses = 0;
  int         inject_dones = 0;
  logic [9:0] error_address_seen = '0;

  always @(posedge tx_clk)
    if (parity_tx_req) parity_requests++;

  always @(posedge core_clk) begin
    if (result_error) begin
      error_pulses++;
      error_address_seen = result_error_addr;
    end
    if (result_inject_done) inject_dones++;
  end

  // Flush requests that find a pop of the block's frame 0 ahead of the
  // previous block's commit
  int flush_requests = 0;
  int window_hits = 0;
  bit flushing_seen = 1'b0;

  always @(posedge tx_clk) begin
    if (dut.flushing && !flushing_seen) begin
      flush_requests++;
      if (dut.open_current && dut.open_previous) window_hits++;
    end
    flushing_seen = dut.flushing;
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  int replayed = 0;
  int commits_at_request = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the given word of a frame has been received, at a block
  // position or, for position -1, in any result frame
  task automatic wait_word(input int position, input int word);
    int guard = 0;
    do begin
      @(posedge tx_clk);
      #0.5;
      guard++;
    end while (guard < 40000
               && !(now_word == word && now_kind != FRAME_TRAINING
                    && (position < 0 ? now_kind == FRAME_DATA : now_pos == position)));
    check(guard < 40000, $sformatf("word %0d at position %0d received", word, position));
  endtask

  // Wait until the framer itself is at the given word of a frame at the
  // given block position, after training
  task automatic wait_framer(input int position, input int word);
    int guard = 0;
    do begin
      @(posedge tx_clk);
      #0.5;
      guard++;
    end while (guard < 20000
               && !(dut.training_left == 0 && dut.frame_type != FRAME_TRAINING
                    && int'(dut.frame_pos) == position && int'(dut.word_index) == word));
    check(guard < 20000, $sformatf("framer at word %0d of position %0d", word, position));
  endtask

  task automatic wait_drained(input int limit);
    int guard = 0;
    while (guard < limit && (check_seq[0] != merge_seq[0] || check_seq[1] != merge_seq[1]
                             || check_seq[2] != merge_seq[2])) begin
      core_cycles(1);
      guard++;
    end
    check(guard < limit, "buffer drained");
  endtask

  // Restore after a core reset, as the dispatcher does. After a core reset
  // alone every result sent must be committed; after a transmit reset or a
  // stop the results of the block that was cut are sent again.
  task automatic restore(input bit after_hard, input bit cut);
    int          guard = 0;
    int          taken;
    logic [31:0] ahead;
    @(negedge core_clk);
    restore_req = 1'b1;
    while (!restore_ack && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    check(restore_ack, "restore acknowledged");

    // Let the decoder take the frame on the pins, which can still hold
    // results read before the flush
    taken = frames;
    guard = 0;
    while (frames == taken && guard < 1000) begin
      @(posedge core_clk);
      guard++;
    end
    check(frames != taken, "a frame decoded after the restore");
    @(negedge core_clk);
    for (int l = 0; l < 3; l++) begin
      check(restore_seq[l] == kept_seq[l],
            $sformatf("kept number of link %0d: %h, decoded %h", l, restore_seq[l], kept_seq[l]));
      ahead = check_seq[l] - restore_seq[l];
      if (cut) begin
        check(ahead <= BLOCK_RESULTS,
              $sformatf("link %0d: %0d results sent after its kept number %h", l, ahead,
                        restore_seq[l]));
        replayed += int'(ahead);
      end else begin
        check(ahead == 0,
              $sformatf("results of link %0d from %h to %h sent but not committed", l,
                        restore_seq[l], check_seq[l]));
      end
      merge_seq[l] = restore_seq[l];
      check_seq[l] = restore_seq[l];
      kept_seq[l]  = restore_seq[l];
      work_seq[l]  = restore_seq[l];
      work_bank[l] = kept_bank[l];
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

  // The restore queues a report for every link during the training, so the
  // last training frame carries all three loss bits
  task automatic check_last_training();
    check(last_training_loss == 3'b111,
          $sformatf("last of %0d training frames carries loss bits %b, expected 111",
                    training_runs.size() > 0 ? training_runs[$] : 0, last_training_loss));
  endtask

  // Wait for the first block after training, check both its parity frames
  // and that exactly one frame was cut before the training
  task automatic after_training(input int cut_before, input int first_before,
                                input int commits_before);
    int guard = 0;
    while (first_commits == commits_before && guard < 5000) begin
      core_cycles(1);
      guard++;
    end
    check(first_blocks == first_before + 1, "parity of the first block after training");
    check(bad_frames == cut_before + 1,
          $sformatf("one cut frame (%0d)", bad_frames - cut_before));
  endtask

  // Core reset, with the transmit domain or alone. The restore is requested
  // when the decoder has received the given word of a frame at the given
  // block position, or at once for position -1. The bad frame count is taken
  // from cut_from when a frame has already been cut.
  task automatic core_reset(input bit with_tx, input int position, input int word,
                            input int cut_from = -1);
    int cut_before   = cut_from < 0 ? bad_frames : cut_from;
    int first_before = first_blocks;
    int commits_before = first_commits;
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
    if (position >= 0) wait_word(position, word);
    commits_at_request = blocks_committed;
    restore(1'b0, with_tx);
    in_core_reset = 1'b0;
    allow_bad     = 1'b0;
    if (with_tx) begin
      after_training(cut_before, first_before, commits_before);
      check_last_training();
    end
  endtask

  // Fill the buffer with a backlog, so that results are popped in every
  // frame while a core reset and its restore run
  task automatic backlog();
    merge_rate = 100;
    merge_on   = 1'b1;
    core_cycles(50);
    tx_running = 1'b0;
    core_cycles(450);
    tx_running = 1'b1;
    core_cycles(50);
  endtask

  // Core reset with its restore requested at a point of a block
  task automatic restore_at(input int position, input int word);
    int hits = window_hits;
    $display("%t restore requested at word %0d of position %0d", $realtime, word, position);
    backlog();
    core_reset(1'b0, position, word);
    $display("%t %0d blocks committed during the flush%0s", $realtime,
             blocks_committed - commits_at_request,
             window_hits != hits ? ", pop in frame 0 ahead of the commit" : "");
    resume_all();
    core_cycles(200);
  endtask

  // Transmit reset at a point of a block
  task automatic transmit_reset_at(input int position, input int word);
    int commits;
    merge_rate = 95;
    merge_on   = 1'b1;
    core_cycles(400);
    wait_word(position, word);
    commits = blocks_committed;
    $display("%t transmit reset after word %0d of position %0d", $realtime, word, position);
    core_reset(1'b1, -1, 0);
    $display("%t block %0s", $realtime, blocks_committed > commits + 1 ? "committed before the cut"
             : "cut");
    resume_all();
  endtask

  // Stop the transmit clock, and reset the output registers a reference
  // cycle later, as a lock loss of PLL 1 does, just after the serializer has
  // taken the given word of a frame, and restart it with the reset
  // controller's timing
  task automatic lock_loss(input int position, input int word, input realtime phase);
    int cut_before   = bad_frames;
    int first_before = first_blocks;
    int commits_before = first_commits;
    int commits;
    wait_word(position, word);
    commits = blocks_committed;
    #(phase - 0.5);
    $display("%t lock loss after word %0d of position %0d, %0.1f ns after its edge", $realtime,
             word, position, phase);
    tx_running = 1'b0;
    frame_due  = 1'b0;

    // the output register reset and the transmit and core resets follow one
    // reference cycle later
    #40;
    tx_ddr_rst    = 1'b1;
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

    restore(1'b0, 1'b1);
    in_core_reset = 1'b0;
    allow_bad     = 1'b0;
    after_training(cut_before, first_before, commits_before);
    check_last_training();
    if (position >= 0)
      $display("%t block %0s", $realtime, blocks_committed > commits + 1
               ? "committed before the stop" : "cut");
    resume_all();
  endtask

  // Result buffer parity error in the result popped at the given payload
  // word of the frame at the given block position. The buffer is emptied and
  // the transmit clock held at word 24 of the frame before, so that the
  // framer pops the new words from payload word 1 of the target frame on.
  // The testbench stands in for the reset controller and resets the transmit
  // domain `late` frames after the bad frame has left, or at once for -1.
  int          short_runs = 0;
  logic [31:0] kept_before[3];

  function automatic void track_start();
    parity_watch          = 1'b1;
    tracking              = 1'b0;
    track_frames          = 0;
    track_good            = 0;
    track_inverted        = 0;
    track_parity_inverted = 0;
    track_cut             = 0;
  endfunction

  task automatic arm_injection(input int flip, input int behind);
    int dones = inject_dones;
    int guard = 0;
    inject_bit        = 7'(flip);
    result_inject_arm = 1'b1;
    core_cycles(2);
    merge_budget = behind;
    while (inject_dones == dones && guard < 200) begin
      core_cycles(1);
      guard++;
    end

    // Hold the arm a few writes longer, as the register side does
    core_cycles(4);
    result_inject_arm = 1'b0;
    guard = 0;
    while (merge_budget != 0 && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    check(inject_dones == dones + 1, $sformatf("one injection done (%0d)", inject_dones - dones));
  endtask

  // Reset the transmit domain after the request, then check the outcome
  task automatic parity_reset(input int late, input int cut_from, input int requests_before,
                              input int errors_before, input int address);
    int guard = 0;
    while (parity_requests == requests_before && guard < 4000) begin
      @(posedge tx_clk);
      guard++;
    end
    check(parity_requests > requests_before, "parity_tx_req raised");
    $display("%t parity_tx_req, %0d transmit cycles after the words were released", $realtime,
             guard);
    guard = 0;
    if (late >= 0)
      while (track_frames < 1 + late && guard < 4000) begin
        @(posedge tx_clk);
        guard++;
      end
    else
      repeat (4) @(posedge tx_clk);
    check(guard < 4000, $sformatf("%0d frames after the bad one seen", late));
    core_reset(1'b1, -1, 0, cut_from);
    check(training_runs.size() > 0 && training_runs[$] == 4,
          $sformatf("4 training frames after a parity reset (%0d)",
                    training_runs.size() > 0 ? training_runs[$] : 0));
    short_runs++;
    check(parity_requests == requests_before + 1,
          $sformatf("parity_tx_req raised once (%0d)", parity_requests - requests_before));
    check(error_pulses == errors_before + 1 && error_address_seen == 10'(address),
          $sformatf("result_error %0d times, address %0d, expected once at %0d",
                    error_pulses - errors_before, error_address_seen, address));
    check(track_good == 0, $sformatf("no good frame from the bad word until training (%0d)",
                                     track_good));
    $display("%t %0d frames from the bad one to training: %0d with the CRC inverted (%0d parity), %0d cut",
             $realtime, track_frames, track_inverted, track_parity_inverted, track_cut);
    parity_watch = 1'b0;
    tracking     = 1'b0;
  endtask

  task automatic parity_error_at(input int position, input int word, input int flip,
                                 input int late);
    int          cut_from;
    int          requests_before = parity_requests;
    int          errors_before = error_pulses;
    int          guard = 0;
    int          address;
    int          moved = 0;
    logic [34:0] expected;
    logic [31:0] sent;

    if (late < 0)
      $display("%t parity error at payload word %0d of position %0d, bit %0d, reset at once",
               $realtime, word, position, flip);
    else
      $display("%t parity error at payload word %0d of position %0d, bit %0d, reset %0d frames later",
               $realtime, word, position, flip, late);
    check(loss_pending == 0, "no report pending before a parity case");

    // Send results through the block before the bad one, from an empty buffer
    merge_on = 1'b0;
    wait_drained(20000);
    merge_rate   = 60;
    merge_budget = -1;
    merge_on     = 1'b1;
    core_cycles(200);
    wait_framer(1, 10);
    for (int l = 0; l < 3; l++) kept_before[l] = kept_seq[l];
    if (position == 0) begin
      wait_framer(4, 2);
    end else begin
      wait_framer(0, 2);
      if (position > 3) wait_framer(position - 3, 2);
    end
    merge_on = 1'b0;

    // Hold the framer in the frame before the target with the buffer empty
    wait_framer((position + 7) % 8, 24);
    tx_running = 1'b0;
    check(dut.frame_type != FRAME_DATA, "frame before the target carries no results");
    check(11'(accepted) == dut.write_ptr && dut.write_ptr == dut.read_ptr,
          $sformatf("buffer empty at the hold (%0d written, pointers %0d and %0d)",
                    accepted % 2048, dut.write_ptr, dut.read_ptr));

    // Write the words ahead of the bad one, then the injected word and enough
    // behind it to fill the rest of the frame and two more
    cut_from = bad_frames;
    allow_bad = 1'b1;
    track_start();
    merge_rate   = 100;
    merge_budget = word - 1;
    merge_on     = 1'b1;
    while (merge_budget != 0 && guard < 200) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(2);
    address = accepted % 1024;
    recorded.delete();
    record_writes = 1'b1;
    arm_injection(flip, 1 + PAYLOAD_WORDS - word + 2 * PAYLOAD_WORDS);
    core_cycles(2);
    merge_on      = 1'b0;
    record_writes = 1'b0;

    // Check the stored words: good parity on each but the injected one
    guard = 0;
    foreach (recorded[i]) begin
      expected = {^recorded[i], recorded[i]};
      if (i == 0) expected[flip] = !expected[flip];
      if (dut.u_buffer.mem[(address + i) % 1024] != expected) guard++;
    end
    check(recorded.size() > 1 && guard == 0,
          $sformatf("%0d of %0d stored words differ from their parity and injection", guard,
                    recorded.size()));
    expected = {^recorded[0], recorded[0]};
    sent     = expected[31:0];
    if (flip < 32) sent[flip] = !sent[flip];

    tx_running = 1'b1;
    parity_reset(late, cut_from, requests_before, errors_before, address);

    // The bad frame, and every later frame up to the reset, end inverted
    if (late >= 0) begin
      check(track_inverted >= 1 + late && int'(inverted_frame[0][21:19]) == position
            && inverted_frame[0][9:8] == FRAME_DATA && inverted_frame[word] == sent,
            $sformatf("result frame at position %0d with the bad word %h ends with an inverted CRC",
                      position, sent));
    end
    if (position == 5 && late >= 2)
      check(track_parity_inverted >= 2, $sformatf("both parity frames of the block inverted (%0d)",
                                                  track_parity_inverted));

    // The block before committed, the bad one not: restore checked the
    // numbers against the blocks decoded, here checked to have moved
    for (int l = 0; l < 3; l++) if (kept_seq[l] != kept_before[l]) moved++;
    check(moved > 0, "the block before the bad one committed");
    resume_all();
  endtask

  // A stuck bit: the same address fails again when the write pointer comes
  // back to it, with traffic in between
  task automatic parity_again_at(input int address, input int flip);
    int cut_from;
    int requests_before = parity_requests;
    int errors_before = error_pulses;
    int results_before = results_seen;
    int guard = 0;

    $display("%t parity error at buffer address %0d again, bit %0d", $realtime, address, flip);
    merge_rate   = 100;
    merge_budget = (address - accepted % 1024 + 1024) % 1024;
    merge_on     = 1'b1;
    while (merge_budget != 0 && guard < 10000) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(2);
    check(accepted % 1024 == address && dut.write_ptr[9:0] == 10'(address),
          "write pointer back at the failed address");
    cut_from  = bad_frames;
    allow_bad = 1'b1;
    track_start();
    arm_injection(flip, 20);
    merge_budget = -1;
    merge_rate   = 60;
    parity_reset(-1, cut_from, requests_before, errors_before, address);
    check(results_seen - results_before > 900,
          $sformatf("%0d results between the two errors", results_seen - results_before));
    resume_all();
  endtask

  initial begin
    int start;
    int taken;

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
      work_seq[l]       = '0;
      work_bank[l]      = '0;
      report_change(l);
    end
    for (int p = 0; p < PHASES; p++) phase_failed[p] = 0;

    // Reset; the transmit side comes out first
    begin_phase(PHASE_RESET);
    core_cycles(5);
    tx_ddr_rst  = 1'b0;
    tx_hard_rst = 1'b0;
    tx_rst      = 1'b0;
    core_cycles(20);
    core_hard_rst = 1'b0;
    core_rst      = 1'b0;
    @(negedge core_clk);
    check(res_full && !restore_ack && loss_pending == 0, "outputs idle after reset");
    restore(1'b1, 1'b0);
    in_core_reset = 1'b0;

    // Results at full rate; link 2 starts just below a 20-bit wrap
    begin_phase(PHASE_RESULTS);
    merge_seq[2] = 32'h000F_FF00;
    check_seq[2] = 32'h000F_FF00;
    work_seq[2]  = 32'h000F_FF00;
    kept_seq[2]  = 32'h000F_FF00;
    merge_on     = 1'b1;
    core_cycles(3000);
    set_state(3'b010, 3'b111);
    merge_rate = 95;
    core_cycles(3000);

    // Loss reports: one link, then two, each repeated until resumed
    begin_phase(PHASE_REPORTS);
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
    resume_all();
    core_cycles(800);
    check(loss_pending == 0, "reports clear once resumed");

    // Core reset alone, then a transmit reset, both in mid-traffic
    begin_phase(PHASE_RESETS);
    core_reset(1'b0, -1, 0);
    core_cycles(1500);
    resume_all();
    core_cycles(500);
    core_reset(1'b1, -1, 0);
    core_cycles(3000);
    check(training_runs.size() >= 2 && training_runs[0] == 64 && training_runs[$] == 64,
          "64 training frames after each transmit reset");
    resume_all();

    // Stall the transmit clock with the buffer empty until it fills
    begin_phase(PHASE_FULL);
    merge_on = 1'b0;
    wait_drained(5000);
    tx_running = 1'b0;
    core_cycles(10);
    start       = accepted;
    full_cycles = 0;
    merge_rate  = 100;
    merge_on    = 1'b1;
    core_cycles(1400);
    check(full_cycles > 200, "res_full rises while the buffer cannot drain");
    check(accepted - start == 1020,
          $sformatf("buffer takes 1,020 results before res_full (%0d)", accepted - start));
    tx_running = 1'b1;
    core_cycles(3000);

    // The same with a merge that sees res_full three cycles late
    begin_phase(PHASE_LATE_MERGE);
    merge_on = 1'b0;
    wait_drained(5000);
    tx_running = 1'b0;
    core_cycles(10);
    start       = refused;
    taken       = accepted;
    full_cycles = 0;
    merge_lag   = 3;
    merge_on    = 1'b1;
    core_cycles(1400);
    check(full_cycles > 200, "res_full rises for the late merge");
    check(accepted - taken == 1020 + merge_lag && refused - start == merge_lag,
          $sformatf("late merge: %0d writes taken, %0d of them after res_full rose", accepted - taken,
                    refused - start));
    $display("%t %0d writes taken, %0d after res_full rose", $realtime, accepted - taken, refused - start);
    merge_on   = 1'b0;
    tx_running = 1'b1;
    wait_drained(5000);
    merge_lag = 0;

    // Drain
    begin_phase(PHASE_DRAIN);
    core_cycles(3000);
    for (int l = 0; l < 3; l++)
      check(check_seq[l] == merge_seq[l], $sformatf("every result of link %0d sent", l));
    check(result_errors == 0, "every result in order");
    check(bad_frames == 1, $sformatf("one cut frame at the transmit reset (%0d)", bad_frames));
    check(kept_seq[2] > 32'h0010_0000, "link 2 passed the 20-bit wrap");

    // Restores requested at each position of a block, and at every word
    // around the end of a block, where the flush can meet a pop of frame 0
    // ahead of the previous block's commit
    begin_phase(PHASE_BLOCK_RESTORES);
    start = window_hits;
    for (int position = 0; position < 8; position++) restore_at(position, 10);
    for (int word = 0; word < 30; word++) restore_at(7, word);
    for (int word = 0; word < 10; word++) restore_at(0, word);
    check(window_hits > start,
          $sformatf("flush requests between a pop in frame 0 and the commit (%0d)",
                    window_hits - start));

    // Transmit resets at each position of a block and around the CRC word
    // of its last parity frame
    begin_phase(PHASE_BLOCK_RESETS);
    for (int position = 0; position < 8; position++) transmit_reset_at(position, 14);
    for (int word = 25; word < 30; word++) transmit_reset_at(7, word);
    transmit_reset_at(0, 0);
    transmit_reset_at(0, 1);

    // Lock losses at every word of a result frame, with the clock stopped high
    // and low
    begin_phase(PHASE_LOCK_LOSSES);
    merge_on   = 1'b1;
    merge_rate = 95;
    for (int word = 0; word < 30; word++) begin
      lock_loss(-1, word, 1.0);
      lock_loss(-1, word, 5.0);
    end

    // Lock losses at each position of a block and at the CRC word of its
    // last parity frame
    begin_phase(PHASE_BLOCK_STOPS);
    for (int position = 0; position < 8; position++) lock_loss(position, 14, 1.0);
    for (int word = 27; word < 30; word++) begin
      lock_loss(7, word, 1.0);
      lock_loss(7, word, 5.0);
    end
    lock_loss(0, 0, 1.0);
    lock_loss(0, 0, 5.0);

    // Result buffer parity errors in a result frame at block positions 0, 3
    // and 5, at its first and last payload words, with the reset at once or
    // after the block's parity frames; then the same address again, and a
    // plain transmit reset, which trains for 64 frames again
    begin_phase(PHASE_PARITY);
    parity_error_at(0, 1, 3, 0);
    parity_error_at(0, 28, 34, 0);
    parity_error_at(5, 14, 20, 0);
    parity_error_at(5, 28, 32, 3);
    parity_error_at(3, 28, 31, -1);
    parity_again_at(int'(error_address_seen), 33);
    merge_on   = 1'b1;
    merge_rate = 60;
    core_cycles(500);
    core_reset(1'b1, -1, 0);
    check(training_runs[$] == 64, $sformatf("64 training frames after a later transmit reset (%0d)",
                                            training_runs[$]));
    resume_all();

    begin_phase(PHASE_END);
    merge_on = 1'b0;
    core_cycles(3000);
    for (int l = 0; l < 3; l++)
      check(check_seq[l] == merge_seq[l], $sformatf("every result of link %0d sent at the end", l));
    check(result_errors == 0, "every result in order at the end");
    start = 0;
    taken = 0;
    foreach (training_runs[i])
      if (training_runs[i] == 4) taken++;
      else if (training_runs[i] != 64) start++;
    check(start == 0 && taken == short_runs,
          $sformatf("64 training frames after every transmit reset and stop, 4 after %0d parity resets (%0d runs, %0d of 4, %0d other)",
                    short_runs, training_runs.size(), taken, start));
    $display("%0d frames (%0d result, %0d idle, %0d parity), %0d blocks committed",
             frames, result_frames, idle_frames, parity_frames, blocks_committed);
    $display("%0d parity words checked, %0d first blocks after training", parity_words,
             first_blocks);
    $display("%0d training frames with loss bits", training_loss_frames);
    $display("%0d results, %0d written, %0d accepted, %0d taken with res_full high, %0d replayed",
             results_seen, written, accepted, refused, replayed);
    $display("%0d flush requests, %0d between a pop in frame 0 and the commit", flush_requests,
             window_hits);
    $display("reports %0d %0d %0d", reports_seen[0], reports_seen[1], reports_seen[2]);
    $display("%0d parity requests, %0d result errors, %0d injections", parity_requests, error_pulses,
             inject_dones);

    report_phases();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("time-out");
    phase_failed[phase]++;
    report_phases();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
