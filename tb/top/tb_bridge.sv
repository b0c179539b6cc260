// Host bridge model for one inbound link

`timescale 1ns/1fs

module tb_bridge #(
  parameter int  LINK     = 0,
  parameter real PPM_BASE = 0.0,
  parameter real PPM_SWING = 20.0
) (
  output logic       ck,
  output logic [7:0] d
);

  localparam logic [31:0] TRAINING_WORD = 32'h0000_00FF;

  // record kinds in the row stream
  localparam int REC_ROW     = 0;
  localparam int REC_CONTROL = 1;
  localparam int REC_FAULT   = 2;

  localparam int FAULT_CRC   = 0;
  localparam int FAULT_SYNC  = 1;
  localparam int FAULT_SEQ   = 2;
  localparam int FAULT_CLK   = 3;
  localparam int FAULT_PAUSE = 4;
  localparam int FAULT_RESET = 5;
  localparam int FAULT_WAIT  = 6;
  localparam int FAULT_CORE_RESET = 7;
  localparam int FAULT_TX_RESET   = 8;
  localparam int FAULT_REG_RESET  = 9;
  localparam int FAULT_CORE_LOCK  = 10;
  localparam int FAULT_TX_LOCK    = 11;

  typedef struct {
    int          kind;
    logic [31:0] seq;
    int          first_unit;
    int          units;
    int          fault;
    longint      arg;
    bit          done;
  } record_t;

  record_t                 records[$];
  logic [63:0]             unit_store[$];

  // stream state
  int          cursor;
  int          unit_index;
  logic [31:0] next_seq;
  bit          inject_bank_valid;
  logic        inject_bank;
  int          pending_corrupt;     // -1 none, else FAULT_CRC/SYNC/SEQ
  bit          streaming;
  bit          finished;
  real         start_time;

  // review test options
  bit          word_sweep;
  bit          stop_under_xoff;
  int          xoff_delay_ns;
  int          flips_done;
  int          cuts_done;
  longint      pending_cut_ns;
  longint      armed_stops[$];
  int          stops_fired;
  bit          stop_recovering;
  bit          stop_under_hold;

  // The testbench can stop the stream in front of one record, and idle
  // frames go out until it sets this back to -1
  int          stop_before = -1;

  // statistics
  longint      frames_sent;
  longint      data_frames_sent;
  longint      row_bytes_sent;
  longint      rows_sent;
  realtime     first_row_time;
  realtime     last_row_time;
  longint      resends;

  // load the row stream
  task automatic load(input string path);
    int fd, code;
    string tag, kind;
    logic [63:0] unit;
    longint value;
    int count;
    record_t rec;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "link %0d: cannot open %s", LINK, path);
    forever begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1) $fatal(1, "link %0d: %s ends without E", LINK, path);
      if (tag == "E") break;
      rec = '{kind: REC_ROW, seq: 0, first_unit: unit_store.size(), units: 0,
              fault: 0, arg: 0, done: 0};
      if (tag == "R") begin
        code = $fscanf(fd, "%h %h", rec.seq, count);
        rec.units = count;
      end else if (tag == "C") begin
        rec.kind = REC_CONTROL;
        code = $fscanf(fd, "%h", count);
        rec.units = count;
      end else if (tag == "F") begin
        rec.kind = REC_FAULT;
        code = $fscanf(fd, "%s", kind);
        case (kind)
          "crc":   rec.fault = FAULT_CRC;
          "sync":  rec.fault = FAULT_SYNC;
          "seq":   rec.fault = FAULT_SEQ;
          "clk":   rec.fault = FAULT_CLK;
          "pause": rec.fault = FAULT_PAUSE;
          "reset": rec.fault = FAULT_RESET;
          "wait":  rec.fault = FAULT_WAIT;
          "core_reset": rec.fault = FAULT_CORE_RESET;
          "tx_reset":   rec.fault = FAULT_TX_RESET;
          "reg_reset":  rec.fault = FAULT_REG_RESET;
          "core_lock":  rec.fault = FAULT_CORE_LOCK;
          "tx_lock":    rec.fault = FAULT_TX_LOCK;
          default: $fatal(1, "link %0d: unknown fault %s", LINK, kind);
        endcase
        code = $fscanf(fd, "%d", value);
        rec.arg = value;
      end else begin
        $fatal(1, "link %0d: unknown record %s in %s", LINK, tag, path);
      end
      for (int i = 0; i < rec.units; i++) begin
        code = $fscanf(fd, "%s %h", tag, unit);
        if (code != 2 || tag != "U") $fatal(1, "link %0d: bad unit record", LINK);
        unit_store.push_back(unit);
      end
      records.push_back(rec);
    end
    $fclose(fd);
    $display("[%0.3f us] link %0d: %0d records, %0d units", $realtime / 1000.0, LINK, records.size(),
             unit_store.size());
  endtask

  // clock period with drift
  real half_bit;

  function automatic real ppm_now();
    real phase;
    phase = $realtime / 50000.0;
    phase = phase - $floor(phase);
    return PPM_BASE + PPM_SWING * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
  endfunction

  // send one word, one byte a bit time
  bit clock_stopped;

  task automatic send_word(input logic [31:0] word, input longint stop_ns = 0);
    half_bit = 1.0 * (1.0 + ppm_now() * 1.0e-6);
    for (int t = 0; t < 4; t++) begin
      while (tb_top.clock_hold[LINK]) #1;
      d = word[8*t +: 8];
      #(half_bit);
      ck = ~ck;
      #(half_bit);

      // stop the clock two bit times into the word
      if (stop_ns != 0 && t == 1) begin
        tb_top.fault_time[LINK] = $realtime;
        tb_top.faults_made[LINK]++;
        $display("[%0.3f us] link %0d: clock stopped for %0d ns inside a word", $realtime / 1000.0,
                 LINK, stop_ns);
        #(stop_ns * 1.0);
      end
    end
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[31] ^ word[i]) c = (c << 1) ^ 32'h04C1_1DB7;
      else c = c << 1;
    end
    return c;
  endfunction

  // flip_word and cut_word count the header as word 0 and the CRC as word 29
  task automatic send_frame(input logic [31:0] header, input logic [31:0] payload[28],
                            input bit corrupt_crc, input int flip_word = -1,
                            input int flip_bit = 0, input int cut_word = -1,
                            input longint cut_ns = 0);
    logic [31:0] crc;
    logic [31:0] words[30];
    crc = crc_word(32'hFFFF_FFFF, header);
    words[0] = header;
    for (int i = 0; i < 28; i++) begin
      crc = crc_word(crc, payload[i]);
      words[i+1] = payload[i];
    end
    words[29] = corrupt_crc ? ~crc : crc;

    for (int i = 0; i < 30; i++) begin
      if (i == flip_word) begin
        tb_top.fault_time[LINK] = $realtime;
        tb_top.faults_made[LINK]++;
        words[i][flip_bit] = ~words[i][flip_bit];
      end
      send_word(words[i], i == cut_word ? cut_ns : 0);
    end
    frames_sent++;
  endtask

  task automatic send_training();
    logic [31:0] payload[28];
    foreach (payload[i]) payload[i] = TRAINING_WORD;
    send_frame({22'd0, 2'd0, 8'hBC}, payload, 0);
  endtask

  task automatic send_idle();
    logic [31:0] payload[28];
    foreach (payload[i]) payload[i] = '0;
    send_frame({22'd0, 2'd1, 8'hBC}, payload, 0);
  endtask

  // actions that happen between frames
  task automatic run_fault(input int index);
    record_t rec;
    rec = records[index];
    case (rec.fault)
      FAULT_CRC, FAULT_SYNC, FAULT_SEQ: pending_corrupt = rec.fault;
      FAULT_CLK: if (word_sweep) begin
        pending_corrupt = FAULT_CLK;
        pending_cut_ns = rec.arg;
      end else if (stop_under_xoff || stop_under_hold) begin
        armed_stops.push_back(rec.arg);
      end else begin
        tb_top.fault_time[LINK] = $realtime;
        tb_top.fault_bound[LINK] = first_unfinished();
        tb_top.faults_made[LINK]++;
        tb_top.clock_stops[LINK]++;
        $display("[%0.3f us] link %0d: clock stopped for %0d ns", $realtime / 1000.0, LINK, rec.arg);
        #(rec.arg * 1.0);
      end
      FAULT_PAUSE: begin
        real pause_end;
        pause_end = $realtime + rec.arg;
        while ($realtime < pause_end) send_idle();
      end
      FAULT_RESET: begin
        $display("[%0.3f us] link %0d: soft reset requested", $realtime / 1000.0, LINK);
        tb_top.faults_made[LINK]++;
        tb_top.link_reset_req[LINK] = 1'b1;
        void'(tb_top.probe_arm(LINK));
      end
      FAULT_CORE_RESET, FAULT_TX_RESET, FAULT_REG_RESET: begin
        $display("[%0.3f us] link %0d: domain reset %0d requested", $realtime / 1000.0, LINK,
                 rec.fault - FAULT_CORE_RESET);
        if (!tb_top.first_cycle_domain_reset(rec.fault - FAULT_CORE_RESET, LINK))
          tb_top.domain_reset_req[rec.fault - FAULT_CORE_RESET] = 1'b1;
      end
      FAULT_CORE_LOCK, FAULT_TX_LOCK: begin
        $display("[%0.3f us] link %0d: PLL lock dropped for %0d ns", $realtime / 1000.0, LINK,
                 rec.arg);
        tb_top.unlock_ns[rec.fault - FAULT_CORE_LOCK] = rec.arg;
      end
      FAULT_WAIT: begin
        while (tb_top.host_marker < rec.arg) send_idle();
      end
      default: ;
    endcase
    records[index].done = 1;
  endtask

  // build and send one data frame
  task automatic send_data_frame();
    logic [31:0] payload[28];
    logic [31:0] header;
    int          filled;
    bit          corrupt;
    int          corrupt_kind;
    bit          row_started;
    logic [63:0] unit;
    logic [31:0] bound;
    int          flip_word, flip_bit, cut_word;

    header = {next_seq[21:0], 2'd2, 8'hBC};
    filled = 0;
    corrupt = 0;
    corrupt_kind = -1;
    foreach (payload[i]) payload[i] = '0;

    // rows from this one on are not wholly in earlier frames
    bound = first_unfinished();

    while (filled < 14) begin
      // a replayed batch-start goes first
      if (inject_bank_valid && unit_index == 0) begin
        unit = {8'h00, 7'd0, inject_bank, 16'h0000, 8'h03, 8'h00, 16'd8};
        payload[2*filled] = unit[31:0];
        payload[2*filled+1] = unit[63:32];
        filled++;
        inject_bank_valid = 0;
        continue;
      end
      if (cursor >= records.size()) break;
      if (unit_index == 0 && cursor == stop_before) break;
      if (unit_index == 0 && records[cursor].kind == REC_FAULT) begin
        if (records[cursor].done) begin
          cursor++;
          continue;
        end
        if (records[cursor].fault inside {FAULT_CRC, FAULT_SYNC, FAULT_SEQ} ||
            ((word_sweep || stop_under_xoff || stop_under_hold) && records[cursor].fault == FAULT_CLK)) begin
          run_fault(cursor);
          cursor++;
          continue;
        end
        break;
      end
      row_started = (unit_index == 0);
      if (row_started && records[cursor].kind == REC_ROW && pending_corrupt >= 0) begin
        corrupt = 1;
        corrupt_kind = pending_corrupt;
        pending_corrupt = -1;
      end
      if (row_started && records[cursor].kind == REC_ROW) begin
        tb_top.row_sent(LINK, records[cursor].seq);
        next_seq = records[cursor].seq + 1;
        if (rows_sent == 0) first_row_time = $realtime;
        last_row_time = $realtime;
        rows_sent++;
        row_bytes_sent += 8 * records[cursor].units;
      end
      unit = unit_store[records[cursor].first_unit + unit_index];
      payload[2*filled] = unit[31:0];
      payload[2*filled+1] = unit[63:32];
      filled++;
      unit_index++;
      if (unit_index == records[cursor].units) begin
        unit_index = 0;
        cursor++;
      end
    end

    // mark the end of rows when the frame is not full
    if (filled < 14) begin
      payload[2*filled] = '0;
      payload[2*filled+1] = '0;
    end

    if (corrupt) tb_top.fault_bound[LINK] = bound;

    // sweep the fault over the 30 words of the frame, then over other header bits
    if (corrupt && word_sweep && corrupt_kind == FAULT_CRC) begin
      flip_word = flips_done % 30;
      flip_bit = flips_done < 30 ? flips_done : flips_done == 30 ? 8 : flips_done == 31 ? 9 :
                 flips_done == 32 ? 10 : (7 * flips_done) % 32;
      if (flips_done >= 30 && flips_done < 33) flip_word = 0;
      flips_done++;
      $display("[%0.3f us] link %0d: flipping bit %0d of frame word %0d, first unfinished row %0d",
               $realtime / 1000.0, LINK, flip_bit, flip_word, bound);
      send_frame(header, payload, 0, flip_word, flip_bit);
    end else if (corrupt && corrupt_kind == FAULT_CLK) begin
      cut_word = cuts_done % 30;
      cuts_done++;
      $display("[%0.3f us] link %0d: cutting the frame at word %0d, first unfinished row %0d",
               $realtime / 1000.0, LINK, cut_word, bound);
      send_frame(header, payload, 0, -1, 0, cut_word, pending_cut_ns);
    end else begin
      if (corrupt && corrupt_kind == FAULT_SYNC) header[7:0] = 8'h3C;
      if (corrupt && corrupt_kind == FAULT_SEQ) header[31:10] = header[31:10] + 22'd5;
      if (corrupt) begin
        tb_top.fault_time[LINK] = $realtime;
        tb_top.faults_made[LINK]++;
        $display("[%0.3f us] link %0d: corrupting frame (%0d)", $realtime / 1000.0, LINK, corrupt_kind);
      end
      send_frame(header, payload, corrupt && corrupt_kind == FAULT_CRC);
    end
    data_frames_sent++;
  endtask

  // rewind to the first lost row
  task automatic rewind(input logic [31:0] first_lost, input logic bank_valid,
                        input logic bank);
    int position;
    tb_top.rows_lost(LINK, first_lost);
    position = 0;
    for (int i = 0; i < records.size(); i++)
      if (records[i].kind == REC_ROW && records[i].seq == first_lost - 1) position = i + 1;
    if (first_lost == records_first_seq()) position = 0;
    cursor = position;
    unit_index = 0;
    next_seq = first_lost;
    inject_bank_valid = bank_valid;
    inject_bank = bank;
    resends++;
    $display("[%0.3f us] link %0d: replay from row %0d (record %0d), bank %s", $realtime / 1000.0, LINK,
             first_lost, position, bank_valid ? (bank ? "1" : "0") : "none");
  endtask

  function automatic logic [31:0] first_unfinished();
    for (int i = cursor; i < records.size(); i++)
      if (records[i].kind == REC_ROW) return records[i].seq;
    return next_seq;
  endfunction

  // XOFF as the bridge acts on it, up to xoff_delay_ns after the header that carried it
  function automatic bit xoff_now();
    if (!tb_top.result_xoff[LINK]) return 0;
    return $realtime >= tb_top.xoff_header_time[LINK] + xoff_delay_ns;
  endfunction

  // The other links cycle through XOFF out of phase, so one that raised it in the
  // last 2 us counts as held.
  function automatic bit others_held();
    for (int l = 0; l < 3; l++)
      if (l != LINK && !tb_top.result_xoff[l] && $realtime > tb_top.xoff_last_time[l] + 2000.0)
        return 0;
    return 1;
  endfunction

  // stop the clock part way into an idle frame while every link is held by XOFF
  task automatic stop_clock_under_xoff();
    longint stop_ns;
    int words;
    stop_ns = armed_stops.pop_front();
    words = (7 * stops_fired + 3) % 30;
    stops_fired++;
    tb_top.stop_busy = 1;
    tb_top.stop_turn = (LINK + 1) % 3;
    tb_top.gather_until = -1.0e9;
    for (int i = 0; i < words; i++) send_word(i == 0 ? {22'd0, 2'd1, 8'hBC} : 32'd0);
    tb_top.fault_time[LINK] = $realtime;
    tb_top.fault_bound[LINK] = first_unfinished();
    tb_top.faults_made[LINK]++;
    $display("[%0.3f us] link %0d: clock stopped for %0d ns under XOFF, %0.2f us after the XOFF header, ingest buffers hold %0d, %0d and %0d words",
             $realtime / 1000.0, LINK, stop_ns, ($realtime - tb_top.xoff_header_time[LINK]) / 1000.0,
             2 * tb_top.dut.head_avail[0], 2 * tb_top.dut.head_avail[1],
             2 * tb_top.dut.head_avail[2]);
    #(stop_ns * 1.0);
    stop_recovering = 1;
  endtask

  // A stop is due once the bridge has stopped for XOFF while a bank loads. The
  // batch-start at the head is held then, so the buffer stays at its fullest.
  function automatic bit hold_stop_due();
    return armed_stops.size() > 0 && tb_top.result_up == 3'b111 && xoff_now() &&
           tb_top.dut.bank_loading != 2'b00;
  endfunction

  function automatic logic [31:0] records_first_seq();
    foreach (records[i]) if (records[i].kind == REC_ROW) return records[i].seq;
    return 0;
  endfunction

  // RESET_N: drop the stream, train, and send the batch in folder once the
  // host has passed marker
  task automatic restart(input string folder, input int marker);
    records.delete();
    unit_store.delete();
    load($sformatf("%s/link%0d.txt", folder, LINK));
    cursor = 0;
    unit_index = 0;
    next_seq = records_first_seq();
    inject_bank_valid = 0;
    pending_corrupt = -1;
    finished = 0;
    $display("[%0.3f us] link %0d: batch dropped for RESET_N, training", $realtime / 1000.0, LINK);
    train();
    while (tb_top.host_marker < marker) send_idle();
  endtask

  // train until the result link reports this link up
  task automatic train();
    int sent;
    sent = 0;
    while (sent < 8 || !tb_top.result_up[LINK]) begin
      send_training();
      sent++;
      if (sent % 2000 == 0)
        $display("[%0.3f us] link %0d: still training (%0d frames)", $realtime / 1000.0, LINK, sent);
    end
    $display("[%0.3f us] link %0d: up after %0d training frames", $realtime / 1000.0, LINK, sent);
  endtask

  initial begin
    ck = 0;
    d = '0;
    cursor = 0;
    unit_index = 0;
    next_seq = 0;
    inject_bank_valid = 0;
    pending_corrupt = -1;
    frames_sent = 0;
    data_frames_sent = 0;
    row_bytes_sent = 0;
    rows_sent = 0;
    resends = 0;
    finished = 0;
    word_sweep = $test$plusargs("word_sweep");
    stop_under_xoff = $test$plusargs("stop_under_xoff");
    stop_under_hold = $test$plusargs("stop_under_hold");
    // Behind a held batch-start the bridge reacts 0.8 us later than its assumed
    // 2 us, so that the buffer reaches the 867 words of the flow control budget,
    // which counts every word of a frame as data. The buffer overflows only
    // after 3.26 us.
    if (!$value$plusargs("xoff_delay_ns=%d", xoff_delay_ns))
      xoff_delay_ns = stop_under_hold ? 2800 : stop_under_xoff ? 2000 : 0;
    flips_done = 0;
    cuts_done = 0;
    stops_fired = 0;
    stop_recovering = 0;

    // idle until the testbench loads the stream
    wait (tb_top.links_loaded);
    if (records.size() > 0) next_seq = records_first_seq();
    while (!tb_top.result_link_up) send_training();
    train();
    while (!tb_top.links_go) send_idle();

    forever begin
      // place a probe frame at the end of this link's reset
      if (tb_top.probe_mode[LINK] != 0 && !tb_top.probe_started[LINK] && tb_top.link_rx_arst[LINK]) begin
        first_cycle_probe();
        continue;
      end

      if (tb_top.host_restart[LINK]) begin
        tb_top.host_restart[LINK] = 0;
        restart(tb_top.host_next_folder, tb_top.host_next_marker);
        continue;
      end

      if (tb_top.loss_new[LINK]) begin
        tb_top.loss_new[LINK] = 0;
        rewind(tb_top.loss_first[LINK], tb_top.loss_bank_valid[LINK], tb_top.loss_bank[LINK]);
        train();
        if (stop_recovering) begin
          stop_recovering = 0;
          tb_top.stop_busy = 0;
        end
        continue;
      end

      // idle every link for a while before a stop, so that the three buffers refill together
      if (stop_under_xoff && tb_top.stop_turn == LINK && !tb_top.stop_busy &&
          armed_stops.size() > 0 && $realtime > tb_top.gather_until + 30000.0) begin
        tb_top.gather_until = $realtime + 8000.0;
        $display("[%0.3f us] link %0d: all links idle for 8 us before the next clock stop",
                 $realtime / 1000.0, LINK);
      end
      if (stop_under_xoff && $realtime < tb_top.gather_until) begin
        send_idle();
        continue;
      end

      if (stop_under_xoff && tb_top.stop_turn == LINK && !tb_top.stop_busy) begin
        if (armed_stops.size() == 0 && cursor > 0) tb_top.stop_turn = (LINK + 1) % 3;
        // stop only in the first two frames after the bridge has stopped sending, when the
        // buffer is at its fullest, and otherwise wait for the next XOFF
        else if (armed_stops.size() > 0 && tb_top.result_up == 3'b111 && others_held() &&
                 xoff_now() && $realtime < tb_top.xoff_header_time[LINK] + xoff_delay_ns + 500.0) begin
          stop_clock_under_xoff();
          continue;
        end
      end
      // Stop behind a held batch-start one idle frame after the last data
      // frame, which is published only when the next header has passed the
      // receiver
      if (stop_under_hold && hold_stop_due()) begin
        send_idle();
        tb_top.hold_stop(LINK);
        stop_clock_under_xoff();
        continue;
      end

      if (unit_index == 0 && cursor == stop_before && !inject_bank_valid) begin
        send_idle();
        continue;
      end
      if (unit_index == 0 && cursor < records.size() && records[cursor].kind == REC_FAULT) begin
        if (!records[cursor].done) run_fault(cursor);
        cursor++;
        continue;
      end
      if (xoff_now() || (cursor >= records.size() && !inject_bank_valid)) begin
        if (cursor >= records.size() && !finished) begin
          finished = 1;
          $display("[%0.3f us] link %0d: stream sent (%0d data frames)", $realtime / 1000.0, LINK, data_frames_sent);
        end
        send_idle();
        continue;
      end
      finished = 0;
      send_data_frame();
    end
  end

`include "tb/top/tb_bridge_first_cycle.svh"

endmodule
