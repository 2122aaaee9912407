  localparam logic [9:0] XYZ_BASE  = 10'h280;
  localparam logic [7:0] DID_BASE  = 8'h60;
  localparam logic [7:0] SDID_BASE = 8'h10;

  localparam int FIRST_PACKET_WORD = 8;
  localparam int PACKET_GAP        = 3;

  typedef struct packed {
    logic [1:0] mark;
    logic [7:0] line;
    logic [9:0] word;
  } stream_word_t;

  localparam logic [1:0] MARK_NONE     = 2'd0;
  localparam logic [1:0] MARK_XYZ      = 2'd1;
  localparam logic [1:0] MARK_DC       = 2'd2;
  localparam logic [1:0] MARK_CHECKSUM = 2'd3;

  int failures = 0;

  // $realtime goes through a real first, because inside a longer expression this simulator gives whole ns
  function automatic longint now_ps();
    realtime now_ns;

    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= MESSAGES)
      $display("FAIL %0d ns: %s", now_ps() / 1000, message);
  endtask

  function automatic logic [9:0] user_word(input logic [7:0] did, input logic [7:0] sdid, input logic [7:0] dc,
                                           input int index);
    int value;

    value = (int'(did) * 5 + int'(sdid) * 11 + int'(dc) * 3 + index * 7) % 255 + 1;
    return with_parity(8'(value));
  endfunction

  function automatic logic [9:0] checksum_word(input logic [8:0] sum);
    return {~sum[8], sum};
  endfunction

  // receive streams
  stream_word_t stream [4][$];
  logic [9:0]   launched [4];
  bit           streams_on = 0;
  int           next_line [4];
  int           current_line [4];
  longint       trs_ps [4][LINES];
  int           plan_count [4][LINES];
  int           plan_dc [4][LINES][PACKETS];
  int           sent [4];
  bit           rx_in_packet [4];

  function automatic void push_word(input int link, input logic [9:0] word, input logic [1:0] mark,
                                    input int line);
    stream_word_t entry;

    entry.mark = mark;
    entry.line = 8'(line);
    entry.word = word;
    stream[link].push_back(entry);
  endfunction

  // only a counted TRS moves current_line and trs_ps
  function automatic void push_trs(input int link, input int line, input bit counted);
    push_word(link, WORD_ONES, MARK_NONE, line);
    push_word(link, WORD_ZERO, MARK_NONE, line);
    push_word(link, WORD_ZERO, MARK_NONE, line);
    push_word(link, XYZ_BASE + 10'(line), counted ? MARK_XYZ : MARK_NONE, line);
  endfunction

  // DID from the link and SDID from the line, then PACKET_GAP words of blanking
  function automatic void push_packet(input int link, input int line, input logic [7:0] dc);
    logic [7:0] did;
    logic [7:0] sdid;
    logic [8:0] sum;

    did = DID_BASE + 8'(link);
    sdid = SDID_BASE + 8'(line);
    push_word(link, WORD_ZERO, MARK_NONE, line);
    push_word(link, WORD_ONES, MARK_NONE, line);
    push_word(link, WORD_ONES, MARK_NONE, line);
    push_word(link, with_parity(did), MARK_NONE, line);
    push_word(link, with_parity(sdid), MARK_NONE, line);
    push_word(link, with_parity(dc), MARK_DC, line);
    sum = with_parity(did) + with_parity(sdid) + with_parity(dc);
    for (int word = 0; word < int'(dc); word++) begin
      push_word(link, user_word(did, sdid, dc, word), MARK_NONE, line);
      sum += user_word(did, sdid, dc, word);
    end
    push_word(link, checksum_word(sum), MARK_CHECKSUM, line);
    for (int gap = 0; gap < PACKET_GAP; gap++)
      push_word(link, WORD_BLANK, MARK_NONE, line);
  endfunction

  function automatic void skew_streams();
    for (int link = 0; link < 4; link++)
      for (int word = 0; word < link_offset[link]; word++)
        push_word(link, WORD_BLANK, MARK_NONE, 0);
  endfunction

  // Words are launched 1 ns after each link_clk edge, bits 4:0 in the high half. The append_line of the
  // bench queues the next line of a link whenever fewer than 800 words are left.
  always @(posedge link_clk) begin
    stream_word_t entry;

    #1;
    for (int link = 0; link < 4; link++) begin
      entry = '{mark: MARK_NONE, line: 8'd0, word: WORD_BLANK};
      if (streams_on) begin
        if (stream[link].size() < 800)
          append_line(link);
        if (stream[link].size() > 0)
          entry = stream[link].pop_front();
      end
      launched[link] = entry.word;
      rx_data[link] = entry.word[4:0];
      case (entry.mark)
        MARK_XYZ: begin
          trs_ps[link][entry.line] = now_ps();
          current_line[link] = int'(entry.line);
        end
        MARK_DC: begin
          rx_in_packet[link] = 1'b1;
        end
        MARK_CHECKSUM: begin
          rx_in_packet[link] = 1'b0;
          sent[link]++;
        end
        default: begin
        end
      endcase
    end
  end

  always @(negedge link_clk) begin
    #1;
    for (int link = 0; link < 4; link++)
      rx_data[link] = launched[link][9:5];
  end

  // rst_n falls once the synchronizers are high, so that every asynchronous reset sees an edge, and both
  // of its edges fall on link_clk edges, where the pins may change
  task automatic pulse_reset();
    repeat (5) @(posedge link_clk);
    rst_n = 1'b0;
    repeat (10) @(posedge link_clk);
    rst_n = 1'b1;
  endtask
