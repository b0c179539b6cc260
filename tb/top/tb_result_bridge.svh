// Result link bridge model

  // Names that other testbench files may use:
  //   bridge_position        position of the last frame received, -1 for a training frame
  //   bridge_frames          frames received since the last good training frame
  //   bridge_training_runs   training runs seen
  //   bridge_cut_position    position of the frame that the latest training run cut: the first of
  //                          the bad frames just before it, or the one after the last good frame
  //   bridge_bad_frames      frames with a bad CRC, sync byte or header, or cut by a pause of tx_ck
  //   bridge_rebuilt         frames rebuilt from their group
  //   bridge_unrebuildable   groups that could not be rebuilt
  //   bridge_duplicates      results dropped as duplicates
  //   bridge_rows_lost       rows lost by the bridge (in frames that could not be rebuilt)
  //   bridge_corrupted       frames changed by the injector
  //   bridge_next[l]         the bridge's 32-bit count of the next result of link l
  //   bridge_freed[l]        rows of link l below this number are freed
  //   bridge_frame_seen      event, after each frame has been processed
  //   bridge_corrupt(position, word, mask, after_training)
  //                          flip the bits of mask in word (0 header, 1 to 28 payload, 29 CRC,
  //                          -1 every word) of the next frame at position 0 to 7, after the next
  //                          training run if after_training is set, otherwise from now on
  //   bridge_corrupt_after(position, word, mask, start)
  //                          the same, for the next such frame that starts after time start (ns)

  int          bridge_position = -1;
  longint      bridge_frames = 0;
  int          bridge_training_runs = 0;
  int          bridge_cut_position = -1;
  longint      bridge_bad_frames = 0;
  longint      bridge_rebuilt = 0;
  int          bridge_unrebuildable = 0;
  longint      bridge_duplicates = 0;
  longint      bridge_rows_lost = 0;
  longint      bridge_corrupted = 0;
  logic [31:0] bridge_next[3];
  logic [31:0] bridge_freed[3];
  event        bridge_frame_seen;


  // injector requests
  typedef struct {
    int          position;
    int          word;
    logic [31:0] mask;
    bit          after_training;
    int          training_ends;
    realtime     start;
  } corrupt_request_t;

  corrupt_request_t corrupt_requests[$];
  int          training_ends = 0;

  function automatic void bridge_corrupt(input int position, input int word, input logic [31:0] mask,
                                         input bit after_training);
    corrupt_requests.push_back('{position: position, word: word, mask: mask, after_training: after_training,
                                 training_ends: training_ends, start: $realtime});
  endfunction

  function automatic void bridge_corrupt_after(input int position, input int word, input logic [31:0] mask,
                                               input realtime start);
    corrupt_requests.push_back('{position: position, word: word, mask: mask, after_training: 0,
                                 training_ends: training_ends, start: start});
  endfunction

  // options, and what a preset case expects (-1 not checked)
  string       bridge_plant;
  string       bridge_case;
  string       bridge_pattern;
  int          random_per_mille;
  int          random_seed;
  int          random_min;
  bit          bad_loss_frame;
  bit          bad_loss_case;
  int          aim_count;
  int          aim_position;
  int          expect_rebuilt = -1;
  int          expect_unrebuildable = -1;
  int          expect_duplicates = -1;
  int          expect_lost = -1;

  // framing and counts
  bit          in_training = 0;
  string       training_loss_bits = "";
  bit          bridge_aligned = 0;
  int          good_since_training = 0;
  bit          first_header_due = 0;
  bit          gap_allowed[3];
  int          bad_run_start = -1;
  logic [31:0] block_top[3];
  bit          block_top_valid[3];
  int          random_hits = 0;
  int          rebuild_checked = 0;
  int          parity_checked = 0;
  int          parity_wrong = 0;
  int          report_frames_rebuilt = 0;
  int          corrupted_with_results = 0;
  longint      discarded_results = 0;
  longint      blocks_seen = 0;
  realtime     last_delivery = 0.0;

  // frames of the block in progress
  bit          block_open = 0;
  bit          block_received[8];
  bit          block_good[8];
  bit          block_rebuilt[8];
  bit          block_lost[8];
  logic [31:0] block_payload[8][28];
  realtime     block_times[8][28];
  bit          block_truth[8];
  logic [31:0] block_true_payload[8][28];

  // Results of a block whose commit is not yet certain, behind its first
  // frame that could not be delivered. They wait for the next good frame,
  // or after training for the link's report.
  bit          uncertain = 0;
  typedef struct {
    int          link;
    logic [31:0] word;
    realtime     pin_time;
    bit          gap;
  } held_result_t;

  typedef struct {
    int          link;
    logic [31:0] row;
  } held_row_t;

  held_result_t held[$];
  held_row_t    held_truth[$];
  bit          held_tail_gap[3];
  bit          held_waits_report[3];

  // scoreboard of this model
  int          expect_bridge_lost[longint];
  int          bridge_lost_count[longint];
  int          dup_count[longint];
  bit          returned_then_reported[longint];

  // frame assembly
  logic [7:0]  frame_raw[120];
  int          frame_fill = 0;
  realtime     frame_word_times[30];
  logic [7:0]  window[120];
  int          window_head = 0;
  longint      window_count = 0;
  logic [7:0]  training_bytes[120];

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[31] ^ word[i]) c = (c << 1) ^ 32'h04C1_1DB7;
      else c = c << 1;
    end
    return c;
  endfunction

  function automatic logic [31:0] frame_crc(input logic [31:0] words[30]);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < 29; i++) crc = crc_word(crc, words[i]);
    return crc;
  endfunction

  localparam logic [31:0] TRAINING_HEADER = {22'd0, FRAME_TRAINING, FRAME_SYNC};

  initial begin
    logic [31:0] words[30];
    words[0] = TRAINING_HEADER;
    for (int i = 1; i < 29; i++) words[i] = 32'h0000_00FF;
    words[29] = frame_crc(words);
    for (int i = 0; i < 120; i++) training_bytes[i] = words[i / 4][8 * (i % 4) +: 8];
    result_link_up = 0;
    result_up = '0;
    result_xoff = '0;
    xoff_seen = '0;
    result_loss = '0;
    frames_received = 0;
    frames_bad = 0;
    for (int l = 0; l < 3; l++) begin
      bridge_next[l] = 0;
      bridge_freed[l] = 0;
      block_top_valid[l] = 0;
      gap_allowed[l] = 0;
      held_tail_gap[l] = 0;
      held_waits_report[l] = 0;
    end
    if (IMAGE_VERSION < 3) $fatal(1, "the result bridge model needs blocks and parity frames (image version 3)");
    if (!$value$plusargs("bridge_plant=%s", bridge_plant)) bridge_plant = "";
    if (!$value$plusargs("bridge_pattern=%s", bridge_pattern)) bridge_pattern = "";
    if (!$value$plusargs("bridge_random=%d", random_per_mille)) random_per_mille = 0;
    if (!$value$plusargs("bridge_seed=%d", random_seed)) random_seed = 1;
    if (!$value$plusargs("bridge_random_min=%d", random_min)) random_min = 0;
    if (!$value$plusargs("bridge_aim_reset=%d", aim_count)) aim_count = 0;
    if (!$value$plusargs("bridge_aim_position=%d", aim_position)) aim_position = 7;
    bad_loss_frame = $test$plusargs("bad_loss_frame");

    // The pattern cases know their outcome: a bad parity frame alone is not
    // rebuilt, every other bad frame of the first two is, and the groups
    // pattern has four groups that cannot be rebuilt
    if (!$value$plusargs("bridge_case=%s", bridge_case)) bridge_case = "";
    case (bridge_case)
      "": ;
      "positions": begin
        bridge_pattern = "positions";
        expect_rebuilt = 18;
        expect_unrebuildable = 0;
        expect_lost = 0;
      end
      "pairs": begin
        bridge_pattern = "pairs";
        expect_rebuilt = 13;
        expect_unrebuildable = 0;
        expect_lost = 0;
      end
      "groups": begin
        bridge_pattern = "groups";
        expect_rebuilt = 0;
        expect_unrebuildable = 4;
      end
      "random": begin
        if (random_per_mille == 0) random_per_mille = 20;
        if (random_min == 0) random_min = 50;
      end
      "aim": begin
        if (aim_count == 0) aim_count = 4;
        expect_duplicates = 1;
        expect_lost = 0;
      end
      default: $fatal(1, "+bridge_case=%s: give positions, pairs, groups, random or aim", bridge_case);
    endcase
    bad_loss_case = bad_loss_frame;
    if (bridge_case != "")
      $display("[%0.3f us] result bridge: case %s, pattern %s, random errors %0d per mille, %0d aimed transmit resets",
               $realtime / 1000.0, bridge_case, bridge_pattern == "" ? "none" : bridge_pattern, random_per_mille,
               aim_count);
    if (bridge_plant != "")
      $display("[%0.3f us] result bridge: planted fault %s", $realtime / 1000.0, bridge_plant);
  end

  // sample the pins
  always @(tx_ck) begin
    #1.0;
    bridge_take_byte(tx_d);
  end

  function automatic bit is_training_header(input logic [31:0] word);
    return word[9:0] == {FRAME_TRAINING, FRAME_SYNC} && word[31:19] == '0;
  endfunction

  function automatic bit window_is_training();
    logic [31:0] words[30];
    if (window_count < 120) return 0;
    for (int i = 4; i < 116; i++)
      if (window[(window_head + i) % 120] != training_bytes[i]) return 0;
    for (int i = 0; i < 120; i++) words[i / 4][8 * (i % 4) +: 8] = window[(window_head + i) % 120];
    return is_training_header(words[0]) && frame_crc(words) == words[29];
  endfunction

  task automatic bridge_take_byte(input logic [7:0] value);
    bit frame_done;
    window[window_head] = value;
    window_head = (window_head + 1) % 120;
    window_count++;
    frame_done = 0;
    if (bridge_aligned) begin
      frame_raw[frame_fill] = value;
      frame_fill++;
      if (frame_fill % 4 == 0) frame_word_times[frame_fill / 4 - 1] = $realtime;
      if (frame_fill == 120) begin
        frame_fill = 0;
        frame_done = 1;
        bridge_take_frame();
      end
    end

    // set the framing on a good training frame at any byte
    if (!frame_done && window_is_training()) begin
      if (!bridge_aligned)
        $display("[%0.3f us] result link: framed on a training frame", $realtime / 1000.0);
      else
        $display("[%0.3f us] result link: training frame found %0d bytes into a frame, framing moved",
                 $realtime / 1000.0, frame_fill);
      bridge_aligned = 1;
      frame_fill = 0;
      for (int i = 0; i < 120; i++) frame_raw[i] = window[(window_head + i) % 120];
      for (int i = 0; i < 30; i++) frame_word_times[i] = $realtime;
      bridge_take_frame();
    end
  endtask

  // injection patterns, as block offsets from the first block with traffic
  typedef struct {
    longint      block;
    int          position;
    int          word;
    logic [31:0] mask;
  } plan_entry_t;

  plan_entry_t plan[$];
  longint      plan_base = -1;
  int          plan_size = 0;

  function automatic void plan_add(input longint block, input int position, input int word,
                                   input logic [31:0] mask);
    plan.push_back('{block: block, position: position, word: word, mask: mask});
    plan_size++;
  endfunction

  // one bad frame at every position, in the header, a payload word and the CRC
  function automatic longint plan_positions(input longint block);
    int words[3] = '{0, 14, 29};
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 8; p++) begin
        plan_add(block, p, words[k], 32'h1 << ((5 * p + 11 * k + 3) % 32));
        block += 2;
      end
    return block;
  endfunction

  // a bad parity frame alone, adjacent pairs over every boundary, a whole-frame burst
  function automatic longint plan_pairs(input longint block);
    plan_add(block, 6, 9, 32'h0000_0100);
    block += 2;
    plan_add(block, 7, 0, 32'h0008_0000);
    block += 2;
    for (int p = 0; p < 7; p++) begin
      plan_add(block, p, 3 + p, 32'h1 << (2 * p + 1));
      plan_add(block, p + 1, 20 - p, 32'h1 << (3 * p + 2));
      block += 2;
    end
    plan_add(block, 7, 29, 32'h8000_0000);
    plan_add(block + 1, 0, 0, 32'h0000_0400);
    block += 3;
    plan_add(block, 3, -1, 32'hFFFF_FFFF);
    block += 2;
    return block;
  endfunction

  // two bad frames in a group, and a bad frame with its group's bad parity frame
  function automatic longint plan_groups(input longint block);
    plan_add(block, 0, 5, 32'h0000_0010);
    plan_add(block, 2, 6, 32'h0000_0020);
    block += 3;
    plan_add(block, 1, 0, 32'h0002_0000);
    plan_add(block, 5, 27, 32'h0100_0000);
    block += 3;
    plan_add(block, 3, 12, 32'h0000_8000);
    plan_add(block, 7, 12, 32'h0000_8000);
    block += 3;
    plan_add(block, 2, 29, 32'h0000_0001);
    plan_add(block, 4, 1, 32'h4000_0000);
    plan_add(block, 6, 1, 32'h0000_0002);
    block += 3;
    return block;
  endfunction

  initial begin
    wait (links_go);
    if (bridge_pattern != "") start_pattern();
  end

  task automatic start_pattern();
    string   parts[$];
    string   part;
    longint  block;
    part = "";
    foreach (bridge_pattern[i]) begin
      if (bridge_pattern[i] == ",") begin
        parts.push_back(part);
        part = "";
      end else part = {part, bridge_pattern[i]};
    end
    parts.push_back(part);
    block = 0;
    foreach (parts[i])
      case (parts[i])
        "positions": block = plan_positions(block);
        "pairs":     block = plan_pairs(block);
        "groups":    block = plan_groups(block);
        default: $fatal(1, "+bridge_pattern: unknown part %s (positions, pairs, groups)", parts[i]);
      endcase

    // start once every link has results flowing
    for (int l = 0; l < 3; l++)
      while (expect_next[l] < 40 && expect_next[l] < expect_seq[l].size()) #1000;
    plan_base = blocks_seen + 1;
    $display("[%0.3f us] result bridge: pattern %s, %0d bad frames over %0d blocks from block %0d",
             $realtime / 1000.0, bridge_pattern, plan.size(), block, plan_base);
  endtask

  // apply the injector to a frame that is about to be checked
  function automatic bit inject(input int position, input bit block_start, inout logic [31:0] words[30]);
    logic [31:0] masks[30];
    bit          hit;
    int          bit_index;
    foreach (masks[i]) masks[i] = '0;
    hit = 0;

    for (int r = 0; r < corrupt_requests.size(); r++) begin
      corrupt_request_t req;
      req = corrupt_requests[r];
      if (req.position != position) continue;
      if (req.after_training ? training_ends + (in_training ? 1 : 0) <= req.training_ends
                             : frame_word_times[0] < req.start) continue;
      for (int i = 0; i < 30; i++) if (req.word < 0 || req.word == i) masks[i] ^= req.mask;
      corrupt_requests.delete(r);
      r--;
      hit = 1;
    end

    if (plan_base >= 0)
      for (int r = 0; r < plan.size(); r++) begin
        longint block;
        block = blocks_seen + (block_start ? 1 : 0) - plan_base;
        if (plan[r].block != block || plan[r].position != position) continue;
        for (int i = 0; i < 30; i++) if (plan[r].word < 0 || plan[r].word == i) masks[i] ^= plan[r].mask;
        plan.delete(r);
        r--;
        hit = 1;
      end

    if (random_per_mille > 0 && $dist_uniform(random_seed, 0, 999) < random_per_mille) begin
      int word;
      word = $dist_uniform(random_seed, 0, 29);
      bit_index = $dist_uniform(random_seed, 0, 31);
      masks[word] ^= 32'h1 << bit_index;
      if ($dist_uniform(random_seed, 0, 3) == 0) masks[word] ^= 32'h1 << ((bit_index + 7) % 32);
      random_hits++;
      hit = 1;
    end

    // the loss report itself, and the header that announces it
    if (bad_loss_frame && words[0][9:8] == FRAME_DATA && words[1][31:26] == 6'b11_0001) begin
      bad_loss_frame = 0;
      masks[0] ^= 32'h0001_0000 << words[1][25:24];
      masks[2] ^= 32'h0000_0003;
      hit = 1;
      $display("[%0.3f us] result bridge: corrupting the first frame with a loss report (link %0d, first lost row %0d)",
               $realtime / 1000.0, words[1][25:24], words[2]);
    end

    if (!hit) return 0;
    for (int i = 0; i < 30; i++) words[i] ^= masks[i];
    bridge_corrupted++;
    if (bridge_corrupted <= 60 || bridge_corrupted % 100 == 0)
      for (int i = 0; i < 30; i++)
        if (masks[i] != 0)
          $display("[%0.3f us] result bridge: injector flips %08h in word %0d of the frame at position %0d",
                   $realtime / 1000.0, masks[i], i, position);
    return 1;
  endfunction

  // count result words in a payload
  function automatic int result_words(input logic [31:0] payload[28]);
    int count;
    count = 0;
    for (int i = 0; i < 28; i++)
      if (payload[i][31:30] != LINK_NONE) count++;
      else if (payload[i][29:26] == 4'd1) i++;
    return count;
  endfunction

  // check the words of a payload and act on its loss reports
  task automatic take_reports(input logic [31:0] payload[28], input realtime times[28], input realtime check_time,
                              input bit rebuilt);
    for (int i = 0; i < 28; i++) begin
      logic [31:0] word;
      word = payload[i];
      if (word[31:30] != LINK_NONE) continue;
      if (word[29:26] == 4'd1 && i < 27) begin
        if (rebuilt)
          $display("[%0.3f us] result bridge: rebuilt frame carries the loss report %0d of link %0d, first lost row %0d",
                   $realtime / 1000.0, word[23:16], word[25:24], payload[i+1]);
        handle_loss(word, payload[i+1], times[i+1], check_time);
        i++;
      end else if (word[29:26] != 4'd0 || word[25:0] != '0) begin
        fail($sformatf("unknown word %08h in payload word %0d", word, i));
      end
    end
  endtask

  task automatic bridge_take_frame();
    logic [31:0] words[30];
    logic [31:0] truth[30];
    logic [31:0] payload[28];
    logic [31:0] header;
    realtime     times[28];
    bit          good, training, injected, block_start;
    int          position, field;

    for (int i = 0; i < 30; i++)
      truth[i] = {frame_raw[4*i+3], frame_raw[4*i+2], frame_raw[4*i+1], frame_raw[4*i]};
    words = truth;
    frames_received++;
    training = is_training_header(words[0]) && frame_crc(words) == words[29];

    // a good training frame restarts the count
    if (training) begin
      if (!in_training) training_loss_bits = "";
      training_loss_bits = {training_loss_bits, $sformatf(" %b", words[0][18:16])};
      for (int i = 1; i < 29; i++)
        if (words[i] != 32'h0000_00FF) fail($sformatf("training frame payload word %0d is %08h", i, words[i]));
      if (!in_training) begin
        bridge_training_runs++;
        bridge_cut_position = bridge_position < 0 ? -1 : bad_run_start >= 0 ? bad_run_start : (bridge_position + 1) % 8;
        if (bridge_training_runs > 1)
          $display("[%0.3f us] result bridge: training after %0d frames, the last at position %0d",
                   $realtime / 1000.0, bridge_frames, bridge_position);
        bridge_at_training();
      end
      in_training = 1;
      bad_run_start = -1;
      bridge_frames = 0;
      bridge_position = -1;
      good_since_training = 0;
      if (!result_link_up) $display("[%0.3f us] result link: framed", $realtime / 1000.0);
      result_link_up = 1;
      -> bridge_frame_seen;
      return;
    end

    // count the frame whatever its state
    if (bridge_training_runs == 0) return;
    position = int'((bridge_frames + (bridge_plant == "count_skew" ? 1 : 0)) % 8);
    block_start = position == 0;
    injected = inject(position, block_start, words);
    if (in_training) begin
      $display("[%0.3f us] result bridge: training run ended, loss bits of its good frames:%s", $realtime / 1000.0,
               training_loss_bits);
      in_training = 0;
      training_ends++;
      first_header_due = 1;
    end
    bridge_frames++;
    bridge_position = position;
    if (block_start) begin
      blocks_seen++;
      bridge_new_block();
    end

    header = words[0];
    for (int i = 0; i < 28; i++) begin
      payload[i] = words[i+1];
      times[i] = frame_word_times[i+1];
    end
    good = header[7:0] == FRAME_SYNC && frame_crc(words) == words[29] && !frame_paused(frame_word_times[0]);
    if (good && header[31:22] != '0) fail($sformatf("result link: header %08h sets reserved bits", header));

    // position field against the count
    if (good) begin
      field = int'(header[21:19]);
      if (field != position && good_since_training == 0 && bridge_plant != "no_header_resync") begin
        $display("[%0.3f us] result bridge: first good header after training gives position %0d, the count %0d; count set from the header",
                 $realtime / 1000.0, field, position);
        bridge_frames = field + 1;
        position = field;
        bridge_position = field;
        bridge_new_block();
        for (int p = 0; p < field; p++) block_received[p] = 1;
      end else if (field != position) begin
        fail($sformatf("result link: header %08h gives position %0d, the frame count gives %0d", header, field,
                       position));
      end
      if (position < 6 ? !(header[9:8] inside {FRAME_IDLE, FRAME_DATA}) : header[9:8] != FRAME_PARITY)
        fail($sformatf("result link: header %08h of type %0d at position %0d", header, header[9:8], position));
    end

    // keep the frame and its truth
    block_received[position] = 1;
    block_good[position] = good;
    block_payload[position] = payload;
    block_times[position] = times;
    block_truth[position] = injected;
    for (int i = 0; i < 28; i++) block_true_payload[position][i] = truth[i+1];
    if (injected && truth[0][9:8] == FRAME_DATA && position < 6) begin
      logic [31:0] true_payload[28];
      for (int i = 0; i < 28; i++) true_payload[i] = truth[i+1];
      if (result_words(true_payload) > 0) corrupted_with_results++;
    end

    if (!good && bridge_plant == "hunt_on_bad_frame") bridge_aligned = 0;
    if (!good && bad_run_start < 0) bad_run_start = position;
    if (good) bad_run_start = -1;
    if (!good) begin
      bridge_bad_frames++;
      frames_bad++;
      if (bridge_bad_frames <= 60 || bridge_bad_frames % 100 == 0)
        $display("[%0.3f us] result link: bad frame at position %0d (header %08h)", $realtime / 1000.0, position,
                 header);
    end else begin
      good_since_training++;

      // a training run without loss bits follows RESET_N
      if (first_header_due) begin
        first_header_due = 0;
        if (header[18:16] == 3'b000) bridge_power_up();
      end

      // a good frame after a block's parity frames makes its commit certain
      if (uncertain) bridge_release_held();

      // header state at once
      for (int l = 0; l < 3; l++) begin
        if (header[10+l] && !result_xoff[l]) xoff_header_time[l] = frame_word_times[0];
        if (header[10+l]) xoff_last_time[l] = $realtime;
      end
      result_xoff = header[12:10];
      xoff_seen |= header[12:10];
      result_up = header[15:13];
      result_loss = header[18:16];
      if (header[9:8] == FRAME_DATA) take_reports(payload, times, $realtime, 0);
      if (header[9:8] == FRAME_IDLE)
        for (int i = 0; i < 28; i++)
          if (payload[i] != {LINK_NONE, 30'd0}) fail($sformatf("idle frame payload word %0d is %08h", i, payload[i]));
    end

    if (position == 6 || position == 7) bridge_group(position - 6);
    if (position == 7) bridge_block_end(good);
    -> bridge_frame_seen;
  endtask

  task automatic bridge_new_block();
    for (int p = 0; p < 8; p++) begin
      block_received[p] = 0;
      block_good[p] = 0;
      block_rebuilt[p] = 0;
      block_lost[p] = 0;
      block_truth[p] = 0;
    end
    block_open = 1;
  endtask

  // rebuild a group from its parity frame, or check the parity of a good group
  task automatic bridge_group(input int group);
    int bad, lost;
    logic [31:0] sum[28];
    bad = -1;
    lost = 0;
    for (int k = 0; k < 3; k++)
      if (block_received[group + 2*k] && !block_good[group + 2*k]) begin
        if (bad < 0) bad = group + 2*k;
        lost++;
      end

    if (lost == 0) begin
      if (!block_good[6 + group]) return;
      for (int i = 0; i < 28; i++)
        sum[i] = block_payload[group][i] ^ block_payload[group + 2][i] ^
                 (bridge_plant == "bad_rebuild" ? 32'd0 : block_payload[group + 4][i]);
      parity_checked++;
      for (int i = 0; i < 28; i++)
        if (sum[i] != block_payload[6 + group][i]) begin
          parity_wrong++;
          if (parity_wrong == 1)
            fail($sformatf("result link: parity word %0d at position %0d is %08h, its group gives %08h", i, 6 + group,
                           block_payload[6 + group][i], sum[i]));
          break;
        end
      return;
    end

    if (lost == 1 && block_good[6 + group]) begin
      for (int i = 0; i < 28; i++) begin
        sum[i] = block_payload[6 + group][i];
        for (int k = 0; k < 3; k++)
          if (group + 2*k != bad && !(bridge_plant == "bad_rebuild" && k == 2)) sum[i] ^= block_payload[group + 2*k][i];
      end
      block_payload[bad] = sum;
      block_rebuilt[bad] = 1;
      bridge_rebuilt++;
      if (bridge_rebuilt <= 60 || bridge_rebuilt % 100 == 0)
        $display("[%0.3f us] result bridge: frame at position %0d rebuilt from group %0d, %0d results", $realtime / 1000.0,
                 bad, group, result_words(sum));
      if (block_truth[bad]) begin
        rebuild_checked++;
        if (sum != block_true_payload[bad])
          fail($sformatf("result bridge: the rebuilt frame at position %0d differs from the frame sent", bad));
        else passed++;
      end
      if (sum[0][31:26] == 6'b11_0001) report_frames_rebuilt++;
      // a rebuilt report is known only now, at the end of the parity frame
      take_reports(sum, block_times[bad], $realtime, 1);
      return;
    end

    for (int k = 0; k < 3; k++)
      if (block_received[group + 2*k] && !block_good[group + 2*k]) block_lost[group + 2*k] = 1;
    bridge_unrebuildable++;
    $display("[%0.3f us] result bridge: group %0d cannot be rebuilt, %0d bad frames, parity frame %s",
             $realtime / 1000.0, group, lost, block_good[6 + group] ? "good" : "bad");
  endtask

  // deliver a block once its last frame has arrived
  task automatic bridge_block_end(input bit parity_good);
    int first_held;
    block_open = 0;
    first_held = 6;
    for (int p = 0; p < 6; p++) begin
      if (!block_received[p] || (!block_good[p] && !block_rebuilt[p])) begin
        first_held = p;
        break;
      end
      deliver_frame(p);
    end

    // hold the rest until the commit is certain
    for (int l = 0; l < 3; l++) held_tail_gap[l] = 0;
    for (int p = first_held; p < 6; p++) hold_frame(p);
    uncertain = 1;
    if (parity_good) bridge_release_held();
  endtask

  task automatic deliver_frame(input int p);
    for (int i = 0; i < 28; i++) begin
      logic [31:0] word;
      word = block_payload[p][i];
      if (word[31:30] != LINK_NONE) bridge_deliver(word, block_times[p][i]);
      else if (word[29:26] == 4'd1) i++;
    end
  endtask

  task automatic hold_frame(input int p);
    if ((block_good[p] || block_rebuilt[p]) &&
        !(bridge_plant == "skip_after_lost" && held_tail_gap[0] && held_tail_gap[1] && held_tail_gap[2])) begin
      for (int i = 0; i < 28; i++) begin
        logic [31:0] word;
        int l;
        word = block_payload[p][i];
        l = word[31:30];
        if (word[31:30] != LINK_NONE) begin
          held.push_back('{link: l, word: word, pin_time: block_times[p][i], gap: held_tail_gap[l]});
          held_tail_gap[l] = 0;
        end else if (word[29:26] == 4'd1) i++;
      end
      return;
    end

    // rows of a frame that was not rebuilt, known from what was sent
    for (int l = 0; l < 3; l++) held_tail_gap[l] = 1;
    if (block_truth[p])
      for (int i = 0; i < 28; i++) begin
        logic [31:0] word;
        word = block_true_payload[p][i];
        if (word[31:30] != LINK_NONE)
          held_truth.push_back('{link: int'(word[31:30]), row: full_number(word[31:30], word[19:0])});
        else if (word[29:26] == 4'd1) i++;
      end
  endtask

  // the full number of a result from the bridge's count
  function automatic logic [31:0] full_number(input int link, input logic [19:0] seq);
    logic [19:0] ahead;
    ahead = seq - bridge_next[link][19:0];
    if (ahead[19]) return bridge_next[link] - 32'(20'(~ahead) + 1);
    return bridge_next[link] + 32'(ahead);
  endfunction

  // Deliver what an uncertain block holds once its commit is certain
  task automatic bridge_release_held();
    foreach (held[i]) begin
      if (held[i].gap) gap_allowed[held[i].link] = 1;
      bridge_deliver(held[i].word, held[i].pin_time);
    end
    held.delete();
    foreach (held_truth[i]) expect_bridge_lost[{32'(held_truth[i].link), held_truth[i].row}]++;
    held_truth.delete();
    for (int l = 0; l < 3; l++) begin
      if (held_tail_gap[l]) gap_allowed[l] = 1;
      if (block_top_valid[l] && block_top[l] > bridge_freed[l]) bridge_freed[l] = block_top[l];
      block_top_valid[l] = 0;
    end
    uncertain = 0;
  endtask

  // After training the link's first report decides the rows that the bridge
  // lacks: those from the reported number on come again, those below it
  // were committed in a frame that could not be rebuilt
  task automatic bridge_report_release(input int link, input logic [31:0] first_lost);
    held_row_t kept[$];
    logic [31:0] ahead;
    held_waits_report[link] = 0;
    ahead = first_lost - bridge_next[link];
    if (ahead != 0 && ahead < 32'h8_0000) begin
      gap_allowed[link] = 0;
      declare_lost(link, bridge_next[link], ahead);
      bridge_next[link] = first_lost;
    end
    foreach (held_truth[i])
      if (held_truth[i].link != link) kept.push_back(held_truth[i]);
      else if (held_truth[i].row < first_lost) expect_bridge_lost[{32'(link), held_truth[i].row}]++;
    held_truth = kept;
    if (first_lost > bridge_freed[link])
      bridge_freed[link] = first_lost < bridge_next[link] ? first_lost : bridge_next[link];
  endtask

  // A training run after a block has started: the results of a block whose
  // commit is not certain are delivered up to its first missing frame and
  // the rest is dropped, and its rows are kept for the reports
  task automatic bridge_at_training();
    int delivered, dropped, cut;
    dropped = held.size();
    foreach (held[i])
      held_truth.push_back('{link: held[i].link, row: full_number(held[i].link, held[i].word[19:0])});
    held.delete();
    if (uncertain)
      $display("[%0.3f us] result bridge: training before the commit of the last block was certain, %0d results after its first missing frame dropped, its rows kept",
               $realtime / 1000.0, dropped);
    uncertain = 0;
    for (int l = 0; l < 3; l++) begin
      block_top_valid[l] = 0;
      held_waits_report[l] = 1;
    end
    if (!block_open) return;

    // the block cut by training
    block_open = 0;
    delivered = 0;
    dropped = 0;
    cut = 6;
    for (int p = 0; p < 6; p++) begin
      if (!block_received[p] || (!block_good[p] && !block_rebuilt[p])) begin
        cut = p;
        break;
      end
      delivered += result_words(block_payload[p]);
      if (bridge_plant == "late_cut_block") hold_frame(p);
      else deliver_frame(p);
    end
    if (bridge_plant == "late_cut_block") begin
      uncertain = 1;
      return;
    end
    for (int p = cut; p < 6; p++) begin
      if (!block_received[p]) continue;
      if (block_good[p] || block_rebuilt[p]) dropped += result_words(block_payload[p]);
      hold_frame(p);
    end
    foreach (held[i])
      held_truth.push_back('{link: held[i].link, row: full_number(held[i].link, held[i].word[19:0])});
    held.delete();
    // the rows delivered from the cut block are not freed: the reports decide them
    for (int l = 0; l < 3; l++) block_top_valid[l] = 0;
    discarded_results += dropped;
    if (bridge_plant == "free_at_training")
      for (int l = 0; l < 3; l++) bridge_freed[l] = bridge_next[l];
    $display("[%0.3f us] result bridge: block cut by training, %0d results delivered, %0d after its first missing frame dropped, its rows kept",
             $realtime / 1000.0, delivered, dropped);
  endtask

  // RESET_N: the bridge drops every row that it holds and its counts start
  // again, unless a planted bridge keeps them
  task automatic bridge_power_up();
    for (int l = 0; l < 3; l++)
      if (expect_next[l] != 0 && !host_reset_pending)
        fail($sformatf("link %0d: training without loss bits after %0d results", l, expect_next[l]));
    if (bridge_plant != "keep_rows") begin
      for (int l = 0; l < 3; l++) begin
        held_waits_report[l] = 0;
        bridge_next[l] = 0;
        bridge_freed[l] = 0;
        gap_allowed[l] = 0;
        block_top_valid[l] = 0;
      end
      if (bridge_plant != "late_cut_block") held.delete();
      held_truth.delete();
      uncertain = 0;
    end
    $display("[%0.3f us] result bridge: first header after training has no loss bits, counts start at zero",
             $realtime / 1000.0);
    host_reset_power_up();
  endtask

  // in order, a duplicate, or after the gap of a frame that was not rebuilt
  task automatic bridge_deliver(input logic [31:0] word, input realtime pin_time);
    int link;
    logic [31:0] full;
    logic [19:0] ahead;
    link = word[31:30];
    ahead = word[19:0] - bridge_next[link][19:0];
    full = full_number(link, word[19:0]);
    last_delivery = $realtime;
    block_top[link] = full + 1;
    block_top_valid[link] = 1;

    if (bridge_plant == "plain_duplicate") ahead[19] = word[19:0] < bridge_next[link][19:0];
    if (ahead[19] && bridge_plant != "no_duplicate_drop") begin
      bridge_duplicate(link, full, word);
      return;
    end
    if (!ahead[19] && ahead != 0) begin
      if (gap_allowed[link]) declare_lost(link, bridge_next[link], full - bridge_next[link]);
      else fail($sformatf("link %0d: result for row %0d, the bridge expects row %0d (word %08h)", link, full,
                          bridge_next[link], word));
    end
    gap_allowed[link] = 0;
    handle_result(word, pin_time);
    bridge_next[link] = full + 1;
  endtask

  task automatic declare_lost(input int link, input logic [31:0] first, input logic [31:0] count);
    $display("[%0.3f us] result bridge: link %0d rows %0d to %0d lost with a frame that could not be rebuilt",
             $realtime / 1000.0, link, first, first + count - 1);
    // only rows that were sent can be lost; a wrong count (a planted bridge
    // can make one) would otherwise add up to 2^19 rows a call
    if (longint'(first) + longint'(count) > longint'(highest_sent[link]) + 1) begin
      fail($sformatf("link %0d: the bridge declares rows %0d to %0d lost, but row %0d is the last one sent", link,
                     first, first + count - 1, highest_sent[link]));
      return;
    end
    for (logic [31:0] r = first; r < first + count; r++) begin
      bridge_lost_count[{32'(link), r}]++;
      bridge_rows_lost++;
    end
    if (expect_next[link] == int'(first)) expect_next[link] += int'(count);
    else fail($sformatf("link %0d: the bridge loses rows from %0d, the scoreboard is at row %0d", link, first,
                        expect_next[link]));
  endtask

  task automatic bridge_duplicate(input int link, input logic [31:0] full, input logic [31:0] word);
    longint key;
    key = {32'(link), full};
    bridge_duplicates++;
    if (bridge_duplicates <= 20 || bridge_duplicates % 100 == 0)
      $display("[%0.3f us] result bridge: link %0d result for row %0d dropped as a duplicate (%0d so far)",
               $realtime / 1000.0, link, full, bridge_duplicates);
    if (!result_count.exists(key)) begin
      fail($sformatf("link %0d: duplicate of row %0d, which was not sent", link, full));
      return;
    end
    dup_count[key]++;
    if (result_count[key] != 1)
      fail($sformatf("link %0d: duplicate of row %0d, which has %0d results", link, full, result_count[key]));
    else if (!returned_then_reported.exists(key))
      fail($sformatf("link %0d: row %0d returned again with no loss report after its result", link, full));
    else if (word[29] !== expect_error[link][full] || word[28:20] !== expect_range[link][full])
      fail($sformatf("link %0d row %0d: replayed result range %0d error %0d, expected range %0d error %0d", link,
                     full, word[28:20], word[29], expect_range[link][full], expect_error[link][full]));
    else passed++;
  endtask

  // a report after training settles what an uncertain block held
  task automatic bridge_report(input int link, input logic [31:0] first_lost);
    if (first_lost < bridge_freed[link])
      fail($sformatf("link %0d: report names row %0d, but the bridge freed the rows below %0d", link, first_lost,
                     bridge_freed[link]));
    else passed++;
    if (held_waits_report[link]) bridge_report_release(link, first_lost);
  endtask

  // Rows lost in the last frames of a link show no gap. The host declares
  // them once every stream has been sent and nothing has come for 20 us.
  task automatic bridge_watch_end();
    if (!(u_bridge0.finished && u_bridge1.finished && u_bridge2.finished)) return;
    if ($realtime - last_delivery < 20000.0) return;
    for (int l = 0; l < 3; l++)
      if (gap_allowed[l] && expect_next[l] < expect_seq[l].size()) begin
        declare_lost(l, bridge_next[l], expect_seq[l].size() - expect_next[l]);
        bridge_next[l] = expect_seq[l].size();
        gap_allowed[l] = 0;
      end
  endtask

  // closing checks of the model
  task automatic bridge_summary();
    int expected_lost, missing, extra;

    expected_lost = 0;
    missing = 0;
    extra = 0;
    foreach (expect_bridge_lost[k]) begin
      expected_lost++;
      if (!bridge_lost_count.exists(k)) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("link %0d row %0d: in a frame that could not be rebuilt, but not lost by the bridge",
                         k >> 32, k[31:0]));
      end
    end
    foreach (bridge_lost_count[k])
      if (!expect_bridge_lost.exists(k)) begin
        extra++;
        if (extra <= 5)
          fail($sformatf("link %0d row %0d: lost by the bridge, but not in a frame that could not be rebuilt",
                         k >> 32, k[31:0]));
      end
    if (missing == 0 && extra == 0) passed++;
    if (parity_wrong > 1)
      fail($sformatf("result link: %0d of %0d good groups do not match their parity frame", parity_wrong,
                     parity_checked));
    else if (parity_checked > 0 && parity_wrong == 0) passed++;

    $display("result bridge: %0d frames, %0d bad, %0d changed by the injector (%0d random, %0d result frames), %0d training runs",
             frames_received, bridge_bad_frames, bridge_corrupted, random_hits, corrupted_with_results,
             bridge_training_runs);
    $display("result bridge: %0d frames rebuilt (%0d checked against the frame sent, %0d with a loss report), %0d groups checked against their parity",
             bridge_rebuilt, rebuild_checked, report_frames_rebuilt, parity_checked);
    $display("result bridge: %0d groups could not be rebuilt, %0d rows lost by the bridge, %0d rows in those frames, %0d duplicates dropped, %0d held results dropped for the replay",
             bridge_unrebuildable, bridge_rows_lost, expected_lost, bridge_duplicates, discarded_results);

    // every request must have found its frame
    if (corrupt_requests.size() != 0 || plan.size() != 0)
      fail($sformatf("result bridge: %0d injector requests and %0d pattern entries never found their frame",
                     corrupt_requests.size(), plan.size()));
    if (bridge_pattern != "" && plan_base < 0) fail("result bridge: the pattern never started");
    if (random_min > 0) begin
      if (random_hits >= random_min) passed++;
      else fail($sformatf("result bridge: %0d random errors, fewer than %0d", random_hits, random_min));
    end
    if (bad_loss_case) begin
      if (report_frames_rebuilt > 0 && !bad_loss_frame) passed++;
      else fail("result bridge: no frame with a loss report was rebuilt");
    end

    // expectations of a preset case
    if (bridge_case != "") begin
      if (rebuild_checked == bridge_rebuilt) passed++;
      else fail($sformatf("result bridge: %0d frames rebuilt, %0d of them corrupted by the injector", bridge_rebuilt,
                          rebuild_checked));
    end
    if (expect_rebuilt >= 0) begin
      if (bridge_rebuilt == expect_rebuilt) passed++;
      else fail($sformatf("result bridge: %0d frames rebuilt, expected %0d", bridge_rebuilt, expect_rebuilt));
    end
    if (expect_unrebuildable >= 0) begin
      if (bridge_unrebuildable == expect_unrebuildable) passed++;
      else fail($sformatf("result bridge: %0d groups could not be rebuilt, expected %0d", bridge_unrebuildable,
                          expect_unrebuildable));
    end
    if (expect_lost >= 0) begin
      if (bridge_rows_lost == expect_lost) passed++;
      else fail($sformatf("result bridge: %0d rows lost by the bridge, expected %0d", bridge_rows_lost, expect_lost));
    end
    if (expect_duplicates >= 0) begin
      if (bridge_duplicates >= expect_duplicates) passed++;
      else fail($sformatf("result bridge: %0d duplicates dropped, expected at least %0d", bridge_duplicates,
                          expect_duplicates));
    end
  endtask

  int          aimed_resets = 0;
  int          aimed_hits = 0;

`ifndef NO_INCLUDES
  // Transmit resets aimed at a block position. The first one measures the
  // time from the RESET word to the framer's reset, the others use it.
  task automatic aimed_reset(input int target, inout realtime latency, input int number);
    int cycles, position, word;
    realtime start;
    logic [31:0] status;
    qspi_acquire();
    do @(posedge dut.tx_clk);
    while (dut.u_link_tx.frame_type == FRAME_TRAINING || dut.u_link_tx.word_index == 0);
    #1.0;
    if (latency > 0.0) begin
      cycles = ((target - int'(dut.u_link_tx.frame_pos) + 8) % 8) * FRAME_WORDS + 15 - int'(dut.u_link_tx.word_index);
      while (cycles * 8.0 < latency + 500.0) cycles += 8 * FRAME_WORDS;
      #(cycles * 8.0 - latency);
    end
    start = $realtime;
    fork
      begin
        qspi_header(8'h02, 24'h000001);
        for (int i = 7; i >= 0; i--) qspi_nibble_out(4'(32'h2 >> (4 * i)));
        qspi_end();
      end
      begin
        @(posedge dut.u_link_tx.tx_sync_rst);
        position = int'(dut.u_link_tx.frame_pos);
        word = int'(dut.u_link_tx.word_index);
        if (latency <= 0.0) latency = $realtime - start;
      end
    join
    $display("[%0.3f us] result bridge: transmit reset %0d reached the framer at position %0d word %0d (aimed at %0d)",
             $realtime / 1000.0, number, position, word, target);

    // wait for both domains
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
  endtask

  initial begin
    realtime latency;
    #1;
    if (aim_count > 0) begin
      latency = 0.0;
      wait (links_go);
      for (int k = 0; k <= aim_count; k++) begin
        #15000;
        while (expect_next[0] < 20 || expect_next[1] < 20 || expect_next[2] < 20) #1000;
        aimed_reset(aim_position, latency, k);
        aimed_resets++;
        if (k > 0 && bridge_cut_position == aim_position) aimed_hits++;
        else if (k > 0)
          $display("[%0.3f us] result bridge: the aimed reset cut the block at position %0d", $realtime / 1000.0,
                   bridge_cut_position);
      end
    end
  end
`endif

  // aimed resets must hit their position
  task automatic aimed_summary();
    if (aim_count == 0) return;
    $display("result bridge: %0d aimed transmit resets after the first, %0d cut the block at the aimed position",
             aimed_resets - 1, aimed_hits);
    if (aimed_resets == aim_count + 1 && aimed_hits == aim_count) passed++;
    else fail($sformatf("result bridge: %0d of %0d aimed transmit resets cut the block at position %0d", aimed_hits,
                        aim_count, aim_position));
  endtask
