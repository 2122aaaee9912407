`timescale 1ns / 1ps

module tx_queue_tb;

  import anc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        write = 1'b0;
  logic [31:0] write_entry = '0;
  logic        packet_start = 1'b0;
  logic        packet_commit = 1'b0;
  logic        packet_rewind = 1'b0;
  logic        line_end = 1'b0;
  logic [7:0]  line_number = '0;
  logic        write_ready;
  logic        line_room;
  int          room_low_cycles = 0;
  int          room_free_cycles = 0;
  bit          model_fits = 1'b1;
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic        fifo_push;
  logic [33:0] fifo_data;
  logic        fifo_ready = 1'b0;
  logic        fifo_flushing = 1'b0;
  logic        skip_load = 1'b0;
  logic [7:0]  skip_line = '0;
  logic [4:0]  skip_keep = '0;
  bit          keep_ignored = 1'b0;
  logic        ev_no_room;

  tx_queue #(.LINK(2)) dut (
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .scan_en       (1'b0),
    .write         (write),
    .write_entry   (write_entry),
    .packet_start  (packet_start),
    .packet_commit (packet_commit),
    .packet_rewind (packet_rewind),
    .line_end      (line_end),
    .line_number   (line_number),
    .write_ready   (write_ready),
    .line_room     (line_room),
    .sram_men      (sram_men),
    .sram_wen      (sram_wen),
    .sram_ren      (sram_ren),
    .sram_addr     (sram_addr),
    .sram_din      (sram_din),
    .sram_dout     (sram_dout),
    .fifo_push     (fifo_push),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_flushing (fifo_flushing),
    .skip_load     (skip_load),
    .skip_line     (skip_line),
    .skip_keep     (keep_ignored ? {1'b0, skip_keep[3:0]} : skip_keep),
    .ev_no_room    (ev_no_room)
  );

  sram_512x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (sram_dout),
    .bist_sel  (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (32'd0)
  );

  always #4.1665 clk = ~clk;

  initial #1 rst_n = 1'b0;

  localparam int FIFO_DEPTH = 8;

  // distributor program, one step per cycle
  logic        step_write [$];
  logic [31:0] step_entry [$];
  logic        step_start [$];
  logic        step_commit [$];
  logic        step_rewind [$];
  logic        step_line_end [$];
  logic [7:0]  step_number [$];
  int          issue_delay = 6;
  logic [44:0] delay_line [$];
  int unsigned serial = 0;

  // transmit FIFO and port
  logic [33:0] fifo_words [$];
  int          pop_history [$];
  int          entry_timer = 0;
  bit          consumer_stalled = 1'b0;
  int          flush_cycles = 0;
  bit          flush_seen = 1'b0;

  // reference model
  string       phase = "reset";
  int          cycle = 0;
  int          errors = 0;
  int          model_speculative = 0;
  int          model_commit = 0;
  int          model_line_start = 0;
  int          model_read = 0;
  bit          model_missed = 1'b0;
  logic [31:0] packet_entries [$];
  logic [31:0] open_line_entries [$];
  logic [31:0] line_entries [$];
  int          line_first [$];
  int          line_size [$];
  int          line_number_of [$];
  int          line_start_address [$];
  int          line_end_address [$];
  bit          line_skipped [$];
  int          line_heads_skipped [$];
  int          line_read_at_skip [$];
  int          line_kept_end [$];
  int          lines_pushed = 0;
  int          head_reads = 0;
  int          expect_address [$];
  logic [31:0] expect_data [$];
  int          expect_cycle [$];

  // stream check at the transmit port
  int          check_line = 0;
  int          check_entry = 0;
  int          check_state = 0;

  // skip requests of the transmit port
  bit          skipping = 1'b0;
  bit          skip_due = 1'b0;
  bit          start_pushed = 1'b0;
  bit          read_in_flight = 1'b0;
  bit          skip_waiting = 1'b0;
  logic [4:0]  wait_keep = '0;
  bit          wait_held = 1'b0;
  int          wait_end = 0;
  int          skips_taken = 0;
  int          skips_ignored = 0;
  int          skips_kept = 0;
  int          skips_kept_wrapped = 0;
  int          skips_kept_sixteenth = 0;
  int          skips_passed = 0;
  int          skips_no_keep = 0;
  int          entries_skipped = 0;

  // statistics
  int          lines_recorded = 0;
  int          lines_dropped = 0;
  int          packets_no_room = 0;
  int          entries_delivered = 0;
  int          sram_selects = 0;
  int          worst_write_latency = 0;
  int          forced_reads = 0;
  int          last_read = -100;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t cycle %0d, %s: %s", $time, cycle, phase, message);
  endtask

  task automatic add_step(input logic write_step, input logic [31:0] entry, input logic start,
                          input logic commit, input logic rewind, input logic end_of_line, input int number);
    step_write.push_back(write_step);
    step_entry.push_back(entry);
    step_start.push_back(start);
    step_commit.push_back(commit);
    step_rewind.push_back(rewind);
    step_line_end.push_back(end_of_line);
    step_number.push_back(8'(number));
  endtask

  // packets of 1 + ceil(dc/3) entries; the end of one packet may share a cycle with the next start
  task automatic add_line(input int number, input int packets, input int max_dc, input int rewind_percent,
                          input int gap_percent);
    logic pending_commit;
    logic pending_rewind;
    pending_commit = 1'b0;
    pending_rewind = 1'b0;
    for (int packet = 0; packet < packets; packet++) begin
      int dc;
      int data_entries;
      dc = $urandom_range(max_dc, 0);
      data_entries = (dc + 2) / 3;
      if ($urandom_range(99, 0) < gap_percent) begin
        add_step(1'b0, 32'd0, 1'b0, pending_commit, pending_rewind, 1'b0, 0);
        pending_commit = 1'b0;
        pending_rewind = 1'b0;
      end
      for (int index = 0; index <= data_entries; index++) begin
        logic [1:0] kind;
        if (index == 0)
          kind = (dc == 0) ? ENTRY_HEAD_LAST : ENTRY_HEAD;
        else
          kind = (index == data_entries) ? ENTRY_DATA_LAST : ENTRY_DATA;
        serial++;
        add_step(1'b1, {kind, serial[29:0]}, index == 0, pending_commit, pending_rewind, 1'b0, 0);
        pending_commit = 1'b0;
        pending_rewind = 1'b0;
        if (index != data_entries && $urandom_range(99, 0) < gap_percent)
          add_step(1'b0, 32'd0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
      end
      if ($urandom_range(99, 0) < rewind_percent)
        pending_rewind = 1'b1;
      else
        pending_commit = 1'b1;
    end
    if (pending_commit || pending_rewind)
      add_step(1'b0, 32'd0, 1'b0, pending_commit, pending_rewind, 1'b0, 0);
    add_step(1'b0, 32'd0, 1'b0, 1'b0, 1'b0, 1'b1, number);
  endtask

  // pad the program so that a line takes a given time, 1,778 core cycles on the link
  task automatic pad_line(input int steps_before, input int line_steps);
    while (step_write.size() - steps_before < line_steps)
      add_step(1'b0, 32'd0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
  endtask

  task automatic wait_issued();
    while (step_write.size() != 0)
      @(posedge clk);
    repeat (issue_delay + 2) @(posedge clk);
  endtask

  task automatic wait_consumed();
    wait_issued();
    while (lines_pushed < lines_recorded || fifo_words.size() != 0 || check_line < lines_recorded)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic model_reset();
    model_fits = 1'b1;
    model_speculative = 0;
    model_commit = 0;
    model_line_start = 0;
    model_read = 0;
    model_missed = 1'b0;
    packet_entries.delete();
    open_line_entries.delete();
    expect_address.delete();
    expect_data.delete();
    expect_cycle.delete();
    fifo_words.delete();
    pop_history.delete();
    delay_line.delete();
    // lines already recorded are gone with the reset
    lines_pushed = lines_recorded;
    check_line = lines_recorded;
    check_state = 0;
    check_entry = 0;
    head_reads = 0;
    last_read = -100;
    skip_due = 1'b0;
    start_pushed = 1'b0;
    read_in_flight = 1'b0;
    skip_waiting = 1'b0;
  endtask

  function automatic int next_boundary(input int line, input int position);
    int result;
    logic [31:0] previous;
    result = position;
    if (position > 0) begin
      previous = line_entries[line_first[line] + result - 1];
      while (result < line_size[line] && !previous[30]) begin
        result++;
        previous = line_entries[line_first[line] + result - 1];
      end
    end
    return result;
  endfunction

  function automatic int heads_before(input int line, input int position);
    int result;
    logic [31:0] entry;
    result = 0;
    for (int index = 0; index < position; index++) begin
      entry = line_entries[line_first[line] + index];
      if (!entry[31])
        result++;
    end
    return result;
  endfunction

  // distributor, transmit port and FIFO level seen by the writer, all driven on the falling edge
  always @(negedge clk) begin
    logic [44:0] op;
    bit          flushing_now;
    int          visible;

    op = '0;
    if (rst_n && step_write.size() != 0) begin
      if (!step_write[0] || write_ready) begin
        op = {step_write[0], step_entry[0], step_start[0], step_commit[0], step_rewind[0], step_line_end[0], step_number[0]};
        void'(step_write.pop_front());
        void'(step_entry.pop_front());
        void'(step_start.pop_front());
        void'(step_commit.pop_front());
        void'(step_rewind.pop_front());
        void'(step_line_end.pop_front());
        void'(step_number.pop_front());
      end else if (step_commit[0] || step_rewind[0]) begin
        op[10:9] = {step_commit[0], step_rewind[0]};
        step_commit[0] = 1'b0;
        step_rewind[0] = 1'b0;
      end
    end
    if (rst_n)
      delay_line.push_back(op);
    if (delay_line.size() > issue_delay)
      op = delay_line.pop_front();
    else
      op = '0;
    {write, write_entry, packet_start, packet_commit, packet_rewind, line_end, line_number} <= op;

    // now and then a skip of the line at the port, or of the line before it, keeping no packet, the
    // packet that the queue reads, the packet at the port or the one after the queue's. A line of more
    // than 16 packets is skipped only from the port's 16th packet on, so that counts wrap, and every
    // other one only while the queue reads its 16th or 32nd packet, keeping that packet with a count
    // of 0.
    skip_load <= 1'b0;
    if (rst_n && skipping && check_line < lines_recorded && !skip_due && !skip_load && !skip_waiting) begin
      int queue_heads;
      bit long_line;
      bit sixteenth_line;
      bit start;
      queue_heads = 0;
      if (lines_pushed < lines_recorded)
        queue_heads = heads_before(lines_pushed, (model_read - line_start_address[lines_pushed] + 512) % 512);
      long_line = heads_before(check_line, line_size[check_line]) > 16;
      sixteenth_line = long_line && line_number_of[check_line] % 2 == 0;
      if (sixteenth_line)
        start = lines_pushed == check_line && queue_heads >= 16 && queue_heads % 16 == 0 && $urandom_range(9, 0) == 0;
      else
        start = (!long_line || heads_before(check_line, check_entry) >= 16) && $urandom_range(199, 0) == 0;
      if (start) begin
        skip_load <= 1'b1;
        skip_line <= 8'(line_number_of[check_line] - ($urandom_range(3, 0) == 0 ? 1 : 0));
        case (sixteenth_line ? 1 : $urandom_range(3, 0))
          0: skip_keep <= {1'b0, 4'($urandom)};
          1: skip_keep <= {1'b1, 4'(queue_heads)};
          2: skip_keep <= {1'b1, 4'(heads_before(check_line, check_entry))};
          default: skip_keep <= {1'b1, 4'(queue_heads + 1)};
        endcase
      end
    end

    flushing_now = flush_cycles > 0;
    if (flushing_now)
      flush_cycles--;
    fifo_flushing <= flushing_now;

    // pops reach the writer side three cycles late, as through a synchronizer
    visible = fifo_words.size();
    foreach (pop_history[index])
      visible += pop_history[index];
    fifo_ready <= rst_n && !flushing_now && visible < FIFO_DEPTH;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      model_reset();
      if (write_ready || sram_men || fifo_push)
        fail("outputs active in reset");
    end else begin
      bit rewind_now;
      int address;
      bit room;
      bit expect_no_room;
      int popped;
      logic [33:0] head_word;

      if (sram_men)
        sram_selects++;

      // room for a full line of 240 entries, as the free count stood in the cycle before, or one record in use
      if (line_room != (model_fits || lines_recorded - lines_pushed <= 1))
        fail($sformatf("line_room %b with %0d line records in use and %0s free entries in the cycle before", line_room,
                       lines_recorded - lines_pushed, model_fits ? "240 or more" : "fewer than 240"));
      if (!line_room)
        room_low_cycles++;
      if (line_room && lines_recorded - lines_pushed >= 2)
        room_free_cycles++;
      model_fits = (model_read - model_speculative - 1 + 1024) % 512 >= 240;

      // write side
      rewind_now = packet_rewind || (packet_commit && model_missed);
      address = rewind_now ? model_commit : model_speculative;
      room = ((address + 1) % 512) != model_read;
      expect_no_room = (packet_commit && model_missed) || (line_end && (lines_recorded - lines_pushed) == 4);
      if (ev_no_room != expect_no_room)
        fail($sformatf("ev_no_room %0d, expected %0d", ev_no_room, expect_no_room));
      if (packet_commit && !model_missed) begin
        foreach (packet_entries[index])
          open_line_entries.push_back(packet_entries[index]);
        model_commit = model_speculative;
      end
      if (packet_commit && model_missed)
        packets_no_room++;
      if (packet_commit || packet_rewind)
        packet_entries.delete();
      model_missed = (write && !room) || (model_missed && !packet_commit && !packet_rewind);
      if (write) begin
        packet_entries.push_back(write_entry);
        if (room) begin
          expect_address.push_back(address);
          expect_data.push_back(write_entry);
          expect_cycle.push_back(cycle);
        end
      end
      if (write || packet_commit || packet_rewind || line_end)
        model_speculative = (write && room) ? (address + 1) % 512 : address;
      if (line_end) begin
        if (lines_recorded - lines_pushed == 4) begin
          lines_dropped++;
          model_speculative = model_line_start;
          model_commit = model_line_start;
        end else begin
          lines_recorded++;
          line_first.push_back(line_entries.size());
          line_size.push_back(open_line_entries.size());
          line_number_of.push_back(int'(line_number));
          line_start_address.push_back(model_line_start);
          line_end_address.push_back(model_commit);
          line_skipped.push_back(1'b0);
          line_heads_skipped.push_back(0);
          line_read_at_skip.push_back(0);
          line_kept_end.push_back(-1);
          foreach (open_line_entries[index])
            line_entries.push_back(open_line_entries[index]);
          model_line_start = model_commit;
        end
        open_line_entries.delete();
      end

      // SRAM port
      if (sram_men && sram_wen) begin
        if (sram_ren)
          fail("write-through used");
        if (expect_address.size() == 0)
          fail("unexpected SRAM write");
        else begin
          if (int'(sram_addr) != expect_address[0] || sram_din !== expect_data[0])
            fail($sformatf("SRAM write %0d %h, expected %0d %h", sram_addr, sram_din, expect_address[0], expect_data[0]));
          if (cycle - expect_cycle[0] > worst_write_latency)
            worst_write_latency = cycle - expect_cycle[0];
          void'(expect_address.pop_front());
          void'(expect_data.pop_front());
          void'(expect_cycle.pop_front());
        end
      end else if (sram_men && sram_ren) begin
        if (int'(sram_addr) != model_read)
          fail($sformatf("SRAM read at %0d, expected %0d", sram_addr, model_read));
        // A read beside a waiting write is forced only after three cycles of waiting, which begin once the
        // previous read has left its two stages.
        if (write || expect_address.size() != 0) begin
          forced_reads++;
          if (cycle - last_read < 6)
            fail($sformatf("read %0d cycles after the previous one while a write waits", cycle - last_read));
        end
        last_read = cycle;
        model_read = (model_read + 1) % 512;
        head_reads++;
        read_in_flight = 1'b1;
      end

      // a skip is compared one cycle after its load, on the line being streamed
      if (skip_due) begin
        if (lines_pushed < lines_recorded && start_pushed && 8'(line_number_of[lines_pushed]) == skip_line) begin
          skip_waiting = 1'b1;
          wait_keep = skip_keep;
          wait_held = 1'b0;
        end else begin
          skips_ignored++;
        end
      end
      skip_due = skip_load;

      // A keep waits for a read in flight, then for the end of the packet that its count names. The
      // named packet is seen in the cycle of a push, but the skip itself comes in the cycle after it.
      if (skip_waiting && (!wait_keep[4] || !read_in_flight || (fifo_push && fifo_data[33:32] == TAG_ENTRY))) begin
        int read;
        int heads;
        read = (model_read - line_start_address[lines_pushed] + 512) % 512;
        heads = heads_before(lines_pushed, read);
        if (wait_keep[4] && 4'(heads) == wait_keep[3:0] && next_boundary(lines_pushed, read) != read) begin
          if (!wait_held) begin
            wait_held = 1'b1;
            wait_end = next_boundary(lines_pushed, read);
            skips_kept++;
            if (heads > 16)
              skips_kept_wrapped++;
            if (heads >= 16 && heads % 16 == 0)
              skips_kept_sixteenth++;
          end
        end else if (!wait_keep[4] || !read_in_flight) begin
          if (wait_held && read != wait_end)
            fail($sformatf("skip of line %0d after entry %0d, expected after entry %0d", line_number_of[lines_pushed], read,
                           wait_end));
          if (!wait_held && wait_keep[4])
            skips_passed++;
          if (!wait_keep[4])
            skips_no_keep++;
          // a second skip of a line already skipped finds nothing left and changes no figure
          if (model_read != line_end_address[lines_pushed]) begin
            line_read_at_skip[lines_pushed] = read;
            line_kept_end[lines_pushed] = wait_held ? wait_end : -1;
            line_skipped[lines_pushed] = 1'b1;
            line_heads_skipped[lines_pushed] = heads_before(lines_pushed, line_size[lines_pushed]) - heads;
            entries_skipped += (line_end_address[lines_pushed] - model_read + 512) % 512;
          end
          model_read = line_end_address[lines_pushed];
          skips_taken++;
          skip_waiting = 1'b0;
        end
      end

      // transmit FIFO
      if (fifo_flushing && !flush_seen) begin
        start_pushed = 1'b0;
        read_in_flight = 1'b0;
        fifo_words.delete();
        check_state = 0;
        check_line = lines_pushed;
        check_entry = (lines_pushed < lines_recorded) ? next_boundary(lines_pushed, head_reads) : 0;
      end
      flush_seen = fifo_flushing;
      if (fifo_push) begin
        read_in_flight = 1'b0;
        if (!fifo_ready)
          fail("push while the FIFO is not ready");
        else
          fifo_words.push_back(fifo_data);
        if (fifo_data[33:32] == TAG_LINE_START)
          start_pushed = 1'b1;
        if (fifo_data[33:32] == TAG_LINE) begin
          lines_pushed++;
          head_reads = 0;
          start_pushed = 1'b0;
        end
      end

      // transmit port: tags at once, an entry every 7 or 8 cycles
      popped = 0;
      if (entry_timer > 0)
        entry_timer--;
      if (fifo_words.size() != 0)
        head_word = fifo_words[0];
      if (!consumer_stalled && !fifo_flushing && fifo_words.size() != 0
          && (head_word[33:32] != TAG_ENTRY || entry_timer == 0)) begin
        logic [33:0] word;
        word = fifo_words.pop_front();
        popped = 1;
        if (check_line >= lines_recorded)
          fail($sformatf("word %h beyond the recorded lines", word));
        else begin
          case (check_state)
            0: begin
              if (word != {TAG_LINE_START, 24'd0, 8'(line_number_of[check_line])})
                fail($sformatf("got %h, expected the start of line %0d", word, line_number_of[check_line]));
              check_state = (check_entry == line_size[check_line]) ? 2 : 1;
            end
            1: begin
              if (word[33:32] == TAG_LINE && line_skipped[check_line]) begin
                if (word != {TAG_LINE, 14'd0, 9'(line_heads_skipped[check_line]), 1'b1, 8'(line_number_of[check_line])})
                  fail($sformatf("got %h, expected the skipped end of line %0d with %0d packets skipped", word,
                                 line_number_of[check_line], line_heads_skipped[check_line]));
                if (check_entry != line_read_at_skip[check_line])
                  fail($sformatf("line %0d: %0d entries before the skipped end, expected %0d", line_number_of[check_line],
                                 check_entry, line_read_at_skip[check_line]));
                if (check_entry < line_kept_end[check_line])
                  fail($sformatf("line %0d: kept packet cut after entry %0d of %0d", line_number_of[check_line], check_entry,
                                 line_kept_end[check_line]));
                check_state = 0;
                check_entry = 0;
                check_line++;
              end else begin
                if (word != {TAG_ENTRY, line_entries[line_first[check_line] + check_entry]})
                  fail($sformatf("got %h, expected entry %h", word, line_entries[line_first[check_line] + check_entry]));
                entries_delivered++;
                check_entry++;
                if (check_entry == line_size[check_line])
                  check_state = 2;
              end
            end
            default: begin
              if (word != {TAG_LINE, 24'd0, 8'(line_number_of[check_line])})
                fail($sformatf("got %h, expected the end of line %0d", word, line_number_of[check_line]));
              check_state = 0;
              check_entry = 0;
              check_line++;
            end
          endcase
        end
        if (word[33:32] == TAG_ENTRY)
          entry_timer = $urandom_range(8, 7);
      end
      pop_history.push_back(popped);
      if (pop_history.size() > 3)
        void'(pop_history.pop_front());
    end
  end

  initial begin
    #5ms;
    $display("FAIL tx_queue_tb: time-out in %s, %0d steps left, lines recorded %0d dropped %0d pushed %0d checked %0d, FIFO %0d",
             phase, step_write.size(), lines_recorded, lines_dropped, lines_pushed, check_line, fifo_words.size());
    $finish;
  end

  initial begin
    int number;
    int selects_before;
    int forced_before;

    number = 0;
    if ($value$plusargs("issue_delay=%d", issue_delay))
      $display("distributor issue delay %0d", issue_delay);
    if ($test$plusargs("keep_ignored")) begin
      keep_ignored = 1'b1;
      $display("keep count not given to the queue");
    end
    repeat (4) @(negedge clk);
    if (^{write_ready, line_room, sram_men, sram_wen, sram_ren, sram_addr, fifo_push, fifo_data[33:32], ev_no_room} === 1'bx)
      fail("control output unknown in reset");
    rst_n = 1'b1;

    // full load share: a packet every few cycles, no loss
    phase = "spread";
    for (int line = 0; line < 24; line++) begin
      int steps_before;
      steps_before = step_write.size();
      add_line(number, $urandom_range(8, 0), 60, 0, 70);
      pad_line(steps_before, 1778);
      number++;
    end
    wait_consumed();
    if (lines_dropped != 0 || packets_no_room != 0)
      fail("loss at the planned load");
    $display("planned load: worst write latency %0d cycles, forced reads %0d", worst_write_latency, forced_reads);
    if (worst_write_latency > 2)
      fail("writes held beyond the two spare pipeline stages at the planned load");

    // every packet to this queue back to back at more than the port drains, with rewinds
    phase = "back to back";
    forced_before = forced_reads;
    for (int line = 0; line < 24; line++) begin
      int steps_before;
      steps_before = step_write.size();
      add_line(number, $urandom_range(6, 4), 255, 20, 0);
      pad_line(steps_before, 700);
      number++;
    end
    wait_consumed();
    if (forced_reads == forced_before)
      fail("no forced read under back-to-back writes");

    // transmit port stalled: the SRAM fills and the line table runs out
    phase = "stalled port";
    consumer_stalled = 1'b1;
    for (int line = 0; line < 7; line++) begin
      add_line(number, 6, 255, 0, 0);
      number++;
    end
    wait_issued();
    repeat (20) @(posedge clk);
    consumer_stalled = 1'b0;
    wait_consumed();
    if (lines_dropped == 0 || packets_no_room == 0)
      fail("no loss with a stalled transmit port");

    // flushes of the transmit FIFO in mid-line
    phase = "flush";
    for (int round = 0; round < 16; round++) begin
      for (int line = 0; line < 2; line++) begin
        add_line(number, $urandom_range(8, 1), 255, 0, 30);
        number++;
      end
      // half of the flushes come while the distributor is quiet
      if (round % 2 == 1)
        wait_issued();
      repeat ($urandom_range(400, 20)) @(posedge clk);
      @(negedge clk);
      flush_cycles = $urandom_range(8, 4);
    end
    wait_consumed();

    // skips of the line at the port, some of them for a line already sent; every third line has more
    // than 16 packets, so that keep counts wrap
    phase = "skip";
    skipping = 1'b1;
    for (int line = 0; line < 96; line++) begin
      int steps_before;
      steps_before = step_write.size();
      if (line % 3 == 2)
        add_line(number, $urandom_range(40, 20), 45, 0, 20);
      else
        add_line(number, $urandom_range(8, 2), 255, 0, 20);
      pad_line(steps_before, 1778);
      number++;
    end
    wait_consumed();
    skipping = 1'b0;
    $display("skips taken %0d (kept a packet %0d, %0d of them past the 16th and %0d the 16th or 32nd, passed it %0d, no keep %0d), ignored %0d, entries skipped %0d",
             skips_taken, skips_kept, skips_kept_wrapped, skips_kept_sixteenth, skips_passed, skips_no_keep, skips_ignored,
             entries_skipped);
    if (skips_taken == 0 || skips_ignored == 0 || entries_skipped == 0)
      fail("the skip phase took or ignored no skip");
    if (skips_kept == 0 || skips_kept_wrapped == 0 || skips_kept_sixteenth == 0 || skips_passed == 0 || skips_no_keep == 0)
      fail("the skip phase missed a keep case");

    // idle: empty lines never select the SRAM
    phase = "idle";
    selects_before = sram_selects;
    for (int line = 0; line < 20; line++) begin
      add_line(number, 0, 0, 0, 0);
      number++;
    end
    wait_consumed();
    if (sram_selects != selects_before)
      fail($sformatf("SRAM selected %0d times with empty lines only", sram_selects - selects_before));

    // reset in mid-traffic, then a packet from the first cycle after it
    phase = "reset";
    for (int line = 0; line < 3; line++) begin
      add_line(number, 6, 200, 0, 0);
      number++;
    end
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    step_write.delete();
    step_entry.delete();
    step_start.delete();
    step_commit.delete();
    step_rewind.delete();
    step_line_end.delete();
    step_number.delete();
    repeat (3) @(negedge clk);
    add_line(number, 3, 30, 0, 0);
    number++;
    rst_n = 1'b1;
    wait_consumed();

    $display("lines recorded %0d, dropped %0d, no-room packets %0d, entries delivered %0d, forced reads %0d, worst write latency %0d",
             lines_recorded, lines_dropped, packets_no_room, entries_delivered, forced_reads, worst_write_latency);
    if (room_low_cycles == 0)
      fail("line_room never fell");
    if (room_free_cycles == 0)
      fail("line_room never held on free entries alone");
    if (errors == 0)
      $display("PASS tx_queue_tb");
    else
      $display("FAIL tx_queue_tb: %0d errors", errors);
    $finish;
  end

endmodule
