// Register port and loader testbench

`timescale 1ns/1ps

module tb_regs;

  import rp_pkg::*;

  // Clocks, reg_clk 100 ppm fast against the host's 12.5 MHz SCK
  localparam realtime REG_HALF  = 9.999;
  localparam realtime CORE_HALF = 5.5556;
  localparam realtime SCK_HALF  = 40.0;
  localparam realtime HOST_CO   = 2.0;
  localparam realtime CS_HIGH   = 100.0;

  // Latest change of the port's data output after SCK falls that still
  // leaves the host its setup time
  localparam realtime MAX_OUTPUT_DELAY = 41.0;

  localparam int REFERENCE_SPLITTERS = 511;

  logic reg_clk  = 1'b0;
  logic core_clk = 1'b0;

  always #(REG_HALF)  reg_clk  = ~reg_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("regs: FAIL at %.0f ns: %s", $realtime, what);
    end
  endtask

  // Resets, asserted at once and released on a clock edge
  logic reg_hard_rst  = 1'b1;
  logic reg_rst       = 1'b1;
  logic core_hard_rst = 1'b1;
  logic core_rst      = 1'b1;
  logic tx_rst        = 1'b1;

  int reg_resets_pending  = 0;
  int core_resets_pending = 0;

  task automatic reset_reg(input int cycles);
    reg_resets_pending++;
    reg_rst = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    reg_resets_pending--;
    if (reg_resets_pending == 0 && !reg_hard_rst) reg_rst <= 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    core_resets_pending++;
    core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    core_resets_pending--;
    if (core_resets_pending == 0 && !core_hard_rst) core_rst <= 1'b0;
  endtask

  // Host pins
  logic       sck     = 1'b0;
  logic       cs_n    = 1'b1;
  logic       host_oe = 1'b0;
  logic [3:0] host_io = 4'h0;
  logic [3:0] port_io;
  logic       port_oe;
  logic [3:0] io_bus;
  logic       irq_n;

  assign io_bus = host_oe ? host_io : port_oe ? port_io : 4'hF;

  // Status inputs
  logic core_locked = 1'b1;
  logic tx_locked   = 1'b1;

  // Units under test
  logic        soft_rst_core, soft_rst_tx, soft_rst_reg;
  logic [6:0]  irq_event;
  logic        load_dropped;
  logic        req_valid, req_ready, req_write, rsp_valid;
  logic [23:0] req_addr;
  logic [31:0] req_wdata, rsp_data;

  rp_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_hard_rst  (reg_hard_rst),
    .reg_rst       (reg_rst),
    .qspi_sck      (sck),
    .qspi_cs_n     (cs_n),
    .qspi_io_in    (io_bus),
    .qspi_io_out   (port_io),
    .qspi_io_oe    (port_oe),
    .irq_n         (irq_n),
    .soft_rst_core (soft_rst_core),
    .soft_rst_tx   (soft_rst_tx),
    .soft_rst_reg  (soft_rst_reg),
    .core_locked   (core_locked),
    .tx_locked     (tx_locked),
    .tx_rst        (tx_rst),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .irq_event     (irq_event),
    .load_dropped  (load_dropped),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  logic                     write_check, write_bank, write_accept;
  logic                     collation_check, collation_accept;
  logic [1:0]               commit, hist_clear;
  logic [2:0]               link_release, link_soft_rst;
  logic [2:0]               link_valid   = 3'b101;
  logic [1:0]               bank_free    = 2'b11;
  logic [1:0]               bank_loading;
  logic [2:0][1:0]          claim        = {2'd3, 2'd0, 2'd2};
  logic                     read_req, read_bank, read_valid;
  logic [8:0]               read_range;
  logic [31:0]              read_data;
  logic [2:0]               link_up      = 3'b011;
  logic [2:0]               dispatching  = 3'b110;
  logic [2:0]               xoff         = 3'b100;
  logic [2:0]               loss_pending = 3'b010;
  logic [2:0]               link_lost    = '0;
  logic [2:0]               rows_dispatched = '0;
  logic                     error_row    = 1'b0;
  logic [LANES-1:0]         ecc_corrected = '0;
  logic [LANES-1:0]         ecc_fatal     = '0;
  logic [LANES-1:0][9:0]    ecc_fatal_addr = '0;
  schema_t [1:0]            schema;
  logic                     spl_we, spl_bank;
  logic [LANES-1:0]         col_we;
  logic [8:0]               spl_node;
  logic [SPLITTER_BITS-1:0] spl_data;
  logic [11:0]              col_addr;
  logic [17:0]              col_word;
  logic [6:0]               inject_bit;
  logic [2:0]               ingest_inject_arm;
  logic [2:0]               ingest_inject_done = '0;
  logic                     order_inject_arm, result_inject_arm;
  logic                     order_inject_done  = 1'b0;
  logic                     result_inject_done = 1'b0;
  logic [1:0]               hist_inject_arm;
  logic [1:0]               hist_inject_done   = '0;
  logic [LANES-1:0]         coll_error         = '0;
  logic [LANES-1:0][11:0]   coll_error_addr    = '0;
  logic [2:0]               ingest_error       = '0;
  logic [2:0][10:0]         ingest_error_addr  = '0;
  logic                     order_error        = 1'b0;
  logic [8:0]               order_error_addr   = '0;
  logic                     result_error       = 1'b0;
  logic [9:0]               result_error_addr  = '0;
  logic                     hist_error         = 1'b0;
  logic                     hist_error_bank    = 1'b0;
  logic [8:0]               hist_error_addr    = '0;
  logic                     clear_counters, parity_event;
  logic [7:0]               control_offset;
  logic [31:0]              parity_word;

  rp_core_regs u_core (
    .core_clk           (core_clk),
    .core_hard_rst      (core_hard_rst),
    .core_rst           (core_rst),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .write_check        (write_check),
    .write_bank         (write_bank),
    .write_accept       (write_accept),
    .collation_check    (collation_check),
    .collation_accept   (collation_accept),
    .commit             (commit),
    .link_release       (link_release),
    .link_valid         (link_valid),
    .bank_free          (bank_free),
    .bank_loading       (bank_loading),
    .claim              (claim),
    .hist_clear         (hist_clear),
    .read_req           (read_req),
    .read_bank          (read_bank),
    .read_range         (read_range),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .link_soft_rst      (link_soft_rst),
    .link_up            (link_up),
    .dispatching        (dispatching),
    .xoff               (xoff),
    .loss_pending       (loss_pending),
    .link_lost          (link_lost),
    .rows_dispatched    (rows_dispatched),
    .error_row          (error_row),
    .ecc_corrected      (ecc_corrected),
    .ecc_fatal          (ecc_fatal),
    .ecc_fatal_addr     (ecc_fatal_addr),
    .schema             (schema),
    .spl_we             (spl_we),
    .spl_bank           (spl_bank),
    .spl_node           (spl_node),
    .spl_data           (spl_data),
    .col_we             (col_we),
    .col_addr           (col_addr),
    .col_word           (col_word),
    .load_dropped       (load_dropped),
    .inject_bit         (inject_bit),
    .ingest_inject_arm  (ingest_inject_arm),
    .ingest_inject_done (ingest_inject_done),
    .order_inject_arm   (order_inject_arm),
    .order_inject_done  (order_inject_done),
    .result_inject_arm  (result_inject_arm),
    .result_inject_done (result_inject_done),
    .hist_inject_arm    (hist_inject_arm),
    .hist_inject_done   (hist_inject_done),
    .clear_counters     (clear_counters),
    .control_offset     (control_offset),
    .parity_word        (parity_word),
    .parity_event       (parity_event),
    .irq_event          (irq_event)
  );

  rp_parity_regs u_parity (
    .core_clk          (core_clk),
    .core_hard_rst     (core_hard_rst),
    .clear_counters    (clear_counters),
    .hist_clear        (hist_clear),
    .control_offset    (control_offset),
    .parity_word       (parity_word),
    .coll_error        (coll_error),
    .coll_error_addr   (coll_error_addr),
    .ingest_error      (ingest_error),
    .ingest_error_addr (ingest_error_addr),
    .order_error       (order_error),
    .order_error_addr  (order_error_addr),
    .result_error      (result_error),
    .result_error_addr (result_error_addr),
    .hist_error        (hist_error),
    .hist_error_bank   (hist_error_bank),
    .hist_error_addr   (hist_error_addr),
    .parity_event      (parity_event)
  );

  // Bank controller model: accept or refuse per bank
  logic [1:0] accept_bank      = 2'b11;
  logic       accept_collation = 1'b1;

  assign write_accept     = write_check && accept_bank[write_bank];
  assign collation_accept = collation_check && accept_collation;

  // An accepted splitter or schema write opens its bank, and a commit or a
  // core reset closes it
  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      bank_loading <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (commit[b])                                 bank_loading[b] <= 1'b0;
        else if (write_accept && write_bank == 1'(b)) bank_loading[b] <= 1'b1;
      end
    end
  end

  // Histogram model with a fixed read latency
  int          histogram_latency = 4;
  int          histogram_countdown = 0;
  logic        histogram_bank;
  logic [8:0]  histogram_range;

  function automatic logic [31:0] histogram_value(input logic bank, input logic [8:0] range);
    return {8'hC3, 7'd0, bank, 7'd0, range} ^ 32'h0005_A000;
  endfunction

  always @(posedge core_clk) begin
    read_valid <= 1'b0;
    if (read_req) begin
      histogram_countdown = histogram_latency;
      histogram_bank      = read_bank;
      histogram_range     = read_range;
    end else if (histogram_countdown > 0) begin
      histogram_countdown--;
      if (histogram_countdown == 0) begin
        read_valid <= 1'b1;
        read_data  <= histogram_value(histogram_bank, histogram_range);
      end
    end
  end

  // Log broadcasts as {bank, node, data} and count pulses
  localparam int SPLITTER_LOG_BITS = 1 + 9 + SPLITTER_BITS;

  logic [SPLITTER_LOG_BITS-1:0] splitter_log[$];
  logic [27:0]                  collation_log[$];
  realtime         last_splitter_time;
  int              commit_count[2];
  int              release_count[3];
  int              link_reset_count[3];
  int              clear_count[2];
  int              soft_reset_count[3];
  int              drop_count;

  // Gather the lane writes of each collation write. Every lane must be
  // written once, in consecutive cycles and at one address, and every
  // lane whose word has good parity must hold the same word.
  // A write is kept as a flat vector {addr, lane words, cycles} because
  // Icarus takes neither a queue of structs nor a variable index into a
  // struct member.
  localparam int COLLATION_WRITE_BITS = 12 + 18 * LANES + 2;

  typedef logic [COLLATION_WRITE_BITS-1:0] collation_write_t;

  function automatic logic [11:0] write_addr(input collation_write_t write);
    return write[COLLATION_WRITE_BITS-1 -: 12];
  endfunction

  function automatic logic [17:0] write_word(input collation_write_t write, input int lane);
    return write[2 + 18 * lane +: 18];
  endfunction

  function automatic logic [1:0] write_cycles(input collation_write_t write);
    return write[1:0];
  endfunction

  collation_write_t collation_writes[$];
  collation_write_t collation_open;
  logic [LANES-1:0] collation_lanes = '0;

  function automatic logic [17:0] collation_word(input logic [15:0] weight);
    return {^weight[15:8], ^weight[7:0], weight};
  endfunction

  task automatic close_collation_write();
    logic [15:0] weight;
    bit          found;
    found  = 0;
    weight = 16'(write_word(collation_open, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] word;
      word = write_word(collation_open, lane);
      if (word == collation_word(word[15:0])) begin
        if (found && word[15:0] != weight)
          check(0, $sformatf("collation entry %03h: lanes hold different clean words", write_addr(collation_open)));
        found  = 1;
        weight = word[15:0];
      end
    end
    collation_writes.push_back(collation_open);
    collation_log.push_back({write_addr(collation_open), weight});
    collation_lanes = '0;
  endtask

  always @(posedge core_clk) begin
    if (col_we != '0) begin
      if (collation_lanes == '0) begin
        collation_open = '0;
        collation_open[COLLATION_WRITE_BITS-1 -: 12] = col_addr;
      end else if (col_addr != write_addr(collation_open) || (col_we & collation_lanes) != '0) begin
        check(0, $sformatf("collation write to %03h overlaps the write to %03h (lanes %b, then %b)",
                           col_addr, write_addr(collation_open), collation_lanes, col_we));
      end
      for (int lane = 0; lane < LANES; lane++)
        if (col_we[lane]) collation_open[2 + 18 * lane +: 18] = col_word;
      collation_open[1:0] = collation_open[1:0] + 2'd1;
      collation_lanes |= col_we;
      if (collation_lanes == '1) close_collation_write();
    end else if (collation_lanes != '0) begin
      check(0, $sformatf("collation write to %03h left lanes %b unwritten",
                         write_addr(collation_open), ~collation_lanes));
      collation_lanes = '0;
    end
  end

  // Compare one collation write with the words expected in every lane
  function automatic bit collation_matches(input collation_write_t write, input logic [11:0] entry,
                                           input logic [15:0] weight, input logic [LANES-1:0] flipped,
                                           input int bit_index, input int cycles);
    bit ok;
    ok = write_addr(write) == entry && int'(write_cycles(write)) == cycles;
    for (int lane = 0; lane < LANES; lane++)
      if (write_word(write, lane) != (collation_word(weight) ^ (flipped[lane] ? 18'd1 << bit_index : 18'd0)))
        ok = 0;
    if (!ok)
      for (int lane = 0; lane < LANES; lane++)
        $display("regs: entry %03h in %0d cycles, lane %0d word %05h (clean %05h)", write_addr(write),
                 write_cycles(write), lane, write_word(write, lane), collation_word(weight));
    return ok;
  endfunction

  always @(posedge core_clk) begin
    if (spl_we) begin
      splitter_log.push_back({spl_bank, spl_node, spl_data});
      last_splitter_time = $realtime;
    end
    if (load_dropped) drop_count++;
    for (int b = 0; b < 2; b++) begin
      if (commit[b])     commit_count[b]++;
      if (hist_clear[b]) clear_count[b]++;
    end
    for (int l = 0; l < 3; l++) begin
      if (link_release[l])  release_count[l]++;
      if (link_soft_rst[l]) link_reset_count[l]++;
    end
  end

  // Soft resets from the RESET register, stretched as the reset controller does
  always @(posedge reg_clk) begin
    if (soft_rst_core) begin
      soft_reset_count[0]++;
      fork reset_core(30); join_none
    end
    if (soft_rst_tx) begin
      soft_reset_count[1]++;
      fork
        begin
          tx_rst = 1'b1;
          reset_core(30);
          tx_rst <= 1'b0;
        end
      join_none
    end
    if (soft_rst_reg) begin
      soft_reset_count[2]++;
      fork reset_reg(18); join_none
    end
  end

  // Gray pointers move one bit at a time, through every reset
  logic [4:0] last_write_gray, last_read_gray;
  logic [4:0] write_step, read_step;
  int         pointer_errors = 0;

  always @(posedge reg_clk) begin
    write_step = u_regs.u_queue.write_gray ^ last_write_gray;
    if (!reg_hard_rst && (write_step & (write_step - 5'd1)) != 5'd0) pointer_errors++;
    last_write_gray <= u_regs.u_queue.write_gray;
  end

  always @(posedge core_clk) begin
    read_step = u_regs.u_queue.read_gray ^ last_read_gray;
    if (!core_hard_rst && (read_step & (read_step - 5'd1)) != 5'd0) pointer_errors++;
    last_read_gray <= u_regs.u_queue.read_gray;
  end

  // Port output timing against SCK
  realtime last_fall = 0;
  realtime last_port_change = 0;
  realtime worst_output_delay = 0;
  int      contention = 0;

  realtime last_rise = 0;

  always @(negedge sck) last_fall = $realtime;
  always @(posedge sck) last_rise = $realtime;

  always @(port_io or port_oe) begin
    last_port_change = $realtime;
    if (port_oe && !cs_n && $realtime - last_fall > worst_output_delay &&
        $realtime - last_fall < 2 * SCK_HALF)
      worst_output_delay = $realtime - last_fall;
  end

  always @(posedge reg_clk) if (host_oe && port_oe) contention++;

  // Read round trip and prefetch slack
  realtime push_time[$];
  bit      measure_round_trip = 0;
  realtime worst_round_trip = 0;
  realtime least_slack = 1.0e9;
  realtime fetch_ready_time = 0;
  int      late_words = 0;

  always @(posedge reg_clk) begin
    if (u_regs.u_queue.do_push && !u_regs.push_write) push_time.push_back($realtime);
    if (u_regs.rsp_ready && push_time.size() > 0) begin
      if (measure_round_trip && $realtime - push_time[0] > worst_round_trip)
        worst_round_trip = $realtime - push_time[0];
      void'(push_time.pop_front());
    end
    if (!u_regs.queue_open) push_time.delete();
    if (!u_regs.fetch_valid && u_regs.valid_next) fetch_ready_time = $realtime;
    if (u_regs.word_start) begin
      if (!u_regs.fetch_valid) late_words++;
      else if ($realtime - fetch_ready_time < least_slack) least_slack = $realtime - fetch_ready_time;
    end
  end

  // Time from the end of a reset to the reopened queue
  realtime reset_end = 0;
  realtime worst_reopen = 0;

  always @(negedge reg_rst or negedge core_rst) reset_end = $realtime;

  always @(posedge u_regs.queue_open)
    if (reset_end > 0 && $realtime - reset_end > worst_reopen) worst_reopen = $realtime - reset_end;

  // QSPI host, one process that runs the transactions the tests post
  logic [31:0] write_words[$];
  logic [31:0] read_words[$];
  int          setup_errors = 0;

  int          host_posted = 0;
  int          host_served = 0;
  logic [7:0]  host_command;
  logic [23:0] host_addr;
  int          host_read_count;
  int          host_extra_nibbles;
  bit          host_at_once;

  task automatic host_edge();
    #(SCK_HALF - HOST_CO);
    sck = 1'b1;
    #(SCK_HALF);
    sck = 1'b0;
  endtask

  task automatic host_send(input logic [3:0] value);
    #(HOST_CO);
    host_io = value;
    host_oe = 1'b1;
    host_edge();
  endtask

  initial begin
    forever begin
      logic [3:0]  value;
      logic [31:0] word;

      wait (host_posted != host_served);
      read_words.delete();

      // Select at a random phase against reg_clk unless told otherwise
      if (!host_at_once) #($urandom_range(0, 19999) * 0.001);
      cs_n = 1'b0;

      host_send(host_command[7:4]);
      host_send(host_command[3:0]);
      for (int n = 5; n >= 0; n--) host_send(host_addr[4*n +: 4]);

      if (host_command == 8'h0B) begin
        for (int d = 0; d < 8; d++) begin
          #(HOST_CO);
          host_oe = 1'b0;
          host_edge();
        end
        for (int i = 0; i < host_read_count; i++) begin
          for (int n = 7; n >= 0; n--) begin
            #(HOST_CO);
            host_edge();
            value = io_bus;
            if (port_oe && $realtime - last_port_change < 2 * SCK_HALF - MAX_OUTPUT_DELAY)
              setup_errors++;
            word[4*n +: 4] = value;
          end
          read_words.push_back(word);
        end
      end else begin
        foreach (write_words[i]) begin
          word = write_words[i];
          for (int n = 7; n >= 0; n--) host_send(word[4*n +: 4]);
        end
        for (int n = 0; n < host_extra_nibbles; n++) host_send(4'h7);
      end

      #(HOST_CO);
      host_oe = 1'b0;
      #(SCK_HALF - HOST_CO);
      cs_n = 1'b1;
      #(CS_HIGH);
      host_served++;
    end
  end

  task automatic qspi_transfer(input logic [7:0] command, input logic [23:0] addr,
                               input int read_count, input int extra_nibbles, input bit at_once);
    int ticket;
    host_command       = command;
    host_addr          = addr;
    host_read_count    = read_count;
    host_extra_nibbles = extra_nibbles;
    host_at_once       = at_once;
    host_posted++;
    ticket = host_posted;
    wait (host_served == ticket);
  endtask

  task automatic qspi_write(input logic [23:0] addr);
    qspi_transfer(8'h02, addr, 0, 0, 1'b0);
  endtask

  task automatic qspi_read(input logic [23:0] addr, input int count);
    qspi_transfer(8'h0B, addr, count, 0, 1'b0);
  endtask

  task automatic write1(input logic [23:0] addr, input logic [31:0] data);
    write_words = '{data};
    qspi_write(addr);
  endtask

  task automatic read1(input logic [23:0] addr, output logic [31:0] data);
    qspi_read(addr, 1);
    data = read_words[0];
  endtask

  task automatic expect_read(input logic [23:0] addr, input logic [31:0] data, input string what);
    logic [31:0] value;
    read1(addr, value);
    check(value === data, $sformatf("%s: read %06h gave %08h, expected %08h", what, addr, value, data));
  endtask

  // Reference SECDED, columns enumerated here rather than taken from the package
  logic [63:0][7:0] reference_column;

  initial begin
    int count3, count5;
    count3 = 0;
    count5 = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3) begin
        reference_column[count3] = 8'(v);
        count3++;
      end
    end
    for (int v = 0; v < 256 && count5 < 8; v++) begin
      if ($countones(v) == 5) begin
        reference_column[56 + count5] = 8'(v);
        count5++;
      end
    end
  end

  function automatic logic [7:0] reference_check(input logic [63:0] data);
    logic [7:0] check_bits;
    check_bits = '0;
    for (int d = 0; d < 64; d++)
      if (data[d]) check_bits ^= reference_column[d];
    return check_bits;
  endfunction

  function automatic logic [SPLITTER_BITS-1:0] reference_encode(input logic [KEY_BITS-1:0] key);
    logic [SPLITTER_BITS-1:0] encoded;
    for (int k = 0; k < CODEWORDS; k++) begin
      logic [63:0] data;
      data = key[KEY_BITS - 1 - 64 * k -: 64];
      encoded[72 * k +: 72] = {reference_check(data), data};
    end
    return encoded;
  endfunction

  // In-order rank of a heap node, the inverse of the loader's mapping
  function automatic int node_rank(input int node);
    int depth;
    depth = $clog2(node + 1) - 1;
    return (2 * (node - (1 << depth)) + 1) * (1 << (8 - depth));
  endfunction

  function automatic logic [23:0] splitter_addr(input int bank, input int index, input int word);
    return 24'(32'h010000 + 32'h1000 * bank + SPLITTER_WORDS * index + word);
  endfunction

  // Random splitters of one bank load
  logic [KEY_BITS-1:0] splitter_key [REFERENCE_SPLITTERS];

  task automatic make_splitters(input int seed);
    int state;
    state = seed;
    for (int i = 0; i < REFERENCE_SPLITTERS; i++)
      for (int w = 0; w < SPLITTER_WORDS; w++) begin
        state = state * 1103515245 + 12345;
        splitter_key[i][KEY_BITS - 1 - 32 * w -: 32] = 32'(state) ^ 32'(i << 20);
      end
  endtask

  task automatic queue_splitter_words(input int first, input int count);
    write_words.delete();
    for (int i = first; i < first + count; i++)
      for (int w = 0; w < SPLITTER_WORDS; w++)
        write_words.push_back(splitter_key[i][KEY_BITS - 1 - 32 * w -: 32]);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic pulse_rows(input logic [2:0] value);
    @(posedge core_clk);
    rows_dispatched <= value;
    @(posedge core_clk);
    rows_dispatched <= '0;
  endtask

  task automatic pulse_lost(input logic [2:0] value);
    @(posedge core_clk);
    link_lost <= value;
    @(posedge core_clk);
    link_lost <= '0;
  endtask

  // The write ports of state that a core reset keeps change only on a core
  // clock edge, also when a reset asserts between edges
  realtime core_edge_time = 0.0;
  int      off_edge_changes = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(spl_we, spl_bank, spl_node, col_we, col_addr, col_word, link_release, hist_clear,
           link_soft_rst, irq_event)
    if ($realtime > 0.0 && $realtime != core_edge_time) begin
      if (off_edge_changes < 4) $display("regs: FAIL kept-state write port changed between core edges at %.3f ns",
                                         $realtime);
      off_edge_changes++;
    end

  // Tests
  task automatic test_register_domain();
    logic [31:0] value;
    $display("regs: register-domain registers");

    expect_read(24'h000000, {16'h5250, 8'(IMAGE_VERSION), 8'(VARIANT_ID)}, "ID");
    expect_read(24'h000002, 32'h0000_0003, "PORT_STATUS after reset");

    write1(24'h000005, 32'hDEAD_BEEF);
    expect_read(24'h000005, 32'hDEAD_BEEF, "SCRATCH single");

    write_words = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0100, 32'h0000_0015,
                    32'h0000_0000, 32'h1234_5678, 32'hFFFF_FFFF};
    qspi_write(24'h000000);
    qspi_read(24'h000000, 8);
    check(read_words[0] === {16'h5250, 8'(IMAGE_VERSION), 8'(VARIANT_ID)}, "burst read ID");
    check(read_words[1] === 32'h0, "burst read RESET reads zero");
    check(read_words[2] === 32'h0000_0003, "burst write leaves PORT_STATUS");
    check(read_words[3] === 32'h0000_0015, "burst IRQ_ENABLE");
    check(read_words[4] === 32'h0, "burst IRQ_STATUS");
    check(read_words[5] === 32'h1234_5678, "burst SCRATCH");
    check(read_words[6] === 32'h0, "burst unmapped reads zero");
    check(read_words[7] === 32'h0, "burst unmapped reads zero");
    check(soft_reset_count[0] == 0 && soft_reset_count[1] == 0 && soft_reset_count[2] == 0,
          "burst write of zero to RESET resets nothing");

    write1(24'h000003, 32'hFFFF_FFFF);
    expect_read(24'h000003, 32'h0000_007F, "IRQ_ENABLE width");
    write1(24'h000003, 32'h0);

    // Unknown command is ignored to the end of the transaction
    write_words = '{32'h0BAD_0BAD};
    qspi_transfer(8'h9F, 24'h000005, 0, 0, 1'b0);
    expect_read(24'h000005, 32'h1234_5678, "unknown command ignored");

    // A partial word at the end of a write is dropped
    write_words = '{32'h5555_AAAA};
    qspi_transfer(8'h02, 24'h000005, 0, 5, 1'b0);
    expect_read(24'h000005, 32'h5555_AAAA, "partial word dropped");

    // Lock and reset levels
    core_locked = 1'b0;
    tx_rst      = 1'b1;
    wait_reg(6);
    read1(24'h000002, value);
    check(value[3:0] == 4'b1010, $sformatf("PORT_STATUS shows tx reset and core unlocked (%08h)", value));
    tx_rst = 1'b0;
    core_locked = 1'b1;
    read1(24'h000004, value);
    check(value[5], "IRQ_STATUS shows PLL lock lost");
    write1(24'h000004, 32'h0000_0020);
    expect_read(24'h000004, 32'h0, "IRQ_STATUS cleared by writing one");

    // Soft reset pulses
    write1(24'h000001, 32'h0000_0001);
    wait_reg(60);
    check(soft_reset_count[0] == 1, "RESET bit 0 pulses soft_rst_core");
    write1(24'h000001, 32'h0000_0002);
    wait_reg(60);
    check(soft_reset_count[1] == 1, "RESET bit 1 pulses soft_rst_tx");
    expect_read(24'h000002, 32'h0000_0003, "PORT_STATUS after core and transmit resets");
  endtask

  task automatic test_interrupts();
    logic [31:0] value;
    $display("regs: interrupts");

    write1(24'h000004, 32'h7F);
    write1(24'h000003, 32'h3F);
    check(irq_n === 1'b1, "irq_n high with no status");

    pulse_lost(3'b101);
    wait_reg(20);
    read1(24'h000004, value);
    check(value[5:0] == 6'b000101, $sformatf("loss events reach IRQ_STATUS (%02h)", value[5:0]));
    check(irq_n === 1'b0, "irq_n low for an enabled status bit");

    write1(24'h000003, 32'h38);
    wait_reg(4);
    check(irq_n === 1'b1, "irq_n high once the set bits are disabled");

    // A fatal error on every core cycle still crosses as events
    @(posedge core_clk);
    ecc_fatal      <= '1;
    ecc_fatal_addr <= {LANES{10'h2A5}};
    repeat (200) @(posedge core_clk);
    ecc_fatal <= '0;
    wait_reg(20);
    read1(24'h000004, value);
    check(value[4], "uncorrectable error event crosses under a steady stream");
    check(irq_n === 1'b0, "irq_n low for the uncorrectable error");

    write1(24'h000004, 32'h7F);
    write1(24'h000003, 32'h0);
    expect_read(24'h000004, 32'h0, "IRQ_STATUS cleared");
    check(irq_n === 1'b1, "irq_n released");

    // An event that arrives while the previous one is crossing is kept and
    // crosses after it, here after the host has cleared the first one
    fork
      write1(24'h000004, 32'h10);
      begin
        wait (u_regs.nibble_taken && u_regs.phase == u_regs.PHASE_WRITE && u_regs.count == 3'd5);
        @(posedge core_clk);
        ecc_fatal <= 1'b1;
        @(posedge core_clk);
        ecc_fatal <= '0;
        @(posedge core_clk);
        ecc_fatal <= 1'b1;
        @(posedge core_clk);
        ecc_fatal <= '0;
      end
    join
    wait_reg(40);
    read1(24'h000004, value);
    check(value[4], "second event during a crossing is not lost");
    write1(24'h000004, 32'h7F);
    write1(24'h000100, 32'h0000_0080);
  endtask

  task automatic test_core_registers();
    logic [31:0] value;
    $display("regs: core registers");

    // Status
    expect_read(24'h000101, {15'd0, 1'b0, 3'd0, link_valid, claim, bank_loading, bank_free},
                "BANK_STATUS");
    expect_read(24'h000102, {20'd0, loss_pending, xoff, dispatching, link_up}, "LINK_STATUS");

    // CONTROL pulses
    write1(24'h000100, 32'h0000_071F);
    wait_reg(10);
    check(commit_count[0] == 1 && commit_count[1] == 1, "CONTROL commits");
    check(release_count[0] == 1 && release_count[1] == 1 && release_count[2] == 1, "CONTROL releases");
    check(link_reset_count[0] == 1 && link_reset_count[1] == 1 && link_reset_count[2] == 1,
          "CONTROL link soft resets");
    expect_read(24'h000100, 32'h0, "CONTROL reads zero");

    // INJECT read-back
    write1(24'h000103, 32'hFFFF_FFFF);
    expect_read(24'h000103, 32'h0003_FFFF, "INJECT width");
    write1(24'h000103, 32'h0);

    // Schema of both banks
    for (int b = 0; b < 2; b++) begin
      write_words.delete();
      write_words.push_back(32'h0000_0300 | 32'(5 + b));
      write_words.push_back(32'h7654_3210 + 32'(b));
      write_words.push_back(32'h0A98_7654);
      for (int n = 3; n < 8; n++) write_words.push_back(32'hFFFF_FFFF);
      for (int k = 0; k < KEY_COLS; k++)
        write_words.push_back(32'(((k + b) % 16) << 8 | (k % 8) << 4 | k));
      qspi_write(24'(32'h000200 + 32'h20 * b));
    end
    for (int b = 0; b < 2; b++) begin
      qspi_read(24'(32'h000200 + 32'h20 * b), 8 + KEY_COLS);
      check(read_words[0] === (32'h0000_0300 | 32'(5 + b)), "schema word 0");
      check(read_words[1] === 32'h7654_3210 + 32'(b), "schema word 1");
      check(read_words[2] === 32'h0A98_7654, "schema word 2");
      check(read_words[5] === 32'h0, "schema gap reads zero");
      for (int k = 0; k < KEY_COLS; k++)
        check(read_words[8 + k] === (32'(((k + b) % 16) << 8 | (k % 8) << 4 | k) & 32'h0000_0F7F),
              $sformatf("schema key %0d bank %0d", k, b));
      check(schema[b].column_count == 5'(5 + b) && schema[b].key_count == 4'd3,
            "schema counts drive the lanes");
      check(schema[b].column_type[0] == 4'(b) && schema[b].column_type[15] == 4'h0,
            "schema types drive the lanes");
      check(schema[b].key[1].column == 4'd1 && schema[b].key[1].descending &&
            !schema[b].key[1].nullable && schema[b].key[1].collation == 4'(1 + b),
            "schema key fields drive the lanes");
    end

    // Counters
    for (int i = 0; i < 5; i++) pulse_rows(3'b111);
    pulse_rows(3'b010);
    pulse_lost(3'b100);
    @(posedge core_clk);
    error_row <= 1'b1;
    @(posedge core_clk);
    error_row <= 1'b0;
    @(posedge core_clk);
    ecc_corrected <= '1;
    @(posedge core_clk);
    ecc_corrected <= '0;
    ecc_fatal     <= LANES'(2'b10) | LANES'(1 << (LANES - 1));
    ecc_fatal_addr <= {LANES{10'h3FF}};
    ecc_fatal_addr[1] <= 10'h155;
    @(posedge core_clk);
    ecc_fatal <= '0;
    qspi_read(24'h000110, 11);
    check(read_words[0] == 5 && read_words[1] == 6 && read_words[2] == 5, "ROWS counters");
    check(read_words[3] == 1, "ERROR_ROWS counter");
    check(read_words[4] == LANES, "ECC_CORRECTED sums the lanes");
    check(read_words[5] == 2, "ECC_FATAL sums the lanes");
    check(read_words[6] == 32'h155, "ECC_FATAL_ADDR keeps the lowest lane");
    check(read_words[7] == 0 && read_words[8] == 0 && read_words[9] == 1, "LOSSES counters");
    check(read_words[10] == 0, "REFUSED counter");
    write1(24'h000100, 32'h0000_0080);
    qspi_read(24'h000110, 11);
    begin
      int nonzero;
      nonzero = 0;
      foreach (read_words[i]) if (read_words[i] != 0) nonzero++;
      check(nonzero == 0, "CONTROL bit 7 clears the counters");
    end
    write1(24'h000004, 32'h7F);

    // Histogram reads, single and burst
    measure_round_trip = 1;
    expect_read(24'h030007, histogram_value(1'b0, 9'd7), "HISTOGRAM single");
    histogram_latency = 9;
    qspi_read(24'h0303FA, 12);
    for (int i = 0; i < 12; i++) begin
      logic [9:0] entry;
      entry = 10'(32'h3FA + i);
      check(read_words[i] === (entry[9] || i < 6 ? histogram_value(entry[9], entry[8:0]) : 32'h0),
            $sformatf("HISTOGRAM burst word %0d", i));
    end
    histogram_latency = 4;
    measure_round_trip = 0;
    read1(24'h000002, value);
    check(!value[8], "no dropped access in histogram bursts");

    // Histogram clear only for a free bank
    bank_free = 2'b01;
    write1(24'h000100, 32'h0000_0060);
    wait_reg(10);
    check(clear_count[0] == 1 && clear_count[1] == 0, "histogram clear of the free bank only");
    expect_read(24'h00011A, 32'h1, "refused histogram clear is counted");
    read1(24'h000101, value);
    check(value[16], "refused histogram clear sets the refused bit");
    bank_free = 2'b11;
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
  endtask

  task automatic check_splitter_log(input int first, input int count, input int bank, input string what);
    int errors;
    errors = 0;
    if (splitter_log.size() != count) begin
      check(0, $sformatf("%s: %0d splitters stored, expected %0d", what, splitter_log.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      logic [SPLITTER_LOG_BITS-1:0] entry;
      logic                         entry_bank;
      logic [8:0]                   entry_node;
      logic [SPLITTER_BITS-1:0]     entry_data;
      entry = splitter_log[i];
      {entry_bank, entry_node, entry_data} = entry;
      if (node_rank(int'(entry_node)) != first + i + 1 || entry_bank != 1'(bank) ||
          entry_data !== reference_encode(splitter_key[first + i])) begin
        if (errors < 4)
          $display("regs: splitter %0d: node %0d bank %0d data %h", first + i, entry_node,
                   entry_bank, entry_data);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: %0d splitters with a wrong node, bank or codeword", what, errors));
  endtask

  task automatic test_bank_load();
    realtime start, finish;
    logic [31:0] value;
    $display("regs: bank load of %0d splitters in one burst", REFERENCE_SPLITTERS);

    make_splitters(1);
    queue_splitter_words(0, REFERENCE_SPLITTERS);
    splitter_log.delete();
    fork
      qspi_write(splitter_addr(1, 0, 0));
      begin
        @(negedge cs_n);
        start = $realtime;
        @(posedge cs_n);
        finish = $realtime;
      end
    join
    wait_reg(20);
    check_splitter_log(0, REFERENCE_SPLITTERS, 1, "bank load");
    check(node_rank(1) == 256 && node_rank(256) == 1 && node_rank(511) == 511, "rank reference");
    $display("regs: bank load of %0d words took %.3f ms from CS_N low to CS_N high, the last splitter was stored %.0f ns after the last SCK rising edge",
             write_words.size(), (finish - start) / 1.0e6, last_splitter_time - last_rise);
    read1(24'h000002, value);
    check(!value[8], "no dropped access in the bank load");

    // Refused stores write nothing and are counted
    $display("regs: refused splitter and collation writes");
    accept_bank = 2'b10;
    splitter_log.delete();
    queue_splitter_words(3, 2);
    qspi_write(splitter_addr(0, 3, 0));
    wait_reg(10);
    check(splitter_log.size() == 0, "refused splitters are not broadcast");
    expect_read(24'h00011A, 32'h2, "REFUSED counts each refused splitter");
    read1(24'h000101, value);
    check(value[16], "BANK_STATUS refused bit");
    read1(24'h000004, value);
    check(value[3], "IRQ_STATUS refused bit");
    accept_bank = 2'b11;

    // Schema writes are checked as well
    accept_bank = 2'b01;
    write1(24'h000220, 32'h0000_0000);
    expect_read(24'h000220, 32'h0000_0306, "refused schema write leaves the schema");
    expect_read(24'h00011A, 32'h3, "refused schema write is counted");
    accept_bank = 2'b11;
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
  endtask

  task automatic test_inject();
    logic [SPLITTER_BITS-1:0] expected;
    logic [31:0] value;
    $display("regs: error injection");

    // Data bit 5 and check bit 6 of the last codeword
    write1(24'h000103, {14'd0, 2'(CODEWORDS - 1), 1'b1, 7'd70, 1'b1, 7'd5});
    splitter_log.delete();
    queue_splitter_words(40, 2);
    qspi_write(splitter_addr(0, 40, 0));
    wait_reg(10);
    expected = reference_encode(splitter_key[40]);
    expected[72 * (CODEWORDS - 1) + 5]  ^= 1'b1;
    expected[72 * (CODEWORDS - 1) + 70] ^= 1'b1;
    check(splitter_log.size() == 2, "two splitters stored");
    if (splitter_log.size() == 2) begin
      check(SPLITTER_BITS'(splitter_log[0]) === expected, "INJECT flips the chosen bits of one codeword");
      check(SPLITTER_BITS'(splitter_log[1]) === reference_encode(splitter_key[41]), "INJECT acts once");
    end
    expect_read(24'h000103, 32'h0, "INJECT cleared after use");

    // Flip two data bits of codeword 0, kept over a refused store
    write1(24'h000103, {14'd0, 2'd0, 1'b1, 7'd63, 1'b1, 7'd0});
    accept_bank = 2'b00;
    queue_splitter_words(41, 1);
    qspi_write(splitter_addr(0, 41, 0));
    read1(24'h000103, value);
    check(value != 0, "INJECT kept over a refused store");
    accept_bank = 2'b11;
    splitter_log.delete();
    qspi_write(splitter_addr(0, 41, 0));
    wait_reg(10);
    expected = reference_encode(splitter_key[41]);
    expected[0]  ^= 1'b1;
    expected[63] ^= 1'b1;
    check(splitter_log.size() == 1 && SPLITTER_BITS'(splitter_log[0]) === expected,
          "INJECT double error in codeword 0");
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
  endtask

  task automatic test_collation();
    logic [31:0] value;
    $display("regs: collation writes");

    collation_log.delete();
    collation_writes.delete();
    write_words = '{32'hFFFF_0101, 32'h0000_0000, 32'h0000_1234, 32'h0001_0000, 32'h0000_FFFF};
    qspi_write(24'h020FFB);
    wait_reg(10);
    check(collation_log.size() == 3, $sformatf("three of five collation writes stored (%0d)",
                                               collation_log.size()));
    if (collation_log.size() == 3) begin
      check(collation_log[0] == {12'hFFB, 16'h0101}, "collation entry FFB");
      check(collation_log[1] == {12'hFFD, 16'h1234}, "collation entry FFD");
      check(collation_log[2] == {12'hFFF, 16'hFFFF}, "collation entry FFF");
      check(collation_matches(collation_writes[collation_writes.size() - 2], 12'hFFD, 16'h1234,
                              '0, 0, 1), "entry FFD written to every lane with its parity in one cycle");
    end
    expect_read(24'h00011A, 32'h2, "weight 0 is counted as refused");

    accept_collation = 1'b0;
    write1(24'h020010, 32'h0000_0042);
    wait_reg(10);
    check(collation_log.size() == 3, "collation write refused by the bank controller");
    expect_read(24'h00011A, 32'h3, "refused collation write is counted");
    accept_collation = 1'b1;
    read1(24'h000002, value);
    check(!value[8], "no dropped access in collation writes");
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
  endtask

  // Parity injection, arms and errors
  function automatic logic [31:0] parity_inject_word(input int code, input int bit_index);
    return {19'd0, 5'(code), 1'b0, 7'(bit_index)};
  endfunction

  // Arms as {histogram 1, histogram 0, result, FIFO, ingest 2, ingest 1, ingest 0}
  function automatic logic [6:0] arms();
    return {hist_inject_arm, result_inject_arm, order_inject_arm, ingest_inject_arm};
  endfunction

  function automatic logic [6:0] arm_of(input int code);
    case (code)
      2:       return 7'b0001000;
      3:       return 7'b0010000;
      4:       return 7'b0100000;
      5:       return 7'b1000000;
      8:       return 7'b0000001;
      9:       return 7'b0000010;
      10:      return 7'b0000100;
      default: return 7'b0000000;
    endcase
  endfunction

  task automatic pulse_inject_done(input logic [6:0] done);
    @(posedge core_clk);
    {hist_inject_done, result_inject_done, order_inject_done, ingest_inject_done} <= done;
    @(posedge core_clk);
    {hist_inject_done, result_inject_done, order_inject_done, ingest_inject_done} <= '0;
  endtask

  task automatic collation_write(input logic [11:0] entry, input logic [15:0] weight);
    write1({12'h020, entry}, {16'd0, weight});
    wait_reg(10);
  endtask

  task automatic test_parity_inject();
    int          targets[7] = '{2, 3, 4, 5, 8, 9, 10};
    int          widths[7]  = '{25, 35, 33, 33, 69, 69, 69};
    logic [31:0] value;
    $display("regs: parity injection");

    // Arm each queue and histogram target, answered by its done pulse
    foreach (targets[i]) begin
      int code, bit_index;
      code      = targets[i];
      bit_index = widths[i] - 1 - i;
      write1(24'h000104, parity_inject_word(code, bit_index));
      expect_read(24'h000104, parity_inject_word(code, bit_index),
                  $sformatf("PARITY_INJECT reads back code %0d", code));
      check(arms() == arm_of(code) && inject_bit == 7'(bit_index),
            $sformatf("code %0d arms its target alone (%07b, bit %0d)", code, arms(), inject_bit));
      pulse_inject_done(~arm_of(code));
      wait_reg(2);
      check(arms() == arm_of(code), $sformatf("code %0d kept over the other targets' done", code));
      pulse_inject_done(arm_of(code));
      wait_reg(2);
      check(arms() == '0 && inject_bit == '0, $sformatf("code %0d disarmed by its done", code));
      expect_read(24'h000104, 32'h0, $sformatf("PARITY_INJECT cleared after code %0d", code));
    end

    // Every lane, applied to the next accepted collation write only
    collation_writes.delete();
    write1(24'h000104, parity_inject_word(1, 17));
    accept_collation = 1'b0;
    collation_write(12'h021, 16'h1111);
    accept_collation = 1'b1;
    check(collation_writes.size() == 0, "refused collation write stores nothing");
    expect_read(24'h000104, parity_inject_word(1, 17), "collation injection kept over a refused write");
    collation_write(12'h022, 16'h2222);
    collation_write(12'h023, 16'h3333);
    check(collation_writes.size() == 2, $sformatf("two collation writes stored (%0d)", collation_writes.size()));
    if (collation_writes.size() == 2) begin
      check(collation_matches(collation_writes[0], 12'h022, 16'h2222, '1, 17, 1),
            "code 1 flips bit 17 in every lane in one cycle");
      check(collation_matches(collation_writes[1], 12'h023, 16'h3333, '0, 0, 1),
            "collation injection acts once");
    end
    expect_read(24'h000104, 32'h0, "PARITY_INJECT cleared by the collation write");

    // Every lane, a weight bit
    collation_writes.delete();
    write1(24'h000104, parity_inject_word(1, 6));
    collation_write(12'h024, 16'h8421);
    check(collation_writes.size() == 1 &&
          collation_matches(collation_writes[0], 12'h024, 16'h8421, '1, 6, 1),
          "code 1 flips weight bit 6 in every lane");

    // One lane at a time, the flipped word and then the clean word to the others
    for (int lane = 0; lane < LANES; lane++) begin
      collation_writes.delete();
      write1(24'h000104, parity_inject_word(16 + lane, (5 * lane + 3) % 18));
      check(arms() == '0, $sformatf("code %0d arms no queue", 16 + lane));
      collation_write(12'(12'h040 + lane), 16'h0181);
      check(collation_writes.size() == 1 &&
            collation_matches(collation_writes[0], 12'(12'h040 + lane), 16'h0181, LANES'(1 << lane),
                              (5 * lane + 3) % 18, 2),
            $sformatf("code %0d flips bit %0d of lane %0d alone", 16 + lane, (5 * lane + 3) % 18, lane));
      expect_read(24'h000104, 32'h0, $sformatf("PARITY_INJECT cleared after code %0d", 16 + lane));
      collation_write(12'(12'h048 + lane), 16'h0203);
      check(collation_writes.size() == 2 &&
            collation_matches(collation_writes[1], 12'(12'h048 + lane), 16'h0203, '0, 0, 1),
            $sformatf("write after code %0d is clean", 16 + lane));
    end

    // Codes that name no RAM, and bits beyond the word, are stored as zero
    begin
      int bad_code[13] = '{0, 6, 7, 11, 15, 16 + LANES, 31, 1, 16, 2, 3, 4, 8};
      int bad_bit[13]  = '{1, 0, 0, 0,  0,  0,          0,  18, 18, 25, 35, 33, 69};
      int errors;
      errors = 0;
      foreach (bad_code[i]) begin
        write1(24'h000104, parity_inject_word(2, 1));
        write1(24'h000104, parity_inject_word(bad_code[i], bad_bit[i]) | 32'hFFFF_E080);
        read1(24'h000104, value);
        if (value != 0 || arms() != '0) begin
          $display("regs: code %0d bit %0d read back %08h, arms %07b", bad_code[i], bad_bit[i],
                   value, arms());
          errors++;
        end
      end
      collation_writes.delete();
      collation_write(12'h050, 16'h0202);
      check(errors == 0 && collation_writes.size() == 1 &&
            collation_matches(collation_writes[0], 12'h050, 16'h0202, '0, 0, 1),
            $sformatf("writes naming no RAM or bit are stored as zero (%0d errors)", errors));
    end

    // The last bit of each word is taken, unused fields read zero
    write1(24'h000104, parity_inject_word(8, 68) | 32'hFFFF_E080);
    expect_read(24'h000104, parity_inject_word(8, 68), "ingest bit 68 taken, other fields read zero");

    // Kept through a core reset, then applied
    reset_core(30);
    wait_reg(40);
    expect_read(24'h000104, parity_inject_word(8, 68), "PARITY_INJECT kept through a core reset");
    check(ingest_inject_arm == 3'b001, "ingest arm kept through a core reset");
    pulse_inject_done(7'b0000001);
    wait_reg(2);
    expect_read(24'h000104, 32'h0, "PARITY_INJECT cleared after the reset");
  endtask

  task automatic parity_pulse(input int kind, input int index, input logic [11:0] addr);
    @(posedge core_clk);
    case (kind)
      0: begin coll_error[index] <= 1'b1; coll_error_addr[index] <= addr; end
      1: begin ingest_error[index] <= 1'b1; ingest_error_addr[index] <= 11'(addr); end
      2: begin order_error <= 1'b1; order_error_addr <= 9'(addr); end
      3: begin result_error <= 1'b1; result_error_addr <= 10'(addr); end
      default: begin hist_error <= 1'b1; hist_error_bank <= 1'(index); hist_error_addr <= 9'(addr); end
    endcase
    @(posedge core_clk);
    coll_error   <= '0;
    ingest_error <= '0;
    order_error  <= 1'b0;
    result_error <= 1'b0;
    hist_error   <= 1'b0;
  endtask

  task automatic expect_last(input int code, input int addr, input string what);
    expect_read(24'h000106, {1'b1, 10'd0, 5'(code), 16'(addr)}, what);
  endtask

  task automatic test_parity_errors();
    logic [31:0] value;
    $display("regs: parity counters, last error and status");

    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
    qspi_read(24'h000104, 3);
    check(read_words[1] == 0 && read_words[2] == 0, "PARITY_STATUS and PARITY_LAST start at zero");

    // Every lane at once counts each lane, and the lowest lane is kept
    @(posedge core_clk);
    coll_error <= '1;
    for (int lane = 0; lane < LANES; lane++) coll_error_addr[lane] <= 12'(12'hA00 + 17 * lane);
    @(posedge core_clk);
    coll_error <= '0;
    wait_reg(4);
    expect_read(24'h000120, LANES, "collation count sums the lanes");
    expect_last(16, 12'hA00, "PARITY_LAST keeps the lowest lane");

    @(posedge core_clk);
    coll_error <= LANES'(1 << (LANES - 1)) | LANES'(2);
    coll_error_addr[1]         <= 12'h123;
    coll_error_addr[LANES - 1] <= 12'hFFF;
    @(posedge core_clk);
    coll_error <= '0;
    wait_reg(4);
    expect_last(17, 12'h123, "PARITY_LAST names lane 1 by code 17");

    // Other RAMs, one at a time and together
    parity_pulse(1, 2, 12'h4AB);
    expect_last(10, 12'h4AB, "ingest error of link 2");
    parity_pulse(4, 1, 12'h1C3);
    expect_last(5, 12'h1C3, "histogram error of bank 1");
    @(posedge core_clk);
    coll_error[0]        <= 1'b1;
    ingest_error         <= 3'b011;
    ingest_error_addr[0] <= 11'h201;
    ingest_error_addr[1] <= 11'h202;
    hist_error           <= 1'b1;
    hist_error_bank      <= 1'b0;
    hist_error_addr      <= 9'h003;
    result_error         <= 1'b1;
    result_error_addr    <= 10'h3C4;
    order_error          <= 1'b1;
    order_error_addr     <= 9'h105;
    @(posedge core_clk);
    {coll_error, ingest_error, hist_error, result_error, order_error} <= '0;
    wait_reg(4);
    expect_last(2, 12'h105, "FIFO error wins in one cycle with every other RAM");
    @(posedge core_clk);
    hist_error      <= 1'b1;
    hist_error_bank <= 1'b1;
    hist_error_addr <= 9'h0F0;
    result_error    <= 1'b1;
    ingest_error[0] <= 1'b1;
    @(posedge core_clk);
    {hist_error, result_error, ingest_error} <= '0;
    wait_reg(4);
    expect_last(3, 12'h3C4, "result buffer error wins over histogram and ingest");

    qspi_read(24'h000120, 8);
    check(read_words[0] == LANES + 3, $sformatf("collation count %0d", read_words[0]));
    check(read_words[1] == 2 && read_words[2] == 1 && read_words[3] == 1,
          $sformatf("ingest counts %0d %0d %0d", read_words[1], read_words[2], read_words[3]));
    check(read_words[4] == 1, $sformatf("FIFO count %0d", read_words[4]));
    check(read_words[5] == 2, $sformatf("result buffer count %0d", read_words[5]));
    check(read_words[6] == 3, $sformatf("histogram count %0d", read_words[6]));
    check(read_words[7] == 0, "0x127 reads zero");

    // Counts and the last error stay through a core reset
    reset_core(30);
    wait_reg(40);
    qspi_read(24'h000120, 7);
    check(read_words[0] == LANES + 3 && read_words[6] == 3, "parity counts kept through a core reset");
    expect_last(3, 12'h3C4, "PARITY_LAST kept through a core reset");

    // Failed bits on a repeated address of the same queue
    write1(24'h000100, 32'h0000_00E0);
    parity_pulse(1, 0, 12'h210);
    parity_pulse(1, 0, 12'h410);
    parity_pulse(1, 0, 12'h411);
    expect_read(24'h000105, 32'h0, "other word or unit of an ingest buffer is no repeat");
    parity_pulse(1, 0, 12'h611);
    expect_read(24'h000105, 32'h1, "ingest unit repeated in its odd word sets bit 0");
    parity_pulse(1, 1, 12'h233);
    parity_pulse(1, 2, 12'h233);
    parity_pulse(2, 0, 12'h1F0);
    parity_pulse(2, 0, 12'h1F1);
    parity_pulse(3, 0, 12'h3FF);
    parity_pulse(3, 0, 12'h000);
    parity_pulse(3, 0, 12'h3FF);
    expect_read(24'h000105, 32'h1, "same address in two queues, or after another, is no repeat");
    parity_pulse(2, 0, 12'h1F1);
    parity_pulse(1, 2, 12'h633);
    parity_pulse(3, 0, 12'h3FF);
    expect_read(24'h000105, 32'h1D, "FIFO, result buffer and ingest 2 repeats set bits 3, 4 and 2");

    // Histogram bits, cleared only by an accepted clear of the bank
    parity_pulse(4, 1, 12'h1AB);
    read1(24'h000105, value);
    check(value == 32'h21D, $sformatf("histogram error sets bit 9 (%08h)", value));
    bank_free = 2'b01;
    write1(24'h000100, 32'h0000_0040);
    wait_reg(10);
    read1(24'h000105, value);
    check(value[9], "refused clear of bank 1 keeps its bit");
    parity_pulse(4, 0, 12'h000);
    bank_free = 2'b11;

    // CONTROL[7] clears the counts, the last error and the queue bits
    write1(24'h000100, 32'h0000_0080);
    qspi_read(24'h000120, 7);
    begin
      int nonzero;
      nonzero = 0;
      foreach (read_words[i]) if (read_words[i] != 0) nonzero++;
      check(nonzero == 0, "CONTROL bit 7 clears PARITY_COUNT");
    end
    qspi_read(24'h000104, 3);
    check(read_words[1] == 32'h300, $sformatf("CONTROL bit 7 keeps only the histogram bits (%08h)",
                                              read_words[1]));
    check(read_words[2] == 0, "CONTROL bit 7 clears PARITY_LAST");
    write1(24'h000100, 32'h0000_0040);
    expect_read(24'h000105, 32'h100, "clear of bank 1 resets bit 9 alone");
    write1(24'h000100, 32'h0000_0020);
    expect_read(24'h000105, 32'h0, "clear of bank 0 resets bit 8");

    // A repeat needs two errors after CONTROL[7]
    parity_pulse(2, 0, 12'h1F1);
    expect_read(24'h000105, 32'h0, "first FIFO error after CONTROL bit 7 is no repeat");

    // Interrupt bit 6 for any parity error
    write1(24'h000004, 32'h7F);
    write1(24'h000003, 32'h40);
    wait_reg(4);
    check(irq_n === 1'b1, "irq_n high before a parity error");
    parity_pulse(0, LANES - 1, 12'h777);
    wait_reg(20);
    expect_read(24'h000004, 32'h40, "collation error sets IRQ_STATUS bit 6 alone");
    check(irq_n === 1'b0, "irq_n low for an enabled parity error");
    write1(24'h000004, 32'h40);
    wait_reg(4);
    check(irq_n === 1'b1, "irq_n released when bit 6 is cleared");
    parity_pulse(4, 0, 12'h001);
    wait_reg(20);
    expect_read(24'h000004, 32'h40, "histogram error sets IRQ_STATUS bit 6");
    write1(24'h000004, 32'h7F);
    write1(24'h000003, 32'h0);
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000100, 32'h0000_0020);

    // A FIFO or result buffer error and the core reset that it requests,
    // asserted just after the edge that takes the error. The inputs change
    // on the falling edge, so that the edge that takes them is known.
    for (int kind = 2; kind <= 3; kind++) begin
      string ram_name;
      if (kind == 2) ram_name = "FIFO";
      else           ram_name = "result buffer";
      @(negedge core_clk);
      if (kind == 2) begin order_error <= 1'b1; order_error_addr <= 9'h0AA; end
      else begin result_error <= 1'b1; result_error_addr <= 10'h2BB; end
      @(posedge core_clk);
      #1;
      order_error  <= 1'b0;
      result_error <= 1'b0;
      reset_core(30);
      wait_reg(40);
      qspi_read(24'h000124, 2);
      check(read_words[kind - 2] == 1, $sformatf("%s error counted through the reset it causes",
                                                 ram_name));
      expect_last(kind, kind == 2 ? 12'h0AA : 12'h2BB, "PARITY_LAST set through the reset");
      expect_read(24'h000004, 32'h40, "IRQ_STATUS bit 6 set through the reset");
      write1(24'h000004, 32'h7F);
    end
    write1(24'h000100, 32'h0000_0080);
  endtask

  task automatic expect_bank_status(input logic [1:0] broken, input logic [1:0] loading,
                                    input string what);
    logic [31:0] value;
    read1(24'h000101, value);
    check(value[18:17] == broken && value[3:2] == loading,
          $sformatf("%s: BANK_STATUS %08h, expected broken %02b and open %02b", what, value,
                    broken, loading));
  endtask

  task automatic test_broken_loads();
    logic [31:0] value;
    int          commits[2];
    int          drops;
    $display("regs: broken loads");

    // Reload word 0 of both banks, marked by the core resets of the tests
    // above, and close them
    write1(24'h000200, 32'h0000_0305);
    write1(24'h000220, 32'h0000_0306);
    write1(24'h000100, 32'h0000_0003);
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
    expect_bank_status(2'b00, 2'b00, "both banks committed");

    // A core reset while bank 0 is open
    write1(24'h000200, 32'h0000_0305);
    expect_bank_status(2'b00, 2'b01, "schema word 0 opens bank 0");
    reset_core(30);
    wait_reg(40);
    expect_bank_status(2'b01, 2'b00, "core reset marks the open bank 0 alone");

    // The commit is refused and the reopened bank stays open
    write1(24'h000201, 32'h7654_3210);
    expect_bank_status(2'b01, 2'b01, "schema word 1 reopens bank 0 and keeps the mark");
    commits[0] = commit_count[0];
    commits[1] = commit_count[1];
    write1(24'h000100, 32'h0000_0001);
    wait_reg(10);
    check(commit_count[0] == commits[0], "commit of a broken bank is refused");
    expect_bank_status(2'b01, 2'b01, "bank 0 stays open after the refused commit");
    expect_read(24'h00011A, 32'h1, "refused commit is counted");
    read1(24'h000101, value);
    check(value[16], "refused commit sets BANK_STATUS bit 16");
    read1(24'h000004, value);
    check(value[3], "refused commit sets IRQ_STATUS bit 3");
    write1(24'h000100, 32'h0000_0003);
    wait_reg(10);
    check(commit_count[0] == commits[0] && commit_count[1] == commits[1] + 1,
          "a commit of both banks passes for the unbroken bank 1 only");
    expect_read(24'h00011A, 32'h2, "refusal counted once for the broken bank");

    // The mark survives CONTROL[7], another core reset and a refused word 0
    write1(24'h000100, 32'h0000_0080);
    reset_core(30);
    wait_reg(40);
    expect_bank_status(2'b01, 2'b00, "mark kept through CONTROL bit 7 and a core reset");
    accept_bank = 2'b10;
    write1(24'h000200, 32'h0000_0305);
    accept_bank = 2'b11;
    expect_bank_status(2'b01, 2'b00, "refused schema word 0 keeps the mark");

    // An accepted schema word 0 clears it, and the commit passes
    write1(24'h000200, 32'h0000_0305);
    expect_bank_status(2'b00, 2'b01, "schema word 0 clears the mark");
    commits[0] = commit_count[0];
    commits[1] = commit_count[1];
    write1(24'h000100, 32'h0000_0001);
    wait_reg(10);
    check(commit_count[0] == commits[0] + 1, "commit after a new load passes");
    expect_bank_status(2'b00, 2'b00, "bank 0 closed");
    reset_core(30);
    wait_reg(40);
    expect_bank_status(2'b00, 2'b00, "core reset with no bank open marks nothing");

    // A late read while bank 1 is open marks nothing
    write1(24'h000220, 32'h0000_0306);
    expect_bank_status(2'b00, 2'b10, "schema word 0 opens bank 1");
    drops = drop_count;
    histogram_latency = 200;
    read1(24'h030001, value);
    histogram_latency = 4;
    read1(24'h000002, value);
    check(value[8], "late read sets the dropped-access bit");
    write1(24'h000002, 32'h0000_0100);
    check(drop_count == drops, "a late read sends no dropped loader word");
    expect_bank_status(2'b00, 2'b10, "late read leaves bank 1 unmarked");

    // Writes dropped at a full queue mark the open bank 1
    wait (u_regs.outstanding == 0);
    histogram_latency = 100000;
    read1(24'h030001, value);
    histogram_latency = 4;
    write_words.delete();
    for (int i = 0; i < 24; i++) write_words.push_back(32'(i + 1));
    qspi_write(24'h020300);
    wait (histogram_countdown == 0);
    wait_reg(100);
    check(drop_count > drops, $sformatf("dropped writes reach the core (%0d pulses)", drop_count - drops));
    expect_bank_status(2'b10, 2'b10, "dropped writes mark the open bank 1");
    write1(24'h000002, 32'h0000_0100);
    commits[0] = commit_count[0];
    commits[1] = commit_count[1];
    write1(24'h000100, 32'h0000_0002);
    wait_reg(10);
    check(commit_count[1] == commits[1], "commit of bank 1 refused after a dropped word");

    // A write dropped while no bank is open marks nothing
    write1(24'h000220, 32'h0000_0306);
    write1(24'h000100, 32'h0000_0002);
    expect_bank_status(2'b00, 2'b00, "bank 1 reloaded from word 0 and committed");
    fork reset_core(2000); join_none
    wait_reg(5);
    drops = drop_count;
    write1(24'h000103, 32'h0000_0055);
    wait (!core_rst);
    wait_reg(40);
    check(drop_count > drops, "write in a core reset is a dropped loader word");
    expect_bank_status(2'b00, 2'b00, "dropped write with no bank open marks nothing");
    write1(24'h000002, 32'h0000_0100);
    write1(24'h000100, 32'h0000_0080);
    write1(24'h000004, 32'h7F);
  endtask

  task automatic test_register_reset();
    int stored;
    logic [31:0] value;
    $display("regs: register-domain reset in mid-burst");

    collation_log.delete();
    write_words.delete();
    for (int i = 0; i < 48; i++) write_words.push_back(32'(16'h1000 + i));
    fork
      qspi_write(24'h020100);
      begin
        #(20 * 8 * 2 * SCK_HALF + $urandom_range(0, 19999) * 0.001);
        reset_reg(16);
      end
    join
    wait_reg(10);
    stored = collation_log.size();
    check(stored > 10 && stored < 48, $sformatf("burst cut by the reset (%0d words stored)", stored));
    for (int i = 0; i < stored; i++)
      check(collation_log[i] == {12'(12'h100 + i), 16'(16'h1000 + i)},
            $sformatf("entry %0d before the reset", i));

    // Reset a read burst, after which the port lets go of IO until CS_N rises
    fork
      qspi_read(24'h030000, 6);
      begin
        #(30 * 2 * SCK_HALF);
        reset_reg(16);
        wait_reg(4);
        check(!port_oe, "IO released by the reset in a read");
      end
    join
    check(!port_oe, "IO stays released after the aborted read");

    // A transaction whose CS_N falls in the first cycle after the reset
    #(CS_HIGH);
    fork reset_reg(16); join_none
    @(negedge reg_rst);
    write_words = '{32'h0000_1357};
    qspi_transfer(8'h02, 24'h000103, 0, 0, 1'b1);
    expect_read(24'h000103, 32'h0000_1357, "core write right after a register reset");

    fork reset_reg(16); join_none
    @(negedge reg_rst);
    qspi_transfer(8'h0B, 24'h000103, 1, 0, 1'b1);
    check(read_words[0] == 32'h0000_1357, "core read right after a register reset");
    write1(24'h000103, 32'h0);

    read1(24'h000002, value);
    check(!value[8], "register resets drop no access of a later transaction");

    // Register reset from the RESET register keeps SCRATCH
    write1(24'h000005, 32'hC0DE_0005);
    write1(24'h000001, 32'h4);
    check(soft_reset_count[2] == 1, "RESET bit 2 pulses soft_rst_reg");
    #(1us);
    expect_read(24'h000005, 32'hC0DE_0005, "SCRATCH kept through a register reset");
    expect_read(24'h000103, 32'h0, "core reachable after a register reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int stored;
    $display("regs: core reset with accesses during and after it");

    write1(24'h000103, 32'h0000_00AA);

    // Accesses while the core is held in reset
    fork reset_core(2000); join_none
    wait_reg(5);
    read1(24'h000002, value);
    check(value[2], "PORT_STATUS shows the core in reset");
    write1(24'h000103, 32'h0000_0055);
    read1(24'h000101, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read in core reset returns all ones (%08h)", value));
    read1(24'h000002, value);
    check(value[8], "dropped-access bit set");
    write1(24'h000002, 32'h0000_0100);
    read1(24'h000002, value);
    check(!value[8], "dropped-access bit cleared by writing one");

    // A transaction whose CS_N falls in the first cycle after the reset
    wait (!core_rst);
    @(posedge reg_clk);
    qspi_transfer(8'h0B, 24'h000103, 1, 0, 1'b1);
    check(read_words[0] == 32'h0000_00AA,
          $sformatf("read right after a core reset is served (%08h)", read_words[0]));

    fork reset_core(200); join_none
    @(negedge core_rst);
    @(posedge reg_clk);
    write_words = '{32'h0000_0077};
    qspi_transfer(8'h02, 24'h000103, 0, 0, 1'b1);
    expect_read(24'h000103, 32'h0000_0077, "write right after a core reset is served");
    read1(24'h000002, value);
    check(value[8:2] == 7'd0, $sformatf("nothing dropped after the core reset (%08h)", value));

    // A burst that runs through a core reset loses only its middle words
    collation_log.delete();
    write_words.delete();
    for (int i = 0; i < 48; i++) write_words.push_back(32'(16'h2000 + i));
    fork
      qspi_write(24'h020200);
      begin
        #(20 * 8 * 2 * SCK_HALF);
        reset_core(400);
      end
    join
    wait_reg(10);
    stored = collation_log.size();
    check(stored > 10 && stored < 44, $sformatf("core reset drops words of the burst (%0d stored)", stored));
    for (int i = 1; i < stored; i++) begin
      logic [27:0] entry, previous;
      entry    = collation_log[i];
      previous = collation_log[i-1];
      check(entry[27:16] > previous[27:16] && entry[15:0] == 16'h2000 + 16'(entry[27:16] - 12'h200),
            $sformatf("entry %0d of the burst through a core reset", i));
    end
    if (stored > 0) begin
      logic [27:0] last;
      last = collation_log[stored-1];
      check(last[27:16] == 12'h22F, "last word after the core reset is stored");
    end else begin
      check(0, "burst through a core reset stored nothing");
    end
    read1(24'h000002, value);
    check(value[8], "dropped-access bit set by the burst");
    write1(24'h000002, 32'h0000_0100);

    // A write that enters the queue in the cycle in which a short core reset
    // begins is dropped and flagged
    fork
      write1(24'h000103, 32'h0000_0099);
      begin
        wait (u_regs.push);
        reset_core(2);
      end
    join
    wait_reg(40);
    expect_read(24'h000103, 32'h0000_0077, "write at the start of a core reset is dropped");
    read1(24'h000002, value);
    check(value[8], "write lost to a core reset sets the dropped-access bit");
    write1(24'h000002, 32'h0000_0100);

    // Core reset from the RESET register
    write1(24'h000001, 32'h1);
    expect_read(24'h000103, 32'h0000_0077, "INJECT kept through a core reset");
    write1(24'h000103, 32'h0);
  endtask

  // Losses that a core reset makes raise neither LOSSES nor IRQ_STATUS, and
  // events taken before the reset or from the result buffer during it are
  // all counted
  task automatic test_core_reset_counts();
    logic [31:0] start_count [11];
    logic [31:0] value;
    $display("regs: counters and interrupts around a core reset");

    write1(24'h000004, 32'h7F);
    write1(24'h000003, 32'h07);
    qspi_read(24'h000110, 11);
    foreach (start_count[i]) start_count[i] = read_words[i];

    // Losses of all three links while the core is in reset
    fork reset_core(100); join_none
    #1;
    repeat (10) @(posedge core_clk);
    pulse_lost(3'b111);
    wait (!core_rst);
    wait_reg(40);
    read1(24'h000004, value);
    check(value[2:0] == 3'b000, $sformatf("losses of a core reset leave IRQ_STATUS[2:0] clear (%02h)", value));
    check(irq_n === 1'b1, "losses of a core reset leave IRQ_N high");
    qspi_read(24'h000117, 3);
    check(read_words[0] == start_count[7] && read_words[1] == start_count[8] && read_words[2] == start_count[9],
          "losses of a core reset leave LOSSES unchanged");

    // Events taken on the edge before a core reset asserts, between edges,
    // and an error result written to the result buffer during the reset
    @(posedge core_clk);
    rows_dispatched   <= 3'b111;
    error_row         <= 1'b1;
    ecc_corrected     <= LANES'(1);
    ecc_fatal         <= LANES'(2);
    ecc_fatal_addr[1] <= 10'h2C3;
    wait (u_core.rows_q == 3'b111);
    #3;
    rows_dispatched = '0;
    error_row       = 1'b0;
    ecc_corrected   = '0;
    ecc_fatal       = '0;
    fork reset_core(60); join_none
    #1;
    repeat (5) @(posedge core_clk);
    error_row <= 1'b1;
    @(posedge core_clk);
    error_row <= 1'b0;
    wait (!core_rst);
    wait_reg(40);
    qspi_read(24'h000110, 11);
    check(read_words[0] == start_count[0] + 1 && read_words[1] == start_count[1] + 1 && read_words[2] == start_count[2] + 1,
          "ROWS counts the rows taken before a core reset");
    check(read_words[3] == start_count[3] + 2,
          $sformatf("ERROR_ROWS counts the error results around a core reset (%0d more)", read_words[3] - start_count[3]));
    check(read_words[4] == start_count[4] + 1, "ECC_CORRECTED counts the step taken before a core reset");
    check(read_words[5] == start_count[5] + 1, "ECC_FATAL counts the step taken before a core reset");
    check(read_words[6] == 32'h2C3, "ECC_FATAL_ADDR keeps the step taken before a core reset");
    read1(24'h000004, value);
    check(value[4], "the uncorrectable error before a core reset reaches IRQ_STATUS");

    // A loss outside a reset raises both
    pulse_lost(3'b010);
    wait_reg(20);
    read1(24'h000004, value);
    check(value[2:0] == 3'b010, $sformatf("a link loss raises its IRQ_STATUS bit (%02h)", value));
    check(irq_n === 1'b0, "a link loss drives IRQ_N low");
    read1(24'h000118, value);
    check(value == start_count[8] + 1, "a link loss raises its LOSSES counter");

    write1(24'h000003, 32'h0);
    write1(24'h000004, 32'h7F);
    write1(24'h000100, 32'h0000_0080);
  endtask

  task automatic test_reset_stress(input int rounds);
    logic [31:0] value;
    int          stored, kind, errors, total;
    $display("regs: %0d bursts cut by random register, core and joint resets", rounds);
    errors = 0;
    total  = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [11:0] base;
      base = 12'(12'h400 + 32 * round);
      kind = round % 3;
      collation_log.delete();
      write_words.delete();
      for (int i = 0; i < 24; i++) write_words.push_back(32'(16'h4000 + 32 * round + i));
      fork
        qspi_write({12'h020, base});
        begin
          int length;
          #($urandom_range(0, 24 * 8 * 80 * 1000) * 0.001);
          length = int'($urandom_range(1, 40));
          fork
            if (kind != 1) reset_reg(length);
            if (kind != 0) reset_core(length);
          join
        end
      join
      wait_reg(40);
      stored = collation_log.size();
      total += stored;
      for (int i = 0; i < stored; i++) begin
        logic [27:0] entry, previous;
        entry    = collation_log[i];
        previous = i > 0 ? collation_log[i-1] : 28'd0;
        if (entry[27:16] < base || entry[27:16] >= base + 12'd24 ||
            entry[15:0] != 16'(16'h4000 + 32 * round) + 16'(entry[27:16] - base) ||
            (i > 0 && entry[27:16] <= previous[27:16]) || (kind == 0 && entry[27:16] != base + 12'(i)))
          errors++;
      end
      write1(24'h000103, 32'(round + 1));
      read1(24'h000103, value);
      if (value != 32'(round + 1)) begin
        $display("regs: round %0d kind %0d: INJECT read %08h after the reset", round, kind, value);
        errors++;
      end
      write1(24'h000002, 32'h0000_0100);
    end
    $display("regs: %0d of %0d burst words stored around the resets", total, 24 * rounds);
    check(errors == 0, $sformatf("bursts through random resets (%0d errors)", errors));
    write1(24'h000103, 32'h0);
  endtask

  task automatic test_queue_full();
    logic [31:0] value;
    $display("regs: late read and full queue");

    // A read that is answered after its word is due returns all ones
    histogram_latency = 200;
    read1(24'h030001, value);
    check(value == 32'hFFFF_FFFF, "late read returns all ones");
    read1(24'h000002, value);
    check(value[8], "late read sets the dropped-access bit");
    write1(24'h000002, 32'h0000_0100);

    // Hold the core on a read while a burst fills the queue. A one-word read
    // leaves two prefetched reads behind it, one at the head and one in the
    // queue, so fifteen writes fit.
    wait (u_regs.outstanding == 0);
    histogram_latency = 100000;
    read1(24'h030001, value);
    histogram_latency = 4;
    collation_log.delete();
    write_words.delete();
    for (int i = 0; i < 24; i++) write_words.push_back(32'(i + 1));
    qspi_write(24'h020300);
    read1(24'h000002, value);
    check(value[8], "full queue drops accesses");
    wait (histogram_countdown == 0);
    wait_reg(100);
    check(collation_log.size() == 15, $sformatf("queue kept fifteen writes (%0d)", collation_log.size()));
    foreach (collation_log[i])
      check(collation_log[i] == {12'(12'h300 + i), 16'(i + 1)}, $sformatf("queued write %0d", i));
    write1(24'h000002, 32'h0000_0100);
  endtask

  // Sequence
  initial begin
    $display("regs: variant %s, %0d lanes, %0d splitter words", VARIANT_ID == 8'h0A ? "A" : "B",
             LANES, SPLITTER_WORDS);
    #(100);
    core_hard_rst = 1'b0;
    tx_rst        = 1'b0;
    core_rst      = 1'b0;
    @(posedge reg_clk);
    reg_hard_rst <= 1'b0;
    reg_rst      <= 1'b0;
    wait_reg(20);
    // Split the outputs into words of at most 32 bits, because Icarus 13
    // reports a known concatenation wider than that as unknown
    check(!$isunknown({port_oe, irq_n, soft_rst_core, soft_rst_tx, soft_rst_reg, req_valid,
                       rsp_valid, write_check, collation_check, commit, link_release, hist_clear,
                       read_req, link_soft_rst, spl_we}) && !$isunknown({col_we, irq_event}),
          "no unknown control output after reset");
    check(!$isunknown(load_dropped) && !$isunknown(col_word) && !$isunknown(ingest_inject_arm) &&
          !$isunknown(order_inject_arm) && !$isunknown(result_inject_arm) &&
          !$isunknown(hist_inject_arm),
          "no unknown parity or loader output after reset");

    test_register_domain();
    test_interrupts();
    test_core_registers();
    test_bank_load();
    test_inject();
    test_collation();
    test_parity_inject();
    test_parity_errors();
    test_broken_loads();
    test_register_reset();
    test_core_reset();
    test_core_reset_counts();
    test_reset_stress(60);
    test_queue_full();

    check(off_edge_changes == 0,
          $sformatf("kept-state write ports changed only on core edges (%0d changes between)", off_edge_changes));
    check(pointer_errors == 0, $sformatf("Gray pointers moved one bit at a time (%0d errors)", pointer_errors));
    check(setup_errors == 0, $sformatf("read data held the host's setup time (%0d errors)", setup_errors));
    check(contention == 0, $sformatf("no IO contention (%0d cycles)", contention));
    check(worst_output_delay <= MAX_OUTPUT_DELAY,
          $sformatf("worst output delay %.1f ns", worst_output_delay));
    $display("regs: worst data output delay after SCK falls %.1f ns (limit %.1f ns)",
             worst_output_delay, MAX_OUTPUT_DELAY);
    $display("regs: worst core read round trip %.1f ns, least prefetch slack %.1f ns",
             worst_round_trip, least_slack);
    $display("regs: worst time from the end of a reset to the reopened queue %.1f ns", worst_reopen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #(50ms);
    $display("regs: FAIL time-out at %.0f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
