`timescale 1ns/1ps

module spurious_trs_tb;
  import anc_pkg::*;

  localparam int LINES    = 16;
  localparam int PACKETS  = 16;
  localparam int MESSAGES = 60;

  localparam int SPURIOUS_LINE = 5;
  localparam int PACKET_LINES  = 8;
  localparam int CHECKED_LINES = 10;

  localparam longint LINK_PERIOD_PS = 20000;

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
    LOST
  } monitor_state_t;

  // case settings
  int link_offset [4];
  int spurious_link;
  int spurious_word;
  bit spurious_packets;
  bit spurious_next_xyz;

`include "anc_core_bench.svh"
`include "link_stream_bench.svh"

  always #4.1665 core_clk = ~core_clk;

  // the extra TRS goes at its word, or just after the packet that covers that word
  function automatic void append_line(input int link);
    int         line;
    int         length;
    int         cursor;
    bit         spurious_due;
    logic [7:0] dc;

    if (next_line[link] >= LINES)
      return;
    line = next_line[link];
    next_line[link]++;
    length = line % 2 == 0 ? 740 : 741;
    spurious_due = link == spurious_link && line == SPURIOUS_LINE;

    plan_count[link][line] = 0;
    if (line < PACKET_LINES && !(spurious_due && !spurious_packets)) begin
      plan_count[link][line] = 3;
      for (int index = 0; index < 3; index++)
        plan_dc[link][line][index] = 20 + 13 * index + 2 * ((line * 3 + link * 5) % 7);
    end

    push_trs(link, line, 1'b1);
    for (cursor = 4; cursor < FIRST_PACKET_WORD; cursor++)
      push_word(link, WORD_BLANK, MARK_NONE, line);

    for (int index = 0; index < plan_count[link][line]; index++) begin
      dc = 8'(plan_dc[link][line][index]);
      if (spurious_due && cursor + int'(dc) + 7 + PACKET_GAP > spurious_word) begin
        for (; cursor < spurious_word; cursor++)
          push_word(link, WORD_BLANK, MARK_NONE, line);
        push_trs(link, line + int'(spurious_next_xyz), 1'b0);
        for (int gap = 0; gap < PACKET_GAP; gap++)
          push_word(link, WORD_BLANK, MARK_NONE, line);
        cursor += 4 + PACKET_GAP;
        spurious_due = 1'b0;
      end
      push_packet(link, line, dc);
      cursor += int'(dc) + 7 + PACKET_GAP;
    end

    if (spurious_due) begin
      for (; cursor < spurious_word; cursor++)
        push_word(link, WORD_BLANK, MARK_NONE, line);
      push_trs(link, line + int'(spurious_next_xyz), 1'b0);
      cursor += 4;
    end

    for (; cursor < length; cursor++)
      push_word(link, WORD_BLANK, MARK_NONE, line);
  endfunction

  // transmit monitor
  monitor_state_t monitor_state [4];
  int             line_now [4];
  int             line_cycle [4];
  logic [7:0]     packet_did [4];
  logic [7:0]     packet_sdid [4];
  logic [7:0]     packet_dc [4];
  int             packet_start [4];
  int             packet_word [4];
  logic [8:0]     packet_sum [4];

  bit             record_seen [4][LINES];
  int             record_count [4][LINES];
  int             record_did [4][LINES][PACKETS];
  int             record_sdid [4][LINES][PACKETS];
  int             record_dc [4][LINES][PACKETS];
  int             record_start [4][LINES][PACKETS];

  // every transmit link carries the packets of all four receive links
  function automatic bit was_sent(input logic [7:0] did, input logic [7:0] sdid, input logic [7:0] dc);
    int source;
    int line;

    source = int'(did) - int'(DID_BASE);
    line = int'(sdid) - int'(SDID_BASE);
    if (source < 0 || source > 3 || line < 0 || line >= LINES)
      return 1'b0;
    for (int index = 0; index < plan_count[source][line]; index++)
      if (plan_dc[source][line][index] == int'(dc))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic word_fail(input int link, input int position, input string message);
    fail($sformatf("tx%0d word %0d of line %0d %s", link, position, line_now[link], message));
  endtask

  task automatic store_packet(input int link);
    int line;
    int index;

    line = line_now[link];
    index = record_count[link][line];
    if (line < 0 || index >= PACKETS) begin
      fail($sformatf("tx%0d sends a packet outside the bench's line store", link));
      return;
    end
    record_did[link][line][index] = int'(packet_did[link]);
    record_sdid[link][line][index] = int'(packet_sdid[link]);
    record_dc[link][line][index] = int'(packet_dc[link]);
    record_start[link][line][index] = packet_start[link];
    record_count[link][line]++;
  endtask

  task automatic take_word(input int link, input logic [9:0] word, input int cycle);
    int         position;
    int         line;
    logic [9:0] expected;

    position = cycle - line_cycle[link];
    case (monitor_state[link])
      OUTSIDE: begin
        if (word == WORD_ONES) begin
          monitor_state[link] = TRS_ONES;
        end else if (word == WORD_ZERO) begin
          monitor_state[link] = ADF_ZERO;
        end else if (word != WORD_BLANK) begin
          word_fail(link, position, $sformatf("is %h outside a packet", word));
          monitor_state[link] = LOST;
        end
      end

      TRS_ONES, TRS_ZERO: begin
        if (word == WORD_ZERO) begin
          monitor_state[link] = monitor_state[link] == TRS_ONES ? TRS_ZERO : TRS_ZERO_AGAIN;
        end else begin
          word_fail(link, position, $sformatf("is %h inside a TRS", word));
          monitor_state[link] = LOST;
        end
      end

      TRS_ZERO_AGAIN: begin
        line = int'(word) - int'(XYZ_BASE);
        monitor_state[link] = OUTSIDE;
        if (line < 0 || line >= LINES) begin
          word_fail(link, position, $sformatf("is %h where the XYZ of a TRS belongs", word));
          monitor_state[link] = LOST;
        end else begin
          line_now[link] = line;
          line_cycle[link] = cycle - 3;
          record_seen[link][line] = 1'b1;
        end
      end

      ADF_ZERO, ADF_ONES: begin
        if (word == WORD_ONES) begin
          packet_start[link] = position - (monitor_state[link] == ADF_ZERO ? 1 : 2);
          monitor_state[link] = monitor_state[link] == ADF_ZERO ? ADF_ONES : HEAD_DID;
        end else begin
          word_fail(link, position, $sformatf("is %h inside an ADF", word));
          monitor_state[link] = LOST;
        end
      end

      HEAD_DID, HEAD_SDID, HEAD_DC: begin
        if (word != with_parity(word[7:0])) begin
          word_fail(link, position, $sformatf("is %h, a header word with a parity error", word));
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
          monitor_state[link] = USER;
          if (!was_sent(packet_did[link], packet_sdid[link], packet_dc[link])) begin
            word_fail(link, position, $sformatf("starts packet DID %h SDID %h DC %0d, which was never sent",
                                                packet_did[link], packet_sdid[link], packet_dc[link]));
            monitor_state[link] = LOST;
          end
        end
      end

      USER: begin
        expected = user_word(packet_did[link], packet_sdid[link], packet_dc[link], packet_word[link]);
        if (word != expected) begin
          word_fail(link, position, $sformatf("is %h, user word %0d of packet DID %h SDID %h is %h", word,
                                              packet_word[link], packet_did[link], packet_sdid[link], expected));
          monitor_state[link] = LOST;
        end else begin
          packet_sum[link] += word[8:0];
          packet_word[link]++;
          if (packet_word[link] == int'(packet_dc[link]))
            monitor_state[link] = CHECKSUM;
        end
      end

      CHECKSUM: begin
        monitor_state[link] = OUTSIDE;
        if (word == checksum_word(packet_sum[link])) begin
          store_packet(link);
        end else begin
          word_fail(link, position, $sformatf("is %h, the checksum of packet DID %h SDID %h is %h", word,
                                              packet_did[link], packet_sdid[link], checksum_word(packet_sum[link])));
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

  // each half is sampled 1 ns before the next link_clk edge
  logic [4:0] low_half [4];
  int         out_cycle = 0;
  int         low_cycle;
  bit         monitor_on = 0;

  always @(posedge link_clk) begin
    int cycle;

    cycle = out_cycle;
    out_cycle++;
    #9;
    for (int link = 0; link < 4; link++)
      low_half[link] = tx_data[link];
    low_cycle = cycle;
  end

  always @(negedge link_clk) begin
    #9;
    if (monitor_on)
      for (int link = 0; link < 4; link++)
        take_word(link, {tx_data[link], low_half[link]}, low_cycle);
  end

  // Every output line m carries the packets of input line m-2 from links 0 to 3 in order, back to back from
  // word 4. Only the link with the extra TRS may lose packets, and those of one input line at most.
  task automatic check_lines(input string name);
    int lost_line;

    lost_line = -1;
    for (int link = 0; link < 4; link++) begin
      for (int line = 2; line <= CHECKED_LINES; line++) begin
        int source;
        int index;
        int position;
        int expected_count;
        int missing [4];

        source = line - 2;
        index = 0;
        position = 4;
        expected_count = 0;
        missing = '{0, 0, 0, 0};
        if (!record_seen[link][line]) begin
          fail($sformatf("%s: tx%0d shows no TRS of line %0d", name, link, line));
          continue;
        end
        for (int from = 0; from < 4; from++) begin
          for (int packet = 0; packet < plan_count[from][source]; packet++) begin
            bit matched;

            expected_count++;
            matched = index < record_count[link][line]
                   && record_did[link][line][index] == int'(DID_BASE) + from
                   && record_sdid[link][line][index] == int'(SDID_BASE) + source
                   && record_dc[link][line][index] == plan_dc[from][source][packet];
            if (matched) begin
              if (record_start[link][line][index] != position)
                fail($sformatf("%s: tx%0d line %0d packet %0d starts at word %0d, expected back to back at %0d",
                               name, link, line, index, record_start[link][line][index], position));
              position = record_start[link][line][index] + plan_dc[from][source][packet] + 7;
              index++;
            end else if (from == spurious_link) begin
              if (lost_line >= 0 && lost_line != source)
                fail($sformatf("%s: rx%0d loses packets of input lines %0d and %0d", name, from, lost_line,
                               source));
              lost_line = source;
            end else begin
              missing[from]++;
            end
          end
        end
        if (missing[0] + missing[1] + missing[2] + missing[3] != 0)
          fail($sformatf("%s: tx%0d line %0d lacks packets of input line %0d, %0d of rx0, %0d of rx1, %s", name,
                         link, line, source, missing[0], missing[1],
                         $sformatf("%0d of rx2 and %0d of rx3", missing[2], missing[3])));
        if (index != record_count[link][line])
          fail($sformatf("%s: tx%0d line %0d carries %0d packets, %0d of them expected", name, link, line,
                         record_count[link][line], index));
        if (line == SPURIOUS_LINE + 2 && link == 0)
          $display("%s: tx0 line %0d carries %0d packets, the links sent %0d in input line %0d", name, line,
                   record_count[link][line], expected_count, source);
      end
    end
    if (lost_line >= 0)
      $display("%s: rx%0d lost packets of input line %0d", name, spurious_link, lost_line);
  endtask

  task automatic run_case(input string name, input int offset0, input int offset1, input int offset2,
                          input int offset3, input int link, input int word, input bit packets,
                          input int skew_timeout = -1, input bit next_xyz = 1'b0);
    logic [31:0] value;

    link_offset = '{offset0, offset1, offset2, offset3};
    spurious_link = link;
    spurious_word = word;
    spurious_packets = packets;
    spurious_next_xyz = next_xyz;
    streams_on = 1'b0;
    monitor_on = 1'b0;
    for (int other = 0; other < 4; other++) begin
      stream[other].delete();
      next_line[other] = 0;
      monitor_state[other] = OUTSIDE;
      line_now[other] = -1;
      for (int line = 0; line < LINES; line++) begin
        record_seen[other][line] = 1'b0;
        record_count[other][line] = 0;
        plan_count[other][line] = 0;
      end
    end

    pulse_reset();
    repeat (10) @(posedge link_clk);

    if (skew_timeout >= 0) begin
      register_write(8'h04, 32'(skew_timeout));
      register_read(8'h04, value);
      if (value != 32'(skew_timeout))
        fail($sformatf("%s: SKEW_TIMEOUT reads %0d after a write of %0d", name, value, skew_timeout));
    end

    skew_streams();
    monitor_on = 1'b1;
    streams_on = 1'b1;

    for (int cycles = 0; !record_seen[0][CHECKED_LINES + 1]; cycles++) begin
      if (cycles == 12 * 741) begin
        fail($sformatf("%s: tx0 never reaches line %0d", name, CHECKED_LINES + 1));
        break;
      end
      @(posedge link_clk);
    end
    check_lines(name);

    for (int other = 0; other < 4; other++) begin
      if (other == spurious_link)
        continue;
      register_read(counter_address(other, EMPTY_LINES), value);
      if (value[15:0] != 16'd0)
        fail($sformatf("%s: EMPTY_LINES of link %0d reads %0d", name, other, value[15:0]));
    end
  endtask

  initial begin
    string skew;

    skew = "near";
    void'($value$plusargs("skew=%s", skew));

    // TRS within 22 link cycles, and link 2 sends no packet in line 5 but an extra TRS
    if (skew == "near") begin
      run_case("no extra TRS", 0, 9, 15, 22, -1, 0, 1'b1);
      run_case("extra TRS at word 60", 0, 9, 15, 22, 2, 60, 1'b0);
      run_case("extra TRS at word 180", 0, 9, 15, 22, 2, 180, 1'b0);
      run_case("extra TRS at word 300", 0, 9, 15, 22, 2, 300, 1'b0);
    end

    // links 0.4 line apart, and the extra TRS on the earliest link between or after its packets
    else if (skew == "far") begin
      run_case("no extra TRS", 60, 0, 296, 150, -1, 0, 1'b1);
      run_case("extra TRS at word 60", 60, 0, 296, 150, 1, 60, 1'b1);
      run_case("extra TRS at word 250", 60, 0, 296, 150, 1, 250, 1'b1);
    end

    // link 0 leads the latest link 3 by 365 words and sends its extra TRS after its packets near the line end
    else if (skew == "half") begin
      run_case("no extra TRS", 0, 358, 362, 365, -1, 0, 1'b1);
      run_case("extra TRS at word 708", 0, 358, 362, 365, 0, 708, 1'b1);
    end

    // links 1 to 3 trail link 0 by 27, 22 and 39 words, and the skew timeout is 466 core cycles (194 link cycles)
    else if (skew == "short_timeout") begin
      int word;

      word = 435;
      void'($value$plusargs("word=%d", word));
      run_case("no extra TRS", 0, 27, 22, 39, -1, 0, 1'b1, 466);
      run_case($sformatf("extra TRS at word %0d", word), 0, 27, 22, 39, 0, word, 1'b0, 466, 1'b1);
    end

    else begin
      fail($sformatf("unknown +skew=%s", skew));
    end

    if (failures == 0)
      $display("PASS spurious TRS, %s skew", skew);
    else
      $display("FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
