// Placed parity errors

`ifdef NO_INCLUDES
  initial if ($test$plusargs("parity_place")) $fatal(1, "+parity_place needs the RTL testbench");

  task automatic parity_place_summary();
  endtask
`else
  // options
  string       pp_kind;
  bit          pp_test;
  bit          pp_done;
  int          pp_shift;
  int          pp_skew;
  int          pp_tries;
  string       pp_off;

  // placements
  int          pp_fired;
  int          pp_placed;
  int          pp_wanted;
  string       pp_notes[$];

  localparam logic [23:0] PP_IRQ_STATUS    = 24'h000004;
  localparam logic [23:0] PP_PARITY_STATUS = 24'h000105;
  localparam logic [23:0] PP_PARITY_LAST   = 24'h000106;
  localparam logic [23:0] PP_PARITY_COUNT  = 24'h000120;

  // PARITY_COUNT words and PARITY_LAST codes
  localparam int PP_COUNT_FIFO   = 4;
  localparam int PP_COUNT_RESULT = 5;
  localparam int PP_CODE_FIFO    = 2;
  localparam int PP_CODE_RESULT  = 3;
  localparam int PP_CODE_INGEST  = 8;

  localparam realtime PP_SETTLE_LIMIT_NS = 300000.0;
  localparam realtime PP_REPORT_LIMIT_NS = 40000.0;
  localparam int      PP_SETTLE_RESULTS  = 30;

  function automatic string pp_us(input realtime t);
    return $sformatf("%0.3f us", t / 1000.0);
  endfunction

  function automatic void pp_note(input string text);
    $display("[%0.3f us] parity place: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void pp_check(input bit ok, input string what);
    if (ok) begin
      passed++;
      pp_note({"ok, ", what});
    end else fail({"parity place: ", what});
  endfunction

  // row streams of the case, as the bridges send them

  localparam int PP_REC_ROW     = 0;
  localparam int PP_REC_CONTROL = 1;
  localparam int PP_REC_PAUSE   = 2;
  localparam int PP_REC_CLOCK   = 3;
  localparam int PP_REC_OTHER   = 4;

  int          pp_rec_kind[3][$];
  logic [31:0] pp_rec_seq[3][$];
  int          pp_rec_first[3][$];
  int          pp_rec_units[3][$];
  logic [1:0]  pp_rec_bank[3][$];
  logic [63:0] pp_units[3][$];
  int          pp_row_record[3][$];

  task automatic pp_load_stream(input int link);
    int fd, code, count, record_kind;
    string tag, kind;
    logic [31:0] seq;
    logic [63:0] unit;
    longint value;
    logic [1:0] bank;
    string path;
    path = {case_dir, $sformatf("/link%0d.txt", link)};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    bank = 2'b00;
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1 || tag == "E") break;
      count = 0;
      seq = '0;
      if (tag == "R") begin
        code = $fscanf(fd, "%h %h", seq, count);
        record_kind = PP_REC_ROW;
      end else if (tag == "C") begin
        code = $fscanf(fd, "%h", count);
        record_kind = PP_REC_CONTROL;
      end else begin
        code = $fscanf(fd, "%s %d", kind, value);
        record_kind = kind == "pause" ? PP_REC_PAUSE : kind == "clk" ? PP_REC_CLOCK : PP_REC_OTHER;
      end
      if (record_kind == PP_REC_ROW) pp_row_record[link].push_back(pp_rec_kind[link].size());
      pp_rec_kind[link].push_back(record_kind);
      pp_rec_seq[link].push_back(seq);
      pp_rec_first[link].push_back(pp_units[link].size());
      pp_rec_units[link].push_back(count);
      for (int i = 0; i < count; i++) begin
        code = $fscanf(fd, "%s %h", tag, unit);
        pp_units[link].push_back(unit);
      end

      // a batch-start sets the bank of the rows after it
      if (count > 0 && record_kind == PP_REC_CONTROL) begin
        unit = pp_units[link][pp_rec_first[link][pp_rec_first[link].size() - 1]];
        if (unit[24 + ROW_FLAG_CONTROL] && unit[24 + ROW_FLAG_BATCH_START]) bank = {1'b1, unit[48]};
      end
      pp_rec_bank[link].push_back(bank);
    end
    $fclose(fd);
  endtask

  function automatic logic [63:0] pp_unit(input int link, input int record, input int index);
    return pp_units[link][pp_rec_first[link][record] + index];
  endfunction

  function automatic bit pp_is_batch(input int link, input int record);
    logic [63:0] unit;
    if (pp_rec_kind[link][record] != PP_REC_CONTROL) return 0;
    unit = pp_unit(link, record, 0);
    return unit[24 + ROW_FLAG_BATCH_START];
  endfunction

  // the record before this one that carries units
  function automatic int pp_previous_units(input int link, input int record);
    for (int r = record - 1; r >= 0; r--)
      if (pp_rec_units[link][r] > 0) return r;
    return -1;
  endfunction

  // upsets

  // Bit numbers are those of the specification: 0 to 35 the even word, 36
  // to 68 the odd word of an ingest unit.
  task automatic pp_flip_ingest(input int link, input int address, input int bit_index);
    case (link)
      0: if (bit_index < 36) dut.u_link_rx0.u_even.mem[address][bit_index] = !dut.u_link_rx0.u_even.mem[address][bit_index];
         else dut.u_link_rx0.u_odd.mem[address][bit_index - 36] = !dut.u_link_rx0.u_odd.mem[address][bit_index - 36];
      1: if (bit_index < 36) dut.u_link_rx1.u_even.mem[address][bit_index] = !dut.u_link_rx1.u_even.mem[address][bit_index];
         else dut.u_link_rx1.u_odd.mem[address][bit_index - 36] = !dut.u_link_rx1.u_odd.mem[address][bit_index - 36];
      default: if (bit_index < 36) dut.u_link_rx2.u_even.mem[address][bit_index] = !dut.u_link_rx2.u_even.mem[address][bit_index];
         else dut.u_link_rx2.u_odd.mem[address][bit_index - 36] = !dut.u_link_rx2.u_odd.mem[address][bit_index - 36];
    endcase
  endtask

  task automatic pp_flip_fifo(input int address, input int bit_index);
    dut.u_merge.order_ram[address][bit_index] = !dut.u_merge.order_ram[address][bit_index];
  endtask

  task automatic pp_flip_result(input int address, input int bit_index);
    dut.u_link_tx.u_buffer.mem[address][bit_index] = !dut.u_link_tx.u_buffer.mem[address][bit_index];
  endtask

  // Ingest buffer writes. A unit is complete when its odd word is written,
  // a cycle after the even word at the same address. The write port is
  // sampled on the falling edge before the write and the RAM read on the
  // falling edge after it, when the unit cannot have been published yet.
  // Queues indexed by link are avoided, because Verilator 5.046 loses a
  // push_back on x[link] made in one branch of an if.
  localparam int PP_HISTORY = 64;

  logic [63:0] pp_history_data[3][PP_HISTORY];
  logic [2:0]  pp_history_flags[3][PP_HISTORY];
  longint      pp_history_count[3];
  bit          pp_odd_due[3];
  int          pp_odd_address[3];

  // armed target of each link: the units to find in write order, the last
  // of which takes the flip, and the pattern index of the row's header
  bit          pp_arm[3];
  bit          pp_arm_any[3];
  logic [63:0] pp_pattern[3][16];
  int          pp_pattern_size[3];
  int          pp_pattern_header[3];
  int          pp_arm_bit[3];
  bit          pp_hit[3];
  int          pp_hit_address[3];
  realtime     pp_hit_time[3];
  logic [63:0] pp_hit_unit[3];

  function automatic bit pp_pattern_found(input int link);
    int n;
    longint h;
    n = pp_pattern_size[link];
    h = pp_history_count[link];
    if (h < n) return 0;
    for (int i = 0; i < n; i++)
      if (pp_history_data[link][(h - n + i) % PP_HISTORY] != pp_pattern[link][i]) return 0;
    if (pp_pattern_header[link] >= 0 && !pp_history_flags[link][(h - n + pp_pattern_header[link]) % PP_HISTORY][0])
      return 0;
    return 1;
  endfunction

  task automatic pp_unit_written(input int link, input int address, input logic [63:0] data,
                                 input logic [2:0] flags);
    pp_history_data[link][pp_history_count[link] % PP_HISTORY] = data;
    pp_history_flags[link][pp_history_count[link] % PP_HISTORY] = flags;
    pp_history_count[link]++;
    if (!pp_arm[link]) return;
    if (!pp_arm_any[link] && !pp_pattern_found(link)) return;
    pp_arm[link] = 0;
    pp_flip_ingest(link, address, pp_arm_bit[link]);
    pp_hit[link] = 1;
    pp_hit_address[link] = address;
    pp_hit_time[link] = $realtime;
    pp_hit_unit[link] = data;
    pp_note($sformatf("link %0d: bit %0d of the unit at address %0d flipped (unit %016h)", link, pp_arm_bit[link],
                      address, data));
  endtask

  `define PP_INGEST_WATCH(l) \
    always @(negedge dut.u_link_rx``l.u_odd.write_clk) begin \
      if (pp_odd_due[l]) \
        pp_unit_written(l, pp_odd_address[l], \
                        {dut.u_link_rx``l.u_odd.mem[pp_odd_address[l]][31:0], \
                         dut.u_link_rx``l.u_even.mem[pp_odd_address[l]][31:0]}, \
                        dut.u_link_rx``l.u_even.mem[pp_odd_address[l]][34:32]); \
      pp_odd_due[l] = pp_test && dut.u_link_rx``l.u_odd.write_en; \
      pp_odd_address[l] = int'(dut.u_link_rx``l.u_odd.write_addr); \
    end

  `PP_INGEST_WATCH(0)
  `PP_INGEST_WATCH(1)
  `PP_INGEST_WATCH(2)

  // Arm a flip of one unit of a record, found by the six units written
  // before the record and the record's units up to the one flipped. Short
  // rows differ in little more than their length, so fewer units could
  // match an earlier place in a run of them.
  localparam int PP_CONTEXT = 6;

  task automatic pp_arm_unit(input int link, input int record, input int unit_index, input int bit_index);
    logic [63:0] preceding[PP_CONTEXT];
    int found, r, n;
    found = 0;
    r = pp_previous_units(link, record);
    while (r >= 0 && found < PP_CONTEXT) begin
      for (int i = pp_rec_units[link][r] - 1; i >= 0 && found < PP_CONTEXT; i--) begin
        preceding[found] = pp_unit(link, r, i);
        found++;
      end
      r = pp_previous_units(link, r);
    end
    n = 0;
    for (int i = found - 1; i >= 0; i--) begin
      pp_pattern[link][n] = preceding[i];
      n++;
    end
    pp_pattern_header[link] = n;
    for (int i = 0; i <= unit_index && n < 16; i++) begin
      pp_pattern[link][n] = pp_unit(link, record, i);
      n++;
    end
    pp_pattern_size[link] = n;
    pp_arm_bit[link] = bit_index;
    pp_arm_any[link] = 0;
    pp_hit[link] = 0;
    pp_arm[link] = 1;
  endtask

  // FIFO and result buffer writes, stuck bits

  bit          pp_fifo_due;
  int          pp_fifo_due_address;
  int          pp_fifo_last_address = -1;
  longint      pp_fifo_wraps;

  // FIFO arm: 1 next entry of link 0 or 1, 2 next entry after a wrap to 0,
  // 3 the entry behind a stalled prefetch
  int          pp_fifo_arm;
  int          pp_fifo_bit;
  bit          pp_fifo_hit;
  int          pp_fifo_hit_address;
  logic [24:0] pp_fifo_hit_entry;
  realtime     pp_fifo_hit_time;

  // The merge waits with four entries prefetched, and the lanes of the three
  // behind the head and of the next entry in the RAM have their results
  // ready. When the head's result comes, the four fire in a run and the next
  // entry reaches the head in its first cycle in the prefetch, its result
  // ready.
  function automatic bit pp_fifo_stall_ahead();
    int lane;
    lane = int'(dut.u_merge.merge_lane);
    if (!(dut.u_merge.ahead_count == 3'd4 && !dut.u_merge.read_arriving && !dut.u_merge.check_valid &&
          dut.u_merge.stored != 0 && !dut.u_merge.res_valid[lane] && !dut.core_rst))
      return 0;
    for (int k = 1; k <= 4; k++)
      if (!dut.u_merge.res_valid[(lane + k) % LANES]) return 0;
    return dut.u_merge.order_ram[dut.u_merge.read_ptr][21] == 1'b0;
  endfunction

  int          pp_result_bit;

  // stuck bits, -1 for none
  int          pp_stuck_fifo = -1;
  int          pp_stuck_fifo_bit;
  int          pp_stuck_result = -1;
  int          pp_stuck_result_bit;
  longint      pp_stuck_applied[2];

  always @(negedge dut.core_clk) begin
    if (pp_fifo_due) begin
      if (pp_fifo_due_address == 0 && pp_fifo_last_address == 511) pp_fifo_wraps++;
      if (pp_fifo_arm == 1 && dut.u_merge.order_ram[pp_fifo_due_address][21] == 1'b0 ||
          pp_fifo_arm == 2 && pp_fifo_due_address == 0 && pp_fifo_last_address == 511) begin
        pp_fifo_hit_entry = dut.u_merge.order_ram[pp_fifo_due_address];
        pp_flip_fifo(pp_fifo_due_address, pp_fifo_bit);
        pp_fifo_arm = 0;
        pp_fifo_hit = 1;
        pp_fifo_hit_address = pp_fifo_due_address;
        pp_fifo_hit_time = $realtime;
        pp_note($sformatf("FIFO: bit %0d of entry %0d flipped (link %0d, row %0d)", pp_fifo_bit, pp_fifo_due_address,
                          pp_fifo_hit_entry[21:20], pp_fifo_hit_entry[19:0]));
      end
      pp_fifo_last_address = pp_fifo_due_address;
    end
    if (pp_fifo_arm == 3 && pp_fifo_stall_ahead()) begin
      pp_fifo_hit_entry = dut.u_merge.order_ram[dut.u_merge.read_ptr];
      pp_fifo_hit_address = int'(dut.u_merge.read_ptr);
      pp_flip_fifo(pp_fifo_hit_address, pp_fifo_bit);
      pp_fifo_arm = 0;
      pp_fifo_hit = 1;
      pp_fifo_hit_time = $realtime;
      pp_note($sformatf("FIFO: bit %0d of entry %0d flipped behind a stalled prefetch (link %0d, row %0d)", pp_fifo_bit,
                        pp_fifo_hit_address, pp_fifo_hit_entry[21:20], pp_fifo_hit_entry[19:0]));
    end
    pp_fifo_due = pp_test && dut.u_merge.order_we;
    pp_fifo_due_address = int'(dut.u_merge.write_ptr);

    // re-apply the stuck bits after every write
    if (pp_stuck_fifo >= 0 && dut.u_merge.order_ram[pp_stuck_fifo][pp_stuck_fifo_bit] != 1'b1) begin
      dut.u_merge.order_ram[pp_stuck_fifo][pp_stuck_fifo_bit] = 1'b1;
      pp_stuck_applied[0]++;
    end
    if (pp_stuck_result >= 0 && dut.u_link_tx.u_buffer.mem[pp_stuck_result][pp_stuck_result_bit] != 1'b1) begin
      dut.u_link_tx.u_buffer.mem[pp_stuck_result][pp_stuck_result_bit] = 1'b1;
      pp_stuck_applied[1]++;
    end
  end

  // Result buffer pops. The framer takes the word at read_next into its RAM register at every
  // edge, and a pop in the next cycle sends that word. A flip of the entry
  // at read_next one cycle ahead therefore lands on the predicted pop.
  bit          pp_pop_arm;
  int          pp_pop_position;   // -1 any
  int          pp_pop_word;       // -1 any
  bit          pp_pop_only_in_core_reset;
  bit          pp_pop_hit;
  int          pp_pop_address;
  int          pp_pop_hit_position;
  int          pp_pop_hit_word;
  realtime     pp_pop_time;
  logic [31:0] pp_pop_wire;
  bit          pp_pop_in_core_reset;

  // verdicts seen in the RTL
  realtime     pp_result_verdict_time = 0.0;
  longint      pp_result_verdicts;
  bit          pp_result_bad_last;

  function automatic bit pp_pop_next(output int position, output int word);
    bit slot, ready;
    slot  = dut.u_link_tx.word_index < 5'(FRAME_WORDS - 2) && dut.u_link_tx.type_next == FRAME_DATA &&
            dut.u_link_tx.mask_next == 0 && !dut.u_link_tx.flush_req_tx;
    ready = !dut.u_link_tx.flush_load && (dut.u_link_tx.pop ? dut.u_link_tx.two_ready : dut.u_link_tx.one_ready);
    position = dut.u_link_tx.word_index == 0 ? int'(dut.u_link_tx.block_pos) : int'(dut.u_link_tx.frame_pos);
    word = int'(dut.u_link_tx.word_index) + 1;
    return slot && ready && !dut.u_link_tx.tx_sync_rst;
  endfunction

  task automatic pp_result_flipped(input int address, input string how);
    logic [34:0] entry;
    entry = dut.u_link_tx.u_buffer.mem[address];
    pp_flip_result(address, pp_result_bit);
    pp_pop_hit = 1;
    pp_pop_address = address;
    pp_pop_time = $realtime;
    pp_pop_wire = entry[31:0];
    if (pp_result_bit < 32) pp_pop_wire[pp_result_bit] = !pp_pop_wire[pp_result_bit];
    pp_note($sformatf("result buffer: bit %0d of entry %0d flipped, %s (word %08h)", pp_result_bit, address, how,
                      entry[31:0]));
  endtask

  always @(negedge dut.tx_clk) begin
    int position, word;
    if (pp_pop_arm && pp_pop_next(position, word) &&
        (pp_pop_position < 0 || pp_pop_position == position) && (pp_pop_word < 0 || pp_pop_word == word) &&
        (!pp_pop_only_in_core_reset || dut.core_rst)) begin
      pp_pop_arm = 0;
      pp_pop_hit_position = position;
      pp_pop_hit_word = word;
      pp_pop_in_core_reset = dut.core_rst;
      pp_result_flipped(int'(dut.u_link_tx.read_next[9:0]),
                        $sformatf("popped next at position %0d word %0d", position, word));
    end
    if (dut.u_link_tx.result_bad && !pp_result_bad_last) begin
      pp_result_verdict_time = $realtime;
      pp_result_verdicts++;
    end
    pp_result_bad_last = dut.u_link_tx.result_bad;
  end

  // Result link at the pins. Frames as they leave the pins, with the words of the loss reports. A
  // report counts at the pins when its frame ends with a good CRC.
  typedef struct {
    realtime     start;
    realtime     finish;
    int          position;
    int          frame_type;
    int          crc_state;       // 0 good, 1 inverted, 2 other
  } pp_frame_t;

  pp_frame_t   pp_frames[$];
  logic [31:0] pp_frame_payload[$][28];
  int          pp_pins_bytes;
  int          pp_pins_index = -1;
  logic [31:0] pp_pins_word;
  logic [31:0] pp_pins_header;
  logic [31:0] pp_pins_crc;
  logic [31:0] pp_pins_payload[28];
  realtime     pp_pins_times[30];
  realtime     pp_pins_last_edge;
  int          pp_training_run;
  int          pp_training_runs[$];
  int          pp_pins_count[3] = '{-1, -1, -1};
  realtime     pp_report_pins[3];
  longint      pp_reports_at_pins[3];

  always @(tx_ck) begin
    if (pp_test && !dut.tx_ddr_rst) begin
      if ($realtime - pp_pins_last_edge > 100.0) pp_pins_index = -1;
      pp_pins_last_edge = $realtime;
      #1.0;
      pp_pins_word[8*pp_pins_bytes +: 8] = tx_d;
      pp_pins_bytes++;
      if (pp_pins_bytes == 4) begin
        pp_pins_bytes = 0;
        pp_pins_take(pp_pins_word);
      end
    end
  end

  task automatic pp_pins_take(input logic [31:0] word);
    if (pp_pins_index < 0) begin
      if (!is_training_header(word)) return;
      pp_pins_index = 0;
    end
    pp_pins_times[pp_pins_index] = $realtime;
    if (pp_pins_index == 0) begin
      if (word[7:0] != FRAME_SYNC) begin
        pp_pins_index = -1;
        return;
      end
      pp_pins_header = word;
      pp_pins_crc = crc_word(CRC_INIT, word);
    end else if (pp_pins_index < FRAME_WORDS - 1) begin
      pp_pins_payload[pp_pins_index - 1] = word;
      pp_pins_crc = crc_word(pp_pins_crc, word);
    end else begin
      pp_pins_frame_done(word == pp_pins_crc ? 0 : word == ~pp_pins_crc ? 1 : 2);
    end
    pp_pins_index = (pp_pins_index + 1) % FRAME_WORDS;
  endtask

  task automatic pp_pins_frame_done(input int crc_state);
    pp_frame_t frame;
    frame.start = pp_pins_times[0];
    frame.finish = $realtime;
    frame.frame_type = int'(pp_pins_header[9:8]);
    frame.position = frame.frame_type == FRAME_TRAINING ? -1 : int'(pp_pins_header[21:19]);
    frame.crc_state = crc_state;

    // training runs and their length
    if (frame.frame_type == FRAME_TRAINING && crc_state == 0) pp_training_run++;
    else if (pp_training_run > 0) begin
      pp_training_runs.push_back(pp_training_run);
      pp_training_run = 0;
    end

    // new loss reports, timed by their first lost number
    if (frame.frame_type == FRAME_DATA && crc_state == 0)
      for (int i = 0; i < 27; i++)
        if (pp_pins_payload[i][31:26] == 6'b11_0001) begin
          int link;
          link = pp_pins_payload[i][25:24];
          if (link < 3 && int'(pp_pins_payload[i][23:16]) != pp_pins_count[link]) begin
            pp_pins_count[link] = pp_pins_payload[i][23:16];
            pp_report_pins[link] = pp_pins_times[i + 2];
            pp_reports_at_pins[link]++;
          end
          i++;
        end
    pp_frames.push_back(frame);
    pp_frame_payload.push_back(pp_pins_payload);
    if (pp_frames.size() > 256) begin
      void'(pp_frames.pop_front());
      void'(pp_frame_payload.pop_front());
    end
  endtask

  // Where a flipped result word left the pins: the first frame after the
  // flip that carries it. Every frame from there up to the training must
  // fail its CRC, and the training must be short. Frames are found again by
  // their start time, because the queue drops its oldest frame as new ones
  // come.
  task automatic pp_result_landing(input realtime flip_time, input logic [31:0] wire_word, output int position,
                                   output int word, output int crc_state, output int later, output int later_good,
                                   output int training);
    realtime give_up, landing_start;
    int index;
    position = -1;
    word = -1;
    crc_state = -1;
    later = 0;
    later_good = 0;
    training = -1;
    give_up = $realtime + 30000.0;
    index = -1;
    while (index < 0 && $realtime < give_up) begin
      #200;
      foreach (pp_frames[f])
        if (pp_frames[f].finish > flip_time && pp_frames[f].frame_type == FRAME_DATA)
          for (int i = 0; i < 28; i++)
            if (index < 0 && pp_frame_payload[f][i] == wire_word) begin
              index = f;
              word = i + 1;
            end
    end
    if (index < 0) return;
    position = pp_frames[index].position;
    crc_state = pp_frames[index].crc_state;
    landing_start = pp_frames[index].start;

    // Judge the frames of the block after the landing. +parity_place_off=block
    // runs the scan one frame too far, into the first training frame.
    while ($realtime < give_up && pp_frames[pp_frames.size() - 1].frame_type != FRAME_TRAINING) #200;
    for (int f = 0; f < pp_frames.size(); f++) begin
      if (pp_frames[f].start <= landing_start) continue;
      if (pp_frames[f].frame_type == FRAME_TRAINING && pp_off != "block") break;
      later++;
      if (pp_frames[f].crc_state == 0) later_good++;
      if (pp_frames[f].frame_type == FRAME_TRAINING) break;
    end

    // wait for the first frame after the training
    while ($realtime < give_up && pp_frames[pp_frames.size() - 1].frame_type == FRAME_TRAINING) #200;
    if (pp_training_runs.size() > 0) training = pp_training_runs[pp_training_runs.size() - 1];
  endtask

  // registers and reports

  logic [31:0] pp_counts[7];
  logic [31:0] pp_counts_before[7];
  logic [31:0] pp_status;
  logic [31:0] pp_last;
  logic [31:0] pp_irq;

  task automatic pp_read_registers();
    for (int i = 0; i < 7; i++) qspi_read(PP_PARITY_COUNT + 24'(i), pp_counts[i]);
    qspi_read(PP_PARITY_STATUS, pp_status);
    qspi_read(PP_PARITY_LAST, pp_last);
    qspi_read(PP_IRQ_STATUS, pp_irq);
  endtask

  // Before a placement only its counter and the interrupt are read, and
  // every counter is compared with the placements at the end of the run,
  // because a QSPI read takes 2 us.
  int          pp_counter;
  logic [31:0] pp_counts_start[7];
  int          pp_errors_placed[7];

  task automatic pp_registers_before(input int counter);
    pp_counter = counter;
    qspi_read(PP_PARITY_COUNT + 24'(counter), pp_counts_before[counter]);
    qspi_read(PP_IRQ_STATUS, pp_irq);
    if (pp_irq[6]) qspi_write(PP_IRQ_STATUS, 32'h40);
  endtask

  // one more error of the counter, the code and address of the last error,
  // and the interrupt
  task automatic pp_check_registers(input int counter, input int code, input int address, input string what);
    pp_errors_placed[counter]++;
    qspi_read(PP_PARITY_COUNT + 24'(counter), pp_counts[counter]);
    qspi_read(PP_PARITY_LAST, pp_last);
    qspi_read(PP_IRQ_STATUS, pp_irq);
    pp_check(pp_counts[counter] == pp_counts_before[counter] + 1,
             $sformatf("%s: PARITY_COUNT word %0d went from %0d to %0d", what, counter, pp_counts_before[counter],
                       pp_counts[counter]));
    pp_check(pp_last[31] && int'(pp_last[20:16]) == code && int'(pp_last[15:0]) == address,
             $sformatf("%s: PARITY_LAST %08h, expected code %0d address %0d", what, pp_last, code, address));
    pp_check(pp_irq[6], $sformatf("%s: IRQ_STATUS %08h has the parity bit", what, pp_irq));
    if (pp_irq[6]) qspi_write(PP_IRQ_STATUS, 32'h40);
  endtask

  // Compare every counter with the errors placed in the run.
  // +parity_place_off=counts expects one error more in the placement's RAM.
  task automatic pp_check_all_counts();
    bit same;
    int wanted[7];
    pp_read_registers();
    same = 1;
    for (int i = 0; i < 7; i++) begin
      wanted[i] = pp_errors_placed[i] + (pp_off == "counts" && i == pp_counter ? 1 : 0);
      if (pp_counts[i] != pp_counts_start[i] + 32'(wanted[i])) same = 0;
    end
    pp_check(same, $sformatf("PARITY_COUNT words rose by %0d %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                             pp_counts[0] - pp_counts_start[0], pp_counts[1] - pp_counts_start[1],
                             pp_counts[2] - pp_counts_start[2], pp_counts[3] - pp_counts_start[3],
                             pp_counts[4] - pp_counts_start[4], pp_counts[5] - pp_counts_start[5],
                             pp_counts[6] - pp_counts_start[6], wanted[0], wanted[1], wanted[2], wanted[3],
                             wanted[4], wanted[5], wanted[6]));
  endtask

  // the next report that the bridge accepts for a link, with its time
  task automatic pp_next_report(input int link, input longint base, output bit found, output realtime taken);
    realtime give_up;
    give_up = $realtime + PP_REPORT_LIMIT_NS;
    while (new_reports[link] <= base && $realtime < give_up) #10;
    found = new_reports[link] > base;
    taken = $realtime;
  endtask

  task automatic pp_expect_report(input int link, input longint base, input logic [31:0] first,
                                  input logic [1:0] bank, input string what);
    bit found;
    realtime taken;
    pp_next_report(link, base, found, taken);
    if (!found) begin
      fail($sformatf("parity place: %s: no loss report of link %0d within %s", what, link, pp_us(PP_REPORT_LIMIT_NS)));
      return;
    end
    pp_check(loss_first[link] == first + 32'(pp_skew) && {loss_bank_valid[link], loss_bank[link]} == bank,
             $sformatf("%s: link %0d reports row %0d, bank %s; expected row %0d, bank %s", what, link,
                       loss_first[link], !loss_bank_valid[link] ? "none" : loss_bank[link] ? "1" : "0",
                       first + 32'(pp_skew), !bank[1] ? "none" : bank[0] ? "1" : "0"));
  endtask

  // every link must report after a core or transmit reset
  task automatic pp_expect_all_reports(input longint base[3], input string what);
    bit found;
    realtime taken;
    for (int l = 0; l < 3; l++) begin
      pp_next_report(l, base[l], found, taken);
      pp_check(found, $sformatf("%s: link %0d reported lost", what, l));
    end
  endtask

  // Wait for a quiet result link: every link up, no loss bit, and new
  // results on every link that still has rows to return
  task automatic pp_settle(output bit ready);
    int base[3];
    realtime give_up;
    bit enough;
    give_up = $realtime + PP_SETTLE_LIMIT_NS;
    for (int l = 0; l < 3; l++) base[l] = expect_next[l];
    ready = 0;
    while ($realtime < give_up) begin
      #500;
      enough = result_up == 3'b111 && result_loss == 3'b000 && dut.u_link_tx.training_left == 0 && !dut.core_rst;
      for (int l = 0; l < 3; l++)
        if (expect_next[l] < base[l] + PP_SETTLE_RESULTS && expect_next[l] < expect_seq[l].size()) enough = 0;
      if (enough) begin
        ready = 1;
        break;
      end
      if (!(result_up == 3'b111 && result_loss == 3'b000))
        for (int l = 0; l < 3; l++) base[l] = expect_next[l];
    end
    if (!ready) fail($sformatf("parity place: the result link did not settle in %s", pp_us(PP_SETTLE_LIMIT_NS)));
  endtask

  function automatic longint pp_bridge_sent(input int link);
    return longint'(highest_sent[link]);
  endfunction

  // next candidate record whose rows the bridge has not sent yet
  function automatic int pp_row_ahead(input int link, input int margin);
    longint sent;
    sent = pp_bridge_sent(link);
    for (int s = 0; s < pp_row_record[link].size(); s++)
      if (longint'(s) > sent + margin) return pp_row_record[link][s];
    return -1;
  endfunction

  task automatic pp_wait_hit(input int link, input realtime limit, output bit hit);
    realtime give_up;
    give_up = $realtime + limit;
    while (!pp_hit[link] && $realtime < give_up) #100;
    hit = pp_hit[link];
    pp_arm[link] = 0;
  endtask

  task automatic pp_placement_result(input bit placed, input string what);
    pp_fired++;
    if (placed) pp_placed++;
    pp_note($sformatf("%s %s", placed ? "placed" : "missed", what));
  endtask

  // dispatcher head slots

  function automatic bit pp_second_slot(input int link, output logic [63:0] data);
    case (link)
      0: begin
        data = dut.u_dispatch.g_ahead[0].read_slot ? dut.u_dispatch.g_ahead[0].data0 : dut.u_dispatch.g_ahead[0].data1;
        return dut.u_dispatch.g_ahead[0].held == 2'd2;
      end
      1: begin
        data = dut.u_dispatch.g_ahead[1].read_slot ? dut.u_dispatch.g_ahead[1].data0 : dut.u_dispatch.g_ahead[1].data1;
        return dut.u_dispatch.g_ahead[1].held == 2'd2;
      end
      default: begin
        data = dut.u_dispatch.g_ahead[2].read_slot ? dut.u_dispatch.g_ahead[2].data0 : dut.u_dispatch.g_ahead[2].data1;
        return dut.u_dispatch.g_ahead[2].held == 2'd2;
      end
    endcase
  endfunction

  function automatic bit pp_waits_for_lane(input int link);
    case (link)
      0: return dut.u_dispatch.g_head[0].may_start && !dut.u_dispatch.is_control[0] && !dut.u_dispatch.lane_open;
      1: return dut.u_dispatch.g_head[1].may_start && !dut.u_dispatch.is_control[1] && !dut.u_dispatch.lane_open;
      default: return dut.u_dispatch.g_head[2].may_start && !dut.u_dispatch.is_control[2] && !dut.u_dispatch.lane_open;
    endcase
  endfunction

  // the ingest verdict of a link, and what the slots held then
  bit          pp_verdict_watch[3];
  bit          pp_verdict_seen[3];
  realtime     pp_verdict_time[3];
  int          pp_verdict_address[3];
  bit          pp_verdict_second[3];
  logic [63:0] pp_verdict_second_unit[3];
  bit          pp_verdict_next_valid[3];
  logic [63:0] pp_verdict_next_unit[3];
  logic [63:0] pp_verdict_head_unit[3];
  logic [63:0] pp_head_unit[3];
  int          pp_lane_waits[3];
  bit          pp_head_seen[3];
  realtime     pp_head_time[3];
  bit          pp_head_short[3];

  always @(negedge dut.core_clk) begin
    logic [63:0] second;
    bit held;
    for (int l = 0; l < 3; l++) begin
      if (!pp_verdict_watch[l]) continue;
      held = pp_second_slot(l, second);
      if (dut.u_dispatch.unit_valid[l] && dut.u_dispatch.unit_data[l] == pp_head_unit[l] && held &&
          second == (pp_hit_unit[l] ^ (64'h1 << (pp_arm_bit[l] < 36 ? pp_arm_bit[l] : pp_arm_bit[l] - 4))) &&
          pp_waits_for_lane(l))
        pp_lane_waits[l]++;
      if (!pp_head_seen[l] && pp_hit[l] && dut.u_dispatch.unit_valid[l] &&
          dut.u_dispatch.unit_data[l] == (pp_hit_unit[l] ^ (64'h1 << (pp_arm_bit[l] < 36 ? pp_arm_bit[l] : pp_arm_bit[l] - 4)))) begin
        pp_head_seen[l] = 1;
        pp_head_time[l] = $realtime;
        pp_head_short[l] = !dut.u_dispatch.unit_complete[l];
      end
      if (dut.u_dispatch.ingest_error[l] && !pp_verdict_seen[l]) begin
        pp_verdict_seen[l] = 1;
        pp_verdict_time[l] = $realtime;
        pp_verdict_address[l] = int'(dut.u_dispatch.ingest_error_addr[l]);
      end
      if (dut.u_dispatch.report[l] && !pp_verdict_seen[l]) begin
        pp_verdict_second[l] = held;
        pp_verdict_second_unit[l] = second;
        pp_verdict_next_valid[l] = dut.u_dispatch.head_valid[l];
        pp_verdict_head_unit[l] = dut.u_dispatch.unit_data[l];
        pp_verdict_next_unit[l] = dut.u_dispatch.head_data[l];
      end
    end
  end

  function automatic int pp_ingest_address(input int address, input int bit_index);
    return address | (bit_index < 36 ? 32'h200 : 32'h400);
  endfunction

  // Finding 1: the last unit of a batch's last row, a batch-start behind it

  task automatic pp_run_ingest_last(input int link);
    int record, row, wanted;
    bit ready, hit, behind;
    longint base;
    logic [63:0] batch_unit;
    logic [1:0] bank;
    wanted = 2;
    pp_wanted = wanted;
    for (int attempt = 0; attempt < pp_tries && pp_placed < wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_registers_before(1 + link);

      // the last row of a batch with a batch-start for the other bank next
      record = pp_row_ahead(link, 40);
      while (record >= 0 && record + 1 < pp_rec_kind[link].size() &&
             !(pp_rec_kind[link][record] == PP_REC_ROW && pp_is_batch(link, record + 1) &&
               pp_unit(link, record + 1, 0)[48] != pp_rec_bank[link][record][0] && pp_rec_units[link][record] > 1))
        record++;
      if (record < 0 || record + 1 >= pp_rec_kind[link].size()) begin
        fail("parity place: no batch end left in the stream of link 0");
        return;
      end
      batch_unit = pp_unit(link, record + 1, 0);
      record -= pp_shift;
      row = int'(pp_rec_seq[link][record]);
      bank = pp_rec_bank[link][record];
      pp_note($sformatf("finding 1: the last unit of row %0d of link %0d (bank %0d), then a batch-start for bank %0d",
                        row, link, bank[0], batch_unit[48]));
      base = new_reports[link];
      pp_verdict_watch[link] = 1;
      pp_verdict_seen[link] = 0;
      pp_arm_unit(link, record, pp_rec_units[link][record] - 1, attempt % 2 == 0 ? 5 : 36 + 13);
      pp_wait_hit(link, 200000.0, hit);
      if (!hit) begin
        pp_verdict_watch[link] = 0;
        pp_placement_result(0, $sformatf("row %0d: its last unit was never written", row));
        continue;
      end

      // the verdict, with the batch-start in the slot behind the bad unit. A
      // full ingest buffer can hold the bad unit for tens of microseconds.
      begin
        realtime give_up;
        give_up = $realtime + 200000.0;
        while (!pp_verdict_seen[link] && $realtime < give_up) #10;
      end
      pp_verdict_watch[link] = 0;
      pp_check(pp_verdict_seen[link], $sformatf("row %0d: the ingest verdict of link %0d came", row, link));
      // the batch-start waits in the slot behind the bad unit, or at the
      // receiver's head, from where it would enter that slot in the next cycle
      behind = pp_verdict_second[link] && pp_verdict_second_unit[link] == batch_unit ||
               !pp_verdict_second[link] && pp_verdict_next_valid[link] && pp_verdict_next_unit[link] == batch_unit;
      pp_placement_result(behind, $sformatf("row %0d: the batch-start for bank %0d %s when the bad unit reached the head",
                                            row, batch_unit[48], !behind ? "had not arrived" :
                                            pp_verdict_second[link] ? "waited in the slot behind" :
                                            "waited at the receiver's head"));
      pp_expect_report(link, base, 32'(row), bank, $sformatf("finding 1, row %0d", row));
      pp_check_registers(1 + link, PP_CODE_INGEST + link,
                         pp_ingest_address(pp_hit_address[link], pp_arm_bit[link]), $sformatf("finding 1, row %0d", row));
    end
  endtask

  // ---------------------------------------------------------------------
  // Finding 2: a header behind a row that waits for a lane, and a length
  // field at the end of a batch
  // ---------------------------------------------------------------------

  task automatic pp_run_ingest_wait(input int link);
    int record, short_row, row, wanted;
    bit ready, hit, granted;
    longint base;
    logic [31:0] expected;
    logic [63:0] bad_unit;
    wanted = 2;
    pp_wanted = wanted;
    for (int attempt = 0; attempt < pp_tries && pp_placed < wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_registers_before(1 + link);

      // a one-unit row deep in a run of them, which keeps the lanes busy,
      // followed by another row
      record = pp_row_ahead(link, 40);
      while (record >= 20 && record + 1 < pp_rec_kind[link].size() &&
             !(pp_rec_kind[link][record] == PP_REC_ROW && pp_rec_units[link][record] == 1 &&
               pp_rec_kind[link][record + 1] == PP_REC_ROW && pp_rec_bank[link][record] == 2'b10 &&
               pp_rec_kind[link][record - 20] == PP_REC_ROW && pp_rec_units[link][record - 20] == 1))
        record++;
      if (record < 0 || record + 1 >= pp_rec_kind[link].size()) begin
        fail($sformatf("parity place: no one-unit row left in the stream of link %0d", link));
        return;
      end
      short_row = int'(pp_rec_seq[link][record]);
      row = short_row + 1;
      pp_note($sformatf("finding 2: the header of row %0d of link %0d, behind the one-unit row %0d", row, link,
                        short_row));
      base = new_reports[link];
      pp_head_unit[link] = pp_unit(link, record, 0);
      pp_lane_waits[link] = 0;
      pp_verdict_seen[link] = 0;
      pp_verdict_watch[link] = 1;
      pp_arm_unit(link, record + 1, 0, attempt % 2 == 0 ? 36 + 2 : 20);
      pp_wait_hit(link, 200000.0, hit);
      if (!hit) begin
        pp_verdict_watch[link] = 0;
        pp_placement_result(0, $sformatf("row %0d: its header was never written", row));
        continue;
      end
      begin
        realtime give_up;
        give_up = $realtime + 200000.0;
        while (!pp_verdict_seen[link] && $realtime < give_up) #10;
      end
      pp_verdict_watch[link] = 0;
      pp_check(pp_verdict_seen[link], $sformatf("row %0d: the ingest verdict of link %0d came", row, link));

      // The first lost row is the first whose copy has not started: the
      // waiting row if it still held the head when the verdict came
      bad_unit = pp_hit_unit[link] ^ (64'h1 << (pp_arm_bit[link] < 36 ? pp_arm_bit[link] : pp_arm_bit[link] - 4));
      granted = !(pp_verdict_head_unit[link] == pp_head_unit[link] && pp_verdict_second[link] &&
                  pp_verdict_second_unit[link] == bad_unit);
      expected = granted ? 32'(row) : 32'(short_row);
      pp_placement_result(pp_lane_waits[link] > 0,
                          $sformatf("row %0d: row %0d waited %0d cycles for a lane with the bad header behind it, %s",
                                    row, short_row, pp_lane_waits[link],
                                    granted ? "then went to a lane" : "and still waited at the verdict"));
      pp_expect_report(link, base, expected, pp_rec_bank[link][record], $sformatf("finding 2, row %0d", row));
      pp_check_registers(1 + link, PP_CODE_INGEST + link,
                         pp_ingest_address(pp_hit_address[link], pp_arm_bit[link]), $sformatf("finding 2, row %0d", row));
    end
  endtask

  task automatic pp_run_ingest_length(input int link);
    int record, row, bit_index, length, wanted;
    bit ready, hit;
    longint base;
    logic [63:0] header;
    wanted = 2;
    pp_wanted = wanted;
    for (int attempt = 0; attempt < pp_tries && pp_placed < wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_registers_before(1 + link);

      // the last row of a batch that a pause follows, and a length bit that
      // makes it longer than the units that follow
      record = pp_row_ahead(link, 20);
      bit_index = -1;
      while (record >= 0 && record + 1 < pp_rec_kind[link].size()) begin
        if (pp_rec_kind[link][record] == PP_REC_ROW && pp_rec_kind[link][record + 1] == PP_REC_PAUSE) begin
          header = pp_unit(link, record, 0);
          length = int'(header[15:0]);
          for (int b = 7; b >= 4 && bit_index < 0; b--)
            if (!header[b] && length + (1 << b) <= 256) bit_index = b;
          if (bit_index >= 0) break;
        end
        record++;
      end
      if (bit_index < 0) begin
        fail($sformatf("parity place: no batch end before a pause left in the stream of link %0d", link));
        return;
      end
      record -= pp_shift;
      row = int'(pp_rec_seq[link][record]);
      pp_note($sformatf("finding 2: length bit %0d of row %0d of link %0d, the last row before a pause (%0d bytes, %0d with the flip)",
                        bit_index, row, link, length, length + (1 << bit_index)));
      base = new_reports[link];
      pp_verdict_seen[link] = 0;
      pp_head_seen[link] = 0;
      pp_verdict_watch[link] = 1;
      pp_arm_unit(link, record, 0, bit_index);
      pp_wait_hit(link, 200000.0, hit);
      if (!hit) begin
        pp_verdict_watch[link] = 0;
        pp_placement_result(0, $sformatf("row %0d: its header was never written", row));
        continue;
      end

      // The loss is taken as the bad header reaches the head slot, where
      // its row does not look complete. A full ingest buffer can hold it for
      // tens of microseconds before that.
      begin
        realtime give_up;
        give_up = $realtime + 200000.0;
        while (!pp_verdict_seen[link] && $realtime < give_up) #10;
      end
      pp_verdict_watch[link] = 0;
      pp_placement_result(pp_head_seen[link] && pp_head_short[link],
                          $sformatf("row %0d: %0d bytes claimed, %s", row, length + (1 << bit_index),
                                    !pp_head_seen[link] ? "never at the head" : pp_head_short[link]
                                    ? "not complete at the head" : "complete at the head"));
      pp_check(pp_verdict_seen[link] && pp_head_seen[link] && pp_verdict_time[link] - pp_head_time[link] <= 50.0,
               $sformatf("row %0d: loss taken %s after its header reached the head, %s after its write (limit 0.050 us)",
                         row, pp_verdict_seen[link] && pp_head_seen[link] ? pp_us(pp_verdict_time[link] - pp_head_time[link])
                         : "never", pp_verdict_seen[link] ? pp_us(pp_verdict_time[link] - pp_hit_time[link]) : "never"));
      pp_expect_report(link, base, 32'(row), pp_rec_bank[link][record], $sformatf("finding 2, row %0d", row));
      pp_check_registers(1 + link, PP_CODE_INGEST + link,
                         pp_ingest_address(pp_hit_address[link], pp_arm_bit[link]), $sformatf("finding 2, row %0d", row));
    end
  endtask

  // dispatch-order FIFO

  // The bad entry in the merge's prefetch, and whether anything fired at or
  // behind it before the core reset
  bit          pp_fifo_watch;
  int          pp_fifo_slot = -1;
  bit          pp_fifo_at_head;
  bit          pp_fifo_landing;
  bit          pp_fifo_first_cycle;
  bit          pp_fifo_run;
  bit          pp_fifo_would_fire;
  bit          pp_fifo_fired_after;
  bit          pp_fifo_verdict;
  int          pp_fifo_verdict_address;
  realtime     pp_fifo_verdict_time;
  bit          pp_fire_last;
  bit          pp_link_down_at_verdict[3];

  always @(negedge dut.core_clk) begin
    if (pp_fifo_watch) begin
      if (dut.core_rst) pp_fifo_watch = 0;
      else begin
        if (pp_fifo_slot >= 0 && !pp_fifo_at_head && dut.u_merge.ahead_count != 0 &&
            int'(dut.u_merge.ahead_head) == pp_fifo_slot) begin
          pp_fifo_at_head = 1;
          pp_fifo_first_cycle = pp_fifo_landing;
          pp_fifo_run = pp_fire_last;
          pp_fifo_would_fire = dut.u_merge.res_valid[dut.u_merge.merge_lane] && dut.u_merge.out_used != 2'd3;
        end
        if (pp_fifo_at_head && dut.u_merge.fire) pp_fifo_fired_after = 1;
        pp_fifo_landing = 0;
        if (pp_fifo_hit && dut.u_merge.check_valid && int'(dut.u_merge.check_addr) == pp_fifo_hit_address &&
            pp_fifo_slot < 0) begin
          pp_fifo_slot = int'(dut.u_merge.ahead_tail);
          pp_fifo_landing = 1;
        end
        if (dut.u_merge.order_error && !pp_fifo_verdict) begin
          pp_fifo_verdict = 1;
          pp_fifo_verdict_address = int'(dut.u_merge.order_error_addr);
          pp_fifo_verdict_time = $realtime;
          for (int l = 0; l < 3; l++) pp_link_down_at_verdict[l] = !dut.u_dispatch.link_ok[l];
        end
      end
    end
    pp_fire_last = dut.u_merge.fire;
  end

  task automatic pp_fifo_start(input int mode, input int bit_index);
    pp_fifo_slot = -1;
    pp_fifo_at_head = 0;
    pp_fifo_landing = 0;
    pp_fifo_first_cycle = 0;
    pp_fifo_run = 0;
    pp_fifo_would_fire = 0;
    pp_fifo_fired_after = 0;
    pp_fifo_verdict = 0;
    pp_fifo_hit = 0;
    pp_fifo_bit = bit_index;
    pp_fifo_arm = mode;
  endtask

  // the response of a FIFO error: no entry at or behind it fires, the core
  // reset runs, every link reports, and the registers
  task automatic pp_fifo_response(input longint base[3], input string what);
    realtime give_up;
    give_up = $realtime + 20000.0;
    while (!pp_fifo_verdict && $realtime < give_up) #10;
    pp_check(pp_fifo_verdict && pp_fifo_verdict_address == pp_fifo_hit_address,
             $sformatf("%s: FIFO verdict on entry %0d (%s)", what, pp_fifo_hit_address,
                       pp_fifo_verdict ? $sformatf("entry %0d", pp_fifo_verdict_address) : "none"));
    give_up = $realtime + 2000.0;
    while (pp_fifo_watch && $realtime < give_up) #10;
    pp_check(!pp_fifo_watch, $sformatf("%s: the core reset followed the verdict", what));
    pp_fifo_watch = 0;
    pp_check(!pp_fifo_fired_after, $sformatf("%s: no entry at or behind the bad one fired", what));
    pp_expect_all_reports(base, what);
    pp_check_registers(PP_COUNT_FIFO, PP_CODE_FIFO, pp_fifo_hit_address, what);
  endtask

  task automatic pp_run_fifo(input bit wrap);
    bit ready;
    longint base[3];
    realtime give_up;
    string what;
    pp_wanted = 2;
    for (int attempt = 0; attempt < pp_tries && pp_placed < pp_wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_registers_before(PP_COUNT_FIFO);
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      pp_fifo_start(wrap ? 2 : 3, 20);
      pp_fifo_watch = 1;
      give_up = $realtime + 100000.0;
      while (!pp_fifo_hit && $realtime < give_up) #100;
      if (!pp_fifo_hit) begin
        pp_fifo_arm = 0;
        pp_fifo_watch = 0;
        pp_placement_result(0, "no FIFO entry was written");
        continue;
      end
      what = $sformatf("FIFO entry %0d", pp_fifo_hit_address);
      pp_fifo_response(base, what);
      if (wrap)
        pp_placement_result(pp_fifo_hit_address == 0 && pp_fifo_wraps > 0,
                            $sformatf("%s, the first entry after wrap %0d of the write pointer", what, pp_fifo_wraps));
      else
        pp_placement_result(pp_fifo_at_head && pp_fifo_first_cycle && pp_fifo_run && pp_fifo_would_fire,
                            $sformatf("%s: %s, %s, its lane's result %s", what,
                                      !pp_fifo_at_head ? "never reached the head"
                                      : pp_fifo_first_cycle ? "reached the head in its first cycle in the prefetch"
                                      : "reached the head after its first cycle in the prefetch",
                                      pp_fifo_run ? "behind a merge in the cycle before" : "with no merge in the cycle before",
                                      pp_fifo_would_fire ? "ready" : "not ready"));
    end
  endtask

  // result buffer

  task automatic pp_result_response(input longint base[3], input string what, input bit expect_short,
                                    output int position, output int word);
    int crc_state, later, later_good, training, training_wanted;
    realtime give_up;
    give_up = $realtime + 20000.0;
    while (pp_result_verdict_time < pp_pop_time && $realtime < give_up) #10;
    pp_check(pp_result_verdict_time >= pp_pop_time, $sformatf("%s: result buffer verdict", what));
    pp_result_landing(pp_pop_time, pp_pop_wire, position, word, crc_state, later, later_good, training);
    pp_note($sformatf("%s: the bad word left the pins at position %0d, payload word %0d, its frame %s", what, position,
                      word, crc_state == 0 ? "with a good CRC" : crc_state == 1 ? "with an inverted CRC" : "cut"));
    pp_check(position >= 0 && crc_state != 0, $sformatf("%s: its frame failed its CRC", what));
    pp_check(position >= 0 && later_good == 0,
             $sformatf("%s: %0d of the %0d later frames of its block passed their CRC, none expected", what,
                       later_good, later));
    training_wanted = pp_off == "training" ? 5 : 4;
    if (expect_short)
      pp_check(training == training_wanted,
               $sformatf("%s: %0d training frames followed, %0d expected", what, training, training_wanted));
    pp_expect_all_reports(base, what);
    pp_check_registers(PP_COUNT_RESULT, PP_CODE_RESULT, pp_pop_address, what);
  endtask

  task automatic pp_run_result_positions();
    int targets[3][2] = '{'{0, 10}, '{5, 10}, '{-1, 28}};
    int position, word;
    bit ready;
    longint base[3];
    realtime give_up;
    string what;
    pp_wanted = 3;
    for (int t = 0; t < 3; t++) begin
      bit placed;
      placed = 0;
      for (int attempt = 0; attempt < pp_tries && !placed; attempt++) begin
        pp_settle(ready);
        if (!ready) return;
        pp_registers_before(PP_COUNT_RESULT);
        for (int l = 0; l < 3; l++) base[l] = new_reports[l];
        pp_pop_hit = 0;
        pp_result_bit = 20;
        pp_pop_position = targets[t][0];
        pp_pop_word = targets[t][1] + pp_shift;
        pp_pop_only_in_core_reset = 0;
        pp_pop_arm = 1;
        give_up = $realtime + 100000.0;
        while (!pp_pop_hit && $realtime < give_up) #100;
        pp_pop_arm = 0;
        what = targets[t][0] >= 0 ? $sformatf("a result popped at position %0d", targets[t][0])
                                  : "a result popped at the last payload word";
        if (!pp_pop_hit) begin
          pp_placement_result(0, {what, ": no pop there"});
          continue;
        end
        pp_result_response(base, what, 1, position, word);
        placed = position >= 0 && (targets[t][0] < 0 || position == targets[t][0]) && word == targets[t][1];
        pp_placement_result(placed, $sformatf("%s, landed at position %0d word %0d", what, position, word));
      end
    end
  endtask

  // Finding 6: a link loss and a result buffer error 1 us apart

  // Derived from the specification's parity restart table: the report
  // leaves 1.34 us after the restart starts, so at 1.0 us + 1.34 us after the
  // stop, and a restart just before the report would have left gives 3.87 us.
  localparam realtime PP_RESTART_NS = 1340.0;
  localparam realtime PP_RESTART_WORST_NS = 3870.0;

  task automatic pp_run_loss_restart(input int link);
    realtime stop_time, spacing, pins, bridge, give_up, lead;
    longint base[3], pins_base;
    bit found;
    pp_wanted = 2;
    for (int k = 0; k < 5; k++) begin
      pp_registers_before(PP_COUNT_RESULT);
      if (clock_stops[link] > k) begin
        pp_placement_result(0, $sformatf("clock stop %0d came before the placement was ready", k));
        continue;
      end
      wait (clock_stops[link] > k);
      stop_time = fault_time[link];
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      pins_base = pp_reports_at_pins[link];
      pp_note($sformatf("finding 6: link %0d stopped its clock", link));

      // a result popped 0.9 to 1.2 us after the stop, the first one after
      // 0.9 us, because the framer pops only while results wait
      pp_pop_hit = 0;
      pp_result_bit = 20;
      pp_pop_position = -1;
      pp_pop_word = -1;
      pp_pop_only_in_core_reset = 0;
      lead = stop_time + 1000.0 * pp_shift + 900.0 - $realtime;
      if (lead > 0.0) #(lead);
      pp_pop_arm = 1;
      give_up = $realtime + 3000.0;
      while (!pp_pop_hit && $realtime < give_up) #1;
      pp_pop_arm = 0;
      if (!pp_pop_hit) begin
        pp_placement_result(0, "finding 6: no result popped after the stop");
        continue;
      end
      give_up = $realtime + 2000.0;
      while (pp_result_verdict_time < pp_pop_time && $realtime < give_up) #1;
      spacing = pp_result_verdict_time - stop_time;

      // the link's report at the pins and at the bridge
      pp_next_report(link, base[link], found, bridge);
      pins = pp_reports_at_pins[link] > pins_base ? pp_report_pins[link] : 0.0;
      pp_placement_result(spacing >= 900.0 && spacing <= 1200.0,
                          $sformatf("finding 6: result buffer verdict %s after the clock stop", pp_us(spacing)));
      if (!found) begin
        fail($sformatf("parity place: finding 6: no report of link %0d", link));
        continue;
      end
      pp_note($sformatf("finding 6: link %0d report at the pins %s and at the bridge %s after the stop, derived %s (%s + %s), worst case %s",
                        link, pins > 0.0 ? pp_us(pins - stop_time) : "not seen", pp_us(bridge - stop_time),
                        pp_us(spacing + PP_RESTART_NS), pp_us(spacing), pp_us(PP_RESTART_NS),
                        pp_us(PP_RESTART_WORST_NS)));
      pp_notes.push_back($sformatf("stop %0d: error %s after the stop, report at the pins %s, at the bridge %s, derived %s",
                                   k, pp_us(spacing), pins > 0.0 ? pp_us(pins - stop_time) : "-",
                                   pp_us(bridge - stop_time), pp_us(spacing + PP_RESTART_NS)));
      pp_check(bridge - stop_time <= report_bound_ns,
               $sformatf("finding 6: report of link %0d at the bridge %s after the stop, limit %s", link,
                         pp_us(bridge - stop_time), pp_us(report_bound_ns)));
      pp_expect_all_reports(base, "finding 6");
      pp_check_registers(PP_COUNT_RESULT, PP_CODE_RESULT, pp_pop_address, "finding 6");
    end
  endtask

  // errors during resets and retraining

  task automatic pp_domain_reset(input int domain);
    logic [31:0] status;
    qspi_write(24'h000001, 32'h1 << domain);
    qspi_busy = 1;
    #1000;
    qspi_busy = 0;
    do begin
      #1000;
      qspi_read(24'h000002, status);
    end while (status[3:2] != 2'b00);
  endtask

  // a result popped while the core is in reset, before the flush
  task automatic pp_run_during_core();
    bit ready;
    longint base[3];
    int position, word;
    pp_wanted = 2;
    for (int attempt = 0; attempt < pp_tries && pp_placed < pp_wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_registers_before(PP_COUNT_RESULT);
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      pp_pop_hit = 0;
      pp_result_bit = 20;
      pp_pop_position = -1;
      pp_pop_word = -1;
      pp_pop_only_in_core_reset = 1;
      pp_pop_arm = 1;
      pp_domain_reset(0);
      pp_pop_arm = 0;
      if (!pp_pop_hit) begin
        pp_placement_result(0, "RESET[0]: no result was popped during the core reset");
        #20000;
        continue;
      end
      pp_result_response(base, "a result popped during RESET[0]", 0, position, word);
      pp_placement_result(pp_pop_in_core_reset, $sformatf("a result popped during RESET[0], at position %0d word %0d",
                                                         position, word));
    end
  endtask

  // Entries that a transmit reset abandons take upsets while the domains
  // are in reset; none of them may be read afterwards. The FIFO's pointers
  // of the last cycle before the reset give its abandoned entries, because
  // the reset moves the read pointer at once.
  int          pp_fifo_read_before;
  int          pp_fifo_write_before;

  always @(negedge dut.core_clk)
    if (!dut.core_rst) begin
      pp_fifo_read_before = int'(dut.u_merge.read_ptr);
      pp_fifo_write_before = int'(dut.u_merge.write_ptr);
    end

  task automatic pp_run_during_tx();
    bit ready, same;
    int fifo_flips, result_flips, runs_before, runs_wanted;
    logic [31:0] counts[7];
    realtime give_up;
    pp_wanted = 2;
    for (int attempt = 0; attempt < pp_tries && pp_placed < pp_wanted; attempt++) begin
      pp_settle(ready);
      if (!ready) return;
      pp_read_registers();
      counts = pp_counts;
      runs_before = pp_training_runs.size();
      fifo_flips = 0;
      result_flips = 0;
      fork
        pp_domain_reset(1);
        begin
          wait (dut.core_rst);
          for (int a = pp_fifo_read_before; a != pp_fifo_write_before; a = (a + 1) % 512) begin
            pp_flip_fifo(a, 20 + (fifo_flips % 3));
            fifo_flips++;
          end
          wait (dut.u_link_tx.tx_sync_rst);
          for (int a = int'(dut.u_link_tx.read_ptr[9:0]); a != int'(dut.u_link_tx.write_ptr[9:0]); a = (a + 1) % 1024) begin
            pp_flip_result(a, 20);
            result_flips++;
          end
          pp_note($sformatf("RESET[1]: %0d FIFO entries and %0d result buffer entries flipped in the reset",
                            fifo_flips, result_flips));
        end
      join
      give_up = $realtime + 60000.0;
      while ((result_loss != 3'b000 || result_up != 3'b111) && $realtime < give_up) #1000;
      #20000;
      pp_read_registers();
      same = 1;
      for (int i = 0; i < 7; i++) if (pp_counts[i] != counts[i]) same = 0;
      pp_placement_result(fifo_flips > 0 && result_flips > 0,
                          $sformatf("RESET[1] with %0d FIFO and %0d result buffer upsets", fifo_flips, result_flips));
      pp_check(same, "RESET[1]: no parity error from the entries the reset abandoned");
      runs_wanted = pp_off == "runs" ? 2 : 1;
      pp_check(pp_training_runs.size() == runs_before + runs_wanted,
               $sformatf("RESET[1]: %0d training runs, %0d expected", pp_training_runs.size() - runs_before,
                         runs_wanted));
    end
  endtask

  // The first unit after a retraining, and a FIFO error while the link is
  // down
  task automatic pp_run_during_retrain(input int link);
    longint base[3];
    logic [31:0] first;
    logic [1:0] bank;
    bit found, hit;
    realtime taken, give_up;
    pp_wanted = 3;
    for (int k = 0; k < 3; k++) begin
      pp_registers_before(PP_COUNT_FIFO);
      pp_registers_before(1 + link);
      if (clock_stops[link] > k) begin
        pp_placement_result(0, $sformatf("clock stop %0d came before the placement was ready", k));
        continue;
      end
      wait (clock_stops[link] > k);
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      if (k == 1) begin
        // a FIFO entry of another link once the loss is taken
        give_up = $realtime + 3000.0;
        while (dut.u_dispatch.link_ok[link] && $realtime < give_up) #10;
        pp_note($sformatf("retraining: a FIFO entry flipped while link %0d is down", link));
        pp_fifo_start(1, 20);
        pp_fifo_watch = 1;
        give_up = $realtime + 20000.0;
        while (!pp_fifo_hit && $realtime < give_up) #10;
        if (!pp_fifo_hit) begin
          pp_fifo_arm = 0;
          pp_fifo_watch = 0;
          pp_placement_result(0, "retraining: no FIFO entry written");
          continue;
        end
        pp_fifo_response(base, "retraining, FIFO");
        pp_placement_result(pp_link_down_at_verdict[link],
                            $sformatf("retraining: FIFO verdict with link %0d %s", link,
                                      pp_link_down_at_verdict[link] ? "down" : "already up"));
        continue;
      end

      // the first unit that the link writes after it trains again
      pp_next_report(link, base[link], found, taken);
      if (!found) begin
        fail($sformatf("parity place: link %0d stopped and never reported", link));
        continue;
      end
      first = loss_first[link];
      bank = {loss_bank_valid[link], loss_bank[link]};
      for (int l = 0; l < 3; l++) base[l] = new_reports[l];
      give_up = $realtime + 20000.0;
      while (!result_up[link] && $realtime < give_up) #10;
      pp_note($sformatf("retraining: link %0d replays from row %0d, its first unit takes a flip", link, first));
      pp_arm_bit[link] = k == 0 ? 7 : 36 + 30;
      pp_arm_any[link] = 1;
      pp_hit[link] = 0;
      pp_arm[link] = 1;
      pp_wait_hit(link, 100000.0, hit);
      pp_placement_result(hit, $sformatf("retraining: the first unit of link %0d after training", link));
      if (!hit) continue;
      pp_expect_report(link, base[link], first, bank, "retraining, first unit");
      pp_check_registers(1 + link, PP_CODE_INGEST + link, pp_ingest_address(pp_hit_address[link], pp_arm_bit[link]),
                         "retraining, first unit");
    end
  endtask

  // Finding 4: stuck bits

  task automatic pp_run_stuck(input bit fifo);
    pp_wanted = 1;
    pp_registers_before(fifo ? PP_COUNT_FIFO : PP_COUNT_RESULT);
    if (fifo) begin
      pp_stuck_fifo_bit = 19;
      pp_stuck_fifo = 0;
      pp_note("finding 4: bit 19 of FIFO word 0 stuck at 1");
    end else begin
      pp_stuck_result_bit = 19;
      pp_stuck_result = 5;
      pp_note("finding 4: bit 19 of result buffer word 5 stuck at 1");
    end
    pp_placed = 1;
    pp_fired = 1;
  endtask

  task automatic pp_stuck_summary();
    bit fifo;
    int counter, code, address, failed_bit;
    fifo = pp_kind == "stuck-fifo";
    counter = fifo ? PP_COUNT_FIFO : PP_COUNT_RESULT;
    code = fifo ? PP_CODE_FIFO : PP_CODE_RESULT;
    address = fifo ? 0 : 5;
    failed_bit = fifo ? 3 : 4;
    if (pp_off == "status") failed_bit++;
    if (pp_off == "last") address++;
    pp_stuck_fifo = -1;
    pp_stuck_result = -1;
    pp_read_registers();
    pp_note($sformatf("finding 4: %0d writes re-stuck, %0d errors counted, PARITY_STATUS %08h, PARITY_LAST %08h, %0d training runs",
                      pp_stuck_applied[fifo ? 0 : 1], pp_counts[counter] - pp_counts_before[counter], pp_status,
                      pp_last, pp_training_runs.size()));
    pp_check(pp_counts[counter] - pp_counts_before[counter] >= 2,
             $sformatf("finding 4: %0d errors of the stuck word, two or more expected",
                       pp_counts[counter] - pp_counts_before[counter]));
    pp_check(pp_status == 32'h1 << failed_bit,
             $sformatf("finding 4: PARITY_STATUS %08h, expected the failed bit %0d alone", pp_status, failed_bit));
    pp_check(pp_last[31] && int'(pp_last[20:16]) == code && int'(pp_last[15:0]) == address,
             $sformatf("finding 4: PARITY_LAST %08h names code %0d address %0d", pp_last, code, address));
  endtask

  // runs

  initial begin
    pp_test = $value$plusargs("parity_place=%s", pp_kind);
    if (!$value$plusargs("parity_place_shift=%d", pp_shift)) pp_shift = 0;
    if (!$value$plusargs("parity_place_skew=%d", pp_skew)) pp_skew = 0;
    if (!$value$plusargs("parity_place_off=%s", pp_off)) pp_off = "";
    if (!(pp_off inside {"", "training", "block", "runs", "status", "last", "counts"}))
      $fatal(1, "+parity_place_off=%s: unknown check", pp_off);
    if (!$value$plusargs("parity_place_tries=%d", pp_tries))
      pp_tries = pp_kind == "fifo-run" || pp_kind == "ingest-wait" ? 12 : 6;
    if (pp_test) begin
      if (!(pp_kind inside {"ingest-last", "ingest-wait", "ingest-length", "fifo-run", "fifo-wrap", "stuck-fifo",
                            "stuck-result", "result-positions", "loss-restart", "during-core", "during-tx",
                            "during-retrain"}))
        $fatal(1, "+parity_place=%s: unknown kind", pp_kind);
      wait (links_loaded);
      for (int l = 0; l < 3; l++) pp_load_stream(l);
      wait (result_link_up);
      pp_read_registers();
      pp_counts_start = pp_counts;
      wait (links_go);
      pp_note($sformatf("%s", pp_kind));
      for (int l = 0; l < 3; l++) while (expect_next[l] < 100) #1000;
      case (pp_kind)
        "ingest-last":      pp_run_ingest_last(0);
        "ingest-wait":      pp_run_ingest_wait(0);
        "ingest-length":    pp_run_ingest_length(2);
        "fifo-run":         pp_run_fifo(0);
        "fifo-wrap":        pp_run_fifo(1);
        "stuck-fifo":       pp_run_stuck(1);
        "stuck-result":     pp_run_stuck(0);
        "result-positions": pp_run_result_positions();
        "loss-restart":     pp_run_loss_restart(1);
        "during-core":      pp_run_during_core();
        "during-tx":        pp_run_during_tx();
        default:            pp_run_during_retrain(1);
      endcase
      pp_done = 1;
      pp_note($sformatf("%s done, %0d placements, %0d placed of %0d wanted", pp_kind, pp_fired, pp_placed, pp_wanted));
    end
  end

  // closing checks, called as the last result has arrived
  task automatic parity_place_summary();
    if (!pp_test) return;
    if (!pp_done) begin
      fail($sformatf("parity place: %s stopped after %0d placements, the run ended first", pp_kind, pp_fired));
      return;
    end
    if (pp_kind == "stuck-fifo" || pp_kind == "stuck-result") pp_stuck_summary();
    else if (pp_kind != "during-tx") pp_check_all_counts();
    pp_check(pp_placed >= pp_wanted, $sformatf("%s: %0d of %0d placements placed", pp_kind, pp_placed, pp_wanted));
    foreach (pp_notes[i]) pp_note(pp_notes[i]);
    pp_note($sformatf("%s closed", pp_kind));
  endtask
`endif
