// Bridge side of the first-cycle link probes

  // Send one byte and tell whether its clock edge was a link clock edge. The
  // receive clock is the forwarded clock divided by two, so it rises on every
  // fourth edge of ck.
  task automatic probe_byte(input logic [7:0] value, output bit link_edge);
    logic rx_clock_before;
    half_bit = 1.0 * (1.0 + ppm_now() * 1.0e-6);
    d = value;
    #(half_bit);
    rx_clock_before = tb_top.link_rx_clk[LINK];
    ck = ~ck;
    #(half_bit);
    link_edge = !rx_clock_before && tb_top.link_rx_clk[LINK];
  endtask

  // Send one word whose first byte's edge is a link clock edge, so that the
  // receiver's gearing holds the whole word in one sample.
  task automatic probe_word(input logic [31:0] word);
    bit link_edge;
    for (int t = 0; t < 4; t++) begin
      probe_byte(word[8*t +: 8], link_edge);
      if (link_edge != (t == 0))
        tb_top.fail($sformatf("link %0d: probe word out of step with the link clock", LINK));
    end
  endtask

  // Hold the forwarded clock while the link's reset request is high. The
  // release is at most a few core cycles away, far inside the clock monitor's
  // 1 us, and with the clock held no link edge can pass unseen.
  task automatic probe_hold();
    realtime give_up;
    give_up = $realtime + 500.0;
    while (tb_top.link_rx_arst[LINK] && $realtime < give_up) #0.25;
    if (tb_top.link_rx_arst[LINK])
      tb_top.fail($sformatf("link %0d: reset request still high 0.5 us into the clock hold", LINK));
  endtask

  // A word sent at a link clock edge is sampled by the receiver two link edges
  // later. The reset chain falls one edge after the request is low and rx_rst
  // one edge after that, so a header sent at the first edge with the request
  // low is sampled on the first edge out of reset, and one sent an edge
  // earlier on the last edge in reset.
  task automatic first_cycle_probe();
    int          mode;
    int          position;
    int          filled;
    bit          link_edge;
    logic [31:0] first_lost;
    logic [31:0] words[30];
    logic [63:0] unit;

    mode = tb_top.probe_mode[LINK];

    // step the word boundary onto a link clock edge
    do probe_byte(8'h00, link_edge); while (!link_edge);
    repeat (3) probe_byte(8'h00, link_edge);

    // idle until the release is a few core cycles away
    while (tb_top.link_rx_arst[LINK] && !tb_top.link_release_near[LINK]) probe_word('0);
    if (!tb_top.link_rx_arst[LINK]) begin
      tb_top.fail($sformatf("link %0d: released before the probe could be placed", LINK));
      tb_top.probe_mode[LINK] = 0;
      return;
    end

    // a data frame that the receiver would take if it were framed: the first
    // lost number in the header, then the rows from that number
    first_lost = tb_top.link_seq_start[LINK];
    words[0] = {first_lost[21:0], 2'd2, 8'hBC};
    position = 0;
    for (int i = 0; i < records.size(); i++)
      if (records[i].kind == REC_ROW && records[i].seq == first_lost - 1) position = i + 1;
    if (first_lost == records_first_seq()) position = 0;
    filled = 0;
    for (int i = position; i < records.size() && filled < 14; i++)
      if (records[i].kind != REC_FAULT)
        for (int u = 0; u < records[i].units && filled < 14; u++) begin
          unit = unit_store[records[i].first_unit + u];
          words[1 + 2*filled] = unit[31:0];
          words[2 + 2*filled] = unit[63:32];
          filled++;
        end
    for (int w = 1 + 2*filled; w < 29; w++) words[w] = '0;
    words[29] = 32'hFFFF_FFFF;
    for (int w = 0; w < 29; w++) words[29] = crc_word(words[29], words[w]);

    tb_top.probe_header[LINK] = words[0];
    tb_top.probe_started[LINK] = 1;
    $display("[%0.3f us] link %0d: probe frame from row %0d for the %s", $realtime / 1000.0, LINK,
             first_lost, tb_top.edge_name(mode));

    // a planted shift (+first_cycle_shift=n) sends the header n edges late
    if (mode == 2 && tb_top.first_cycle_shift == 0) begin
      probe_word(words[0]);
      probe_hold();
    end else begin
      probe_hold();
      repeat (tb_top.first_cycle_shift - (mode == 2 ? 1 : 0)) probe_word('0);
      probe_word(words[0]);
    end
    for (int w = 1; w < 30; w++) probe_word(words[w]);
  endtask
