// QSPI register port

module rp_regs (
  input  logic        reg_clk,
  input  logic        reg_hard_rst,
  input  logic        reg_rst,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,
  output logic        irq_n,
  output logic        soft_rst_core,
  output logic        soft_rst_tx,
  output logic        soft_rst_reg,
  input  logic        core_locked,
  input  logic        tx_locked,
  input  logic        tx_rst,

  input  logic        core_clk,
  input  logic        core_hard_rst,
  input  logic        core_rst,
  input  logic [6:0]  irq_event,
  output logic        load_dropped,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [23:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  localparam logic [7:0]  COMMAND_WRITE = 8'h02;
  localparam logic [7:0]  COMMAND_READ  = 8'h0B;

  localparam logic [23:0] ADDR_ID          = 24'h000000;
  localparam logic [23:0] ADDR_RESET       = 24'h000001;
  localparam logic [23:0] ADDR_PORT_STATUS = 24'h000002;
  localparam logic [23:0] ADDR_IRQ_ENABLE  = 24'h000003;
  localparam logic [23:0] ADDR_IRQ_STATUS  = 24'h000004;
  localparam logic [23:0] ADDR_SCRATCH     = 24'h000005;

  localparam logic [23:0] CORE_BASE        = 24'h000100;

  localparam logic [31:0] ID_VALUE  = {16'h5250, 8'(rp_pkg::IMAGE_VERSION), 8'(rp_pkg::VARIANT_ID)};
  localparam logic [31:0] NO_ANSWER = 32'hFFFF_FFFF;

  // Synchronize the pins
  // The flops have no reset, so that a transaction already running when a reset
  // ends shows no chip-select edge and is ignored to its end.
  (* async_reg = "true" *) logic [5:0] pin_meta;
  (* async_reg = "true" *) logic [5:0] pin_sync;
  logic       select_last, sck_last;

  always_ff @(posedge reg_clk) begin
    pin_meta    <= {~qspi_cs_n, qspi_sck, qspi_io_in};
    pin_sync    <= pin_meta;
    select_last <= pin_sync[5];
    sck_last    <= pin_sync[4];
  end

  logic       selected, select_start, sck_rise, sck_fall, sck_fall_early;
  logic [3:0] nibble;

  assign selected       = pin_sync[5];
  assign select_start   = pin_sync[5] && !select_last;
  assign sck_rise       = pin_sync[4] && !sck_last;
  assign sck_fall       = !pin_sync[4] && sck_last;
  assign nibble         = pin_sync[3:0];

  // Take the falling edge from the first flop as well, one cycle ahead of
  // the synchronized copy, to meet the host's sampling edge at 12.5 MHz.
  // It only reloads the data output with the value that the synchronized
  // edge loads again a cycle later, so a late resolution costs nothing.
  assign sck_fall_early = !pin_meta[4] && pin_sync[4];

  // Transaction phases
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_WRITE,
    PHASE_DUMMY,
    PHASE_READ,
    PHASE_IGNORE
  } phase_e;

  phase_e      phase, phase_now;
  logic [2:0]  count, count_now;
  logic [27:0] shift;
  logic        read_command;
  logic [23:0] address;
  logic [31:0] word_in;
  logic [31:0] current_word;

  always_comb begin
    if (select_start) phase_now = PHASE_COMMAND;
    else              phase_now = phase;
  end

  assign count_now = select_start ? 3'd0 : count;
  assign word_in   = {shift, nibble};

  // Mark the word events
  logic write_done, address_done, nibble_taken;

  assign nibble_taken = selected && sck_rise;
  assign write_done   = nibble_taken && phase_now == PHASE_WRITE && count_now == 3'd7;
  assign address_done = nibble_taken && phase_now == PHASE_ADDRESS && count_now == 3'd5;

  // Prefetch read words one ahead
  logic        fetch_active, fetch_valid, fetch_wait;
  logic [23:0] fetch_addr;
  logic [31:0] fetch_word;
  logic        word_start;

  assign word_start = selected && sck_fall && phase == PHASE_READ && count == 3'd0;

  // Step the transaction
  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      phase        <= PHASE_IDLE;
      count        <= '0;
      shift        <= '0;
      read_command <= 1'b0;
      address      <= '0;
      current_word <= '0;
    end else if (!selected) begin
      phase <= PHASE_IDLE;
      count <= '0;
    end else begin
      if (select_start) begin
        phase <= PHASE_COMMAND;
        count <= '0;
      end

      if (sck_rise) begin
        shift <= word_in[27:0];
        count <= count_now + 1'b1;
        case (phase_now)
          PHASE_COMMAND:
            if (count_now == 3'd1) begin
              count        <= '0;
              read_command <= word_in[7:0] == COMMAND_READ;
              if (word_in[7:0] == COMMAND_READ || word_in[7:0] == COMMAND_WRITE)
                phase <= PHASE_ADDRESS;
              else
                phase <= PHASE_IGNORE;
            end
          PHASE_ADDRESS:
            if (count_now == 3'd5) begin
              count   <= '0;
              address <= word_in[23:0];
              if (read_command) phase <= PHASE_DUMMY;
              else              phase <= PHASE_WRITE;
            end
          PHASE_WRITE:
            if (count_now == 3'd7) address <= address + 1'b1;
          PHASE_DUMMY:
            if (count_now == 3'd7) phase <= PHASE_READ;
          default:
            count <= count_now;
        endcase
      end

      // Step through the nibbles of the word being sent
      if (sck_fall && phase == PHASE_READ) begin
        count <= count + 1'b1;
        if (count == 3'd0) current_word <= fetch_valid ? fetch_word : NO_ANSWER;
      end
    end
  end

  // Drive the data output
  logic [3:0] drive_nibble;

  always_comb begin
    if (count == 3'd0)
      drive_nibble = fetch_valid ? fetch_word[31:28] : NO_ANSWER[31:28];
    else
      drive_nibble = current_word[31 - 4 * count -: 4];
  end

  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      qspi_io_out <= '0;
      qspi_io_oe  <= 1'b0;
    end else if (!selected) begin
      qspi_io_oe  <= 1'b0;
    end else if (phase == PHASE_READ && (sck_fall || sck_fall_early)) begin
      qspi_io_out <= drive_nibble;
      qspi_io_oe  <= 1'b1;
    end
  end

  // Queue accesses to the core
  logic        queue_open, queue_full, queue_lost;
  logic        push, push_write;
  logic [23:0] push_addr;
  logic        rsp_ready;
  logic [31:0] rsp_word;

  rp_regs_queue u_queue (
    .reg_clk       (reg_clk),
    .reg_hard_rst  (reg_hard_rst),
    .reg_rst       (reg_rst),
    .open          (queue_open),
    .full          (queue_full),
    .lost          (queue_lost),
    .push          (push),
    .push_write    (push_write),
    .push_addr     (push_addr),
    .push_wdata    (word_in),
    .rsp_ready     (rsp_ready),
    .rsp_word      (rsp_word),
    .core_clk      (core_clk),
    .core_hard_rst (core_hard_rst),
    .core_rst      (core_rst),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data)
  );

  // Synchronize the status and the core events
  logic [31:0] scratch;
  logic [6:0]  irq_enable, irq_status;
  logic        dropped;
  logic        core_in_reset, tx_in_reset;
  logic [1:0]  locked, locked_last;
  logic [6:0]  core_event;

  rp_cdc_bits #(.WIDTH(4)) u_status_sync (
    .clk (reg_clk),
    .rst (reg_hard_rst),
    .d   ({core_rst, tx_rst, tx_locked, core_locked}),
    .q   ({core_in_reset, tx_in_reset, locked})
  );

  // Keep core events crossing through a core reset, which a parity error
  // raises together with its event
  rp_regs_event #(.WIDTH(7)) u_event (
    .src_clk      (core_clk),
    .src_hard_rst (core_hard_rst),
    .src_rst      (core_hard_rst),
    .src_event    (irq_event),
    .dst_clk      (reg_clk),
    .dst_hard_rst (reg_hard_rst),
    .dst_event    (core_event)
  );

  function automatic logic [31:0] local_read(input logic [23:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_PORT_STATUS: return {23'd0, dropped, 4'd0, tx_in_reset,
                                core_in_reset || !queue_open, locked};
      ADDR_IRQ_ENABLE:  return {25'd0, irq_enable};
      ADDR_IRQ_STATUS:  return {25'd0, irq_status};
      ADDR_SCRATCH:     return scratch;
      default:          return '0;
    endcase
  endfunction

  // Split writes between this domain and the core
  logic local_write, core_write;

  assign local_write = write_done && address < CORE_BASE;
  assign core_write  = write_done && address >= CORE_BASE;

  // Fetch read words here or through the queue
  logic fetch_issue, fetch_local, fetch_core, fetch_refused;

  assign fetch_issue   = selected && fetch_active && !fetch_valid && !fetch_wait &&
                         !word_start && !address_done;
  assign fetch_local   = fetch_issue && fetch_addr < CORE_BASE;
  assign fetch_core    = fetch_issue && fetch_addr >= CORE_BASE &&
                         queue_open && !queue_full;
  assign fetch_refused = fetch_issue && fetch_addr >= CORE_BASE &&
                         !(queue_open && !queue_full);

  assign push       = core_write || fetch_core;
  assign push_write = core_write;
  assign push_addr  = core_write ? address : fetch_addr;

  // Track the reads in the queue
  // The answers of words that were given up are counted off as they return.
  logic [4:0]  outstanding, discard;
  logic [4:0]  outstanding_next, discard_next;
  logic        valid_next, wait_next, active_next, failed_next;
  logic        fetch_failed;
  logic [23:0] fetch_addr_next;
  logic [31:0] fetch_word_next;

  always_comb begin
    valid_next       = fetch_valid;
    wait_next        = fetch_wait;
    active_next      = fetch_active;
    fetch_addr_next  = fetch_addr;
    fetch_word_next  = fetch_word;
    failed_next      = fetch_failed;
    outstanding_next = outstanding;
    discard_next     = discard;

    // Give up a word that is needed before its answer
    if (word_start) begin
      if (wait_next) discard_next = discard_next + 1'b1;
      wait_next       = 1'b0;
      valid_next      = 1'b0;
      fetch_addr_next = fetch_addr + 1'b1;
    end

    if (!selected) begin
      if (wait_next) discard_next = discard_next + 1'b1;
      wait_next   = 1'b0;
      valid_next  = 1'b0;
      active_next = 1'b0;
    end

    if (rsp_ready) begin
      outstanding_next = outstanding_next - 1'b1;
      if (discard_next != 0) begin
        discard_next = discard_next - 1'b1;
      end else if (wait_next) begin
        fetch_word_next = rsp_word;
        failed_next     = 1'b0;
        valid_next      = 1'b1;
        wait_next       = 1'b0;
      end
    end

    if (address_done && read_command) begin
      active_next     = 1'b1;
      fetch_addr_next = word_in[23:0];
      valid_next      = 1'b0;
    end

    if (fetch_local) begin
      fetch_word_next = local_read(fetch_addr);
      failed_next     = 1'b0;
      valid_next      = 1'b1;
    end

    if (fetch_refused) begin
      fetch_word_next = NO_ANSWER;
      failed_next     = 1'b1;
      valid_next      = 1'b1;
    end

    if (fetch_core) begin
      outstanding_next = outstanding_next + 1'b1;
      wait_next        = 1'b1;
    end

    // A closed queue answers nothing that is still out
    if (!queue_open) begin
      outstanding_next = '0;
      discard_next     = '0;
      if (wait_next) begin
        fetch_word_next = NO_ANSWER;
        failed_next     = 1'b1;
        valid_next      = 1'b1;
        wait_next       = 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      fetch_active <= 1'b0;
      fetch_valid  <= 1'b0;
      fetch_wait   <= 1'b0;
      fetch_addr   <= '0;
      fetch_word   <= '0;
      fetch_failed <= 1'b0;
      outstanding  <= '0;
      discard      <= '0;
    end else begin
      fetch_active <= active_next;
      fetch_valid  <= valid_next;
      fetch_wait   <= wait_next;
      fetch_addr   <= fetch_addr_next;
      fetch_word   <= fetch_word_next;
      fetch_failed <= failed_next;
      outstanding  <= outstanding_next;
      discard      <= discard_next;
    end
  end

  // Flag dropped accesses
  // A read word counts as dropped only once the host samples its first
  // nibble, because the port fetches one word beyond the end of every read.
  logic word_failed;
  logic write_dropped;
  logic drop;

  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst)         word_failed <= 1'b0;
    else if (word_start) word_failed <= !fetch_valid || fetch_failed;
  end

  assign write_dropped = core_write && !(queue_open && !queue_full);
  assign drop          = write_dropped || queue_lost ||
                         (selected && sck_fall && phase == PHASE_READ && count == 3'd1 && word_failed);

  // Tell the core of lost loader words
  // Queue words lost to a closing session may be writes, so they count as
  // well. A late read changes no bank and is left out.
  rp_regs_event #(.WIDTH(1)) u_drop_event (
    .src_clk      (reg_clk),
    .src_hard_rst (reg_hard_rst),
    .src_rst      (reg_hard_rst),
    .src_event    (write_dropped || queue_lost),
    .dst_clk      (core_clk),
    .dst_hard_rst (core_hard_rst),
    .dst_event    (load_dropped)
  );

  // Update the registers
  // Only RESET_N clears them. A lost PLL lock resets this domain, and its
  // event must still show afterwards.
  logic       lock_lost;
  logic [6:0] status_clear;
  logic       dropped_clear;

  assign lock_lost     = |(locked_last & ~locked);
  assign status_clear  = local_write && address == ADDR_IRQ_STATUS ? word_in[6:0] : 7'd0;
  assign dropped_clear = local_write && address == ADDR_PORT_STATUS && word_in[8];

  always_ff @(posedge reg_clk or posedge reg_hard_rst) begin
    if (reg_hard_rst) begin
      scratch     <= '0;
      irq_enable  <= '0;
      irq_status  <= '0;
      dropped     <= 1'b0;
      locked_last <= '0;
      irq_n       <= 1'b1;
    end else begin
      if (local_write && address == ADDR_SCRATCH)    scratch    <= word_in;
      if (local_write && address == ADDR_IRQ_ENABLE) irq_enable <= word_in[6:0];

      irq_status  <= (irq_status & ~status_clear) | core_event | {1'b0, lock_lost, 5'd0};
      dropped     <= (dropped && !dropped_clear) || drop;
      locked_last <= locked;
      irq_n       <= !(|(irq_status & irq_enable));
    end
  end

  // Request soft resets
  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      soft_rst_core <= 1'b0;
      soft_rst_tx   <= 1'b0;
      soft_rst_reg  <= 1'b0;
    end else begin
      soft_rst_core <= local_write && address == ADDR_RESET && word_in[0];
      soft_rst_tx   <= local_write && address == ADDR_RESET && word_in[1];
      soft_rst_reg  <= local_write && address == ADDR_RESET && word_in[2];
    end
  end

endmodule
