module merger
  import anc_pkg::*;
#(
  parameter int SIG_DEPTH = 32
) (
  input  logic             core_clk,
  input  logic             free_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [3:0]       link_active,
  input  logic [11:0]      skew_timeout,
  input  logic [3:0]       line_room,

  // deskew queues, indexed by link
  input  logic [3:0]       line_closed,
  input  logic [3:0][7:0]  closed_number,
  input  logic [3:0]       closed_repeat,
  input  logic [3:0]       line_valid,
  input  logic [3:0][7:0]  line_number,
  input  logic [3:0]       line_empty,
  input  logic [3:0]       line_repeat,
  output logic [3:0]       read,
  input  logic [3:0]       read_ack,
  input  logic [3:0]       entry_valid,
  input  logic [3:0][31:0] entry,
  input  logic [3:0]       entry_last_of_line,
  output logic [3:0]       line_release,

  // distributor
  input  logic             advance,
  output logic             header_pop,
  output logic [7:0]       header_did,
  output logic [7:0]       header_sdid,
  input  logic             packet_lookup,
  output logic             stage_valid,
  output logic             stage_token,
  output logic [31:0]      stage_entry,
  output logic             stage_head,
  output logic             stage_last,
  output logic             stage_duplicate,
  input  logic             line_done,

  // status and events
  output logic [7:0]       expected_line,
  output logic [15:0]      line_clear_last,
  output logic [15:0]      line_clear_worst,
  input  logic             line_clear_reset,
  output logic [3:0]       ev_empty_line,
  output logic             ev_duplicate,
  output logic             ev_table_full,
  output logic             timeout_wake,
  output logic             unit_active
);

  if (SIG_DEPTH < 16 || SIG_DEPTH > 48) begin : g_depth_check
    $error("SIG_DEPTH must lie between 16 and 48");
  end

  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    MERGE = 2'd1,
    TOKEN = 2'd2,
    DRAIN = 2'd3
  } state_t;

  state_t      state;
  logic [7:0]  expected;
  logic        expected_valid;
  logic        started;
  logic [11:0] timer;
  logic        next_started;
  logic [11:0] next_timer;
  logic [1:0]  settle;
  logic [3:0]  pending;
  logic [3:0]  read_select;
  logic [2:0]  used;
  logic        credit_ok;
  logic [2:0]  count;
  logic [15:0] clear_cycles;

  logic unit_clk;
  logic unit_enable;
  logic control_clk;
  logic control_enable;

  // record classification against the expected line, registered before the decision
  logic [3:0] active;
  logic [3:0] record_active;
  logic [3:0] record_match;
  logic [3:0] record_later;
  logic [3:0] record_stale;
  logic [3:0] record_far;
  logic [3:0] record_idle;
  logic [3:0] record_repeat;
  logic [3:0] room;

  logic [3:0][7:0] distance;
  logic [3:0] class_active;
  logic [3:0] class_match;
  logic [3:0] class_later;
  logic [3:0] class_stale;
  logic [3:0] class_far;
  logic [3:0] class_idle;
  logic [3:0] class_repeat;
  logic       record_change;
  logic       valid_change;
  logic       room_change;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      distance[link] = line_number[link] - expected;
      class_active[link] = line_valid[link] & link_active[link];
      class_match[link] = class_active[link] & (distance[link] == 8'd0);
      class_later[link] = class_active[link] & (distance[link] != 8'd0) & ~distance[link][7];
      class_stale[link] = class_active[link] & distance[link][7];
      class_far[link] = class_active[link] & distance[link][7] & (distance[link] < 8'hFD);
      class_idle[link] = line_valid[link] & ~link_active[link];
      class_repeat[link] = class_active[link] & line_repeat[link];
    end
  end

  // A record arrives or leaves only with a change of line_valid, a release (state or settle) or a
  // new expected line (settle), so the valid bits stand for the whole classification in the enable.
  // A record behind spurious closes clears line_repeat, and its own close is registered.
  assign valid_change = |(line_valid ^ (record_active | record_idle));
  assign room_change = |(line_room ^ room);
  assign record_change = (class_active != record_active)
                       | (class_match != record_match)
                       | (class_later != record_later)
                       | (class_stale != record_stale)
                       | (class_far != record_far)
                       | (class_idle != record_idle)
                       | (class_repeat != record_repeat)
                       | (link_active != active)
                       | room_change;

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= '0;
      record_active <= '0;
      record_match <= '0;
      record_later <= '0;
      record_stale <= '0;
      record_far <= '0;
      record_idle <= '0;
      record_repeat <= '0;
      room <= 4'hF;
    end else begin
      active <= link_active;
      record_active <= class_active;
      record_match <= class_match;
      record_later <= class_later;
      record_stale <= class_stale;
      record_far <= class_far;
      record_idle <= class_idle;
      record_repeat <= class_repeat;
      room <= line_room;
    end
  end

  // line closes on active links, registered and then compared with the expected line
  // A close by a spurious TRS that repeated the line's number is left out, because it can come early
  // enough in the line for a timeout from it to expire before the other links close the line.
  logic [3:0]      closed;
  logic [3:0][7:0] closed_line;
  logic [3:0][7:0] closed_distance;
  logic            close_current;
  logic            close_next;
  logic            close_after_next;
  logic            close_clk;

  clock_gate u_close_gate (
    .clk     (unit_clk),
    .enable  (|line_closed | |closed),
    .test_en (scan_en),
    .gclk    (close_clk)
  );

  always_ff @(posedge close_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closed <= '0;
      closed_line <= '0;
    end else begin
      closed <= line_closed & ~closed_repeat & link_active;
      for (int link = 0; link < 4; link++) begin
        if (line_closed[link])
          closed_line[link] <= closed_number[link];
      end
    end
  end

  always_comb begin
    close_current = 1'b0;
    close_next = 1'b0;
    close_after_next = 1'b0;
    for (int link = 0; link < 4; link++) begin
      closed_distance[link] = closed_line[link] - expected;
      close_current = close_current | (closed[link] & (closed_distance[link] == 8'd0));
      close_next = close_next | (closed[link] & (closed_distance[link] == 8'd1));
      close_after_next = close_after_next | (closed[link] & (closed_distance[link] == 8'd2));
    end
  end

  // lockstep decision
  logic       evaluate;
  logic [3:0] release_waiting;
  logic       take_first;
  logic       timed_out;
  logic       start_merge;
  logic       skip_line;
  logic       start_timer;
  logic [7:0] first_number;

  assign evaluate = (state == WAIT) & (settle == 2'd0);
  assign release_waiting = expected_valid ? (record_stale | record_idle) : record_idle;
  assign take_first = ~expected_valid & ~|record_idle & |record_active;
  assign timed_out = started & (timer >= skew_timeout);
  // A line starts only while every transmit queue holds at most one line record, so a queue never
  // holds more than the line on its pins and the line being merged.
  assign start_merge = evaluate
                     & expected_valid
                     & &room
                     & ~|release_waiting
                     & |record_match
                     & &(record_match | record_later | {4{timed_out}} | ~active);
  assign skip_line = expected_valid & ~|release_waiting & ~|record_match & |record_later;
  assign start_timer = ~started & expected_valid & (state == WAIT)
                     & ((evaluate & ~|release_waiting & |(record_match & ~record_repeat)) | close_current);

  always_comb begin
    first_number = line_number[3];
    for (int link = 2; link >= 0; link--) begin
      if (record_active[link])
        first_number = line_number[link];
    end
  end

  // merge sequence
  logic [3:0] merge_pending;
  logic [3:0] last_arrival;
  logic [3:0] pending_after;
  logic       entry_arrival;
  logic       token_push;
  logic       push;
  logic       pop;
  logic       read_accepted;

  assign merge_pending = record_match & ~line_empty;
  assign entry_arrival = |(entry_valid & read_select);
  assign last_arrival = entry_valid & entry_last_of_line & read_select;
  assign pending_after = pending & ~read_select;
  assign token_push = (state == TOKEN) & credit_ok;
  assign push = entry_arrival | token_push;
  assign pop = advance & (count != 3'd0);
  assign read_accepted = |(read & read_ack);
  assign read = read_select & {4{credit_ok}};

  function automatic logic [3:0] lowest(input logic [3:0] links);
    return links & (~links + 4'd1);
  endfunction

  // control, clocked only while one of its registers would change
  // While the merger waits for the latest link nothing here changes, so the gate closes and the root
  // gate can close with it. The skew timer counts on the free clock and wakes the core at the timeout.
  logic decision;

  assign decision = evaluate & (|release_waiting | take_first | start_merge | skip_line);
  assign control_enable = (state != WAIT)
                        | (settle != 2'd0)
                        | |closed
                        | valid_change
                        | room_change
                        | (link_active != active)
                        | decision
                        | stage_valid
                        | (count != 3'd0)
                        | (used != 3'd0);

  clock_gate u_control_gate (
    .clk     (unit_clk),
    .enable  (control_enable),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= WAIT;
      expected <= '0;
      expected_valid <= 1'b0;
      settle <= '0;
      pending <= '0;
      read_select <= '0;
    end else begin
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      case (state)
        WAIT: begin
          if (evaluate) begin
            if (|release_waiting) begin
              settle <= 2'd3;
              // a record four or more lines old means the numbering moved, so take the line from the next record
              if (expected_valid && |record_far)
                expected_valid <= 1'b0;
            end else if (take_first) begin
              expected <= first_number;
              expected_valid <= 1'b1;
              settle <= 2'd1;
            end else if (start_merge) begin
              pending <= merge_pending;
              read_select <= lowest(merge_pending);
              state <= (merge_pending == 4'd0) ? TOKEN : MERGE;
            end else if (skip_line) begin
              expected <= expected + 8'd1;
              settle <= 2'd1;
            end
          end
        end
        MERGE: begin
          if (|last_arrival) begin
            pending <= pending_after;
            read_select <= lowest(pending_after);
            if (pending_after == 4'd0)
              state <= TOKEN;
          end
        end
        TOKEN: begin
          if (credit_ok)
            state <= DRAIN;
        end
        DRAIN: begin
          if (line_done) begin
            expected <= expected + 8'd1;
            settle <= 2'd1;
            state <= WAIT;
          end
        end
        default: state <= WAIT;
      endcase
    end
  end

  // skew timer on the free clock
  // The time-out counts from the first close of a line, which can come while the line before it is
  // still being merged, so the next line has a counter of its own. A clear only matters while a
  // count runs, so the gate needs the starts and the line advance besides the counting.
  logic timer_clk;
  logic timer_enable;
  logic line_advance;
  logic timer_clear;

  assign line_advance = (evaluate & ~|release_waiting & ~take_first & ~start_merge & skip_line)
                      | ((state == DRAIN) & line_done);
  assign timer_clear = evaluate & |release_waiting & expected_valid & |record_far;
  assign timer_enable = started | next_started | start_timer | (close_next & expected_valid) | line_advance;

  clock_gate u_timer_gate (
    .clk     (free_clk),
    .enable  (timer_enable),
    .test_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      timer <= '0;
      next_started <= 1'b0;
      next_timer <= '0;
    end else begin
      if (start_timer) begin
        started <= 1'b1;
        timer <= 12'd1;
      end else if (started && timer != 12'hFFF) begin
        timer <= timer + 12'd1;
      end
      if (!next_started && close_next && expected_valid) begin
        next_started <= 1'b1;
        next_timer <= 12'd1;
      end else if (next_started && next_timer != 12'hFFF) begin
        next_timer <= next_timer + 12'd1;
      end

      if (timer_clear) begin
        started <= 1'b0;
        next_started <= 1'b0;
      end else if (evaluate && start_merge) begin
        started <= 1'b0;
      end else if (line_advance) begin
        started <= next_started | close_next;
        timer <= next_started ? next_timer + 12'd1 : 12'd1;
        next_started <= close_after_next;
        next_timer <= 12'd1;
      end
    end
  end

  // The first cycle of the time-out is a wake cause of the root gate. A count starts at 1, so with
  // SKEW_TIMEOUT at 0 it never equals it, and a running count is then a wake cause throughout.
  assign timeout_wake = started & ((timer == skew_timeout) | (skew_timeout == 12'd0));

  // input buffer credits, counting entries held and reads still in flight
  logic [2:0] used_next;

  assign used_next = used + {2'd0, read_accepted} + {2'd0, token_push} - {2'd0, pop};

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      used <= '0;
      credit_ok <= 1'b1;
      count <= '0;
    end else begin
      used <= used_next;
      credit_ok <= used_next < 3'(BUFFER_DEPTH);
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // input buffer, a shift register with its head in slot 0
  logic [32:0]                   slot [BUFFER_DEPTH];
  logic [32:0]                   arriving;
  logic [31:0]                   selected_entry;

  always_comb begin
    selected_entry = '0;
    for (int link = 0; link < 4; link++) begin
      selected_entry = selected_entry | (entry[link] & {32{read_select[link]}});
    end
  end

  assign arriving = token_push ? {1'b1, 24'd0, expected} : {1'b0, selected_entry};

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_slot
    logic        slot_clk;
    logic        take_next;
    logic        take_input;
    logic [32:0] slot_value;

    if (index < BUFFER_DEPTH - 1) begin : g_shift
      assign take_next = pop & (count > 3'(index + 1));
    end else begin : g_top
      assign take_next = 1'b0;
    end
    assign take_input = push & (pop ? (count == 3'(index + 1)) : (count == 3'(index)));

    // the slot gates stay on core_clk, because the rule lookup starts at slot 0 and cannot take the
    // insertion delay of the unit gate on its launch clock
    clock_gate u_slot_gate (
      .clk     (core_clk),
      .enable  (take_next | take_input),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    if (index < BUFFER_DEPTH - 1) begin : g_load
      always_ff @(posedge slot_clk) begin
        slot_value <= take_next ? slot[index+1] : arriving;
      end
    end else begin : g_load_top
      always_ff @(posedge slot_clk) begin
        slot_value <= arriving;
      end
    end

    assign slot[index] = slot_value;
  end

  // stage 3 decode, the rule compare sits in the distributor
  logic        head_token;
  logic [31:0] head_entry;
  logic        head_is_header;
  logic        head_is_last;

  assign head_token = slot[0][32];
  assign head_entry = slot[0][31:0];
  assign head_is_header = head_entry[31:30] inside {ENTRY_HEAD, ENTRY_HEAD_LAST};
  assign head_is_last = head_entry[31:30] inside {ENTRY_HEAD_LAST, ENTRY_DATA_LAST};
  assign header_pop = pop & ~head_token & head_is_header;
  assign header_did = head_entry[27:20];
  assign header_sdid = head_entry[17:10];

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_token <= 1'b0;
      stage_head <= 1'b0;
      stage_last <= 1'b0;
    end else if (advance) begin
      stage_valid <= pop;
      stage_token <= head_token;
      stage_head <= head_is_header;
      stage_last <= head_is_last;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk     (unit_clk),
    .enable  (pop),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry <= head_entry;
  end

  // packet context and running crc
  logic [7:0]  packet_did;
  logic [7:0]  packet_sdid;
  logic [15:0] packet_crc;
  logic        packet_is_payload_id;
  logic [1:0]  last_words;
  logic [1:0]  data_index;
  logic        context_clk;

  logic [9:0]  word0;
  logic [9:0]  word1;
  logic [9:0]  word2;
  logic [9:0]  masked_word0;
  logic [15:0] crc_start;
  logic [9:0]  crc_first_word;
  logic [15:0] crc_one_word;
  logic [15:0] crc_two_words;
  logic [15:0] crc_three_words;
  logic [15:0] crc_next;
  logic [7:0]  data_count;
  logic [1:0]  data_count_mod3;

  assign word0 = head_entry[29:20];
  assign word1 = head_entry[19:10];
  assign word2 = head_entry[9:0];

  // the payload identifier's channel field differs per link, so it is left out with the parity bits that follow it
  assign masked_word0 = (packet_is_payload_id && data_index == 2'd1) ? {4'd0, word0[5:0]} : word0;

  assign crc_start = head_is_header ? 16'hFFFF : packet_crc;
  assign crc_first_word = head_is_header ? word2 : masked_word0;

  crc16_ccitt #(
    .WORDS (1)
  ) u_crc_one (
    .crc_in  (crc_start),
    .words   (crc_first_word),
    .crc_out (crc_one_word)
  );

  crc16_ccitt #(
    .WORDS (2)
  ) u_crc_two (
    .crc_in  (packet_crc),
    .words   ({word1, masked_word0}),
    .crc_out (crc_two_words)
  );

  crc16_ccitt #(
    .WORDS (3)
  ) u_crc_three (
    .crc_in  (packet_crc),
    .words   ({word2, word1, masked_word0}),
    .crc_out (crc_three_words)
  );

  always_comb begin
    if (head_is_header || (head_is_last && last_words == 2'd1))
      crc_next = crc_one_word;
    else if (head_is_last && last_words == 2'd2)
      crc_next = crc_two_words;
    else
      crc_next = crc_three_words;
  end

  assign data_count = word2[7:0];
  assign data_count_mod3 = 2'(data_count % 8'd3);

  clock_gate u_context_gate (
    .clk     (unit_clk),
    .enable  (pop & ~head_token),
    .test_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    packet_crc <= crc_next;
    if (head_is_header) begin
      packet_did <= word0[7:0];
      packet_sdid <= word1[7:0];
      packet_is_payload_id <= (word0[7:0] == PAYLOAD_ID_DID) && (word1[7:0] == PAYLOAD_ID_SDID);
      last_words <= (data_count_mod3 == 2'd0) ? 2'd3 : data_count_mod3;
      data_index <= 2'd0;
    end else if (data_index != 2'd2) begin
      data_index <= data_index + 2'd1;
    end
  end

  // stage 4 signature lookup and insert on a packet's last entry
  logic lookup;
  logic signature_hit;
  logic table_full;

  assign lookup = stage_valid & ~stage_token & stage_last & packet_lookup;
  assign stage_duplicate = lookup & signature_hit;

  signature_table #(
    .DEPTH (SIG_DEPTH)
  ) u_signature_table (
    .clk     (unit_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .clear   (start_merge),
    .key     ({packet_did, packet_sdid, packet_crc}),
    .lookup  (lookup),
    .commit  (advance),
    .hit     (signature_hit),
    .full    (table_full)
  );

  // unit clock
  // buffer moves, lookups and the line end come only while a line is open (state not WAIT), so the
  // control enable covers them and keeps the distributor's signals out of this enable path
  assign unit_enable = control_enable
                     | |line_closed
                     | |closed
                     | line_clear_reset
                     | |line_release
                     | |ev_empty_line
                     | ev_duplicate
                     | ev_table_full;

  // the slot gates sit on core_clk beside the unit gate
  assign unit_active = unit_enable | push | pop;

  clock_gate u_unit_gate (
    .clk     (core_clk),
    .enable  (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // events and releases, one cycle each
  logic [3:0] release_next;

  always_comb begin
    release_next = '0;
    if (evaluate && |release_waiting)
      release_next = release_waiting;
    else if (start_merge)
      release_next = record_match & line_empty;
    else if (state == MERGE)
      release_next = last_arrival;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_release <= '0;
      ev_empty_line <= '0;
      ev_duplicate <= 1'b0;
      ev_table_full <= 1'b0;
    end else begin
      line_release <= release_next;
      ev_empty_line <= start_merge ? active & ~record_match & ~record_later : 4'd0;
      ev_duplicate <= lookup & advance & signature_hit;
      ev_table_full <= lookup & advance & ~signature_hit & table_full;
    end
  end

  // line clear time, from the merge decision to the line end at the transmit queues
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      clear_cycles <= '0;
    else if (start_merge)
      clear_cycles <= 16'd1;
    else if (state != WAIT && clear_cycles != 16'hFFFF)
      clear_cycles <= clear_cycles + 16'd1;
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk     (unit_clk),
    .enable  (line_done | line_clear_reset),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_clear_last <= '0;
      line_clear_worst <= '0;
    end else begin
      if (line_done)
        line_clear_last <= clear_cycles;
      if (line_clear_reset)
        line_clear_worst <= line_done ? clear_cycles : 16'd0;
      else if (line_done && clear_cycles > line_clear_worst)
        line_clear_worst <= clear_cycles;
    end
  end

  assign expected_line = expected;

  always @(posedge core_clk) begin
    unit_gate_covers: assert (!(push || pop || lookup || line_done) || unit_enable)
      else $error("merger: register update outside the unit clock");
    timer_gate_covers: assert (!(start_timer || line_advance || (timer_clear && (started || next_started)))
                               || timer_enable)
      else $error("merger: skew timer load outside its clock");
    classification_current: assert (!core_rst_n || control_enable || !record_change)
      else $error("merger: record classification changed with the control clock stopped");
  end

endmodule
