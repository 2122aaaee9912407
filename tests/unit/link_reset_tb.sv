`timescale 1ns/1ps

module link_reset_tb;
  import anc_pkg::*;

  localparam int LINES    = 128;
  localparam int PACKETS  = 16;
  localparam int MESSAGES = 60;

  localparam longint LINK_HALF_PS   = 10000;
  localparam longint LINK_PERIOD_PS = 20000;
  localparam longint CORE_HALF_PS   = 4167;
  localparam longint CORE_PERIOD_PS = 2 * CORE_HALF_PS;

  // the 48th rising spi_sclk edge of a write frame, counted from the fall of spi_cs_n
  localparam longint REQUEST_EDGE_PS = 2375000;
  localparam int LINE_LOAD = 640;

  // In the sweep rx0 fills tx0 to word 692, and rule 1 also sends rx1's packets there, which tx1 sends whole.
  // On tx0 a line of even number ends with rx1's packet of DC 33 at word 732, and the queue skips the four
  // packets behind it, which count as held back in one step when the line end reaches the port. A line of odd
  // number ends with rx1's packet of DC 3 at the window end, when the queue has already sent the short packets
  // behind it, so these are held back one by one. Its line end reaches the port in the cycle of the next line
  // start, with the rest counted as held back, or at some core_clk phases one or two cycles later, and then
  // the line is stale. Odd lines are the 741-cycle ones, because on a 740-cycle line the late line end can
  // keep the next line's first packet from word 4.
  localparam int HEAVY_LOAD = 688;
  localparam int WINDOW_END = 738;
  int skip_plan [$]  = '{33, 1, 2, 4, 5};
  int late_plan [$]  = '{29, 3, 1, 2, 4, 5};

  // a pin may settle this long after the tx_clk edge that starts its half
  localparam longint PIN_DELAY_PS = 3000;

  // events are sampled this long after the link_clk rise that starts their cycle
  localparam longint EVENT_SAMPLE_PS = 100;

  localparam logic [7:0] ADDR_SOFT_RESET = 8'h02;
  localparam logic [7:0] ADDR_BIST       = 8'h05;
  localparam logic [7:0] ADDR_RULE       = 8'h80;

  // reset targets within an output packet
  localparam int AT_ADF      = 0;
  localparam int AT_DC       = 1;
  localparam int AT_MIDDLE   = 2;
  localparam int AT_BEFORE   = 3;
  localparam int AT_LAST_UDW = 4;
  localparam int AT_CHECKSUM = 5;
  localparam int AT_BLANKING = 6;

  // sweep targets, the link cycle in which an event of tx0 or rx0 is raised
  localparam int AT_HELD_BACK = 7;
  localparam int AT_SKIPPED   = 8;
  localparam int AT_RECEIVED  = 9;

  typedef enum int {
    OUTSIDE,
    TRS_ONES,
    TRS_ZERO,
    TRS_ZERO_AGAIN,
    ADF_ZERO,
    ADF_ONES,
    HEAD_DID,
    HEAD_SDID,
    HEAD_DC,
    USER,
    CHECKSUM,
    CUT,
    LOST
  } monitor_state_t;

  int link_offset [4] = '{0, 7, 15, 11};

`include "anc_core_bench.svh"
`include "link_stream_bench.svh"

  // clocks
  logic   tx_clk;
  longint core_stretch_ps = 0;

  // one low phase of core_clk can be stretched to set its phase against link_clk
  initial begin
    forever begin
      #(CORE_HALF_PS / 1000.0) core_clk = 1'b1;
      #(CORE_HALF_PS / 1000.0) core_clk = 1'b0;
      if (core_stretch_ps > 0) begin
        #(core_stretch_ps / 1000.0);
        core_stretch_ps = 0;
      end
    end
  end

  ddr_output u_tx_clk (
    .clk       (link_clk),
    .rise_data (1'b1),
    .fall_data (1'b0),
    .pin       (tx_clk)
  );

  string reset_kind = "core";
  bit    link_kind = 0;
  bit    verbose = 0;

  // input lines
  bit packets_on = 1;

  task automatic append_line(input int link);
    int line;
    int length;
    int cursor;
    int total;
    int load;
    bit heavy;
    bit light;

    if (next_line[link] >= LINES) begin
      fail("the run is longer than the bench's line store");
      return;
    end
    line = next_line[link];
    next_line[link]++;
    length = line % 2 == 0 ? 740 : 741;

    // a heavy line keeps room for a last packet of DC 110 or more, which no other packet has
    heavy = reset_kind == "link_sweep" && link == 0;
    light = reset_kind == "link_sweep" && link == 1;
    load = heavy ? HEAVY_LOAD - 117 : LINE_LOAD;
    plan_count[link][line] = 0;
    total = 0;
    while (packets_on && !light && plan_count[link][line] < PACKETS) begin
      int candidate;

      candidate = 60 + (line * 7 + link * 13 + plan_count[link][line] * 29) % 50;
      if (total + candidate + 7 > load)
        break;
      plan_dc[link][line][plan_count[link][line]] = candidate;
      plan_count[link][line]++;
      total += candidate + 7;
    end
    if (packets_on && light) begin
      int sizes [$];

      sizes = line % 2 == 0 ? skip_plan : late_plan;
      foreach (sizes[index])
        plan_dc[link][line][index] = sizes[index];
      plan_count[link][line] = sizes.size();
    end
    if (packets_on && heavy) begin
      plan_dc[link][line][plan_count[link][line]] = HEAVY_LOAD - total - 7;
      plan_count[link][line]++;
      total = HEAVY_LOAD;
    end

    push_trs(link, line, 1'b1);
    cursor = 4;
    for (; cursor < FIRST_PACKET_WORD; cursor++)
      push_word(link, WORD_BLANK, MARK_NONE, line);

    for (int index = 0; index < plan_count[link][line]; index++) begin
      push_packet(link, line, 8'(plan_dc[link][line][index]));
      cursor += plan_dc[link][line][index] + 7 + PACKET_GAP;
    end

    for (; cursor < length; cursor++)
      push_word(link, WORD_BLANK, MARK_NONE, line);
  endtask

  // reset windows for the monitor, in ps at the link_clk edge that starts a word
  longint cut_from_ps   = -1;
  longint blank_from_ps = -1;
  longint blank_to_ps   = -1;
  longint fill_from_ps  = -1;
  longint fill_to_ps    = -1;

  // transmit monitor
  monitor_state_t monitor_state [4];
  int             line_now [4];
  int             line_cycle [4];
  logic [7:0]     packet_did [4];
  logic [7:0]     packet_sdid [4];
  logic [7:0]     packet_dc [4];
  int             packet_start [4];
  int             packet_word [4];
  bit             packet_filled [4];
  logic [8:0]     packet_sum [4];
  int             completed_seen [4];
  int             cuts_seen [4];
  int             packets_seen [4];

  bit             record_seen [4][LINES];
  longint         record_start_ps [4][LINES];
  longint         record_end_ps [4][LINES];
  int             record_count [4][LINES];
  int             record_did [4][LINES][PACKETS];
  int             record_dc [4][LINES][PACKETS];
  int             record_start [4][LINES][PACKETS];
  bit             record_completed [4][LINES][PACKETS];
  bit             record_cut [4][LINES][PACKETS];
  bit             delivered [longint];

  function automatic string halves(input logic [9:0] word, input logic [9:0] expected);
    if (word[4:0] == expected[4:0] && word[9:5] == WORD_BLANK[9:5])
      return ", low half from the packet and high half from blanking";
    if (word[9:5] == expected[9:5] && word[4:0] == WORD_BLANK[4:0])
      return ", high half from the packet and low half from blanking";
    return "";
  endfunction

  task automatic store_packet(input int link, input bit completed, input bit cut);
    int  line;
    int  index;
    longint key;

    line = line_now[link];
    if (line < 0) begin
      fail($sformatf("tx%0d sends a packet before its first TRS", link));
      return;
    end
    index = record_count[link][line];
    if (index >= PACKETS) begin
      fail($sformatf("tx%0d sends more than %0d packets in line %0d", link, PACKETS, line));
      return;
    end
    record_did[link][line][index] = int'(packet_did[link]);
    record_dc[link][line][index] = int'(packet_dc[link]);
    record_start[link][line][index] = packet_start[link];
    record_completed[link][line][index] = completed;
    record_cut[link][line][index] = cut;
    record_count[link][line]++;
    packets_seen[link]++;
    if (completed)
      completed_seen[link]++;
    if (cut)
      cuts_seen[link]++;
    // a packet cut inside its header still holds the DID, SDID and DC of the packet before
    if (cut && monitor_state[link] inside {HEAD_DID, HEAD_SDID, HEAD_DC})
      return;
    key = (longint'(link) << 32) | (longint'(packet_did[link]) << 24) | (longint'(packet_sdid[link]) << 16)
        | longint'(packet_dc[link]);
    if (delivered.exists(key))
      fail($sformatf("tx%0d sends packet DID %h SDID %h DC %0d twice", link, packet_did[link], packet_sdid[link],
                     packet_dc[link]));
    delivered[key] = 1'b1;
  endtask

  task automatic start_line(input int link, input int line, input int cycle, input longint start_ps);
    if (verbose)
      $display("tx%0d line %0d starts at %0d ns, %0d packets in the line before", link, line, start_ps / 1000,
               line_now[link] >= 0 ? record_count[link][line_now[link]] : 0);
    if (line_now[link] >= 0)
      record_end_ps[link][line_now[link]] = start_ps;
    line_now[link] = line;
    line_cycle[link] = cycle;
    if (!record_seen[link][line]) begin
      record_seen[link][line] = 1'b1;
      record_start_ps[link][line] = start_ps;
    end
  endtask

  // tx k carries rx k's packets, and in the sweep tx0 also carries rx1's
  function automatic bit was_sent(input int link, input logic [7:0] did, input logic [7:0] sdid,
                                  input logic [7:0] dc);
    int line;
    int source;

    line = int'(sdid) - int'(SDID_BASE);
    source = int'(did) - int'(DID_BASE);
    if (source != link && !(reset_kind == "link_sweep" && link == 0 && source == 1))
      return 1'b0;
    if (line < 0 || line >= LINES || dc == 8'd0)
      return 1'b0;
    for (int index = 0; index < plan_count[source][line]; index++)
      if (plan_dc[source][line][index] == int'(dc))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic word_fail(input int link, input int position, input string message);
    fail($sformatf("tx%0d word %0d of line %0d %s", link, position, line_now[link], message));
  endtask

  task automatic take_word(input int link, input logic [9:0] word, input int cycle, input longint word_ps);
    bit         blank_due;
    bit         cut_ok;
    bit         fill_ok;
    int         position;
    logic [9:0] expected;
    logic [9:0] good;
    logic [9:0] inverted;

    blank_due = blank_from_ps >= 0 && word_ps >= blank_from_ps && word_ps < blank_to_ps;
    cut_ok    = cut_from_ps >= 0 && word_ps >= cut_from_ps && word_ps < blank_to_ps;
    fill_ok   = fill_from_ps >= 0 && word_ps >= fill_from_ps && word_ps < fill_to_ps;
    position  = cycle - line_cycle[link];

    if (blank_due && word != WORD_BLANK)
      word_fail(link, position, $sformatf("is %h while the link datapath is in reset", word));

    // a word that matches nothing ends the packet, and the monitor waits for the next TRS
    case (monitor_state[link])
      OUTSIDE, CUT: begin
        if (word == WORD_ONES) begin
          monitor_state[link] = TRS_ONES;
        end else if (word == WORD_ZERO && monitor_state[link] == OUTSIDE) begin
          monitor_state[link] = ADF_ZERO;
        end else if (word != WORD_BLANK) begin
          word_fail(link, position, $sformatf("is %h outside a packet", word));
          monitor_state[link] = LOST;
        end
      end

      TRS_ONES, TRS_ZERO: begin
        if (word == WORD_ZERO) begin
          monitor_state[link] = monitor_state[link] == TRS_ONES ? TRS_ZERO : TRS_ZERO_AGAIN;
        end else if (word == WORD_BLANK && cut_ok) begin
          monitor_state[link] = CUT;
        end else begin
          word_fail(link, position, $sformatf("is %h inside a TRS", word));
          monitor_state[link] = LOST;
        end
      end

      TRS_ZERO_AGAIN: begin
        if (word[9:7] == XYZ_BASE[9:7]) begin
          start_line(link, int'(word - XYZ_BASE), cycle - 3, word_ps - 3 * LINK_PERIOD_PS);
          monitor_state[link] = OUTSIDE;
        end else if (word == WORD_BLANK && cut_ok) begin
          monitor_state[link] = CUT;
        end else begin
          word_fail(link, position, $sformatf("is %h where the XYZ of a TRS belongs", word));
          monitor_state[link] = LOST;
        end
      end

      ADF_ZERO, ADF_ONES: begin
        if (word == WORD_ONES) begin
          packet_start[link] = position - (monitor_state[link] == ADF_ZERO ? 1 : 2);
          monitor_state[link] = monitor_state[link] == ADF_ZERO ? ADF_ONES : HEAD_DID;
        end else if (word == WORD_BLANK && cut_ok) begin
          monitor_state[link] = CUT;
        end else begin
          word_fail(link, position, $sformatf("is %h inside an ADF", word));
          monitor_state[link] = LOST;
        end
      end

      HEAD_DID, HEAD_SDID, HEAD_DC: begin
        if (word == WORD_BLANK && cut_ok) begin
          store_packet(link, 1'b0, 1'b1);
          monitor_state[link] = CUT;
        end else if (word != with_parity(word[7:0])) begin
          word_fail(link, position, $sformatf("is %h, a header word with a parity error%s", word,
                                              halves(word, with_parity(word[7:0]))));
          monitor_state[link] = LOST;
        end else if (monitor_state[link] == HEAD_DID) begin
          packet_did[link] = word[7:0];
          packet_sum[link] = word[8:0];
          monitor_state[link] = HEAD_SDID;
        end else if (monitor_state[link] == HEAD_SDID) begin
          packet_sdid[link] = word[7:0];
          packet_sum[link] += word[8:0];
          monitor_state[link] = HEAD_DC;
        end else begin
          packet_dc[link] = word[7:0];
          packet_sum[link] += word[8:0];
          packet_word[link] = 0;
          packet_filled[link] = 1'b0;
          monitor_state[link] = USER;
          if (!was_sent(link, packet_did[link], packet_sdid[link], packet_dc[link])) begin
            word_fail(link, position, $sformatf("starts packet DID %h SDID %h DC %0d, which rx%0d never sent",
                                                packet_did[link], packet_sdid[link], packet_dc[link], link));
            monitor_state[link] = LOST;
          end
        end
      end

      USER: begin
        expected = user_word(packet_did[link], packet_sdid[link], packet_dc[link], packet_word[link]);
        if (packet_filled[link] && word != WORD_BLANK) begin
          word_fail(link, position, $sformatf("is %h after blanking in a completed packet", word));
          monitor_state[link] = LOST;
        end else if (!packet_filled[link] && word != expected && word != WORD_BLANK) begin
          word_fail(link, position, $sformatf("is %h, user word %0d of packet DID %h SDID %h is %h%s", word,
                                              packet_word[link], packet_did[link], packet_sdid[link], expected,
                                              halves(word, expected)));
          monitor_state[link] = LOST;
          if (cut_ok && halves(word, expected) != "") begin
            store_packet(link, 1'b0, 1'b1);
            monitor_state[link] = CUT;
          end
        end else if (!packet_filled[link] && word == WORD_BLANK && cut_ok) begin
          store_packet(link, 1'b0, 1'b1);
          monitor_state[link] = CUT;
        end else begin
          if (!packet_filled[link] && word == WORD_BLANK) begin
            packet_filled[link] = 1'b1;
            if (!fill_ok)
              word_fail(link, position, $sformatf("starts blanking in packet DID %h SDID %h with no reset near",
                                                  packet_did[link], packet_sdid[link]));
          end
          packet_sum[link] += word[8:0];
          packet_word[link]++;
          if (packet_word[link] == int'(packet_dc[link]))
            monitor_state[link] = CHECKSUM;
        end
      end

      CHECKSUM: begin
        good = checksum_word(packet_sum[link]);
        inverted = checksum_word(~packet_sum[link]);
        monitor_state[link] = OUTSIDE;
        if (word == good && !packet_filled[link]) begin
          store_packet(link, 1'b0, 1'b0);
        end else if (word == inverted) begin
          if (!packet_filled[link])
            word_fail(link, position, $sformatf("is %h, an inverted checksum on packet DID %h SDID %h %s %h", word,
                                                packet_did[link], packet_sdid[link],
                                                "whose user words were all launched, expected", good));
          store_packet(link, 1'b1, 1'b0);
        end else if (word == WORD_BLANK && cut_ok) begin
          store_packet(link, 1'b0, 1'b1);
          monitor_state[link] = CUT;
        end else begin
          word_fail(link, position, $sformatf("is %h, the checksum of packet DID %h SDID %h is %h%s", word,
                                              packet_did[link], packet_sdid[link],
                                              packet_filled[link] ? inverted : good,
                                              halves(word, packet_filled[link] ? inverted : good)));
          monitor_state[link] = LOST;
        end
      end

      LOST: begin
        if (word == WORD_ONES)
          monitor_state[link] = TRS_ONES;
      end

      default: begin
      end
    endcase
  endtask

  // each half is sampled 1 ns before the next tx_clk edge
  logic [4:0] low_half [4];
  int         out_cycle = 0;
  int         low_cycle;
  longint     low_ps;

  always @(posedge tx_clk) begin
    longint edge_ps;
    int     cycle;

    edge_ps = now_ps();
    cycle = out_cycle;
    out_cycle++;
    #9;
    for (int link = 0; link < 4; link++)
      low_half[link] = tx_data[link];
    low_cycle = cycle;
    low_ps = edge_ps;
  end

  bit monitor_on = 0;

  always @(negedge tx_clk) begin
    #9;
    if (monitor_on)
      for (int link = 0; link < 4; link++)
        take_word(link, {tx_data[link], low_half[link]}, low_cycle, low_ps);
  end

  // tx_clk is link_clk through a zero-delay mux in RTL, so its edges fall on every multiple of 10 ns
  logic [3:0][4:0] pins_before = '0;

  always @(tx_data) begin
    longint offset;

    offset = now_ps() % LINK_HALF_PS;
    if (offset > PIN_DELAY_PS)
      for (int link = 0; link < 4; link++)
        if (tx_data[link] !== pins_before[link])
          fail($sformatf("tx%0d pins change from %h to %h %0d ps after a tx_clk edge", link, pins_before[link],
                         tx_data[link], offset));
    pins_before = tx_data;
  end

  // Registers outside the link datapath reset, the launch registers among them, take these inputs at
  // link_clk edges. In RTL every input moves at an edge itself, so a change at any other time was made by
  // a reset that asserts between edges. On silicon such a change can come inside the launch registers'
  // setup window and split a word, or withdraw an event before the wake channel takes it.
  int late_changes [string];
  int late_total = 0;

  task automatic input_change(input string name, input int link, input logic [9:0] old_value,
                              input logic [9:0] new_value);
    longint offset;

    offset = now_ps() % LINK_HALF_PS;
    if (offset == 0)
      return;
    if (!late_changes.exists(name))
      late_changes[name] = 0;
    late_changes[name]++;
    late_total++;
    if (link == 0)
      fail($sformatf("%s of link 0 goes from %0h to %0h %0d ps after a link_clk edge", name, old_value, new_value,
                     offset));
  endtask

  for (genvar link = 0; link < 4; link++) begin : g_inputs
    logic [9:0] word_before = WORD_BLANK;
    logic       start_before = 1'b0;
    logic       reset_before = 1'b0;
    logic       held_before = 1'b0;
    logic       stale_before = 1'b0;
    logic [8:0] skipped_before = '0;
    logic [8:0] skipped;
    logic [8:0] events_before = '0;
    logic [2:0] flow_before = '0;
    logic [2:0] flow;

    assign skipped = dut.g_tx[link].u_tx_port.skipped_take ? dut.g_tx[link].u_tx_port.head_skipped_packets : '0;
    assign flow = {dut.g_channel[link].u_wake_channel.rx_entry_written,
                   dut.g_channel[link].u_wake_channel.rx_token_written,
                   dut.g_channel[link].u_wake_channel.tx_word_read};

    always @(dut.g_tx[link].u_tx_port.word) begin
      input_change("launch word", link, word_before, dut.g_tx[link].u_tx_port.word);
      word_before = dut.g_tx[link].u_tx_port.word;
    end

    always @(dut.g_tx[link].u_tx_port.start) begin
      input_change("launch start flag", link, 10'(start_before), 10'(dut.g_tx[link].u_tx_port.start));
      start_before = dut.g_tx[link].u_tx_port.start;
    end

    always @(dut.g_tx[link].u_tx_port.link_rst_n) begin
      input_change("launch reset", link, 10'(reset_before), 10'(dut.g_tx[link].u_tx_port.link_rst_n));
      reset_before = dut.g_tx[link].u_tx_port.link_rst_n;
    end

    always @(dut.g_tx[link].u_tx_port.hold_back) begin
      input_change("held-back count", link, 10'(held_before), 10'(dut.g_tx[link].u_tx_port.hold_back));
      held_before = dut.g_tx[link].u_tx_port.hold_back;
    end

    always @(dut.g_tx[link].u_tx_port.stale) begin
      input_change("stale count", link, 10'(stale_before), 10'(dut.g_tx[link].u_tx_port.stale));
      stale_before = dut.g_tx[link].u_tx_port.stale;
    end

    always @(skipped) begin
      input_change("skipped count", link, 10'(skipped_before), 10'(skipped));
      skipped_before = skipped;
    end

    always @(dut.g_channel[link].link_events) begin
      input_change("wake channel events", link, 10'(events_before), 10'(dut.g_channel[link].link_events));
      events_before = dut.g_channel[link].link_events;
    end

    always @(flow) begin
      input_change("wake channel cause", link, 10'(flow_before), 10'(flow));
      flow_before = flow;
    end
  end

  // events as raised, taken just after the edge that starts their cycle, against the counters at the end
  bit     count_events = 0;
  int     raised [4][9];
  int     held_raised [4];
  int     stale_raised [4];
  longint held_ps [$];
  longint skipped_ps [$];
  longint received_ps [$];
  int     checksums_seen = 0;
  longint checksum_ps = -1;
  longint received_delay_ps = -1;

  for (genvar link = 0; link < 4; link++) begin : g_raised
    always @(posedge link_clk) begin
      longint edge_ps;

      edge_ps = now_ps();
      #(EVENT_SAMPLE_PS / 1000.0);
      if (count_events) begin
        for (int index = 0; index < 9; index++)
          raised[link][index] += int'(dut.g_channel[link].link_events[index]);
        held_raised[link] += int'(dut.g_tx[link].u_tx_port.hold_back) + int'(g_inputs[link].skipped);
        stale_raised[link] += int'(dut.g_tx[link].u_tx_port.stale);
      end
      if (link == 0) begin
        // the stream driver counts a packet as sent 1 ns after the edge that launches its checksum, so the
        // count shows here one edge later
        if (sent[0] != checksums_seen) begin
          checksums_seen = sent[0];
          checksum_ps = edge_ps;
        end

        if (dut.g_tx[link].u_tx_port.hold_back)
          held_ps.push_back(edge_ps);
        if (g_inputs[link].skipped != '0)
          skipped_ps.push_back(edge_ps);
        if (|dut.g_channel[link].link_events[4:0]) begin
          received_ps.push_back(edge_ps);
          if (received_delay_ps < 0 && checksum_ps >= 0)
            received_delay_ps = edge_ps - checksum_ps;
        end
      end
    end
  end

  function automatic bit raised_at(ref longint times [$], input longint time_ps);
    foreach (times[index])
      if (times[index] <= time_ps && time_ps < times[index] + LINK_PERIOD_PS)
        return 1'b1;
    return 1'b0;
  endfunction

  // link sides of the crossing FIFOs move only at link_clk edges
  // only link 0 reports each change, and the count over all links is reported at the end
  bit watch_fifos = 0;
  int fifo_changes = 0;
  int fifo_late = 0;

  task automatic fifo_change(input string name, input int link, input logic value);
    longint offset;

    if (!watch_fifos)
      return;
    fifo_changes++;
    offset = now_ps() % LINK_HALF_PS;
    if (offset != 0) begin
      fifo_late++;
      if (link == 0)
        fail($sformatf("%s of link 0 goes to %b %0d ps after a link_clk edge", name, value, offset));
    end
  endtask

  for (genvar link = 0; link < 4; link++) begin : g_watch
    always @(dut.g_txq[link].u_tx_fifo.rd_valid)
      fifo_change("transmit FIFO rd_valid", link, dut.g_txq[link].u_tx_fifo.rd_valid);

    always @(dut.g_txq[link].u_tx_fifo.rd_flushing)
      fifo_change("transmit FIFO rd_flushing", link, dut.g_txq[link].u_tx_fifo.rd_flushing);

    always @(dut.g_deskew[link].u_rx_fifo.wr_ready)
      fifo_change("receive FIFO wr_ready", link, dut.g_deskew[link].u_rx_fifo.wr_ready);
  end

  // Shift the core_clk grid so that a rising edge falls at target_ps, and return the frame start whose
  // request edge comes 4.5 core periods earlier, which makes the target the fifth edge after the request.
  task automatic aim(input longint target_ps, output longint frame_ps);
    longint rise_ps;
    longint stretch_ps;

    @(posedge core_clk);
    rise_ps = now_ps();
    stretch_ps = (target_ps - rise_ps - CORE_PERIOD_PS) % CORE_PERIOD_PS;
    if (stretch_ps < 0)
      stretch_ps += CORE_PERIOD_PS;
    core_stretch_ps = stretch_ps;
    frame_ps = target_ps - 4 * CORE_PERIOD_PS - CORE_PERIOD_PS / 2 - REQUEST_EDGE_PS;
    if (frame_ps < rise_ps + 4 * CORE_PERIOD_PS)
      fail($sformatf("reset target at %0d ps is too close to aim at", target_ps));
  endtask

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  // episodes: where in a packet of tx0 the reset lands, and at which phase after the link_clk fall
  int     episode_target [$];
  longint episode_phase_ps [$];
  longint episode_lead_ps [$];
  longint disturbed_from_ps [$];
  longint disturbed_to_ps [$];

  function automatic int target_word(input int line, input int target, input int episode);
    int source;
    int start;
    int choice;
    int length;

    source = line - 2;
    start = 4;
    choice = 2 + episode % (plan_count[0][source] - 2);
    for (int index = 0; index < choice; index++)
      start += plan_dc[0][source][index] + 7;
    length = plan_dc[0][source][choice] + 7;
    case (target)
      AT_ADF:      return start + 1;
      AT_DC:       return start + 5;
      AT_MIDDLE:   return start + 6 + plan_dc[0][source][choice] / 2;
      AT_BEFORE:   return start + length - 3;
      AT_LAST_UDW: return start + length - 2;
      AT_CHECKSUM: return start + length - 1;
      default: begin
        for (int index = choice; index < plan_count[0][source]; index++)
          start += plan_dc[0][source][index] + 7;
        return start + 3;
      end
    endcase
  endfunction

  // the first event between from_ps and to_ps, counted from the start of a line of tx0
  function automatic longint event_offset(ref longint times [$], input int line, input longint from_ps,
                                          input longint to_ps);
    foreach (times[index])
      if (times[index] >= from_ps && times[index] < to_ps)
        return times[index] - record_start_ps[0][line];
    return -1;
  endfunction

  // a line of tx0 raises its events at the same words as the last complete line of the same parity
  function automatic longint line_event(input int target, input int line);
    for (int earlier = line - 2; earlier >= 0 && earlier > line - 8; earlier -= 2) begin
      longint offset;

      if (!record_seen[0][earlier] || record_end_ps[0][earlier] == 0)
        continue;
      if (target == AT_HELD_BACK)
        offset = event_offset(held_ps, earlier, record_start_ps[0][earlier], record_end_ps[0][earlier]);
      else
        offset = event_offset(skipped_ps, earlier, record_start_ps[0][earlier], record_end_ps[0][earlier]);
      if (offset >= 0)
        return offset;
    end
    return -1;
  endfunction

  // first link_clk rise after time_ps
  function automatic longint rise_after(input longint time_ps);
    return ((time_ps - LINK_HALF_PS) / LINK_PERIOD_PS + 1) * LINK_PERIOD_PS + LINK_HALF_PS;
  endfunction

  // The cycle in which rx0 raises the event of the first queued packet whose event comes after after_ps. The
  // driver takes the head of the queue 1 ns after the next edge.
  task automatic received_event(input longint after_ps, output longint event_ps);
    longint edge_ps;

    @(posedge link_clk);
    edge_ps = now_ps();
    #2;
    event_ps = -1;
    if (received_delay_ps < 0)
      return;
    foreach (stream[0][index]) begin
      longint time_ps;

      time_ps = edge_ps + (index + 2) * LINK_PERIOD_PS + received_delay_ps;
      if (stream[0][index].mark == MARK_CHECKSUM && time_ps > after_ps) begin
        event_ps = time_ps;
        return;
      end
    end
  endtask

  int     aimed [3];
  int     hits [3];
  longint soft_reset_set_ps = -1;
  longint link_reset_ps = -1;

  always @(posedge dut.soft_reset_link)
    soft_reset_set_ps = now_ps();

  always @(negedge dut.link_dp_rst_n)
    link_reset_ps = now_ps();

  task automatic run_episode(input int episode);
    int          first_line;
    int          line;
    int          word;
    longint      target_ps;
    longint      frame_ps;
    longint      release_ps;
    longint      line_ps;
    int          cuts_before;
    int          late_before;
    int          completed_before;
    logic [31:0] command;
    logic [7:0]  address;
    string       receiving;
    string       kind;
    string       outcome;
    string       cycle;
    int          target;
    longint      event_ps;
    longint      offset;
    bit          hit;

    // The target line carries input lines that opened after the last disturbance. For a transmit event so does
    // the line two before it, whose events set the aim, and the target line has the parity of the event kind.
    wait_until(disturbed_to_ps[$]);
    first_line = 0;
    for (int link = 0; link < 4; link++)
      if (current_line[link] + 1 > first_line)
        first_line = current_line[link] + 1;
    target = episode_target[episode];
    line = first_line + 3;
    if (target == AT_HELD_BACK || target == AT_SKIPPED) begin
      line = first_line + 4;
      if (line % 2 != int'(target == AT_HELD_BACK))
        line++;
    end
    for (int cycles = 0; !record_seen[0][line]; cycles++) begin
      if (cycles == 8000) begin
        $display("FAIL tx0 never starts output line %0d", line);
        $finish;
      end
      @(posedge link_clk);
    end
    line_ps = record_start_ps[0][line];

    // Sweep targets take their phase from the link_clk rise that starts the event's cycle, or the cycle before
    // it when the episode leads by one link period.
    event_ps = -1;
    if (target < AT_HELD_BACK) begin
      word = target_word(line, target, episode);
      target_ps = line_ps + LINK_PERIOD_PS * (word - 1) + LINK_HALF_PS + episode_phase_ps[episode];
    end else begin
      offset = line_event(target, line);
      // 3 us ahead leaves room for the write frame
      if (target == AT_RECEIVED)
        received_event(now_ps() + 3000000, event_ps);
      else if (offset >= 0)
        event_ps = line_ps + offset;
      if (event_ps < line_ps) begin
        fail($sformatf("reset %0d finds no event to aim at before line %0d", episode, line));
        return;
      end
      target_ps = event_ps - episode_lead_ps[episode] + episode_phase_ps[episode];
      word = int'((event_ps - line_ps) / LINK_PERIOD_PS);
    end
    aim(target_ps, frame_ps);
    disturbed_from_ps.push_back(target_ps - 2 * CORE_PERIOD_PS - LINK_PERIOD_PS);
    if (link_kind) begin
      cut_from_ps = target_ps - LINK_PERIOD_PS;
      blank_from_ps = target_ps + CORE_PERIOD_PS + 5 * LINK_PERIOD_PS;
      blank_to_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    end else begin
      fill_from_ps = target_ps - LINK_PERIOD_PS;
      fill_to_ps = target_ps + CORE_PERIOD_PS + 10 * LINK_PERIOD_PS;
    end
    cuts_before = cuts_seen[0];
    late_before = late_total;
    completed_before = completed_seen[0];

    address = reset_kind == "bist" ? ADDR_BIST : ADDR_SOFT_RESET;
    command = reset_kind == "core" ? 32'h2 : 32'h1;
    wait_until(frame_ps);
    receiving = "";
    fork
      register_write(address, command);
      begin
        wait_until(target_ps + 1);
        for (int link = 0; link < 4; link++)
          if (rx_in_packet[link])
            receiving = {receiving, $sformatf(" rx%0d", link)};
      end
    join
    if (target < AT_HELD_BACK) begin
      $display("reset %0d (%s): write aimed at line %0d word %0d, %0d ps after the link_clk fall, receiving on%s",
               episode, reset_kind, line, word, episode_phase_ps[episode], receiving == "" ? " none" : receiving);
    end else begin
      if (target == AT_HELD_BACK) begin
        hit = raised_at(held_ps, event_ps);
        kind = "tx0 held-back";
      end else if (target == AT_SKIPPED) begin
        hit = raised_at(skipped_ps, event_ps);
        kind = "tx0 skipped-count held-back";
      end else begin
        hit = raised_at(received_ps, event_ps);
        kind = "rx0 packet";
      end
      aimed[target - AT_HELD_BACK]++;
      hits[target - AT_HELD_BACK] += int'(hit);
      outcome = "raised there";
      if (!hit)
        outcome = "none raised there";
      cycle = "that starts its cycle";
      if (episode_lead_ps[episode] != 0)
        cycle = "that starts the cycle before";
      $display("reset %0d (%s): write aimed at the %s event at word %0d of line %0d, %0d ps after the rise %s, %s",
               episode, reset_kind, kind, word, line, episode_phase_ps[episode], cycle, outcome);
    end
    if (link_kind && soft_reset_set_ps != target_ps)
      fail($sformatf("SOFT_RESET[0] is set at %0d ps, the write was aimed at %0d ps", soft_reset_set_ps, target_ps));
    if (link_kind && link_reset_ps != rise_after(rise_after(target_ps)))
      fail($sformatf("the link datapath reset asserts at %0d ps, %s at %0d ps", link_reset_ps,
                     "and the second link_clk rise after the write is", rise_after(rise_after(target_ps))));

    // hold the reset, then release it, or wait for the end of the BIST run
    if (reset_kind == "bist") begin
      for (int cycles = 0; bist_done && cycles < 200; cycles++)
        @(posedge link_clk);
      for (int cycles = 0; !bist_done; cycles++) begin
        if (cycles == 20000) begin
          fail("bist_done did not rise within 400 us of the BIST start");
          break;
        end
        @(posedge link_clk);
      end
      if (bist_fail)
        fail("BIST reports a failure");
      release_ps = now_ps();
    end else begin
      repeat (10) @(posedge link_clk);
      frame_ps = now_ps() + 1000;
      blank_to_ps = frame_ps + REQUEST_EDGE_PS + 5 * CORE_PERIOD_PS;
      wait_until(frame_ps);
      register_write(ADDR_SOFT_RESET, 32'h0);
      release_ps = frame_ps + REQUEST_EDGE_PS + 7 * CORE_PERIOD_PS;
    end
    disturbed_to_ps.push_back(release_ps + 20 * LINK_PERIOD_PS);

    if (link_kind && cuts_seen[0] == cuts_before && target < AT_BLANKING)
      fail($sformatf("the link reset at word %0d of line %0d cut no packet on tx0", word, line));
    if (!link_kind && completed_seen[0] != completed_before)
      $display("reset %0d: tx0 completed a packet with blanking", episode);
    if (late_total != late_before)
      $display("reset %0d: %0d changes of watched inputs on all links between link_clk edges", episode,
               late_total - late_before);
  endtask

  // lines far from every reset carry exactly their packets, back to back from word 4
  int clean_lines = 0;

  // In the sweep tx0 sends rx1's packets behind rx0's while they fit the window.
  function automatic void line_packets(input int link, input int source, ref int sizes [$]);
    int place;

    sizes.delete();
    place = 4;
    for (int index = 0; index < plan_count[link][source]; index++) begin
      sizes.push_back(plan_dc[link][source][index]);
      place += plan_dc[link][source][index] + 7;
    end
    if (reset_kind != "link_sweep" || link != 0)
      return;
    for (int index = 0; index < plan_count[1][source]; index++)
      if (place + plan_dc[1][source][index] + 7 <= WINDOW_END) begin
        sizes.push_back(plan_dc[1][source][index]);
        place += plan_dc[1][source][index] + 7;
      end
  endfunction

  task automatic check_clean_lines();
    for (int link = 0; link < 4; link++) begin
      for (int line = 2; line < LINES; line++) begin
        int     source;
        bit     clean;
        longint open_ps;
        int     position;
        int     sizes [$];

        source = line - 2;
        if (!record_seen[link][line] || record_end_ps[link][line] == 0 || source >= next_line[3]
            || source >= next_line[0] || source >= next_line[1] || source >= next_line[2])
          continue;
        open_ps = trs_ps[0][source];
        for (int other = 1; other < 4; other++)
          if (trs_ps[other][source] < open_ps)
            open_ps = trs_ps[other][source];
        clean = 1'b1;
        for (int episode = 0; episode < disturbed_to_ps.size(); episode++)
          if (open_ps <= disturbed_to_ps[episode] && record_end_ps[link][line] >= disturbed_from_ps[episode])
            clean = 1'b0;
        if (!clean)
          continue;
        clean_lines++;
        line_packets(link, source, sizes);
        if (record_count[link][line] != sizes.size()) begin
          fail($sformatf("tx%0d line %0d carries %0d packets, and %0d of input line %0d are due", link, line,
                         record_count[link][line], sizes.size(), source));
          continue;
        end
        position = 4;
        for (int index = 0; index < record_count[link][line]; index++) begin
          string note;

          note = record_completed[link][line][index] ? "completed" : record_cut[link][line][index] ? "cut" : "sent";
          if (record_dc[link][line][index] != sizes[index] || record_completed[link][line][index]
              || record_cut[link][line][index] || record_start[link][line][index] != position)
            fail($sformatf("tx%0d line %0d packet %0d: DC %0d at word %0d %s, expected DC %0d at word %0d", link,
                           line, index, record_dc[link][line][index], record_start[link][line][index], note,
                           sizes[index], position));
          position += sizes[index] + 7;
        end
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int          episodes;
    int          stop_line;

    void'($value$plusargs("reset=%s", reset_kind));
    verbose = $test$plusargs("verbose");
    if (reset_kind != "link" && reset_kind != "link_sweep" && reset_kind != "core" && reset_kind != "bist") begin
      $display("FAIL unknown +reset=%s", reset_kind);
      $finish;
    end
    link_kind = reset_kind == "link" || reset_kind == "link_sweep";

    // The sweep steps the write through a whole link period in 1 ns, and the targets take the steps in turn.
    // Stale lines come only at some core_clk phases, too few to aim at, so the sweep aims at held-back events
    // of both kinds and at receive events. Every other write comes one link period earlier, so that the link
    // datapath reset asserts at the rise that ends the event's cycle, and otherwise one cycle later.
    if (reset_kind == "link_sweep") begin
      for (int step = 0; step < 20; step++) begin
        episode_target.push_back(step % 5 == 0 ? AT_HELD_BACK : step % 5 == 1 ? AT_SKIPPED
                                 : step % 5 == 4 ? AT_MIDDLE : AT_RECEIVED);
        episode_phase_ps.push_back(500 + 1000 * step);
        episode_lead_ps.push_back(step % 2 == 0 ? LINK_PERIOD_PS : 0);
      end
    end else if (reset_kind == "link") begin
      episode_target = '{AT_MIDDLE, AT_MIDDLE, AT_MIDDLE, AT_MIDDLE, AT_MIDDLE, AT_MIDDLE, AT_MIDDLE, AT_MIDDLE};
      episode_phase_ps = '{1000, 3500, 6000, 8500, 11000, 13500, 16000, 18500};
    end else if (reset_kind == "core") begin
      episode_target = '{AT_LAST_UDW, AT_LAST_UDW, AT_LAST_UDW, AT_LAST_UDW, AT_BEFORE, AT_CHECKSUM, AT_MIDDLE,
                         AT_DC, AT_ADF, AT_BLANKING};
      episode_phase_ps = '{800, 2500, 4500, 6500, 800, 800, 14000, 800, 8000, 5000};
    end else begin
      episode_target = '{AT_LAST_UDW, AT_MIDDLE};
      episode_phase_ps = '{800, 12000};
    end
    episodes = episode_target.size();

    for (int link = 0; link < 4; link++) begin
      monitor_state[link] = OUTSIDE;
      line_now[link] = -1;
      current_line[link] = -1;
      for (int line = 0; line < LINES; line++)
        record_end_ps[link][line] = 0;
    end

    pulse_reset();
    monitor_on = 1'b1;

    // rule k sends the packets of receive link k to transmit link k, and in the sweep rule 1 also to tx0
    for (int link = 0; link < 4; link++)
      register_write(ADDR_RULE + 8'(link), rule_word(int'(DID_BASE) + link,
                                                    reset_kind == "link_sweep" && link == 1 ? 3 : 1 << link));

    skew_streams();
    @(posedge link_clk);
    streams_on = 1'b1;
    count_events = 1'b1;
    watch_fifos = reset_kind != "link";
    disturbed_from_ps.push_back(0);
    disturbed_to_ps.push_back(now_ps() + 20 * LINK_PERIOD_PS);

    for (int episode = 0; episode < episodes; episode++)
      run_episode(episode);

    // two more clean lines, then no packets, and the counters take the last events
    wait_until(disturbed_to_ps[$]);
    repeat (2 * 741) @(posedge link_clk);
    packets_on = 1'b0;
    stop_line = 0;
    for (int link = 0; link < 4; link++)
      if (next_line[link] > stop_line)
        stop_line = next_line[link];
    for (int link = 0; link < 4; link++)
      while (current_line[link] < stop_line)
        @(posedge link_clk);

    // The output runs two lines behind, and the pending counts send at most one event in 7 cycles, so the
    // counters are read once every transmit link has started the output line of the first empty input line.
    for (int link = 0; link < 4; link++)
      for (int cycles = 0; line_now[link] < stop_line + 2; cycles++) begin
        if (cycles == 4000) begin
          $display("FAIL tx%0d never starts output line %0d", link, stop_line + 2);
          $finish;
        end
        @(posedge link_clk);
      end
    repeat (200) @(posedge link_clk);

    for (int link = 0; link < 4; link++) begin
      logic [31:0] passed;
      logic [31:0] dropped;

      register_read(counter_address(link, TX_COMPLETED), value);
      $display("tx%0d: %0d packets, %0d completed, %0d cut, TX_COMPLETED %0d, %0d held back, %0d stale lines", link,
               packets_seen[link], completed_seen[link], cuts_seen[link], value[15:0], held_raised[link],
               stale_raised[link]);
      if (int'(value[15:0]) != completed_seen[link])
        fail($sformatf("TX_COMPLETED of link %0d reads %0d, tx%0d completed %0d packets", link, value[15:0], link,
                       completed_seen[link]));
      // every event raised is counted exactly once
      for (int index = 0; index < 8; index++) begin
        int offset;
        int expected;
        string name;

        offset = index < 5 ? index : index == 5 ? TX_HELD_BACK : index == 6 ? TX_COMPLETED : TX_STALE_LINES;
        expected = index < 5 ? raised[link][index] : index == 5 ? held_raised[link]
                 : index == 6 ? raised[link][6] : stale_raised[link];
        name = index == 0 ? "RX_PACKETS" : index == 1 ? "RX_PARITY_ERRORS" : index == 2 ? "RX_CHECKSUM_ERRORS"
             : index == 3 ? "RX_FORMAT_ERRORS" : index == 4 ? "RX_DROPPED" : index == 5 ? "TX_HELD_BACK"
             : index == 6 ? "TX_COMPLETED" : "TX_STALE_LINES";
        register_read(counter_address(link, offset), value);
        if (verbose || int'(value[15:0]) != expected)
          $display("link %0d: %s %0d, %0d events raised", link, name, value[15:0], expected);
        if (int'(value[15:0]) != expected)
          fail($sformatf("%s of link %0d reads %0d, and %0d events were raised", name, link, value[15:0],
                         expected));
      end
      if (link_kind)
        continue;

      // every packet counts once, passed or dropped, so an error count shows as a shortfall
      register_read(counter_address(link, RX_PACKETS), passed);
      register_read(counter_address(link, RX_DROPPED), dropped);
      $display("rx%0d: %0d packets sent, RX_PACKETS %0d, RX_DROPPED %0d", link, sent[link], passed[15:0],
               dropped[15:0]);
      if (int'(passed[15:0]) + int'(dropped[15:0]) != sent[link])
        fail($sformatf("rx%0d sent %0d packets, and %0d are counted passed and %0d dropped", link, sent[link],
                       passed[15:0], dropped[15:0]));
    end

    check_clean_lines();
    $display("%0d clean output lines checked, %0d FIFO flag changes watched", clean_lines, fifo_changes);
    if (fifo_late != 0)
      fail($sformatf("%0d of the FIFO flag changes on all links fall between link_clk edges", fifo_late));
    foreach (late_changes[name]) begin
      $display("%0d changes of the %s inputs on all links fall between link_clk edges", late_changes[name], name);
      fail($sformatf("the %s inputs change between link_clk edges", name));
    end
    for (int target = 0; target < 3; target++)
      if (aimed[target] != 0 && hits[target] == 0)
        fail($sformatf("no reset aimed at a %s event came in a cycle that raised one", target == 0 ? "held-back"
                       : target == 1 ? "skipped-count held-back" : "receive"));
    if (clean_lines < 4 * (episodes + 2))
      fail($sformatf("only %0d output lines are clear of the resets", clean_lines));
    if (!link_kind && completed_seen[0] == 0)
      fail("no reset completed a packet on tx0");

    if (failures == 0)
      $display("PASS %0d %s resets", episodes, reset_kind);
    else
      $display("FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
