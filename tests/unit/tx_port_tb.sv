`timescale 1ns/1ps

module tx_port_tb;
  import anc_pkg::*;

  localparam int LINK        = 2;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_LINES   = 64;
  localparam int MAX_OUT     = 32;
  localparam int MAX_CYCLES  = 32768;

  // the queue model skips a line this many cycles after the request, keeping the FIFO's words and, with
  // the keep flag set, the packet that the keep count names
  localparam int SKIP_DELAY = 2;
  localparam int FIFO_KEEP  = 8;

  localparam int FULL      = 0;
  localparam int COMPLETED = 1;
  localparam int TRUNCATED = 2;

  logic        link_clk        = 1'b0;
  logic        link_rst_n      = 1'b1;
  logic        event_rst_n     = 1'b1;
  logic        out_line_start  = 1'b0;
  logic [7:0]  out_line_number = 8'd0;
  logic [9:0]  out_xyz         = 10'd0;
  logic [10:0] window_end      = 11'd738;
  logic        fifo_flushing   = 1'b0;
  logic        fifo_valid;
  logic [33:0] fifo_data;
  logic        fifo_pop;
  logic [4:0]  pins;
  logic        ev_held_back;
  logic        ev_completed;
  logic        ev_stale;
  logic        skip_toggle;
  logic [7:0]  skip_line;
  logic [4:0]  skip_keep;
  bit          keep_ignored = 1'b0;

  always #10 link_clk = ~link_clk;

  // the word position that the line timer gives every transmit port
  logic [10:0] position;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      position <= '1;
    else if (out_line_start)
      position <= 11'd1;
    else if (position != '1)
      position <= position + 11'd1;
  end

  tx_port #(
    .LINK (LINK)
  ) dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .event_rst_n     (event_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_data       (2'b00),
    .out_line_start  (out_line_start),
    .out_line_number (out_line_number),
    .out_xyz         (out_xyz),
    .window_end      (window_end),
    .position        (position),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .fifo_flushing   (fifo_flushing),
    .pins            (pins),
    .skip_toggle     (skip_toggle),
    .skip_line       (skip_line),
    .skip_keep       (skip_keep),
    .ev_held_back    (ev_held_back),
    .ev_completed    (ev_completed),
    .ev_stale        (ev_stale)
  );

  // transmit chain as in the core: queue, SRAM, crossing FIFO, skip handshake and wake channel
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;

  always #4.1665 core_clk = ~core_clk;

  logic        chain_write     = 1'b0;
  logic [31:0] chain_entry     = '0;
  logic        chain_start     = 1'b0;
  logic        chain_commit    = 1'b0;
  logic        chain_line_end  = 1'b0;
  logic [7:0]  chain_number    = '0;
  logic        chain_write_ready;
  logic        chain_sram_men;
  logic        chain_sram_wen;
  logic        chain_sram_ren;
  logic [8:0]  chain_sram_addr;
  logic [31:0] chain_sram_din;
  logic [31:0] chain_sram_dout;
  logic        chain_push;
  logic [33:0] chain_push_data;
  logic        chain_push_ready;
  logic        chain_wr_flushing;
  logic        chain_valid;
  logic [33:0] chain_data;
  logic        chain_pop;
  logic        chain_rd_flushing;
  logic        chain_skip_toggle;
  logic [7:0]  chain_skip_line;
  logic [4:0]  chain_skip_keep;
  logic [13:0] chain_skip_data;
  logic        chain_skip_load;
  logic        chain_no_room;
  logic        chain_wake_link;
  logic        chain_wake_core;
  logic [4:0]  chain_pins;
  logic        chain_held_back;
  logic        chain_completed;
  logic        chain_stale;

  tx_queue #(
    .LINK (LINK)
  ) u_chain_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .write         (chain_write),
    .write_entry   (chain_entry),
    .packet_start  (chain_start),
    .packet_commit (chain_commit),
    .packet_rewind (1'b0),
    .line_end      (chain_line_end),
    .line_number   (chain_number),
    .write_ready   (chain_write_ready),
    .sram_men      (chain_sram_men),
    .sram_wen      (chain_sram_wen),
    .sram_ren      (chain_sram_ren),
    .sram_addr     (chain_sram_addr),
    .sram_din      (chain_sram_din),
    .sram_dout     (chain_sram_dout),
    .fifo_push     (chain_push),
    .fifo_data     (chain_push_data),
    .fifo_ready    (chain_push_ready),
    .fifo_flushing (chain_wr_flushing),
    .skip_load     (chain_skip_load),
    .skip_line     (chain_skip_data[7:0]),
    .skip_keep     (chain_skip_data[12:8]),
    .ev_no_room    (chain_no_room),
    .unit_active   ()
  );

  sram_512x32 u_chain_sram (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .men         (chain_sram_men),
    .wen         (chain_sram_wen),
    .ren         (chain_sram_ren),
    .addr        (chain_sram_addr),
    .din         (chain_sram_din),
    .dout        (chain_sram_dout),
    .bist_sel    (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (9'd0),
    .bist_din    (32'd0),
    .unit_active ()
  );

  cdc_fifo #(
    .WIDTH (FIFO_WIDTH),
    .DEPTH (4)
  ) u_chain_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n      (core_rst_n),
    .wr_chip_rst_n (core_rst_n),
    .wr_scan_en  (1'b0),
    .wr_push     (chain_push),
    .wr_data     (chain_push_data),
    .wr_ready    (chain_push_ready),
    .wr_wake     (chain_wake_core),
    .wr_active   (),
    .rd_clk      (link_clk),
    .rd_rst_n      (link_rst_n),
    .rd_chip_rst_n (event_rst_n),
    .rd_scan_en  (1'b0),
    .rd_pop      (chain_pop),
    .rd_data     (chain_data),
    .rd_valid    (chain_valid),
    .rd_wake     (chain_wake_link),
    .rd_active   (),
    .wr_flushing (chain_wr_flushing),
    .rd_flushing (chain_rd_flushing)
  );

  bus_sync #(
    .WIDTH (14)
  ) u_chain_skip (
    .scan_en     (1'b0),
    .src_clk     (link_clk),
    .src_rst_n   (link_rst_n),
    .src_data    ({chain_skip_toggle, chain_skip_keep, chain_skip_line}),
    .dst_clk     (core_clk),
    .dst_run_clk (core_clk),
    .dst_rst_n   (core_rst_n),
    .dst_data    (chain_skip_data),
    .dst_load    (chain_skip_load)
  );

  wake_channel u_chain_wake (
    .scan_en          (1'b0),
    .link_clk         (link_clk),
    .link_rst_n       (event_rst_n),
    .rx_entry_written (1'b0),
    .rx_token_written (1'b0),
    .tx_word_read     (chain_pop & chain_valid),
    .link_events      (9'd0),
    .wake_at_link     (chain_wake_link),
    .core_clk         (core_clk),
    .core_run_clk     (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_word_written  (chain_push & chain_push_ready),
    .rx_word_read     (1'b0),
    .wake_at_core     (chain_wake_core),
    .core_events      (),
    .core_active      ()
  );

  tx_port #(
    .LINK (LINK)
  ) chain_port (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .event_rst_n     (event_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_data       (2'b00),
    .out_line_start  (out_line_start),
    .out_line_number (out_line_number),
    .out_xyz         (out_xyz),
    .window_end      (window_end),
    .position        (position),
    .fifo_valid      (chain_valid),
    .fifo_data       (chain_data),
    .fifo_pop        (chain_pop),
    .fifo_flushing   (chain_rd_flushing),
    .pins            (chain_pins),
    .skip_toggle     (chain_skip_toggle),
    .skip_line       (chain_skip_line),
    .skip_keep       (chain_skip_keep),
    .ev_held_back    (chain_held_back),
    .ev_completed    (chain_completed),
    .ev_stale        (chain_stale)
  );

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // packet and line store
  int p_did  [MAX_PACKETS];
  int p_sdid [MAX_PACKETS];
  int p_dc   [MAX_PACKETS];
  int p_udw  [MAX_PACKETS][256];
  bit p_held [MAX_PACKETS];
  int packets = 0;

  int l_number [MAX_LINES];
  int l_first  [MAX_LINES];
  int l_count  [MAX_LINES];
  int lines = 0;
  int chain_first = 0;

  function automatic logic [9:0] parity_word(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic int new_packet(input int did, input int sdid, input int dc);
    int id = packets;
    packets++;
    p_did[id]  = parity_word(8'(did));
    p_sdid[id] = parity_word(8'(sdid));
    p_dc[id]   = parity_word(8'(dc));
    for (int i = 0; i < dc; i++)
      p_udw[id][i] = parity_word(8'($urandom));
    return id;
  endfunction

  function automatic int new_line(input int number);
    int index = lines;
    lines++;
    l_number[index] = number;
    l_first[index]  = packets;
    l_count[index]  = 0;
    return index;
  endfunction

  task automatic add_packet(input int line, input int did, input int sdid, input int dc);
    int id;
    id = new_packet(did, sdid, dc);
    if (id != l_first[line] + l_count[line])
      fail("packet store out of order");
    l_count[line]++;
  endtask

  // expected user word after the payload identifier patch
  function automatic int sent_udw(input int id, input int index);
    logic [7:0] patched;
    if ((p_did[id] & 8'hFF) == 8'h41 && (p_sdid[id] & 8'hFF) == 8'h01 && index == 3) begin
      patched = {2'(LINK), 6'(p_udw[id][index])};
      return parity_word(patched);
    end
    return p_udw[id][index];
  endfunction

  // fifo model: show-ahead, the core side may hold entries back
  logic [33:0] queue [$];
  int          queue_id [$];
  int          visible = 1 << 30;
  int          popped_number = -1;
  int          popped_heads = 0;

  logic        fifo_any  = 1'b0;
  logic [33:0] fifo_head = 34'd0;

  assign fifo_valid = !fifo_flushing && fifo_any && visible > 0;
  assign fifo_data  = fifo_head;

  task automatic refresh();
    fifo_any  = queue.size() > 0;
    fifo_head = fifo_any ? queue[0] : 'x;
  endtask

  always @(posedge link_clk) begin
    logic pop_now;
    pop_now = fifo_pop;
    if (pop_now && !fifo_valid)
      fail("pop while the fifo shows nothing");
    #1;
    if (pop_now && queue.size() > 0) begin
      if (queue[0][33:32] == TAG_LINE_START) begin
        popped_number = queue[0][7:0];
        popped_heads  = 0;
      end else if (queue[0][33:32] == TAG_ENTRY && !queue[0][31]) begin
        popped_heads++;
      end
      void'(queue.pop_front());
      void'(queue_id.pop_front());
      visible--;
      refresh();
    end
  end

  task automatic flush_queue();
    queue.delete();
    queue_id.delete();
    refresh();
  endtask

  task automatic push_line(input int line);
    int id;
    int dc;
    queue.push_back({TAG_LINE_START, 24'd0, 8'(l_number[line])});
    queue_id.push_back(-1);
    for (int k = 0; k < l_count[line]; k++) begin
      id = l_first[line] + k;
      dc = p_dc[id] & 8'hFF;
      queue.push_back({TAG_ENTRY, dc == 0 ? ENTRY_HEAD_LAST : ENTRY_HEAD,
                       10'(p_did[id]), 10'(p_sdid[id]), 10'(p_dc[id])});
      queue_id.push_back(id);
      for (int i = 0; i < dc; i += 3) begin
        logic [9:0] w [3];
        for (int j = 0; j < 3; j++)
          w[j] = i + j < dc ? 10'(p_udw[id][i + j]) : 10'd0;
        queue.push_back({TAG_ENTRY, i + 3 >= dc ? ENTRY_DATA_LAST : ENTRY_DATA, w[0], w[1], w[2]});
        queue_id.push_back(-1);
      end
    end
    queue.push_back({TAG_LINE, 24'd0, 8'(l_number[line])});
    queue_id.push_back(-1);
    refresh();
  endtask

  // skip: entries of the line beyond the FIFO's words and the kept packet are dropped, and its end
  // is flagged with the number of headers dropped
  int         skips       = 0;
  logic       skip_seen   = 1'b0;
  int         skip_wait   = 0;
  int         skip_target = 0;
  logic [4:0] skip_count  = '0;
  int         keeps       = 0;

  task automatic apply_skip(input int number, input logic [4:0] keep);
    int found;
    int heads;
    int last_head;
    int from;
    int dropped_heads;
    found = -1;
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i][33:32] == TAG_LINE_START && queue[i][7:0] == 8'(number))
        return;
      if (queue[i][33:32] == TAG_LINE && queue[i][7:0] == 8'(number)) begin
        found = i;
        break;
      end
    end
    if (found < 0)
      return;

    // headers sent, those popped and those in the FIFO
    heads     = popped_number == number ? popped_heads : 0;
    last_head = -1;
    for (int i = 0; i < FIFO_KEEP && i < found; i++)
      if (queue[i][33:32] == TAG_ENTRY && !queue[i][31]) begin
        heads++;
        last_head = i;
      end

    from = FIFO_KEEP;
    if (keep[4] && 4'(heads) == keep[3:0]) begin
      int after;
      after = last_head + 1;
      while (after < found && queue[after][31])
        after++;
      if (after > FIFO_KEEP) begin
        from = after;
        keeps++;
      end
    end

    if (found > from) begin
      dropped_heads = 0;
      for (int i = from; i < found; i++) begin
        if (!queue[from][31])
          dropped_heads++;
        queue.delete(from);
        queue_id.delete(from);
      end
      queue[from][8]    = 1'b1;
      queue[from][17:9] = 9'(dropped_heads);
      refresh();
    end
  endtask

  always @(posedge link_clk) begin
    #2;
    if (skip_wait > 0) begin
      skip_wait--;
      if (skip_wait == 0)
        apply_skip(skip_target, keep_ignored ? {1'b0, skip_count[3:0]} : skip_count);
    end
    if (skip_toggle !== skip_seen) begin
      skip_seen   = skip_toggle;
      skip_target = skip_line;
      skip_count  = skip_keep;
      skip_wait   = SKIP_DELAY;
      skips++;
    end
  end

  // pins change only at link_clk edges
  always @(pins) begin
    if (longint'($realtime * 1000.0) % 10000 != 0)
      fail($sformatf("pins changed at %0.3f ns, between link_clk edges", $realtime));
  end

  // wire capture: bits 4:0 in the high phase, bits 9:5 in the low phase
  logic [9:0] wire_word [MAX_CYCLES];
  logic [9:0] chain_word [MAX_CYCLES];
  logic [4:0] low_half;
  logic [4:0] chain_low_half;
  bit         checking_chain = 1'b0;

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
    #5;
    low_half       = pins;
    chain_low_half = chain_pins;
  end

  always @(negedge link_clk) begin
    #5;
    if (cycle < MAX_CYCLES) begin
      wire_word[cycle]  = {pins, low_half};
      chain_word[cycle] = {chain_pins, chain_low_half};
    end
  end

  function automatic logic [9:0] seen(input int index);
    return checking_chain ? chain_word[index] : wire_word[index];
  endfunction

  // reference: output lines and the packets expected in them
  int o_start  [MAX_OUT];
  int o_xyz    [MAX_OUT];
  int o_window [MAX_OUT];
  int o_skip   [MAX_OUT];
  int o_count  [MAX_OUT];
  int o_packet [MAX_OUT][64];
  int o_pos    [MAX_OUT][64];
  int o_kind   [MAX_OUT][64];
  bit o_chain  [MAX_OUT];
  int o_kept   [MAX_OUT];
  int o_behind [MAX_OUT];
  int outs = 0;

  int model_head     = 0;
  int model_pushed   = 0;
  int held_expected       = 0;
  int stale_expected      = 0;
  int chain_held_expected = 0;

  // held-back and stale decisions on the popped words, port 0 on the model FIFO and port 1 in the chain
  int held_events  [2][$];
  int stale_events [2][$];
  int held_pulses  [2][$];
  int stale_pulses [2][$];
  int t_target       [2];
  int t_open         [2];
  int t_late         [2];
  int t_old          [2];
  bit t_late_counted [2];

  task automatic track_reset();
    for (int port = 0; port < 2; port++) begin
      t_target[port] = 253;
      t_open[port]   = -1;
      t_late[port]   = -1;
      t_old[port]    = -1;
    end
  endtask

  initial track_reset();

  task automatic track_pop(input int port, input logic [33:0] word, input int id);
    int number;
    int distance;
    number = word[7:0];
    case (word[33:32])
      TAG_LINE_START: begin
        t_late[port] = -1;
        t_old[port]  = -1;
        distance = (t_target[port] - number) & 255;
        if (distance == 0) begin
          t_open[port] = number;
        end else if (distance < 128) begin
          stale_events[port].push_back(cycle);
          t_old[port] = number;
        end else begin
          fail($sformatf("port %0d popped the start of line %0d before its output line", port, number));
        end
      end
      TAG_ENTRY: begin
        if (!word[31]) begin
          if (t_open[port] >= 0 && id >= 0 && p_held[id])
            held_events[port].push_back(cycle);
          if (t_open[port] < 0 && t_late[port] >= 0 && !t_late_counted[port]) begin
            stale_events[port].push_back(cycle);
            t_late_counted[port] = 1'b1;
          end
        end
      end
      TAG_LINE: begin
        if (t_open[port] == number) begin
          repeat (int'(word[17:9]))
            held_events[port].push_back(cycle);
          t_open[port] = -1;
        end else if (t_late[port] == number) begin
          if (word[8] && !t_late_counted[port])
            stale_events[port].push_back(cycle);
          t_late[port] = -1;
        end else if (t_old[port] == number) begin
          t_old[port] = -1;
        end
      end
      default: ;
    endcase
  endtask

  function automatic int chain_id(input logic [33:0] word);
    int id;
    for (int line = chain_first; line < lines; line++)
      for (int k = 0; k < l_count[line]; k++) begin
        id = l_first[line] + k;
        if (word[29:0] == {10'(p_did[id]), 10'(p_sdid[id]), 10'(p_dc[id])})
          return id;
      end
    return -1;
  endfunction

  // behind the packet that closes the window the model port pops one word a cycle, from the packet's
  // checksum word, or from its first ADF word when it has no user words
  int behind_out   = -1;
  int behind_state = 0;
  int behind_last  = 0;
  int behind_lines = 0;

  task automatic check_behind(input int out, input int word, input logic [33:0] data, input int id);
    if (out != behind_out) begin
      behind_out   = out;
      behind_state = 0;
    end
    if (o_kept[out] < 0 || o_chain[out] || o_skip[out] != 0)
      return;
    if (behind_state == 0 && id == o_kept[out]) begin
      behind_state = 1;
    end else if (behind_state == 1 && !(data[33:32] == TAG_ENTRY && data[31])) begin
      if (word != o_behind[out])
        fail($sformatf("line %0d: first pop behind the last packet at word %0d, expected %0d", out, word, o_behind[out]));
      behind_state = data[33:32] == TAG_LINE ? 3 : 2;
      behind_last  = word;
      behind_lines++;
    end else if (behind_state == 2) begin
      if (word != behind_last + 1)
        fail($sformatf("line %0d: pop at word %0d behind the last packet, after a pop at word %0d", out, word,
                       behind_last));
      behind_state = data[33:32] == TAG_LINE ? 3 : 2;
      behind_last  = word;
    end
  endtask

  // at a line start the open line is discarded; a packet still on the pins makes it stale at once
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      track_reset();
    end else begin
      if (out_line_start)
        for (int port = 0; port < 2; port++) begin
          bit cut;
          cut = 1'b0;
          if (outs >= 2 && int'(o_chain[outs - 2]) == port)
            for (int k = 0; k < o_count[outs - 2]; k++)
              if (o_kind[outs - 2][k] == TRUNCATED)
                cut = 1'b1;
          t_late[port] = t_open[port];
          t_late_counted[port] = 1'b0;
          if (t_open[port] >= 0 && cut) begin
            stale_events[port].push_back(cycle);
            t_late_counted[port] = 1'b1;
          end
          t_open[port] = -1;
          t_target[port] = (int'(out_line_number) - 2) & 255;
        end
      if (fifo_pop && fifo_valid) begin
        track_pop(0, queue[0], queue_id[0]);
        if (outs > 0)
          check_behind(outs - 1, cycle - o_start[outs - 1] - 1, queue[0], queue_id[0]);
      end
      if (chain_pop && chain_valid)
        track_pop(1, chain_data, chain_id(chain_data));
    end
  end

  // the port's bound is one cycle past the latest e(i) + 7(j - i + 1), because the interface allows 12
  // cycles to the counter and the wake channel takes up to 11 of them.
  int pulse_after = 2;
  int least_margin = 1000;
  int idle_pulses = 0;

  task automatic check_pulses(input string name, input int port, input int events [$], input int pulses [$],
                              input int other [$]);
    int bound;
    int due;
    bit idle;
    if (events.size() != pulses.size())
      fail($sformatf("%s port %0d: %0d pulses for %0d events", name, port, pulses.size(), events.size()));
    for (int j = 0; j < events.size() && j < pulses.size(); j++) begin
      bound = 0;
      for (int i = 0; i <= j; i++)
        if (events[i] + 7 * (j - i + 1) > bound)
          bound = events[i] + 7 * (j - i + 1);
      bound += 1;
      if (bound - pulses[j] < least_margin)
        least_margin = bound - pulses[j];
      due  = events[j] + pulse_after;
      idle = j == 0 || pulses[j - 1] <= events[j];
      foreach (pulses[i])
        if (pulses[i] >= due - 6 && pulses[i] < due)
          idle = 1'b0;
      foreach (other[i])
        if (other[i] >= due - 6 && other[i] < due)
          idle = 1'b0;
      if (idle) begin
        idle_pulses++;
        if (pulses[j] != due)
          fail($sformatf("%s port %0d: pulse %0d in cycle %0d, due in cycle %0d with the spacer idle", name, port, j,
                         pulses[j], due));
      end
      if (pulses[j] < due)
        fail($sformatf("%s port %0d: pulse %0d in cycle %0d, its event in cycle %0d", name, port, j, pulses[j], events[j]));
      if (pulses[j] > bound)
        fail($sformatf("%s port %0d: pulse %0d in cycle %0d, due by cycle %0d", name, port, j, pulses[j], bound));
    end
  endtask

  // events and their spacing
  int held_count      = 0;
  int completed_count = 0;
  int stale_count     = 0;
  int last_held       = -100;
  int last_completed  = -100;
  int last_stale      = -100;

  always @(posedge link_clk) begin
    if (ev_held_back) begin
      held_pulses[0].push_back(cycle);
      if (cycle - last_held < 7)
        fail("held-back events closer than 7 cycles");
      last_held = cycle;
      held_count++;
    end
    if (ev_completed) begin
      if (cycle - last_completed < 7)
        fail("completed events closer than 7 cycles");
      last_completed = cycle;
      completed_count++;
    end
    if (ev_stale) begin
      stale_pulses[0].push_back(cycle);
      if (cycle - last_stale < 7)
        fail("stale events closer than 7 cycles");
      last_stale = cycle;
      stale_count++;
    end
  end

  int chain_held_count  = 0;
  int chain_stale_count = 0;
  int chain_last_held   = -100;
  int chain_last_stale  = -100;

  always @(posedge link_clk) begin
    if (chain_held_back) begin
      held_pulses[1].push_back(cycle);
      if (cycle - chain_last_held < 7)
        fail("chain held-back events closer than 7 cycles");
      chain_last_held = cycle;
      chain_held_count++;
    end
    if (chain_stale) begin
      stale_pulses[1].push_back(cycle);
      if (cycle - chain_last_stale < 7)
        fail("chain stale events closer than 7 cycles");
      chain_last_stale = cycle;
      chain_stale_count++;
    end
    if (chain_completed)
      fail("chain packet completed with blanking");
    if (chain_no_room)
      fail("chain queue without room");
  end

  // packets that fit go back to back from word 4. A held-back packet is popped at once, one entry a
  // cycle, until the port asks for the skip, and every packet behind the skip is held back.
  function automatic int fit_line(input int out, input int line, input int window, input bit loose);
    int pos;
    int id;
    int dc;
    int held;
    bit closed;
    pos    = 4;
    held   = 0;
    closed = 1'b0;
    o_count[out] = 0;
    o_kept[out]  = -1;
    for (int k = 0; k < l_count[line]; k++) begin
      id = l_first[line] + k;
      dc = p_dc[id] & 8'hFF;
      if (!closed && pos + dc + 7 <= window) begin
        o_packet[out][o_count[out]] = id;
        o_pos[out][o_count[out]]    = loose ? -1 : pos;
        o_kind[out][o_count[out]]   = FULL;
        o_count[out]++;
        if (pos + dc + 13 > window) begin
          closed = 1'b1;
          o_kept[out]   = id;
          o_behind[out] = dc == 0 ? pos : pos + dc + 6;
        end
        pos += dc + 7;
      end else begin
        p_held[id] = 1'b1;
        held++;
        if (!closed && (pos + 7 > window || pos + dc / 4 + 8 > window))
          closed = 1'b1;
        pos += 1 + (dc + 2) / 3;
      end
    end
    return held;
  endfunction

  // stale lines are dropped and the target line is sent in order
  task automatic plan(input int out, input int m, input int window, input bit loose);
    int target;
    int distance;
    target = (m - 2) & 255;
    o_count[out] = 0;
    while (model_head < model_pushed) begin
      distance = (target - l_number[model_head]) & 255;
      if (distance == 0) begin
        held_expected += fit_line(out, model_head, window, loose);
        model_head++;
        break;
      end else if (distance < 128) begin
        stale_expected++;
        model_head++;
      end else begin
        break;
      end
    end
  endtask

  task automatic tick(input int count);
    repeat (count) @(posedge link_clk);
    #1;
  endtask

  // out_line_start for one cycle; the lines given are pushed in that cycle
  task automatic start_line(input int m, input int window, input int first, input int last);
    out_line_start  = 1'b1;
    out_line_number = 8'(m);
    out_xyz         = parity_word(8'(8'h80 + m));
    window_end      = 11'(window);
    for (int line = first; line <= last; line++)
      push_line(line);
    if (last >= first)
      model_pushed = last + 1;
    o_start[outs]  = cycle;
    o_xyz[outs]    = parity_word(8'(8'h80 + m));
    o_window[outs] = window;
    o_skip[outs]   = 0;
    o_kept[outs]   = -1;
    outs++;
    tick(1);
    out_line_start = 1'b0;
  endtask

  // decode one output line from the wire and compare
  task automatic check_line(input int out);
    int first;
    int length;
    int index;
    int found;
    int id;
    int dc;
    int sum;
    int cs;
    int kind;
    int filling;
    checking_chain = o_chain[out];
    first  = o_start[out] + 1;
    length = o_start[out + 1] - o_start[out];
    if (seen(first) !== 10'h3FF || seen(first + 1) !== 10'h000 ||
        seen(first + 2) !== 10'h000 || seen(first + 3) !== 10'(o_xyz[out]))
      fail($sformatf("line %0d: TRS wrong", out));
    index = 4;
    found = 0;
    while (index < length) begin
      if (seen(first + index) == 10'h200) begin
        index++;
        continue;
      end
      if (index + 2 >= length || seen(first + index) !== 10'h000 ||
          seen(first + index + 1) !== 10'h3FF || seen(first + index + 2) !== 10'h3FF) begin
        fail($sformatf("line %0d: word %0d is %h outside a packet", out, index, seen(first + index)));
        return;
      end
      if (found >= o_count[out]) begin
        fail($sformatf("line %0d: extra packet at word %0d", out, index));
        return;
      end
      id   = o_packet[out][found];
      kind = o_kind[out][found];
      dc   = p_dc[id] & 8'hFF;
      if (o_pos[out][found] >= 0 && o_pos[out][found] != index)
        fail($sformatf("line %0d: packet %0d at word %0d, expected %0d", out, found, index, o_pos[out][found]));
      if (seen(first + index + 3) !== 10'(p_did[id]) || seen(first + index + 4) !== 10'(p_sdid[id]) ||
          seen(first + index + 5) !== 10'(p_dc[id]))
        fail($sformatf("line %0d: packet %0d header wrong", out, found));
      sum     = p_did[id] + p_sdid[id] + p_dc[id];
      filling = 0;
      for (int i = 0; i < dc; i++) begin
        if (index + 6 + i >= length) begin
          if (kind != TRUNCATED)
            fail($sformatf("line %0d: packet %0d cut by the line end", out, found));
          return;
        end
        if (kind == COMPLETED && seen(first + index + 6 + i) == 10'h200 &&
            (filling != 0 || sent_udw(id, i) != 10'h200))
          filling = 1;
        if (filling != 0) begin
          if (seen(first + index + 6 + i) !== 10'h200)
            fail($sformatf("line %0d: packet %0d fill word %0d not blanking", out, found, i));
        end else if (seen(first + index + 6 + i) !== 10'(sent_udw(id, i))) begin
          fail($sformatf("line %0d: packet %0d UDW %0d is %h, expected %h", out, found, i,
                         seen(first + index + 6 + i), sent_udw(id, i)));
        end
        sum += seen(first + index + 6 + i);
      end
      if (kind == TRUNCATED)
        fail($sformatf("line %0d: packet %0d was expected to be cut", out, found));
      sum = sum & 9'h1FF;
      if (kind == COMPLETED) begin
        if (filling == 0)
          fail($sformatf("line %0d: packet %0d has no fill", out, found));
        sum = ~sum & 9'h1FF;
      end
      cs = {~sum[8], sum[8:0]};
      if (seen(first + index + 6 + dc) !== 10'(cs))
        fail($sformatf("line %0d: packet %0d checksum %h, expected %h", out, found,
                       seen(first + index + 6 + dc), cs));
      if (index + 6 + dc > o_window[out] - 1)
        fail($sformatf("line %0d: packet %0d ends after the window", out, found));
      index += dc + 7;
      found++;
    end
    if (found != o_count[out])
      fail($sformatf("line %0d: %0d packets, expected %0d", out, found, o_count[out]));
  endtask

  // the word of a packet at a given index from its ADF
  function automatic int packet_word(input int id, input int index);
    if (index == 0)
      return 10'h000;
    if (index <= 2)
      return 10'h3FF;
    if (index == 3)
      return p_did[id];
    if (index == 4)
      return p_sdid[id];
    if (index == 5)
      return p_dc[id];
    return sent_udw(id, index - 6);
  endfunction

  // a reset cuts the line's first packet after a whole word, then the pins hold blanking
  task automatic check_cut(input int out, input int reset_cycle);
    int first;
    int id;
    int cut;
    first = o_start[out] + 1;
    id    = o_packet[out][0];
    cut   = -1;
    for (int index = 4; first + index < o_start[out + 1]; index++) begin
      if (cut < 0 && wire_word[first + index] !== 10'(packet_word(id, index - 4)))
        cut = index;
      if (cut >= 0 && wire_word[first + index] !== 10'h200) begin
        fail($sformatf("line %0d: word %0d is %h after the cut at word %0d", out, index,
                       wire_word[first + index], cut));
        return;
      end
    end
    if (cut < 0)
      fail($sformatf("line %0d: the reset did not cut the packet", out));
    else if (first + cut < reset_cycle + 1 || first + cut > reset_cycle + 2)
      fail($sformatf("line %0d: cut at word %0d, %0d cycles after the reset", out, cut, first + cut - reset_cycle));
  endtask

  // first word of the first packet of an output line
  function automatic int first_packet(input int out);
    checking_chain = o_chain[out];
    for (int index = 4; index < o_start[out + 1] - o_start[out]; index++)
      if (seen(o_start[out] + 1 + index) !== 10'h200)
        return index;
    return -1;
  endfunction

  // the distributor's writes of one line into the chain's queue, one entry per core cycle
  task automatic chain_write_line(input int line);
    int id;
    int dc;
    logic [31:0] entry;
    for (int k = 0; k < l_count[line]; k++) begin
      id = l_first[line] + k;
      dc = p_dc[id] & 8'hFF;
      for (int i = -3; i < dc; i += 3) begin
        if (i < 0) begin
          entry = {dc == 0 ? ENTRY_HEAD_LAST : ENTRY_HEAD, 10'(p_did[id]), 10'(p_sdid[id]), 10'(p_dc[id])};
        end else begin
          entry[31:30] = i + 3 >= dc ? ENTRY_DATA_LAST : ENTRY_DATA;
          entry[29:20] = 10'(p_udw[id][i]);
          entry[19:10] = i + 1 < dc ? 10'(p_udw[id][i + 1]) : 10'd0;
          entry[9:0]   = i + 2 < dc ? 10'(p_udw[id][i + 2]) : 10'd0;
        end
        @(negedge core_clk);
        while (!chain_write_ready) begin
          chain_write  = 1'b0;
          chain_commit = 1'b0;
          @(negedge core_clk);
        end
        chain_write  = 1'b1;
        chain_entry  = entry;
        chain_start  = i < 0;
        chain_commit = 1'b0;
      end
      @(negedge core_clk);
      chain_write  = 1'b0;
      chain_start  = 1'b0;
      chain_commit = 1'b1;
    end
    @(negedge core_clk);
    chain_write    = 1'b0;
    chain_start    = 1'b0;
    chain_commit   = 1'b0;
    chain_line_end = 1'b1;
    chain_number   = 8'(l_number[line]);
    @(negedge core_clk);
    chain_line_end = 1'b0;
  endtask

  int line;
  string test_case = "";
  int flush_cycle;
  int reset_cycle;
  int cut_high;
  int cut_low;
  int first_overloaded;
  int first_chain_overloaded;
  int first_chain_held;

  task automatic expect_chain(input int out, input int line, input int window, input bit loose);
    o_chain[out] = 1'b1;
    chain_held_expected += fit_line(out, line, window, loose);
  endtask

  initial begin
    if ($value$plusargs("case=%s", test_case))
      $display("case %s", test_case);
    keep_ignored = $test$plusargs("keep_ignored");
    if ($value$plusargs("pulse_after=%d", pulse_after))
      $display("pulses expected %0d cycles after their events", pulse_after);

    // lines 0 to 12 of the input side
    line = new_line(0);
    add_packet(line, 8'h60, 8'h60, 0);
    add_packet(line, 8'h61, 8'h02, 1);
    add_packet(line, 8'h41, 8'h01, 10);
    add_packet(line, 8'h62, 8'h03, 2);
    add_packet(line, 8'h63, 8'h04, 3);
    add_packet(line, 8'h64, 8'h05, 255);
    add_packet(line, 8'h41, 8'h01, 4);
    add_packet(line, 8'h41, 8'h02, 4);

    // window filled to its last word: 4 + 3 x 207 + 113 = 738
    line = new_line(1);
    add_packet(line, 8'h50, 8'h01, 200);
    add_packet(line, 8'h50, 8'h02, 200);
    add_packet(line, 8'h50, 8'h03, 200);
    add_packet(line, 8'h50, 8'h04, 106);
    add_packet(line, 8'h50, 8'h05, 0);

    // two stale copies of line 1, then line 2
    line = new_line(1);
    add_packet(line, 8'h70, 8'h01, 5);
    line = new_line(1);
    line = new_line(2);
    add_packet(line, 8'h52, 8'h01, 7);
    add_packet(line, 8'h52, 8'h02, 0);

    line = new_line(4);
    add_packet(line, 8'h54, 8'h01, 9);

    // many short packets against a short window
    line = new_line(5);
    for (int k = 0; k < 20; k++)
      add_packet(line, 8'h55, 8'(k), 0);
    add_packet(line, 8'h55, 8'h40, 2);
    add_packet(line, 8'h55, 8'h42, 7);
    add_packet(line, 8'h55, 8'h41, 0);

    line = new_line(6);
    add_packet(line, 8'h56, 8'h01, 10);
    add_packet(line, 8'h41, 8'h01, 200);
    add_packet(line, 8'h56, 8'h03, 5);

    line = new_line(7);
    add_packet(line, 8'h57, 8'h01, 3);
    add_packet(line, 8'h57, 8'h02, 6);

    line = new_line(8);
    add_packet(line, 8'h58, 8'h01, 30);
    add_packet(line, 8'h58, 8'h02, 6);

    line = new_line(9);
    add_packet(line, 8'h59, 8'h01, 200);
    add_packet(line, 8'h59, 8'h02, 200);
    add_packet(line, 8'h59, 8'h03, 200);

    line = new_line(10);
    add_packet(line, 8'h5A, 8'h01, 12);

    line = new_line(11);
    add_packet(line, 8'h5B, 8'h01, 100);

    line = new_line(12);
    add_packet(line, 8'h5C, 8'h01, 1);
    add_packet(line, 8'h41, 8'h01, 8);

    // the window filled to word 737 with two short packets left, then 734 words
    line = new_line(13);
    add_packet(line, 8'h63, 8'h01, 255);
    add_packet(line, 8'h63, 8'h02, 36);
    add_packet(line, 8'h63, 8'h03, 225);
    add_packet(line, 8'h63, 8'h04, 190);
    add_packet(line, 8'h63, 8'h05, 0);
    add_packet(line, 8'h63, 8'h06, 1);
    line = new_line(14);
    if (test_case == "wrapped_keep") begin
      // the packet that closes the window is the 32nd of its line
      add_packet(line, 8'h64, 8'h40, 28);
      for (int k = 0; k < 30; k++)
        add_packet(line, 8'h64, 8'(k), 14);
      add_packet(line, 8'h64, 8'h41, 62);
      add_packet(line, 8'h64, 8'h42, 0);
    end else begin
      add_packet(line, 8'h64, 8'h01, 66);
      add_packet(line, 8'h64, 8'h02, 42);
      add_packet(line, 8'h64, 8'h03, 20);
      add_packet(line, 8'h64, 8'h04, 96);
      add_packet(line, 8'h64, 8'h05, 255);
      add_packet(line, 8'h64, 8'h06, 68);
      add_packet(line, 8'h64, 8'h07, 138);
    end

    // two full links into one: 236 entries left when the window closes
    line = new_line(15);
    for (int k = 0; k < 2; k++) begin
      add_packet(line, 8'h65, 8'(3 * k), 255);
      add_packet(line, 8'h65, 8'(3 * k + 1), 255);
      add_packet(line, 8'h65, 8'(3 * k + 2), 189);
    end
    line = new_line(16);
    add_packet(line, 8'h66, 8'h01, 100);
    add_packet(line, 8'h66, 8'h02, 60);
    add_packet(line, 8'h66, 8'h03, 30);
    add_packet(line, 8'h66, 8'h04, 150);

    // resets in a packet and with events pending
    line = new_line(17);
    add_packet(line, 8'h67, 8'h01, 200);
    line = new_line(18);
    for (int k = 0; k < 30; k++)
      add_packet(line, 8'h68, 8'(k), 0);
    line = new_line(19);
    add_packet(line, 8'h69, 8'h01, 200);

    // lines of the transmit chain
    chain_first = lines;
    line = new_line(22);
    for (int k = 0; k < 2; k++) begin
      add_packet(line, 8'h6A, 8'(3 * k), 255);
      add_packet(line, 8'h6A, 8'(3 * k + 1), 255);
      add_packet(line, 8'h6A, 8'(3 * k + 2), 189);
    end
    line = new_line(23);
    add_packet(line, 8'h6B, 8'h01, 100);
    add_packet(line, 8'h6B, 8'h02, 60);
    add_packet(line, 8'h6B, 8'h03, 30);
    add_packet(line, 8'h6B, 8'h04, 150);
    line = new_line(24);
    add_packet(line, 8'h6C, 8'h01, 255);
    add_packet(line, 8'h6C, 8'h02, 36);
    add_packet(line, 8'h6C, 8'h03, 225);
    add_packet(line, 8'h6C, 8'h04, 190);
    add_packet(line, 8'h6C, 8'h05, 0);
    add_packet(line, 8'h6C, 8'h06, 1);
    line = new_line(25);
    if (test_case == "wrapped_keep") begin
      // the packet that closes the window is the 16th of its line, so its keep count is 0 modulo 16
      for (int k = 0; k < 14; k++)
        add_packet(line, 8'h6D, 8'(k), 40);
      add_packet(line, 8'h6D, 8'h20, 0);
      add_packet(line, 8'h6D, 8'h21, 62);
      add_packet(line, 8'h6D, 8'h22, 0);
    end else begin
      add_packet(line, 8'h6D, 8'h01, 66);
      add_packet(line, 8'h6D, 8'h02, 42);
      add_packet(line, 8'h6D, 8'h03, 20);
      add_packet(line, 8'h6D, 8'h04, 96);
      add_packet(line, 8'h6D, 8'h05, 255);
      add_packet(line, 8'h6D, 8'h06, 68);
      add_packet(line, 8'h6D, 8'h07, 138);
    end

    // reset, then blanking until the first line start
    #1 link_rst_n = 1'b0;
    event_rst_n = 1'b0;
    tick(5);
    link_rst_n  = 1'b1;
    event_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    tick(30);
    for (int c = 2; c < cycle - 1; c++)
      if (wire_word[c] !== 10'h200)
        fail("no blanking before the first line");

    // normal packets and the payload identifier
    start_line(2, 738, 0, 1);
    plan(0, 2, 738, 0);
    tick(739);

    // window filled to its last word, a packet held back
    start_line(3, 738, 2, 1);
    plan(1, 3, 738, 0);
    tick(740);

    // stale lines dropped first
    start_line(4, 738, 2, 4);
    plan(2, 4, 738, 1);
    tick(739);

    // a future line waits
    start_line(5, 738, 5, 5);
    plan(3, 5, 738, 0);
    tick(740);

    start_line(6, 738, 1, 0);
    plan(4, 6, 738, 0);
    tick(739);

    // held-back events spaced by 7 cycles
    start_line(7, 60, 6, 6);
    plan(5, 7, 60, 0);
    tick(740);

    // flush inside the long packet: completed with blanking and ~CS
    start_line(8, 738, 7, 7);
    plan(6, 8, 738, 0);
    o_kind[6][1] = COMPLETED;
    o_count[6]   = 2;
    tick(99);
    fifo_flushing = 1'b1;
    flush_queue();
    tick(6);
    fifo_flushing = 1'b0;
    tick(634);

    // the next line arrives after the line start, the flushed line must not go stale
    start_line(9, 738, 1, 0);
    tick(1);
    push_line(8);
    model_pushed = 9;
    plan(7, 9, 738, 0);
    tick(738);

    // the fifo runs dry inside a packet, the rest of it arrives late
    visible = 4;
    start_line(10, 738, 9, 9);
    plan(8, 10, 738, 0);
    o_kind[8][0] = COMPLETED;
    o_pos[8][1]  = -1;
    tick(60);
    visible = 1 << 30;
    tick(678);

    // a short line cuts a packet, the rest of its line goes stale
    start_line(11, 738, 10, 10);
    plan(9, 11, 738, 0);
    o_kind[9][1] = TRUNCATED;
    o_count[9]   = 2;
    tick(399);

    start_line(12, 738, 11, 11);
    stale_expected++;
    plan(10, 12, 738, 1);
    tick(740);

    // link datapath reset in mid-packet, a line starts in the first cycle after it
    start_line(13, 738, 12, 12);
    plan(11, 13, 738, 0);
    o_skip[11] = 1;
    tick(60);
    link_rst_n    = 1'b0;
    fifo_flushing = 1'b1;
    flush_queue();
    reset_cycle = cycle;
    tick(10);
    for (int c = reset_cycle + 1; c < cycle - 1; c++)
      if (wire_word[c] !== 10'h200)
        fail("no blanking during reset");
    link_rst_n    = 1'b1;
    fifo_flushing = 1'b0;

    start_line(14, 738, 13, 13);
    plan(12, 14, 738, 0);
    tick(740);

    // short packets held back at the end of a full window, the next line from word 4
    start_line(15, 738, 14, 15);
    plan(13, 15, 738, 0);
    tick(739);

    start_line(16, 738, 1, 0);
    plan(14, 16, 738, 0);
    tick(740);

    // an overloaded line, its rest skipped from the queue
    start_line(17, 738, 16, 17);
    plan(15, 17, 738, 0);
    tick(739);

    start_line(18, 738, 1, 0);
    plan(16, 18, 738, 0);
    tick(740);

    // link datapath reset in the high phase of a packet word
    start_line(19, 738, 18, 18);
    plan(17, 19, 738, 0);
    o_skip[17] = 1;
    tick(60);
    @(posedge link_clk);
    #6;
    cut_high      = cycle;
    link_rst_n    = 1'b0;
    fifo_flushing = 1'b1;
    flush_queue();
    tick(10);
    link_rst_n    = 1'b1;
    fifo_flushing = 1'b0;
    tick(668);

    // link datapath reset with held-back events still pending
    start_line(20, 100, 19, 19);
    plan(18, 20, 100, 0);
    tick(119);
    @(negedge link_clk);
    #3;
    link_rst_n    = 1'b0;
    fifo_flushing = 1'b1;
    flush_queue();
    tick(10);
    link_rst_n    = 1'b1;
    fifo_flushing = 1'b0;
    tick(609);

    // link datapath reset in the low phase of a packet word
    start_line(21, 738, 20, 20);
    plan(19, 21, 738, 0);
    o_skip[19] = 1;
    tick(60);
    @(negedge link_clk);
    #3;
    cut_low       = cycle;
    link_rst_n    = 1'b0;
    fifo_flushing = 1'b1;
    flush_queue();
    tick(10);
    link_rst_n    = 1'b1;
    fifo_flushing = 1'b0;
    tick(668);

    // transmit chain, each line written during the output line before its own
    start_line(22, 738, 1, 0);
    fork
      chain_write_line(chain_first);
    join_none
    tick(739);

    start_line(23, 738, 1, 0);
    tick(740);

    start_line(24, 738, 1, 0);
    expect_chain(22, chain_first, 738, 0);
    tick(400);
    fork
      chain_write_line(chain_first + 1);
    join_none
    tick(339);

    start_line(25, 738, 1, 0);
    expect_chain(23, chain_first + 1, 738, 0);
    tick(300);
    fork
      chain_write_line(chain_first + 2);
    join_none
    tick(440);

    start_line(26, 738, 1, 0);
    expect_chain(24, chain_first + 2, 738, 0);
    fork
      chain_write_line(chain_first + 3);
    join_none
    tick(739);

    start_line(27, 738, 1, 0);
    expect_chain(25, chain_first + 3, 738, 0);
    tick(740);

    start_line(28, 738, 1, 0);
    tick(20);
    o_start[outs] = cycle;
    tick(2);

    check_cut(17, cut_high);
    check_cut(19, cut_low);

    for (int out = 0; out < outs; out++)
      if (o_skip[out] == 0)
        check_line(out);

    if (held_count != held_expected)
      fail($sformatf("%0d held-back events, expected %0d", held_count, held_expected));
    if (completed_count != 2)
      fail($sformatf("%0d completed events, expected 2", completed_count));
    if (stale_count != stale_expected)
      fail($sformatf("%0d stale events, expected %0d", stale_count, stale_expected));

    first_overloaded       = first_packet(16);
    first_chain_overloaded = first_packet(23);
    first_chain_held       = first_packet(25);
    $display("first packet after the short packets held back: word %0d (model), word %0d (chain)",
             first_packet(14), first_chain_held);
    $display("first packet after the overloaded line: word %0d (model), word %0d (chain)",
             first_overloaded, first_chain_overloaded);
    $display("chain: held back %0d, stale %0d", chain_held_count, chain_stale_count);
    if (chain_stale_count != 0)
      fail($sformatf("chain: %0d stale events, expected none", chain_stale_count));
    if (chain_held_count != chain_held_expected)
      fail($sformatf("chain: %0d held-back events, expected %0d", chain_held_count, chain_held_expected));

    // the events decided on the popped words follow the same counting
    if (held_events[0].size() != held_expected || stale_events[0].size() != stale_expected)
      fail($sformatf("pops give %0d held-back and %0d stale events, expected %0d and %0d", held_events[0].size(),
                     stale_events[0].size(), held_expected, stale_expected));
    if (held_events[1].size() != chain_held_expected || stale_events[1].size() != 0)
      fail($sformatf("chain pops give %0d held-back and %0d stale events, expected %0d and none",
                     held_events[1].size(), stale_events[1].size(), chain_held_expected));
    for (int port = 0; port < 2; port++) begin
      check_pulses("held-back", port, held_events[port], held_pulses[port], stale_pulses[port]);
      check_pulses("stale", port, stale_events[port], stale_pulses[port], held_pulses[port]);
    end
    $display("skip requests %0d, kept packets %0d, lines with pops behind the last packet %0d", skips, keeps, behind_lines);
    $display("pulses with the spacer idle %0d, least margin to the bound %0d cycles", idle_pulses, least_margin);

    $display("held back %0d, completed %0d, stale %0d, lines checked %0d",
             held_count, completed_count, stale_count, outs);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
