`timescale 1ns/1ps

module output_lines_tb;

  localparam int MAX_CYCLES  = 49152;
  localparam int MAX_LINES   = 64;
  localparam int MAX_PACKETS = 1024;
  localparam int ORIGIN      = 60;

  localparam logic [9:0] ONES  = 10'h3FF;
  localparam logic [9:0] ZERO  = 10'h000;
  localparam logic [9:0] BLANK = 10'h200;

`include "anc_core_bench.svh"

  logic launch_clk = 1'b0;
  logic sample_clk = 1'b0;

  always #4.1665 core_clk = ~core_clk;

  // inputs launched 1 ns and outputs sampled 5 ns after each link clock edge
  initial begin
    #11 launch_clk = 1'b1;
    forever #10 launch_clk = ~launch_clk;
  end

  initial begin
    #15 sample_clk = 1'b1;
    forever #10 sample_clk = ~sample_clk;
  end

  int cycle = -1;

  always @(posedge link_clk) cycle <= cycle + 1;

  string test_case = "held_back";
  int    fails = 0;

  task automatic fail(input string message);
    fails++;
    $display("FAIL %s", message);
  endtask

  function automatic string word_list(input int places [$]);
    string text;

    text = "";
    foreach (places[index])
      text = {text, $sformatf(" %0d", places[index])};
    return places.size() == 0 ? " none" : text;
  endfunction

  // input lines
  int line_first [MAX_LINES + 16];
  int skew [4] = '{default: 0};

  function automatic int line_start(input int link, input int line);
    return line_first[line] + skew[link];
  endfunction

  // the line number modulo 8 in F, V and H with valid protection bits, so output lines can be told apart
  function automatic logic [9:0] xyz_code(input int line);
    logic f;
    logic v;
    logic h;

    f = line[2];
    v = line[1];
    h = line[0];
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  // packets sent
  int packet_count = 0;
  int packet_link [MAX_PACKETS];
  int packet_line [MAX_PACKETS];
  int packet_did [MAX_PACKETS];
  int packet_dc [MAX_PACKETS];
  int sent [4] = '{default: 0};

  // word i of packet p from DID on, without the ADF
  function automatic logic [9:0] packet_word(input int p, input int i);
    logic [8:0] sum;

    if (i == 0)
      return with_parity(8'(packet_did[p]));
    if (i == 1)
      return with_parity(8'(packet_line[p]));
    if (i == 2)
      return with_parity(8'(packet_dc[p]));
    if (i < packet_dc[p] + 3)
      return with_parity(8'(p * 73 + i * 29 + (i >> 3)));
    sum = 9'h0;
    for (int j = 0; j < packet_dc[p] + 3; j++)
      sum = sum + packet_word(p, j)[8:0];
    return {~sum[8], sum};
  endfunction

  logic [9:0] stream [4][MAX_CYCLES];

  // packets of one link and line back to back from word 4, sizes in link words from ADF to checksum
  task automatic send_line(input int link, input int line, input int sizes [$], input int did, input int first = 4);
    int place;

    place = first;
    foreach (sizes[index]) begin
      int p;
      int at;

      p = packet_count;
      packet_count++;
      packet_link[p] = link;
      packet_line[p] = line;
      packet_did[p] = did;
      packet_dc[p] = sizes[index] - 7;
      at = line_start(link, line) + place;
      stream[link][at] = ZERO;
      stream[link][at + 1] = ONES;
      stream[link][at + 2] = ONES;
      for (int i = 0; i < packet_dc[p] + 4; i++)
        stream[link][at + 3 + i] = packet_word(p, i);
      place = place + sizes[index];
      sent[link]++;
    end
    if (place > 724)
      $fatal(1, "link %0d line %0d carries %0d ANC words", link, line, place - 4);
  endtask

  // expected output packets, by transmit link and output line
  int  expect_packet [4][MAX_LINES][$];
  int  expect_place [4][MAX_LINES][$];
  bit  checked [4][MAX_LINES];
  int  planned [4][MAX_LINES][$];
  bit  seen [4][MAX_LINES];
  int  out_start [4][MAX_LINES];
  int  first_word [4][MAX_LINES] = '{default: '{default: -1}};

  // the packets of output line m, back to back from word 4 in link order
  task automatic expect_line(input int link, input int line, input int packets [$]);
    int place;

    place = 4;
    checked[link][line] = 1;
    foreach (packets[index]) begin
      expect_packet[link][line].push_back(packets[index]);
      expect_place[link][line].push_back(place);
      planned[link][line].push_back(place);
      place = place + packet_dc[packets[index]] + 7;
    end
  endtask

  function automatic string packet_name(input int p);
    return $sformatf("packet of link %0d input line %0d (DID %h, DC %0d)", packet_link[p], packet_line[p],
                     8'(packet_did[p]), packet_dc[p]);
  endfunction

  // input drivers
  for (genvar k = 0; k < 4; k++) begin : g_drive
    logic [9:0] word = BLANK;

    always @(posedge launch_clk) begin
      word = cycle >= 0 && cycle < MAX_CYCLES ? stream[k][cycle] : BLANK;
      rx_data[k] = word[4:0];
    end

    always @(negedge launch_clk)
      rx_data[k] = word[9:5];
  end

  // output parsers
  typedef enum {OUTSIDE, TRS_1, TRS_2, TRS_3, ADF_1, ADF_2, BODY} parse_t;

  for (genvar k = 0; k < 4; k++) begin : g_watch
    logic [4:0]  low_bits;
    parse_t      state = OUTSIDE;
    int          line = -1;
    int          line_cycle = 0;
    int          packet_start = 0;
    int          line_errors = 0;
    logic [9:0]  body [$];
    int          shown [MAX_LINES][$];

    // every missing packet is shown, other differences up to three a line, then the line's summary
    task automatic line_fail(input string message, input bit missing = 0);
      fails++;
      line_errors++;
      if (missing || line_errors <= 3)
        $display("FAIL %s", message);
    endtask

    always @(posedge sample_clk)
      low_bits = tx_data[k];

    always @(negedge sample_clk)
      if (cycle >= 0)
        take({tx_data[k], low_bits}, cycle);

    task automatic close_line();
      if (line < 0 || line >= MAX_LINES)
        return;
      seen[k][line] = 1;
      if (!checked[k][line])
        return;
      foreach (expect_packet[k][line][index])
        line_fail($sformatf("tx%0d output line %0d: %s missing, expected at word %0d", k, line,
                       packet_name(expect_packet[k][line][index]), expect_place[k][line][index]), 1);
      if (line_errors > 0)
        $display("tx%0d output line %0d fails %0d checks, packets at words%s, expected at%s", k, line, line_errors,
                 word_list(shown[line]), word_list(planned[k][line]));
      expect_packet[k][line].delete();
    endtask

    task automatic open_line(input logic [9:0] xyz, input int at);
      int number;
      int next;

      number = {xyz[8], xyz[7], xyz[6]};
      if (line < 0) begin
        next = number;
      end else begin
        next = line + 1;
        if (next % 8 != number)
          fail($sformatf("tx%0d: output line after line %0d carries XYZ %h", k, line, xyz));
      end
      close_line();
      line = next;
      line_cycle = at;
      line_errors = 0;
      if (line < MAX_LINES)
        out_start[k][line] = at;
    endtask

    task automatic end_packet();
      int dc;
      int found;

      if (line >= MAX_LINES)
        return;
      shown[line].push_back(packet_start);
      if (shown[line].size() == 1)
        first_word[k][line] = packet_start;
      if (!checked[k][line])
        return;
      dc = int'(body[2][7:0]);
      found = -1;
      foreach (expect_packet[k][line][index]) begin
        int p;
        bit same;

        p = expect_packet[k][line][index];
        same = packet_dc[p] == dc;
        for (int i = 0; same && i < dc + 4; i++)
          same = body[i] == packet_word(p, i);
        if (same) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        line_fail($sformatf("tx%0d output line %0d: unexpected packet at word %0d, DID %h SDID %h DC %0d", k, line,
                       packet_start, body[0], body[1], dc));
        return;
      end
      for (int index = 0; index < found; index++)
        line_fail($sformatf("tx%0d output line %0d: %s missing, expected at word %0d", k, line,
                       packet_name(expect_packet[k][line][index]), expect_place[k][line][index]), 1);
      if (packet_start != expect_place[k][line][found])
        line_fail($sformatf("tx%0d output line %0d: %s at word %0d, expected at word %0d", k, line,
                       packet_name(expect_packet[k][line][found]), packet_start, expect_place[k][line][found]));
      for (int index = 0; index <= found; index++) begin
        void'(expect_packet[k][line].pop_front());
        void'(expect_place[k][line].pop_front());
      end
    endtask

    task automatic take(input logic [9:0] word, input int at);
      unique case (state)
        OUTSIDE: begin
          if (word == ONES) begin
            state = TRS_1;
          end else if (word == ZERO && line >= 0) begin
            packet_start = at - line_cycle;
            state = ADF_1;
          end else if (word != BLANK && line >= 0) begin
            line_fail($sformatf("tx%0d output line %0d: word %h outside a packet at word %0d", k, line, word, at - line_cycle));
          end
        end
        TRS_1: state = word == ZERO ? TRS_2 : OUTSIDE;
        TRS_2: state = word == ZERO ? TRS_3 : OUTSIDE;
        TRS_3: begin
          open_line(word, at - 3);
          state = OUTSIDE;
        end
        ADF_1: begin
          state = word == ONES ? ADF_2 : OUTSIDE;
          if (word != ONES)
            line_fail($sformatf("tx%0d output line %0d: broken ADF at word %0d", k, line, packet_start));
        end
        ADF_2: begin
          body.delete();
          state = word == ONES ? BODY : OUTSIDE;
          if (word != ONES)
            line_fail($sformatf("tx%0d output line %0d: broken ADF at word %0d", k, line, packet_start));
        end
        BODY: begin
          if (word == ZERO || word == ONES) begin
            line_fail($sformatf("tx%0d output line %0d: packet at word %0d cut by %h at word %0d", k, line, packet_start,
                           word, at - line_cycle));
            state = word == ONES ? TRS_1 : OUTSIDE;
          end else begin
            body.push_back(word);
            if (body.size() >= 3 && body.size() == int'(body[2][7:0]) + 4) begin
              end_packet();
              state = OUTSIDE;
            end
          end
        end
      endcase
    endtask
  end

  task automatic counter_read(input int link, input int offset, output int value);
    logic [31:0] data;

    spi_frame(1'b1, counter_address(link, offset), 32'b0, data);
    if ($isunknown(data))
      fail($sformatf("counter %h reads %h", counter_address(link, offset), data));
    value = int'(data[15:0]);
  endtask

  task automatic expect_counter(input int link, input int offset, input string name, input int low, input int high);
    int value;

    counter_read(link, offset, value);
    $display("%s of link %0d reads %0d", name, link, value);
    if (value < low || value > high)
      fail($sformatf("%s of link %0d reads %0d, expected %0d to %0d", name, link, value, low, high));
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(posedge launch_clk);
  endtask

  // Lines alternate between 740 and 741 link cycles, so the window ends at word 738. Every link sends
  // its TRS to the end of the stream, so that the output keeps its numbering while the counters are read.
  task automatic lay_out();
    line_first[0] = ORIGIN;
    for (int line = 1; line < $size(line_first); line++)
      line_first[line] = line_first[line - 1] + (line % 2 == 1 ? 740 : 741);
    foreach (stream[link, at])
      stream[link][at] = BLANK;
    for (int link = 0; link < 4; link++)
      for (int line = 0; line < $size(line_first) && line_start(link, line) + 4 <= MAX_CYCLES; line++) begin
        int at;

        at = line_start(link, line);
        stream[link][at] = ONES;
        stream[link][at + 1] = ZERO;
        stream[link][at + 2] = ZERO;
        stream[link][at + 3] = xyz_code(line);
      end
  endtask

  // packets of one input line from the given links, in link order
  function automatic void packets_of(input int line, input bit [3:0] links, ref int packets [$]);
    packets.delete();
    for (int link = 0; link < 4; link++)
      if (links[link])
        for (int p = 0; p < packet_count; p++)
          if (packet_link[p] == link && packet_line[p] == line)
            packets.push_back(p);
  endfunction

  // short packets held back at the end of output line 5, then a full output line 6
  task automatic build_held_back();
    int packets [$];

    lay_out();
    send_line(0, 3, '{262, 43, 232}, 'h60);
    send_line(1, 3, '{197, 7}, 'h61);
    send_line(2, 3, '{8}, 'h62);
    send_line(0, 4, '{73, 49, 27, 103, 262, 75}, 'h60);
    send_line(1, 4, '{145}, 'h61);
    for (int link = 0; link < 4; link++)
      for (int line = 0; line < 10; line++) begin
        packets_of(line - 2, 4'hF, packets);

        // words 4 to 737 hold link 0's three packets and link 1's first, and the last two cannot fit
        if (line == 5)
          packets = packets[0:3];
        expect_line(link, line, packets);
      end
  endtask

  // Two full links into transmit link 0, then a light line that must start at word 4. Line 3 takes 472
  // entries of transmit queue 0, so line 4 is kept to 9 entries to leave it room.
  task automatic build_overload();
    int packets [$];

    lay_out();
    send_line(0, 3, '{262, 262, 196}, 'h20);
    send_line(1, 3, '{262, 262, 196}, 'h21);
    send_line(0, 4, '{12, 15}, 'h20);
    send_line(1, 4, '{10}, 'h21);
    for (int link = 0; link < 4; link++)
      for (int line = 0; line < 10; line++) begin
        packets_of(line - 2, link == 0 ? 4'h3 : 4'h0, packets);
        if (link == 0 && line == 5)
          packets = packets[0:2];
        expect_line(link, line, packets);
      end
  endtask

  // a spurious TRS with the XYZ of the line it falls in, on a word of blanking
  task automatic spurious_trs(input int link, input int line, input int word);
    int at;

    at = line_start(link, line) + word;
    stream[link][at] = ONES;
    stream[link][at + 1] = ZERO;
    stream[link][at + 2] = ZERO;
    stream[link][at + 3] = xyz_code(line);
  endtask

  localparam int SPURIOUS_LINES = 20;

  // Links within 22 cycles and light lines, so each merge ends long before the next line closes. Links 2
  // and 3 send a spurious TRS early in a line without packets, and it takes that line's number again.
  // Link 0 sends one at word 600, which takes the next number, so its real TRS repeats that number
  // and link 0 loses the packets of the line after.
  task automatic build_spurious();
    int packets [$];

    skew = '{0, 8, 15, 22};
    lay_out();
    for (int line = 0; line < SPURIOUS_LINES; line++)
      for (int link = 0; link < 4; link++)
        if (!(link == 2 && (line == 5 || line == 8)) && !(link == 3 && line == 11))
          send_line(link, line, '{40, 25}, 'h30 + link);
    spurious_trs(2, 5, 60);
    spurious_trs(2, 8, 300);
    spurious_trs(3, 11, 200);
    spurious_trs(0, 14, 600);
    for (int link = 0; link < 4; link++)
      for (int line = 2; line < SPURIOUS_LINES + 2; line++) begin
        packets_of(line - 2, line - 2 == 15 ? 4'hE : 4'hF, packets);
        expect_line(link, line, packets);
      end
  endtask

  localparam int MOVE_LINES = 52;
  localparam int MOVE_WRITE_LINE = 4;

  // rule k sends DID 10h+k to transmit link k, and link 3 is disabled after four lines
  task automatic build_move();
    int packets [$];

    skew = '{0, 15, 30, 360};
    lay_out();
    for (int line = 0; line < MOVE_LINES; line++)
      for (int link = 0; link < 4; link++)
        send_line(link, line, '{212, 254, 254}, 'h10 + link);
    for (int line = 2; line < MOVE_LINES + 2; line++) begin
      for (int link = 0; link < 3; link++) begin
        packets_of(line - 2, 4'(1 << link), packets);
        expect_line(link, line, packets);
      end

      // link 3 loses its line that closes after the write and every later one
      packets_of(line - 2, 4'h8, packets);
      if (line - 2 >= MOVE_WRITE_LINE - 1)
        packets.delete();
      expect_line(3, line, packets);
    end
  endtask

  localparam int REFERENCE_LINES = 14;
  localparam int REFERENCE_LINE  = 6;
  localparam int FULL_PACKET     = 180;

  // Full load. Packet j of receive link k goes to transmit link k+j modulo 4 (DID 50h plus that link), so
  // every output line ends its fourth packet at word 723. Link 3, the latest, sends a spurious TRS at
  // the given word of line 6 and only its first three packets in that line, clear of the TRS.
  task automatic build_reference_trs(input int word);
    int packets [$];
    int lost_line;

    skew = '{0, 8, 15, 22};
    lay_out();
    for (int line = 0; line < REFERENCE_LINES; line++)
      for (int link = 0; link < 4; link++) begin
        int count;
        int first;

        count = link == 3 && line == REFERENCE_LINE ? 3 : 4;
        first = link == 3 && line == REFERENCE_LINE && word < 4 + 3 * FULL_PACKET ? word + 4 : 4;
        for (int index = 0; index < count; index++)
          send_line(link, line, '{FULL_PACKET}, 'h50 + (link + index) % 4, first + index * FULL_PACKET);
      end
    spurious_trs(3, REFERENCE_LINE, word);

    // Up to half a line the TRS repeats the line number, and link 3 loses the rest of line 6 after it.
    // Later it takes the next number, and link 3 loses line 7.
    lost_line = word <= 370 ? REFERENCE_LINE : REFERENCE_LINE + 1;
    for (int link = 0; link < 4; link++)
      for (int line = 0; line < REFERENCE_LINES + 2; line++) begin
        int kept [$];

        packets_of(line - 2, line - 2 == lost_line ? 4'h7 : 4'hF, packets);
        foreach (packets[index])
          if (packet_did[packets[index]] == 'h50 + link)
            kept.push_back(packets[index]);
        expect_line(link, line, kept);
      end
  endtask

  localparam int WINDOW_END = 738;

  // Link 1's packet of 240 words is still on the pins at word 732 and ends at word 738, and the five
  // packets behind it hold 60 entries. Line 4 fills output line 6 to word 737, so it shows whether
  // that rest was skipped before output line 6 reached word 4.
  task automatic build_late_rest();
    int packets [$];

    lay_out();
    send_line(0, 3, '{262, 232}, 'h60);
    send_line(1, 3, '{240, 7}, 'h61);
    send_line(2, 3, '{8, 62, 50, 65}, 'h62);
    send_line(0, 4, '{92, 262, 187}, 'h60);
    send_line(1, 4, '{193}, 'h61);
    for (int link = 0; link < 4; link++)
      for (int line = 0; line < 10; line++) begin
        packets_of(line - 2, 4'hF, packets);
        if (line == 5)
          packets = packets[0:2];
        expect_line(link, line, packets);
      end
  endtask

  localparam int RANDOM_FIRST  = 3;
  localparam int RANDOM_LINES  = 44;
  localparam int ENTRY_BUDGET  = 500;
  localparam int RANDOM_TRIES  = 50;

  int unsigned random_seed = 32'd7919;
  int unsigned random_state;

  // xorshift, so that a seed gives the same lines in every simulator
  function automatic int pick(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic int entries_of(input int size);
    return 1 + (size - 5) / 3;
  endfunction

  // Sizes from ADF to checksum that add up to total exactly: a quarter of them 7 to 16 words, or
  // with bare set a third of them 7 words, without user words.
  function automatic void fill_sizes(input int total, ref int sizes [$], input bit bare = 1'b0);
    int remaining;

    remaining = total;
    while (remaining > 0) begin
      int size;

      if (remaining <= 16 || (remaining <= 262 && pick(0, 3) == 0)) begin
        size = remaining;
      end else begin
        if (bare)
          size = pick(0, 2) == 0 ? 7 : pick(17, 262);
        else
          size = pick(0, 3) == 0 ? pick(7, 16) : pick(17, 262);
        if (size > remaining - 7)
          size = remaining - 7;
      end
      sizes.push_back(size);
      remaining -= size;
    end
  endfunction

  // The sizes cut into the four links in order, at most rooms[link] words on each; returns how many
  // of the sizes found a link.
  function automatic int cut_links(input int sizes [$], input int rooms [4], ref int groups [4][$]);
    int place;

    place = 0;
    for (int link = 0; link < 4; link++) begin
      int words;

      groups[link].delete();
      words = 0;
      while (place < sizes.size() && words + sizes[place] <= rooms[link]) begin
        groups[link].push_back(sizes[place]);
        words += sizes[place];
        place++;
      end
    end
    return place;
  endfunction

  // Packets end gap words before the window end, 0 to 8 on most lines, and the packets behind them
  // are all longer than the gap. A light line fits the window whole. Both are cut into the four links
  // in order, at most 720 words each, and a line's entries together with the line before must stay
  // within one transmit queue.
  function automatic bit random_line(input bit heavy, input int budget, ref int groups [4][$], output int used);
    int sizes [$];
    int rooms [4];

    if (heavy) begin
      int gap;
      int followers;

      gap = pick(0, 4) > 0 ? pick(0, 8) : pick(9, 60);
      fill_sizes(WINDOW_END - 4 - gap, sizes);
      followers = pick(1, 6);
      for (int index = 0; index < followers; index++)
        sizes.push_back(pick(0, 1) == 0 ? pick(gap < 7 ? 7 : gap + 1, gap < 16 ? 16 : gap + 1)
                                        : pick(gap < 17 ? 17 : gap + 1, 160));
    end else begin
      fill_sizes(pick(60, 400), sizes);
    end

    used = 0;
    foreach (sizes[index])
      used += entries_of(sizes[index]);
    if (used > budget)
      return 0;

    for (int link = 0; link < 4; link++)
      rooms[link] = link < 3 ? pick(0, 720) : 720;
    return cut_links(sizes, rooms, groups) == sizes.size();
  endfunction

  // output line m holds the packets of input line m-2 back to back from word 4 while each ends by the
  // window end, and the generator makes every packet after the first held-back one too long as well
  int window_held [MAX_LINES];
  int window_fill [MAX_LINES];

  task automatic expect_window(input int lines);
    int packets [$];

    for (int line = 0; line < lines; line++) begin
      int kept [$];
      int place;

      packets_of(line - 2, 4'hF, packets);
      place = 4;
      window_held[line] = 0;
      foreach (packets[index]) begin
        int size;

        size = packet_dc[packets[index]] + 7;
        if (window_held[line] == 0 && place + size <= WINDOW_END) begin
          kept.push_back(packets[index]);
          place += size;
        end else if (place + size <= WINDOW_END) begin
          $fatal(1, "output line %0d: a packet behind a held-back one would fit", line);
        end else begin
          window_held[line]++;
        end
      end
      window_fill[line] = place;
      for (int link = 0; link < 4; link++)
        expect_line(link, line, kept);
      if (packets.size() > 0) begin
        int held [$];

        for (int index = kept.size(); index < packets.size(); index++)
          held.push_back(packet_dc[packets[index]] + 7);
        $display("output line %0d: %0d packets to word %0d, held back%s", line, kept.size(), place, word_list(held));
      end
    end
  endtask

  int random_heavy = 0;

  task automatic build_rest_random();
    int previous;

    lay_out();
    random_state = random_seed;
    previous = 0;
    for (int line = RANDOM_FIRST; line < RANDOM_FIRST + RANDOM_LINES; line++) begin
      int groups [4][$];
      bit done;
      int used;

      done = 0;
      for (int tries = 0; tries < RANDOM_TRIES && !done; tries++)
        done = random_line(1, ENTRY_BUDGET - previous, groups, used);
      if (done)
        random_heavy++;
      for (int tries = 0; tries < RANDOM_TRIES && !done; tries++)
        done = random_line(0, ENTRY_BUDGET - previous, groups, used);
      if (!done)
        $fatal(1, "no packets found for line %0d", line);
      previous = used;
      for (int link = 0; link < 4; link++) begin
        if (packet_count + groups[link].size() > MAX_PACKETS)
          $fatal(1, "line %0d needs more than %0d packets", line, MAX_PACKETS);
        if (groups[link].size() > 0)
          send_line(link, line, groups[link], 'h70 + link);
      end
    end
    expect_window(RANDOM_FIRST + RANDOM_LINES + 2);
  endtask

  localparam int TAIL_FIRST = 4;
  localparam int TAIL_PAIRS = 27;
  localparam int TAIL_LEAD  = 300;

  int tail_dc [TAIL_PAIRS];
  int tail_behind [TAIL_PAIRS];

  function automatic int entries_in(input int sizes [$]);
    int total;

    total = 0;
    foreach (sizes[index])
      total += entries_of(sizes[index]);
    return total;
  endfunction

  // a line's packets cut into the four links in order, at most room words on each
  task automatic send_cut(input int line, input int sizes [$], input bit random);
    int groups [4][$];
    int place;

    place = -1;
    for (int tries = 0; tries < RANDOM_TRIES && place != sizes.size(); tries++) begin
      int rooms [4];

      for (int link = 0; link < 4; link++)
        rooms[link] = link == 3 ? 720 : random ? pick(0, 720) : 310 - 40 * link;
      place = cut_links(sizes, rooms, groups);
    end
    if (place != sizes.size())
      $fatal(1, "line %0d does not fit the four links", line);
    if (packet_count + sizes.size() > MAX_PACKETS)
      $fatal(1, "line %0d needs more than %0d packets", line, MAX_PACKETS);
    for (int link = 0; link < 4; link++)
      if (groups[link].size() > 0)
        send_line(link, line, groups[link], 'h78 + link);
  endtask

  // Each even input line ends with a short packet of DC 1 to 9 that ends exactly at the window end of
  // its 740-cycle output line, and 1 to 6 packets of 7 to 16 words follow it. Each odd input line fills
  // the next output line to the window end exactly, so a first packet that starts late holds back its
  // last one. Links 0 to 2 lead link 3, so at the output window end their receive ports are mostly idle
  // and their wake channels closed.
  task automatic build_short_tail(input bit random);
    int previous;

    random_state = random_seed;
    for (int link = 0; link < 3; link++)
      if (random)
        skew[link] = pick(0, TAIL_LEAD);
    skew[3] = TAIL_LEAD;
    lay_out();
    previous = 0;
    for (int pair = 0; pair < TAIL_PAIRS; pair++) begin
      int ending [$];
      int full [$];
      bit done;

      done = 0;
      for (int tries = 0; tries < RANDOM_TRIES && !done; tries++) begin
        int last;

        ending.delete();
        full.delete();
        if (random) begin
          last = pick(8, 16);
          tail_behind[pair] = pick(1, 6);
          fill_sizes(WINDOW_END - 4 - last, ending, 1'b1);
          fill_sizes(WINDOW_END - 4, full, 1'b1);
        end else begin
          // Every DC once, then DC 1 to 3 with each count of packets behind. Their one data entry leaves
          // the FIFO at word 736, so the line end can follow the skip only from then on.
          last = pair < 9 ? 8 + pair : 8 + (pair - 9) % 3;
          tail_behind[pair] = pair < 9 ? 1 + pair % 6 : 1 + (pair - 9) / 3;
          ending = '{262, 7, 7, 7, 7, 7, 7, 205, 7, 7, 7, 7, 7, 7, 183 - last};
          full = '{262, 7, 7, 7, 7, 7, 7, 262, 7, 7, 7, 7, 7, 7, 126};
        end
        tail_dc[pair] = last - 7;
        ending.push_back(last);
        for (int index = 0; index < tail_behind[pair]; index++)
          ending.push_back(random ? pick(7, 16) : 7 + (pair * 5 + index * 3) % 10);
        done = previous + entries_in(ending) <= ENTRY_BUDGET && entries_in(ending) + entries_in(full) <= ENTRY_BUDGET;
      end
      if (!done)
        $fatal(1, "no packets found for lines %0d and %0d", TAIL_FIRST + 2 * pair, TAIL_FIRST + 2 * pair + 1);
      previous = entries_in(full);
      send_cut(TAIL_FIRST + 2 * pair, ending, random);
      send_cut(TAIL_FIRST + 2 * pair + 1, full, random);
    end
    expect_window(TAIL_FIRST + 2 * TAIL_PAIRS + 2);
  endtask

  localparam int RECORDS_FULL_LINE = 3;
  localparam int RECORDS_OVER_LINE = 6;
  localparam int RECORDS_SPACING   = 40;

  int irq_fall = -1;
  bit irq_watch = 0;

  always @(posedge link_clk)
    if (irq_watch && !irq_n && irq_fall < 0)
      irq_fall = cycle;

  // records in use in queue 3 before the overflowing line
  int records_most = 0;

  always @(posedge core_clk)
    if (cycle < line_first[RECORDS_OVER_LINE] && int'(dut.g_deskew[3].u_deskew_queue.record_count) > records_most)
      records_most = int'(dut.g_deskew[3].u_deskew_queue.record_count);

  // Link 3 leads the others by 300 cycles, so its line records wait for the merger. Three spurious TRS
  // early in one line fill its four records, and four in a later line overflow them. No packets are
  // sent, so only the dropped line can raise the queue overflow interrupt.
  task automatic build_line_records();
    skew = '{300, 300, 300, 0};
    lay_out();
    for (int index = 0; index < 3; index++)
      spurious_trs(3, RECORDS_FULL_LINE, 20 + index * RECORDS_SPACING);
    for (int index = 0; index < 4; index++)
      spurious_trs(3, RECORDS_OVER_LINE, 20 + index * RECORDS_SPACING);
  endtask

  initial begin : run
    int last_line;
    int spurious_word;
    int shortest_window;

    void'($value$plusargs("case=%s", test_case));
    spurious_word = 20;
    void'($value$plusargs("word=%d", spurious_word));
    void'($value$plusargs("seed=%d", random_seed));
    if (random_seed == 0)
      $fatal(1, "the seed must not be 0");
    if (test_case == "held_back")
      build_held_back();
    else if (test_case == "overload")
      build_overload();
    else if (test_case == "move")
      build_move();
    else if (test_case == "spurious")
      build_spurious();
    else if (test_case == "reference_trs")
      build_reference_trs(spurious_word);
    else if (test_case == "late_rest")
      build_late_rest();
    else if (test_case == "rest_random")
      build_rest_random();
    else if (test_case == "line_records")
      build_line_records();
    else if (test_case == "short_tail")
      build_short_tail(0);
    else if (test_case == "short_tail_random")
      build_short_tail(1);
    else
      $fatal(1, "unknown case %s", test_case);

    // rst_n starts high so that its fall is an edge that the asynchronous resets see
    #100 rst_n = 1'b0;
    repeat (10) @(posedge link_clk);
    #3 rst_n = 1'b1;
    #200;

    register_write(8'h03, 32'hF);
    if (test_case == "overload") begin
      register_write(8'h80, rule_word('h20, 4'h1));
      register_write(8'h81, rule_word('h21, 4'h1));
    end
    if (test_case == "move")
      for (int link = 0; link < 4; link++)
        register_write(8'h80 + 8'(link), rule_word('h10 + link, 1 << link));
    if (test_case == "reference_trs")
      for (int link = 0; link < 4; link++)
        register_write(8'h80 + 8'(link), rule_word('h50 + link, 1 << link));
    if (test_case == "line_records") begin
      register_write(8'h09, 32'h4);
      irq_watch = 1;
    end

    if (test_case == "move") begin
      wait_cycle(line_start(0, MOVE_WRITE_LINE));
      register_write(8'h01, 32'h7);
      $display("CONTROL written with 7h at link cycle %0d", cycle);
      last_line = MOVE_LINES + 1;
    end else if (test_case == "spurious") begin
      last_line = SPURIOUS_LINES + 1;
    end else if (test_case == "reference_trs") begin
      last_line = REFERENCE_LINES + 1;
    end else if (test_case == "rest_random") begin
      last_line = RANDOM_FIRST + RANDOM_LINES + 1;
    end else if (test_case == "short_tail" || test_case == "short_tail_random") begin
      last_line = TAIL_FIRST + 2 * TAIL_PAIRS + 1;
    end else begin
      last_line = 9;
    end

    // the measured length is read throughout, because a wrong one may show for a single line
    if (test_case == "reference_trs") begin
      shortest_window = 2047;
      while (cycle < line_start(3, last_line + 1) + 40) begin
        logic [31:0] data;

        register_read(8'h07, data);
        if (data[10:0] != 11'd740 && data[10:0] != 11'd741)
          fail($sformatf("LINE_LENGTH reads %0d at link cycle %0d", data[10:0], cycle));
        if (data[26:16] != 0 && int'(data[26:16]) < shortest_window)
          shortest_window = int'(data[26:16]);
      end
      $display("LINE_LENGTH shows a window end of %0d at the least", shortest_window);
    end

    // the last checked output line ends at the next TRS of the latest link
    wait_cycle(line_start(3, last_line + 1) + 40);

    for (int link = 0; link < 4; link++)
      for (int line = 0; line <= last_line; line++)
        if (checked[link][line] && !seen[link][line])
          fail($sformatf("tx%0d output line %0d never started", link, line));
    for (int line = 0; line <= last_line; line++)
      for (int link = 1; link < 4; link++)
        if (seen[link][line] && seen[0][line] && out_start[link][line] != out_start[0][line])
          fail($sformatf("tx%0d starts output line %0d at link cycle %0d, tx0 at %0d", link, line, out_start[link][line],
                         out_start[0][line]));

    // output line m against the TRS of line m on link 3 before the write and on link 2 after the move
    if (test_case == "move") begin
      for (int line = 2; line <= last_line; line += 3)
        $display("output line %0d starts %0d link cycles after the TRS of link 2, %0d after link 3", line,
                 out_start[0][line] - line_start(2, line), out_start[0][line] - line_start(3, line));
      if (out_start[0][3] - line_start(3, 3) != out_start[0][last_line] - line_start(2, last_line))
        fail($sformatf("the output has not moved to link 2 by line %0d", last_line));
    end

    for (int link = 0; link < 4; link++) begin
      int received;

      received = sent[link];
      if (test_case == "move" && link == 3)
        received = 3 * MOVE_WRITE_LINE;
      if (test_case == "spurious" || test_case == "reference_trs")
        expect_counter(link, EMPTY_LINES, "EMPTY_LINES", 0, 0);
      expect_counter(link, RX_PACKETS, "RX_PACKETS", received, received);
      expect_counter(link, DESKEW_NO_ROOM, "DESKEW_NO_ROOM", 0, 0);
      expect_counter(link, TX_NO_ROOM, "TX_NO_ROOM", 0, 0);
      expect_counter(link, TX_COMPLETED, "TX_COMPLETED", 0, 0);
    end

    // both short packets are held back inside output line 5, so nothing of it is left for output line 6
    if (test_case == "held_back") begin
      for (int link = 0; link < 4; link++) begin
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 2, 2);
        expect_counter(link, TX_STALE_LINES, "TX_STALE_LINES", 0, 0);
      end
    end

    // Link 1's three packets miss the window of output line 5 on tx0. The first is held back at word 724,
    // and each one is either held back and counted or lies in a rest of the line that is discarded and
    // counted once as stale, depending on how far the drain gets before output line 6 starts.
    if (test_case == "overload") begin
      int held;
      int stale;

      counter_read(0, TX_HELD_BACK, held);
      counter_read(0, TX_STALE_LINES, stale);
      $display("TX_HELD_BACK of link 0 reads %0d, TX_STALE_LINES %0d", held, stale);
      if (held < 1 || held > 3 || stale != (held < 3 ? 1 : 0))
        fail($sformatf("link 0 holds back %0d and discards %0d stale lines for the three packets that miss the window",
                       held, stale));
      for (int link = 1; link < 4; link++) begin
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 0, 0);
        expect_counter(link, TX_STALE_LINES, "TX_STALE_LINES", 0, 0);
      end
    end

    if (test_case == "move")
      for (int link = 0; link < 3; link++)
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 0, 0);

    if (test_case == "reference_trs")
      for (int link = 0; link < 4; link++)
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 0, 0);

    if (test_case == "late_rest" || test_case == "rest_random" || test_case == "short_tail"
        || test_case == "short_tail_random") begin
      logic [31:0] data;

      register_read(8'h07, data);
      if (data[26:16] != 11'(WINDOW_END))
        fail($sformatf("LINE_LENGTH shows a window end of %0d, the case is built for %0d", data[26:16], WINDOW_END));
    end

    // Some of the five packets behind the request may be skipped, and then line 3 is stale. None of
    // line 4 may be held back.
    if (test_case == "late_rest")
      for (int link = 0; link < 4; link++) begin
        int held;
        int stale;

        counter_read(link, TX_HELD_BACK, held);
        counter_read(link, TX_STALE_LINES, stale);
        $display("TX_HELD_BACK of link %0d reads %0d, TX_STALE_LINES %0d", link, held, stale);
        if (held > 5 || stale != (held < 5 ? 1 : 0))
          fail($sformatf("link %0d holds back %0d packets and counts %0d stale lines for the 5 of line 3", link, held,
                         stale));
      end

    if (test_case == "rest_random") begin
      int held_total;
      int held_lines;
      int near_lines;
      int late_lines;

      held_total = 0;
      held_lines = 0;
      near_lines = 0;
      late_lines = 0;
      for (int line = 0; line <= last_line; line++) begin
        held_total += window_held[line];
        if (window_held[line] > 0) begin
          held_lines++;
          if (window_fill[line] >= WINDOW_END - 8)
            near_lines++;
          if (window_fill[line] > WINDOW_END - 6)
            late_lines++;
        end
      end
      $display("seed %0d, %0d input lines, %0d of them filled past the window, %0d packets", random_seed, RANDOM_LINES,
               random_heavy, packet_count);
      $display("%0d output lines hold back %0d packets, %0d of them end their last packet within 8 words of the window end",
               held_lines, held_total, near_lines);
      $display("%0d output lines hold back packets behind one that is still on the pins at word %0d", late_lines,
               WINDOW_END - 6);
      for (int link = 0; link < 4; link++) begin
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 0, held_total);
        expect_counter(link, TX_STALE_LINES, "TX_STALE_LINES", 0, held_lines);
      end
    end

    // Every packet behind a short ending is held back, or its line end comes late and counts as stale.
    if (test_case == "short_tail" || test_case == "short_tail_random") begin
      int behind_total;
      int late_lines;

      behind_total = 0;
      late_lines = 0;
      for (int pair = 0; pair < TAIL_PAIRS; pair++) begin
        int line;
        int length;
        int first [$];
        bit late;

        first.delete();
        line = TAIL_FIRST + 2 * pair + 2;
        length = out_start[0][line + 1] - out_start[0][line];
        behind_total += tail_behind[pair];
        for (int link = 0; link < 4; link++)
          first.push_back(first_word[link][line + 1]);
        $display("output line %0d, %0d link cycles, ends with DC %0d and %0d packets behind, output line %0d starts at words%s",
                 line, length, tail_dc[pair], tail_behind[pair], line + 1, word_list(first));
        if (length != 740)
          fail($sformatf("output line %0d is %0d link cycles long, the case is built for 740", line, length));
        late = 0;
        foreach (first[link])
          late |= first[link] != 4;
        if (late) begin
          late_lines++;
          fail($sformatf("output line %0d starts its first packet at words%s on tx0 to tx3, expected at word 4",
                         line + 1, word_list(first)));
        end
      end
      $display("seed %0d, skew %0d %0d %0d %0d, %0d short endings, %0d packets behind them, %0d next lines start late",
               random_seed, skew[0], skew[1], skew[2], skew[3], TAIL_PAIRS, behind_total, late_lines);
      for (int link = 0; link < 4; link++) begin
        expect_counter(link, TX_HELD_BACK, "TX_HELD_BACK", 0, behind_total);
        expect_counter(link, TX_STALE_LINES, "TX_STALE_LINES", 0, TAIL_PAIRS);
      end
    end

    // the fourth spurious TRS finds every record in use, and irq_n falls before the next TRS of link 3
    if (test_case == "line_records") begin
      logic [31:0] data;
      int          overflow;

      overflow = line_start(3, RECORDS_OVER_LINE) + 20 + 3 * RECORDS_SPACING + 3;
      $display("irq_n falls at link cycle %0d, the XYZ of the fourth spurious TRS is at %0d", irq_fall, overflow);
      if (records_most != 4)
        fail($sformatf("queue 3 holds at most %0d line records before line %0d, the case needs all four in use",
                       records_most, RECORDS_OVER_LINE));
      if (irq_fall < 0)
        fail("irq_n never falls for the line dropped on link 3");
      else if (irq_fall <= overflow || irq_fall >= line_start(3, RECORDS_OVER_LINE + 1))
        fail($sformatf("irq_n falls at link cycle %0d, expected after %0d and before the next TRS of link 3 at %0d",
                       irq_fall, overflow, line_start(3, RECORDS_OVER_LINE + 1)));
      register_read(8'h08, data);
      $display("IRQ_STATUS reads %b", data[4:0]);
      if (!data[2])
        fail("IRQ_STATUS shows no queue overflow");
      for (int link = 0; link < 4; link++)
        expect_counter(link, RX_DROPPED, "RX_DROPPED", 0, 0);
    end

    if (fails == 0)
      $display("PASS %s: %0d packets sent, every checked output line as expected", test_case, packet_count);
    else
      $display("FAIL %s: %0d checks failed", test_case, fails);
    $finish;
  end

endmodule
