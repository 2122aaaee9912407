`timescale 1ns / 1ps

module merger_tb;

  parameter int SIG_DEPTH = 32;

  localparam int LINE_CLEAR_LIMIT = 1200;
  localparam int LATENCY_LIMIT = 8;
  localparam int WRITE_READY_WINDOW = 6;
  localparam int SKEW_TIMEOUT = 927;

  typedef logic [31:0] entry_queue_t[$];

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #4.1665 core_clk = ~core_clk;

  // merger and distributor wired as in the core
  logic [3:0]       link_active;
  logic [11:0]      skew_timeout;
  logic [3:0]       line_room = 4'hF;
  logic [3:0]       line_closed;
  logic [3:0][7:0]  closed_number;
  logic [3:0]       closed_repeat;
  logic [3:0]       line_valid;
  logic [3:0][7:0]  line_number;
  logic [3:0]       line_empty;
  logic [3:0]       line_repeat;
  logic [3:0]       read;
  logic [3:0]       read_ack;
  logic [3:0]       entry_valid;
  logic [3:0][31:0] entry;
  logic [3:0]       entry_last_of_line;
  logic [3:0]       line_release;
  logic             advance;
  logic             header_pop;
  logic [7:0]       header_did;
  logic [7:0]       header_sdid;
  logic             packet_lookup;
  logic             stage_valid;
  logic             stage_token;
  logic [31:0]      stage_entry;
  logic             stage_head;
  logic             stage_last;
  logic             stage_duplicate;
  logic             line_done;
  logic [7:0]       expected_line;
  logic [15:0]      line_clear_last;
  logic [15:0]      line_clear_worst;
  logic             line_clear_reset;
  logic [3:0]       ev_empty_line;
  logic             ev_duplicate;
  logic             ev_table_full;
  logic             rule_write;
  logic [5:0]       rule_index;
  logic [22:0]      rule_data;
  logic [5:0]       rule_read_index;
  logic [22:0]      rule_read_data;
  logic [4:0]       default_action;
  logic [3:0]       write;
  logic [31:0]      write_entry;
  logic [3:0]       packet_start;
  logic [3:0]       packet_commit;
  logic [3:0]       packet_rewind;
  logic [3:0]       line_end;
  logic [7:0]       tx_line_number;
  logic [3:0]       write_ready;
  logic             ev_rule_drop;
  logic             rule_rst_n = 1'b0;

  merger #(
    .SIG_DEPTH (SIG_DEPTH)
  ) u_merger (
    .core_clk           (core_clk),
    .free_clk           (core_clk),
    .timeout_wake       (),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .link_active        (link_active),
    .skew_timeout       (skew_timeout),
    .line_room          (line_room),
    .line_closed        (line_closed),
    .closed_number      (closed_number),
    .closed_repeat      (closed_repeat),
    .line_valid         (line_valid),
    .line_number        (line_number),
    .line_empty         (line_empty),
    .line_repeat        (line_repeat),
    .read               (read),
    .read_ack           (read_ack),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .entry_last_of_line (entry_last_of_line),
    .line_release       (line_release),
    .advance            (advance),
    .header_pop         (header_pop),
    .header_did         (header_did),
    .header_sdid        (header_sdid),
    .packet_lookup      (packet_lookup),
    .stage_valid        (stage_valid),
    .stage_token        (stage_token),
    .stage_entry        (stage_entry),
    .stage_head         (stage_head),
    .stage_last         (stage_last),
    .stage_duplicate    (stage_duplicate),
    .line_done          (line_done),
    .expected_line      (expected_line),
    .line_clear_last    (line_clear_last),
    .line_clear_worst   (line_clear_worst),
    .line_clear_reset   (line_clear_reset),
    .ev_empty_line      (ev_empty_line),
    .ev_duplicate       (ev_duplicate),
    .ev_table_full      (ev_table_full)
  );

  distributor u_distributor (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rule_rst_n      (rule_rst_n),
    .scan_en         (1'b0),
    .advance         (advance),
    .header_pop      (header_pop),
    .header_did      (header_did),
    .header_sdid     (header_sdid),
    .packet_lookup   (packet_lookup),
    .stage_valid     (stage_valid),
    .stage_token     (stage_token),
    .stage_entry     (stage_entry),
    .stage_head      (stage_head),
    .stage_last      (stage_last),
    .stage_duplicate (stage_duplicate),
    .line_done       (line_done),
    .rule_write      (rule_write),
    .rule_index      (rule_index),
    .rule_data       (rule_data),
    .rule_read_index (rule_read_index),
    .rule_read_data  (rule_read_data),
    .default_action  (default_action),
    .write           (write),
    .write_entry     (write_entry),
    .packet_start    (packet_start),
    .packet_commit   (packet_commit),
    .packet_rewind   (packet_rewind),
    .line_end        (line_end),
    .line_number     (tx_line_number),
    .write_ready     (write_ready),
    .ev_rule_drop    (ev_rule_drop)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // link words and packets
  function automatic logic [9:0] with_parity(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic entry_queue_t make_packet(input logic [7:0] did, input logic [7:0] sdid,
                                               input int user_words[$]);
    entry_queue_t entries;
    int           count;
    logic [9:0]   group [3];
    count = user_words.size();
    entries.push_back({(count == 0) ? 2'b01 : 2'b00, with_parity(did), with_parity(sdid),
                       with_parity(8'(count))});
    for (int first = 0; first < count; first += 3) begin
      for (int slot = 0; slot < 3; slot++) begin
        group[slot] = (first + slot < count) ? 10'(user_words[first + slot]) : 10'd0;
      end
      entries.push_back({(first + 3 >= count) ? 2'b11 : 2'b10, group[0], group[1], group[2]});
    end
    return entries;
  endfunction

  function automatic entry_queue_t random_packet(input logic [7:0] did, input logic [7:0] sdid,
                                                 input int count);
    int user_words[$];
    for (int index = 0; index < count; index++) begin
      user_words.push_back($urandom_range(0, 1023));
    end
    return make_packet(did, sdid, user_words);
  endfunction

  function automatic entry_queue_t payload_id(input int link, input logic [7:0] first_word = 8'h89);
    int user_words[$];
    user_words.push_back(with_parity(first_word));
    user_words.push_back(with_parity(8'h0A));
    user_words.push_back(with_parity(8'h20));
    user_words.push_back(with_parity(8'(link << 6) | 8'h01));
    return make_packet(8'h41, 8'h01, user_words);
  endfunction

  function automatic entry_queue_t join_packets(input entry_queue_t first, input entry_queue_t second);
    entry_queue_t joined;
    joined = first;
    foreach (second[index]) joined.push_back(second[index]);
    return joined;
  endfunction

  // reference model of the crc, rules and signature table
  function automatic logic [15:0] crc_word(input logic [15:0] crc_in, input logic [9:0] word);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [31:0] signature_of(input entry_queue_t packet);
    logic [7:0]  did;
    logic [7:0]  sdid;
    logic [9:0]  word;
    logic [15:0] crc;
    int          count;
    int          seen;
    did = packet[0][27:20];
    sdid = packet[0][17:10];
    count = int'(packet[0][7:0]);
    crc = crc_word(16'hFFFF, packet[0][9:0]);
    seen = 0;
    for (int index = 1; index < packet.size(); index++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (seen < count) begin
          word = packet[index][29 - 10 * slot -: 10];
          if (did == 8'h41 && sdid == 8'h01 && seen == 3)
            word = {4'd0, word[5:0]};
          crc = crc_word(crc, word);
          seen++;
        end
      end
    end
    return {did, sdid, crc};
  endfunction

  logic [22:0] rules [64];
  logic [4:0]  default_model;

  function automatic logic [4:0] action_in(input logic [22:0] table_rules [64], input logic [7:0] did,
                                           input logic [7:0] sdid);
    for (int index = 0; index < 64; index++) begin
      if (table_rules[index][22] && table_rules[index][21:14] == did
          && (!table_rules[index][5] || table_rules[index][13:6] == sdid))
        return {table_rules[index][0], table_rules[index][4:1]};
    end
    return default_model;
  endfunction

  function automatic logic [4:0] action_of(input logic [7:0] did, input logic [7:0] sdid);
    return action_in(rules, did, sdid);
  endfunction

  int expected_duplicates = 0;
  int expected_table_full = 0;
  int expected_drops = 0;
  int expected_empty [4] = '{0, 0, 0, 0};
  int expected_lines [4][$];
  entry_queue_t expected_entries [4][$];
  logic expected_checked [4][$];

  function automatic entry_queue_t split_packet(input entry_queue_t record, inout int position);
    entry_queue_t packet;
    do begin
      packet.push_back(record[position]);
      position++;
    end while (!packet[packet.size() - 1][30]);
    return packet;
  endfunction

  task automatic expect_line(input int number, input logic [3:0] participants, input entry_queue_t contents[4],
                             input int change_link = 4, input int change_index = 0,
                             input logic [22:0] change_rule = '0);
    logic [31:0]  table_model [$];
    entry_queue_t output_line [4];
    entry_queue_t packet;
    logic [4:0]   action;
    logic [31:0]  signature;
    int           position;
    logic         duplicate;
    logic [22:0]  table_rules [64];
    table_rules = rules;
    for (int link = 0; link < 4; link++) begin
      if (link == change_link)
        table_rules[change_index] = change_rule;
      if (participants[link]) begin
        position = 0;
        while (position < contents[link].size()) begin
          packet = split_packet(contents[link], position);
          action = action_in(table_rules, packet[0][27:20], packet[0][17:10]);
          if (action[4]) begin
            signature = signature_of(packet);
            duplicate = 1'b0;
            foreach (table_model[index]) begin
              if (table_model[index] == signature)
                duplicate = 1'b1;
            end
            if (duplicate) begin
              expected_duplicates++;
              continue;
            end
            if (table_model.size() == SIG_DEPTH)
              expected_table_full++;
            else
              table_model.push_back(signature);
          end
          if (action[3:0] == 4'd0) begin
            expected_drops++;
            continue;
          end
          for (int target = 0; target < 4; target++) begin
            if (action[target])
              output_line[target] = join_packets(output_line[target], packet);
          end
        end
      end
    end
    for (int target = 0; target < 4; target++) begin
      expected_lines[target].push_back(number & 255);
      expected_entries[target].push_back(output_line[target]);
      expected_checked[target].push_back(1'b1);
    end
  endtask

  // a line whose routing depends on when each header meets a rule write, so only its number is checked
  task automatic expect_line_number(input int number);
    entry_queue_t unchecked;
    for (int target = 0; target < 4; target++) begin
      expected_lines[target].push_back(number & 255);
      expected_entries[target].push_back(unchecked);
      expected_checked[target].push_back(1'b0);
    end
  endtask

  // deskew queue models with line records, receive-write stalls and head outputs two registers late
  int          record_number [4][$];
  int          record_start [4][$];
  int          record_count [4][$];
  bit          record_repeat [4][$];
  logic [31:0] link_memory [4][$];
  int          read_offset [4] = '{0, 0, 0, 0};
  logic [3:0]  unread = '0;
  logic [3:0]  stall = '0;
  logic [3:0]  head_valid = '0;
  logic [3:0][7:0] head_number = '0;
  logic [3:0]  head_empty = '0;
  logic [3:0]  head_repeat = '0;
  logic [3:0]  sram_valid = '0;
  logic [3:0][31:0] sram_data = '0;
  logic [3:0]  sram_last = '0;
  int          stall_period = 7;
  int          read_cycles [$];
  int          reads_total = 0;

  assign read_ack = read & unread & ~stall;

  logic [3:0]      close_pending = '0;
  logic [3:0][7:0] close_number = '0;
  logic [3:0]      close_repeat = '0;

  // a repeated record is one that a spurious TRS closed with the number of the line it was in
  task automatic post_record(input int link, input int number, input entry_queue_t content, input bit repeated = 0);
    close_pending[link] = 1'b1;
    close_number[link] = 8'(number);
    close_repeat[link] = repeated;
    record_repeat[link].push_back(repeated);
    record_number[link].push_back(number & 255);
    record_start[link].push_back(link_memory[link].size());
    record_count[link].push_back(content.size());
    foreach (content[index]) link_memory[link].push_back(content[index]);
  endtask

  always @(posedge core_clk) begin
    for (int link = 0; link < 4; link++) begin
      if (read[link] && read_ack[link]) begin
        sram_data[link] <= link_memory[link][record_start[link][0] + read_offset[link]];
        sram_last[link] <= (read_offset[link] == record_count[link][0] - 1);
        sram_valid[link] <= 1'b1;
        read_offset[link]++;
        read_cycles.push_back(cycle);
        reads_total++;
      end else begin
        sram_valid[link] <= 1'b0;
      end
      if (read[link] && read_ack[link] && line_release[link])
        fail($sformatf("queue %0d read and released in one cycle", link));
      if (line_release[link]) begin
        if (record_number[link].size() == 0) begin
          fail($sformatf("queue %0d released with no record", link));
        end else begin
          void'(record_number[link].pop_front());
          void'(record_start[link].pop_front());
          void'(record_count[link].pop_front());
          void'(record_repeat[link].pop_front());
        end
        read_offset[link] = 0;
      end
      head_valid[link] <= record_number[link].size() != 0;
      head_number[link] <= (record_number[link].size() != 0) ? 8'(record_number[link][0]) : 8'd0;
      head_empty[link] <= (record_number[link].size() != 0) && (record_count[link][0] == 0);
      head_repeat[link] <= (record_number[link].size() != 0) && !(1'b0 inside {record_repeat[link]});
      unread[link] <= (record_number[link].size() != 0) && (read_offset[link] < record_count[link][0]);
      stall[link] <= (stall_period != 0) && ((cycle + 2 * link) % stall_period == 0);
    end
    line_closed <= close_pending;
    closed_number <= close_number;
    closed_repeat <= close_repeat;
    close_pending = '0;
    entry_valid <= sram_valid;
    entry <= sram_data;
    entry_last_of_line <= sram_last;
    line_valid <= head_valid;
    line_number <= head_number;
    line_empty <= head_empty;
    line_repeat <= head_repeat;
    if (!core_rst_n) begin
      head_valid <= '0;
      line_valid <= '0;
      line_closed <= '0;
      unread <= '0;
      entry_valid <= '0;
      sram_valid <= '0;
    end
  end

  // transmit queue models with speculative packets, commit or rewind and line end
  entry_queue_t open_packet [4];
  entry_queue_t line_output [4];
  logic [3:0]   packet_open = '0;
  int           ready_low_since [4] = '{0, 0, 0, 0};
  int           ready_low_run [4] = '{0, 0, 0, 0};
  logic         ready_bursts = 1'b0;
  int           ready_burst [4] = '{0, 0, 0, 0};
  int           worst_after_ready = 0;
  int           worst_latency = 0;
  int           lines_checked = 0;
  logic         measure_latency = 1'b0;
  int           latency_sum = 0;
  int           latency_count = 0;

  always @(posedge core_clk) begin
    int low_run;
    if (core_rst_n) begin
      if (|write && measure_latency) begin
        if (read_cycles.size() == 0) begin
          fail("write without a read");
        end else begin
          int latency;
          latency = cycle - read_cycles.pop_front();
          latency_sum += latency;
          latency_count++;
          if (latency > worst_latency)
            worst_latency = latency;
        end
      end
      for (int link = 0; link < 4; link++) begin
        low_run = write_ready[link] ? 0 : ready_low_run[link] + 1;
        if (write[link] && low_run >= WRITE_READY_WINDOW)
          fail($sformatf("queue %0d written %0d cycles into write_ready low", link, low_run));
        if (write[link] && low_run > worst_after_ready)
          worst_after_ready = low_run;
        if (packet_start[link] && !write[link])
          fail($sformatf("queue %0d packet_start without write", link));
        if (write[link] && !packet_start[link] && (packet_commit[link] || packet_rewind[link]))
          fail($sformatf("queue %0d commit or rewind together with a write inside a packet", link));
        if (line_end[link] && (write[link] || packet_commit[link] || packet_rewind[link]))
          fail($sformatf("queue %0d line end together with a write, commit or rewind", link));
        if (packet_commit[link] && packet_rewind[link])
          fail($sformatf("queue %0d commit and rewind together", link));
        if (packet_commit[link] || packet_rewind[link]) begin
          if (!packet_open[link])
            fail($sformatf("queue %0d commit or rewind with no open packet", link));
          if (packet_commit[link])
            line_output[link] = join_packets(line_output[link], open_packet[link]);
          packet_open[link] = 1'b0;
        end
        if (write[link]) begin
          if (packet_start[link]) begin
            if (packet_open[link])
              fail($sformatf("queue %0d packet started before the last one closed", link));
            open_packet[link] = {};
            packet_open[link] = 1'b1;
          end else if (!packet_open[link]) begin
            fail($sformatf("queue %0d write outside a packet", link));
          end
          open_packet[link].push_back(write_entry);
        end
        if (line_end[link]) begin
          if (packet_open[link])
            fail($sformatf("queue %0d line end inside a packet", link));
          if (expected_lines[link].size() == 0) begin
            fail($sformatf("queue %0d unexpected line end %0d", link, tx_line_number));
          end else begin
            int          number;
            entry_queue_t wanted;
            logic        checked;
            number = expected_lines[link].pop_front();
            wanted = expected_entries[link].pop_front();
            checked = expected_checked[link].pop_front();
            if (tx_line_number != 8'(number))
              fail($sformatf("queue %0d line %0d ended, expected %0d", link, tx_line_number, number));
            if (!checked)
              ;
            else if (line_output[link].size() != wanted.size())
              fail($sformatf("queue %0d line %0d has %0d entries, expected %0d", link, number,
                             line_output[link].size(), wanted.size()));
            else
              foreach (wanted[index]) begin
                if (line_output[link][index] != wanted[index]) begin
                  fail($sformatf("queue %0d line %0d entry %0d is %h, expected %h", link, number, index,
                                 line_output[link][index], wanted[index]));
                  break;
                end
              end
            if (link == 0)
              lines_checked++;
          end
          line_output[link] = {};
        end
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (ready_burst[link] != 0)
        ready_burst[link]--;
      else if (ready_bursts && $urandom_range(0, 99) < 3)
        ready_burst[link] = $urandom_range(1, 24);
      write_ready[link] <= (ready_burst[link] == 0);
      ready_low_run[link] <= write_ready[link] ? 0 : ready_low_run[link] + 1;
    end
  end

  // every header takes the action of the rules in force in the cycle of its compare
  logic [4:0] header_action = '0;
  logic       header_checked = 1'b0;
  int         headers_checked = 0;

  always @(posedge core_clk) begin
    header_checked <= 1'b0;
    if (core_rst_n && header_pop) begin
      header_action <= action_of(header_did, header_sdid);
      header_checked <= 1'b1;
      headers_checked++;
    end
    if (rule_write)
      rules[rule_index] = rule_data;
  end

  always @(negedge core_clk) begin
    if (header_checked && (u_distributor.packet_mask != header_action[3:0]
                           || u_distributor.packet_lookup != header_action[4]))
      fail($sformatf("header took action %b%b, expected %b", u_distributor.packet_lookup,
                     u_distributor.packet_mask, header_action));
  end

  // event counters
  int counted_duplicates = 0;
  int counted_table_full = 0;
  int counted_drops = 0;
  int counted_empty [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      counted_duplicates += int'(ev_duplicate);
      counted_table_full += int'(ev_table_full);
      counted_drops += int'(ev_rule_drop);
      for (int link = 0; link < 4; link++) counted_empty[link] += int'(ev_empty_line[link]);
    end
  end

  // stimulus tasks
  task automatic tick(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic write_rule(input int index, input logic valid, input logic [7:0] did, input logic [7:0] sdid,
                            input logic sdid_care, input logic [3:0] mask, input logic dedup);
    tick();
    rule_write = 1'b1;
    rule_index = 6'(index);
    rule_data = {valid, did, sdid, sdid_care, mask, dedup};
    tick();
    rule_write = 1'b0;
  endtask

  task automatic wait_lines(input int count, input int limit = 20000);
    int start;
    start = cycle;
    while (expected_lines[0].size() > 0 || expected_lines[1].size() > 0 ||
           expected_lines[2].size() > 0 || expected_lines[3].size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("timed out waiting for %0d lines", count));
        return;
      end
    end
    tick(8);
  endtask

  task automatic check_counts(input string phase);
    if (counted_duplicates != expected_duplicates)
      fail($sformatf("%s: %0d duplicates counted, expected %0d", phase, counted_duplicates, expected_duplicates));
    if (counted_table_full != expected_table_full)
      fail($sformatf("%s: %0d table-full passes counted, expected %0d", phase, counted_table_full,
                     expected_table_full));
    if (counted_drops != expected_drops)
      fail($sformatf("%s: %0d rule drops counted, expected %0d", phase, counted_drops, expected_drops));
    for (int link = 0; link < 4; link++) begin
      if (counted_empty[link] != expected_empty[link])
        fail($sformatf("%s: link %0d has %0d empty lines counted, expected %0d", phase, link,
                       counted_empty[link], expected_empty[link]));
    end
    $display("%s: done at cycle %0d, %0d errors so far", phase, cycle, errors);
  endtask

  // traffic of one link for one line
  function automatic entry_queue_t mixed_line(input int link, input int number, input int entries_wanted);
    entry_queue_t content;
    entry_queue_t packet;
    int           room;
    int           count;
    int           choice;
    content = join_packets(content, payload_id(link));
    content = join_packets(content, make_packet(8'h60, 8'h60, {number & 255, 1, 2, 3, 4, 5, 6, 7}));
    while (content.size() < entries_wanted) begin
      room = entries_wanted - content.size();
      count = $urandom_range(0, 3 * (room - 1));
      if (count > 255)
        count = 255;
      choice = $urandom_range(0, 5);
      case (choice)
        0: packet = random_packet(8'h50, 8'(link), count);
        1: packet = random_packet(8'h61, 8'h01, count);
        2: packet = random_packet(8'h61, 8'h02, count);
        3: packet = random_packet(8'h62, 8'h05, count);
        4: packet = random_packet(8'h70, 8'h01, count);
        default: packet = random_packet(8'h80 | 8'(link), 8'h10, count);
      endcase
      content = join_packets(content, packet);
    end
    return content;
  endfunction

  function automatic entry_queue_t full_line(input int link, input int number);
    entry_queue_t content;
    content = random_packet(8'h71 + 8'(link), 8'h01, 255);
    content = join_packets(content, random_packet(8'h71 + 8'(link), 8'h02, 255));
    content = join_packets(content, random_packet(8'h71 + 8'(link), 8'(number), 201));
    return content;
  endfunction

  // post one line on every link in the mask, link k after offsets[k] cycles
  task automatic post_line(input int number, input logic [3:0] links, input int offsets[4],
                           input entry_queue_t contents[4]);
    int order [$];
    int elapsed;
    order = {0, 1, 2, 3};
    order.sort() with (offsets[item]);
    elapsed = 0;
    foreach (order[index]) begin
      if (links[order[index]]) begin
        tick(offsets[order[index]] - elapsed);
        elapsed = offsets[order[index]];
        post_record(order[index], number, contents[order[index]]);
      end
    end
  endtask

  task automatic reset_models();
    for (int link = 0; link < 4; link++) begin
      record_number[link] = {};
      record_start[link] = {};
      record_count[link] = {};
      record_repeat[link] = {};
      link_memory[link] = {};
      read_offset[link] = 0;
      expected_lines[link] = {};
      expected_entries[link] = {};
      expected_checked[link] = {};
      open_packet[link] = {};
      line_output[link] = {};
    end
    packet_open = '0;
    read_cycles = {};
  endtask

  int worst_full_clear = 0;

  initial begin
    entry_queue_t contents [4];
    entry_queue_t later_contents [4];
    int           offsets [4];
    int           number;
    int           idle_reads;

    link_active = 4'hF;
    skew_timeout = 12'(SKEW_TIMEOUT);
    line_clear_reset = 1'b0;
    rule_write = 1'b0;
    rule_index = '0;
    rule_data = '0;
    rule_read_index = '0;
    default_action = 5'b0_0001;
    default_model = 5'b0_0001;
    write_ready = 4'hF;
    foreach (rules[index]) rules[index] = '0;

    tick(3);
    core_rst_n = 1'b1;
    rule_rst_n = 1'b1;
    tick(2);

    // rules for deduplicated timecode and payload identifier to every link, a dropped DID,
    // a multicast that shadows a later rule, an invalid row and single-link routes for full load
    write_rule(0, 1'b1, 8'h60, 8'h60, 1'b1, 4'b1111, 1'b1);
    write_rule(1, 1'b1, 8'h41, 8'h01, 1'b1, 4'b1111, 1'b1);
    write_rule(2, 1'b1, 8'h50, 8'h00, 1'b0, 4'b0000, 1'b1);
    write_rule(3, 1'b1, 8'h61, 8'h01, 1'b1, 4'b0101, 1'b0);
    write_rule(4, 1'b1, 8'h61, 8'h00, 1'b0, 4'b0010, 1'b0);
    write_rule(5, 1'b0, 8'h62, 8'h05, 1'b1, 4'b1000, 1'b0);
    write_rule(6, 1'b1, 8'h62, 8'h00, 1'b0, 4'b0100, 1'b1);
    write_rule(7, 1'b1, 8'h71, 8'h00, 1'b0, 4'b0001, 1'b0);
    write_rule(8, 1'b1, 8'h72, 8'h00, 1'b0, 4'b0010, 1'b0);
    write_rule(9, 1'b1, 8'h73, 8'h00, 1'b0, 4'b0100, 1'b0);
    write_rule(10, 1'b1, 8'h74, 8'h00, 1'b0, 4'b1000, 1'b0);
    rule_read_index = 6'd3;
    tick();
    if (rule_read_data != rules[3])
      fail("rule read-back differs");

    // mixed traffic with duplicates, skew below the timeout
    measure_latency = 1'b0;
    for (number = 10; number < 16; number++) begin
      for (int link = 0; link < 4; link++) begin
        contents[link] = mixed_line(link, number, $urandom_range(20, 120));
        offsets[link] = $urandom_range(0, 600);
      end
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      tick(1778 - 600);
    end
    wait_lines(6);
    check_counts("mixed traffic");

    // full load of 240 entries per link, with the read-to-write latency measured
    read_cycles = {};
    measure_latency = 1'b1;
    line_clear_reset = 1'b1;
    tick();
    line_clear_reset = 1'b0;
    for (number = 16; number < 22; number++) begin
      for (int link = 0; link < 4; link++) begin
        contents[link] = full_line(link, number);
        offsets[link] = 0;
      end
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      tick(1300);
      if (int'(line_clear_last) > worst_full_clear)
        worst_full_clear = int'(line_clear_last);
      tick(478);
    end
    wait_lines(6);
    if (int'(line_clear_worst) != worst_full_clear)
      fail($sformatf("line_clear_worst %0d, last values peaked at %0d", line_clear_worst, worst_full_clear));
    if (worst_full_clear > LINE_CLEAR_LIMIT || worst_full_clear < 960)
      fail($sformatf("full line cleared in %0d cycles", worst_full_clear));
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("read to write latency %0d cycles", worst_latency));
    $display("FIGURE line_clear_cycles %0d", worst_full_clear);
    $display("full load: read to write latency worst %0d cycles, mean %0.2f", worst_latency,
             real'(latency_sum) / real'(latency_count));
    check_counts("full load");

    // back-to-back packets of one entry without receive stalls, each write beside the previous packet's commit
    stall_period = 0;
    read_cycles = {};
    worst_latency = 0;
    for (number = 22; number < 24; number++) begin
      for (int link = 0; link < 4; link++) begin
        contents[link] = {};
        for (int packet = 0; packet < 60; packet++)
          contents[link] = join_packets(contents[link], random_packet(8'h71 + 8'(link), 8'(packet), 0));
        offsets[link] = 0;
      end
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      tick(1778);
    end
    wait_lines(2);
    $display("one-entry packets: read to write latency worst %0d cycles, line cleared in %0d cycles",
             worst_latency, line_clear_last);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("read to write latency %0d cycles", worst_latency));
    measure_latency = 1'b0;
    stall_period = 7;
    check_counts("one-entry packets");

    // transmit queues short of room at random
    ready_bursts = 1'b1;
    for (number = 24; number < 30; number++) begin
      for (int link = 0; link < 4; link++) begin
        contents[link] = mixed_line(link, number, $urandom_range(30, 150));
        offsets[link] = $urandom_range(0, 600);
      end
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      tick(1778 - 600);
    end
    wait_lines(6);
    ready_bursts = 1'b0;
    $display("write_ready: last write came %0d cycles into a low period", worst_after_ready);
    if (worst_after_ready == 0)
      fail("write_ready never fell under traffic");
    check_counts("write_ready low");

    // signature table overflow with 40 distinct deduplicated packets on link 0 behind two dropped ones.
    // On link 1 a copy of the 36th was never inserted and passes, and a copy of the 4th is removed.
    // Link 3 repeats a dropped packet, which counts as a duplicate and not as a drop.
    number = 30;
    contents[0] = join_packets(make_packet(8'h50, 8'h00, {1}), make_packet(8'h50, 8'h01, {2}));
    for (int packet = 0; packet < 40; packet++)
      contents[0] = join_packets(contents[0], make_packet(8'h60, 8'h60, {packet, 7}));
    contents[1] = join_packets(make_packet(8'h60, 8'h60, {35, 7}), make_packet(8'h60, 8'h60, {3, 7}));
    contents[2] = {};
    contents[3] = join_packets(make_packet(8'h71, 8'h01, {1, 2, 3}), make_packet(8'h50, 8'h00, {1}));
    offsets = '{0, 10, 20, 30};
    expect_line(number, 4'hF, contents);
    post_line(number, 4'hF, offsets, contents);
    wait_lines(1);
    check_counts("table overflow");

    // link 2 later than the timeout on line 31 is empty and counted, and its late record is dropped unread
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 31, 40);
    offsets = '{0, 100, 0, 200};
    expect_line(31, 4'b1011, contents);
    expected_empty[2]++;
    post_line(31, 4'b1011, offsets, contents);
    tick(SKEW_TIMEOUT + 400);
    post_record(2, 31, contents[2]);
    wait_lines(1);
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 32, 40);
    offsets = '{300, 0, 500, 100};
    expect_line(32, 4'hF, contents);
    post_line(32, 4'hF, offsets, contents);
    wait_lines(1);
    check_counts("timeout");

    // link 3 lost the start of line 33, so its next record is 34 and it is empty for 33 without a count
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 33, 30);
    for (int link = 0; link < 4; link++) later_contents[link] = mixed_line(link, 34, 30);
    post_record(3, 34, later_contents[3]);
    offsets = '{0, 50, 100, 0};
    expect_line(33, 4'b0111, contents);
    post_line(33, 4'b0111, offsets, contents);
    expect_line(34, 4'hF, later_contents);
    post_line(34, 4'b0111, offsets, later_contents);
    wait_lines(2);
    check_counts("line start lost on one link");

    // line 35 is skipped because no link closes it and all close 36
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 36, 30);
    offsets = '{0, 50, 100, 150};
    expect_line(36, 4'hF, contents);
    post_line(36, 4'hF, offsets, contents);
    wait_lines(1);
    check_counts("skipped line");

    // records of the disabled link 1 are released unread and not counted
    link_active = 4'b1101;
    for (number = 37; number < 39; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, number, 30);
      offsets = '{0, 0, 300, 100};
      expect_line(number, 4'b1101, contents);
      post_line(number, 4'hF, offsets, contents);
      wait_lines(1);
    end
    link_active = 4'hF;
    tick(20);
    if (record_number[1].size() != 0)
      fail("record of a disabled link left in its queue");
    check_counts("disabled link");

    // idle lines carry empty records only and must not issue a read
    idle_reads = reads_total;
    for (number = 39; number < 43; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = {};
      offsets = '{0, 300, 600, 900};
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      wait_lines(1);
    end
    if (line_clear_last > 16'd16)
      fail($sformatf("empty line took %0d cycles", line_clear_last));
    if (reads_total != idle_reads)
      fail("read accepted on an empty line");
    check_counts("idle lines");

    // numbering moves back by 50 lines, so the first records are dropped and the merger follows
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 43 - 50 + 256, 20);
    offsets = '{0, 0, 0, 0};
    post_line(43 - 50 + 256, 4'hF, offsets, contents);
    tick(100);
    for (number = 44 - 50 + 256; number < 46 - 50 + 256; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, number, 20);
      offsets = '{0, 40, 80, 120};
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      wait_lines(1);
    end
    check_counts("renumbered lines");

    // rule change between lines
    write_rule(4, 1'b1, 8'h61, 8'h00, 1'b0, 4'b1000, 1'b1);
    default_action = 5'b1_0110;
    default_model = 5'b1_0110;
    for (number = 50; number < 52; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, number, 60);
      offsets = '{0, 100, 200, 300};
      expect_line(number, 4'hF, contents);
      post_line(number, 4'hF, offsets, contents);
      wait_lines(1);
    end
    check_counts("rule change");

    // signature field masking only on the payload identifier's channel word, no dedup without the rule bit
    contents[0] = join_packets(payload_id(0), make_packet(8'h60, 8'h60, {1, 2, 3, 10'h0C5, 5}));
    contents[0] = join_packets(contents[0], make_packet(8'h71, 8'h01, {1, 2, 3}));
    contents[1] = make_packet(8'h60, 8'h60, {1, 2, 3, 10'h005, 5});
    contents[2] = join_packets(payload_id(2, 8'h49),
                               make_packet(8'h41, 8'h01, {9, 9, 9, with_parity(8'h81), 9, 9, with_parity(8'h05)}));
    contents[1] = join_packets(contents[1],
                               make_packet(8'h41, 8'h01, {9, 9, 9, with_parity(8'h01), 9, 9, with_parity(8'hC5)}));
    contents[3] = join_packets(payload_id(3), make_packet(8'h71, 8'h01, {1, 2, 3}));
    offsets = '{0, 10, 20, 30};
    expect_line(52, 4'hF, contents);
    post_line(52, 4'hF, offsets, contents);
    wait_lines(1);
    check_counts("signature fields");

    // rule write in mid-line. The copy on link 0 was compared under the deduplicating rule and inserted,
    // and the copy on link 1 meets the new rule without dedup and passes.
    contents[0] = join_packets(make_packet(8'h61, 8'h02, {4, 5, 6, 7}), full_line(0, 53));
    contents[1] = join_packets(full_line(1, 53), make_packet(8'h61, 8'h02, {4, 5, 6, 7}));
    contents[2] = mixed_line(2, 53, 20);
    contents[3] = mixed_line(3, 53, 20);
    offsets = '{0, 0, 0, 0};
    expect_line(53, 4'hF, contents, 1, 4, {1'b1, 8'h61, 8'h00, 1'b0, 4'b0010, 1'b0});
    post_line(53, 4'hF, offsets, contents);
    while (!u_merger.read_select[0]) tick();
    tick(100);
    write_rule(4, 1'b1, 8'h61, 8'h00, 1'b0, 4'b0010, 1'b0);
    wait_lines(1);
    check_counts("rule write in mid-line");

    // rule writes while headers are compared, each header checked against the rules of its cycle
    for (number = 54; number < 56; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = full_line(link, number);
      contents[1] = {};
      for (int packet = 0; packet < 80; packet++)
        contents[1] = join_packets(contents[1], random_packet(8'h61, 8'h02, $urandom_range(0, 5)));
      offsets = '{0, 0, 0, 0};
      expect_line_number(number);
      post_line(number, 4'hF, offsets, contents);
      for (int change = 0; change < 60; change++) begin
        write_rule(4, 1'b1, 8'h61, 8'h00, 1'b0, (change % 2 == 0) ? 4'b0010 : 4'b1000, 1'b0);
        tick($urandom_range(0, 4));
      end
      wait_lines(1);
    end
    $display("rule writes during traffic: %0d headers checked", headers_checked);

    // line 57 first closes while line 56 is still merged: the time-out counts from that close, so
    // link 3 closing 1,077 cycles after it is empty even though the merger waited less than that
    for (int link = 0; link < 4; link++) contents[link] = full_line(link, 56);
    for (int link = 0; link < 4; link++) later_contents[link] = mixed_line(link, 57, 30);
    offsets = '{0, 0, 0, 0};
    expect_line(56, 4'hF, contents);
    post_line(56, 4'hF, offsets, contents);
    tick(100);
    offsets = '{0, 50, 50, 0};
    expect_line(57, 4'b0111, later_contents);
    expected_empty[3]++;
    post_line(57, 4'b0111, offsets, later_contents);
    tick(SKEW_TIMEOUT + 100);
    post_record(3, 57, later_contents[3]);
    wait_lines(2);
    check_counts("time-out from the first close");

    // link 3, the latest, stops after the start of line 59 and comes back at line 62: lines 59 to 61
    // go without it and are counted, and its record of line 59 closes late and is dropped
    for (number = 58; number < 64; number++) begin
      for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, number, 30);
      offsets = '{0, 100, 200, 600};
      if (number >= 59 && number <= 61) begin
        expect_line(number, 4'b0111, contents);
        expected_empty[3]++;
        post_line(number, 4'b0111, offsets, contents);
      end else begin
        expect_line(number, 4'hF, contents);
        post_line(number, 4'hF, offsets, contents);
      end
      if (number == 61) begin
        // the late record of line 59 is dropped without restarting the time-out of line 61, so the
        // record of line 61 closing after the time-out is not taken
        tick(20);
        post_record(3, 59, later_contents[3]);
        tick(SKEW_TIMEOUT + 80 - 220);
        post_record(3, 61, contents[3]);
        tick(1778 - SKEW_TIMEOUT - 80);
      end else begin
        tick(1778 - 600);
      end
    end
    wait_lines(6);
    check_counts("latest link stopped for three lines");

    // a transmit queue with two line records in use holds the merge past the time-out with the control
    // clock stopped, and the merge starts a few cycles after its room returns
    for (int held = 0; held < 4; held++) begin
      int reads_before;
      int control_cycles;
      int release_cycle;
      for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 64 + held, 40);
      offsets = '{0, 40, 80, 120};
      line_room[held] = 1'b0;
      reads_before = reads_total;
      expect_line(64 + held, 4'hF, contents);
      post_line(64 + held, 4'hF, offsets, contents);
      tick(20);
      control_cycles = 0;
      for (int wait_cycles = 0; wait_cycles < SKEW_TIMEOUT + 200; wait_cycles++) begin
        tick();
        control_cycles += int'(u_merger.control_enable);
      end
      if (reads_total != reads_before || expected_line != 8'(64 + held))
        fail($sformatf("line %0d merged while queue %0d had no line room", 64 + held, held));
      if (control_cycles > 4)
        fail($sformatf("control clock ran %0d cycles while the merge waited for line room", control_cycles));
      line_room[held] = 1'b1;
      release_cycle = cycle;
      while (reads_total == reads_before && cycle - release_cycle < 50) tick();
      if (cycle - release_cycle > 6)
        fail($sformatf("first read %0d cycles after the line room returned", cycle - release_cycle));
      wait_lines(1);
    end
    check_counts("line room");

    // A record that a spurious TRS closed early starts no time-out, so links that close the line well past
    // SKEW_TIMEOUT after it are still merged. The rest of the line on link 2 follows as a second record of
    // the same number and is released unread.
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 68, 40);
    contents[2] = {};
    offsets = '{0, 40, 80, 120};
    expect_line(68, 4'hF, contents);
    post_record(2, 68, contents[2], 1'b1);
    tick(SKEW_TIMEOUT + 300);
    post_record(2, 68, mixed_line(2, 68, 30));
    post_line(68, 4'b1011, offsets, contents);
    wait_lines(1);
    if (record_number[2].size() != 0)
      fail("the rest of line 68 on link 2 is still held");
    check_counts("spurious close");

    // core reset in mid-line, then the first record after it sets the expected line
    for (int link = 0; link < 4; link++) contents[link] = full_line(link, 70);
    offsets = '{0, 0, 0, 0};
    post_line(70, 4'hF, offsets, contents);
    tick(300);
    core_rst_n = 1'b0;
    reset_models();
    tick(2);
    core_rst_n = 1'b1;
    if (line_clear_worst != 16'd0 || expected_line != 8'd0)
      fail("status not cleared by reset");
    if (rules[3] != u_distributor.u_rule_table.rule[3])
      fail("rule table lost in a datapath reset");
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 200, 50);
    offsets = '{0, 10, 20, 30};
    expect_line(200, 4'hF, contents);
    post_line(200, 4'hF, offsets, contents);
    wait_lines(1);
    if (expected_line != 8'd201)
      fail($sformatf("expected line %0d after line 200", expected_line));
    check_counts("core reset");

    // worst line clear time cleared by its reset input
    line_clear_reset = 1'b1;
    tick();
    line_clear_reset = 1'b0;
    tick();
    if (line_clear_worst != 16'd0)
      fail("line_clear_worst not cleared");

    // the record classification must clear as soon as the core reset is asserted, here with far records
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 191, 20);
    offsets = '{0, 0, 0, 0};
    post_line(191, 4'hF, offsets, contents);
    for (int wait_cycles = 0; wait_cycles < 20 && u_merger.record_far == 4'd0; wait_cycles++) tick();
    if (u_merger.record_far == 4'd0)
      fail("records 10 lines old not classified as far");
    core_rst_n = 1'b0;
    #1;
    if ({u_merger.record_active, u_merger.record_match, u_merger.record_later, u_merger.record_stale,
         u_merger.record_far, u_merger.record_idle} != 24'd0)
      fail("record classification not cleared when the core reset is asserted");
    reset_models();
    tick(2);
    if ({u_merger.record_active, u_merger.record_match, u_merger.record_later, u_merger.record_stale,
         u_merger.record_far, u_merger.record_idle} != 24'd0)
      fail("record classification set while the core reset is asserted");
    core_rst_n = 1'b1;
    for (int link = 0; link < 4; link++) contents[link] = mixed_line(link, 90, 30);
    offsets = '{0, 10, 20, 30};
    expect_line(90, 4'hF, contents);
    post_line(90, 4'hF, offsets, contents);
    wait_lines(1);
    if (expected_line != 8'd91)
      fail($sformatf("expected line %0d after line 90", expected_line));
    check_counts("core reset with far records");

    tick(20);
    $display("lines checked on queue 0: %0d, entries read: %0d", lines_checked, reads_total);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL (simulation time limit)");
    $finish;
  end

endmodule
