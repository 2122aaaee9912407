`timescale 1ns / 1ps

module deskew_queue_tb;

  import anc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        fifo_valid = 1'b0;
  logic [33:0] fifo_data = '0;
  logic        fifo_pop;
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic        line_valid;
  logic [7:0]  line_number;
  logic        line_empty;
  logic        line_repeat;
  logic        line_closed;
  logic [7:0]  closed_number;
  logic        closed_repeat;
  logic        read = 1'b0;
  logic        read_ack;
  logic        entry_valid;
  logic [31:0] entry;
  logic        entry_last_of_line;
  logic        line_release = 1'b0;
  logic        ev_no_room;
  logic        ev_line_overflow;

  deskew_queue #(.LINK(1)) dut (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .scan_en            (1'b0),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .sram_men           (sram_men),
    .sram_wen           (sram_wen),
    .sram_ren           (sram_ren),
    .sram_addr          (sram_addr),
    .sram_din           (sram_din),
    .sram_dout          (sram_dout),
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
    .line_closed        (line_closed),
    .closed_number      (closed_number),
    .closed_repeat      (closed_repeat),
    .ev_no_room         (ev_no_room),
    .ev_line_overflow   (ev_line_overflow)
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

  // stimulus and bench knobs
  logic [33:0] words [$];
  int          word_gap_percent = 0;
  int          read_percent = 80;
  int          skip_percent = 0;
  bit          merger_stalled = 1'b0;
  int unsigned serial = 0;
  string       phase = "reset";

  // reference model
  int          cycle = 0;
  int          errors = 0;
  int          model_speculative = 0;
  int          model_commit = 0;
  int          model_line_start = 0;
  int          model_read = 0;
  bit          model_discarding = 1'b0;
  bit          model_write_valid = 1'b0;
  logic [31:0] open_packet [$];
  logic [31:0] committed [$];
  int          open_line_first = 0;
  int          record_number [$];
  int          record_first [$];
  int          record_size [$];
  int          record_end [$];
  bit          record_repeat [$];
  int          repeats_seen = 0;
  int          read_count = 0;
  int          due_cycle [$];
  logic [31:0] due_entry [$];
  bit          due_last [$];

  // statistics
  int          lines_recorded = 0;
  int          lines_dropped = 0;
  int          packets_no_room = 0;
  int          entries_checked = 0;
  int          lines_released = 0;
  int          lines_skipped = 0;
  int          sram_selects = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t cycle %0d, %s: %s", $time, cycle, phase, message);
  endtask

  function automatic logic [31:0] make_entry(input logic [1:0] kind);
    serial++;
    return {kind, serial[29:0]};
  endfunction

  // one packet of 1 + ceil(dc/3) entries, ended as asked
  typedef enum int { END_COMMIT, END_REWIND, END_NONE } packet_end_t;

  task automatic add_packet(input int dc, input packet_end_t ending, input int cut);
    int data_entries;
    int total;
    data_entries = (dc + 2) / 3;
    total = 1 + data_entries;
    if (ending != END_COMMIT && cut > 0 && cut < total)
      total = cut;
    for (int index = 0; index < total; index++) begin
      logic [1:0] kind;
      if (index == 0)
        kind = (dc == 0) ? ENTRY_HEAD_LAST : ENTRY_HEAD;
      else
        kind = (index == data_entries) ? ENTRY_DATA_LAST : ENTRY_DATA;
      words.push_back({TAG_ENTRY, make_entry(kind)});
    end
    if (ending == END_COMMIT)
      words.push_back({TAG_COMMIT, 32'd0});
    else if (ending == END_REWIND)
      words.push_back({TAG_REWIND, 32'd0});
  endtask

  task automatic add_line(input int number, input int packets, input int max_dc, input int error_percent);
    for (int index = 0; index < packets; index++) begin
      int dc;
      int pick;
      dc = $urandom_range(max_dc, 0);
      pick = $urandom_range(99, 0);
      if (pick < error_percent / 2)
        add_packet(dc, END_REWIND, $urandom_range(20, 1));
      else if (pick < error_percent)
        add_packet(dc, END_NONE, $urandom_range(20, 1));
      else
        add_packet(dc, END_COMMIT, 0);
    end
    // bit 9 marks a line closed by a TRS that repeated its number, bit 8 a line with a format error
    words.push_back({TAG_LINE, 22'd0, 1'($urandom_range(3, 0) == 0), 1'($urandom_range(1, 0)), 8'(number)});
  endtask

  task automatic wait_drained(input int extra);
    while (words.size() != 0)
      @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_consumed();
    while (words.size() != 0 || record_number.size() != 0 || due_cycle.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic model_reset();
    model_speculative = 0;
    model_commit = 0;
    model_line_start = 0;
    model_read = 0;
    model_discarding = 1'b0;
    model_write_valid = 1'b0;
    open_packet.delete();
    committed.delete();
    open_line_first = 0;
    record_number.delete();
    record_first.delete();
    record_size.delete();
    record_end.delete();
    record_repeat.delete();
    read_count = 0;
    due_cycle.delete();
    due_entry.delete();
    due_last.delete();
  endtask

  // drivers change on the falling edge
  always @(negedge clk) begin
    if (words.size() != 0 && $urandom_range(99, 0) >= word_gap_percent && rst_n) begin
      fifo_valid <= 1'b1;
      fifo_data  <= words[0];
    end else begin
      fifo_valid <= 1'b0;
      fifo_data  <= {2'($urandom), 32'($urandom)};
    end

    read <= 1'b0;
    line_release <= 1'b0;
    if (rst_n && !merger_stalled) begin
      if (record_number.size() != 0) begin
        if (read_count == record_size[0] || $urandom_range(99, 0) < skip_percent)
          line_release <= 1'b1;
        read <= $urandom_range(99, 0) < read_percent;
      end else begin
        read <= $urandom_range(99, 0) < 10;
      end
    end
  end

  // model and checks on the rising edge, with the values from before the edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      model_reset();
      if (line_valid || entry_valid || read_ack || sram_men)
        fail("outputs active in reset");
    end else begin
      bit          expect_ack;
      bit          expect_no_room;
      bit          expect_overflow;
      bit          accepted;
      bit          push_record;
      logic [33:0] word;

      if (sram_men)
        sram_selects++;

      // line record outputs
      if (line_valid != (record_number.size() != 0))
        fail($sformatf("line_valid %0d, model has %0d records", line_valid, record_number.size()));
      else if (line_valid) begin
        if (line_number != 8'(record_number[0]))
          fail($sformatf("line_number %0d, expected %0d", line_number, record_number[0]));
        if (line_empty != (record_size[0] == 0))
          fail($sformatf("line_empty %0d for a line of %0d entries", line_empty, record_size[0]));
      end
      if (line_repeat != (record_number.size() != 0 && !(1'b0 inside {record_repeat})))
        fail($sformatf("line_repeat %0d with %0d records, repeat bits %p", line_repeat, record_number.size(),
                       record_repeat));
      if (line_repeat)
        repeats_seen++;

      // read port
      expect_ack = read && record_number.size() != 0 && read_count < record_size[0] && !model_write_valid;
      if (read_ack != expect_ack)
        fail($sformatf("read_ack %0d, expected %0d", read_ack, expect_ack));

      // read data two edges after the acknowledged read
      if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
        if (!entry_valid)
          fail("entry_valid missing");
        else begin
          entries_checked++;
          if (entry !== due_entry[0])
            fail($sformatf("entry %h, expected %h", entry, due_entry[0]));
          if (entry_last_of_line != due_last[0])
            fail($sformatf("entry_last_of_line %0d, expected %0d", entry_last_of_line, due_last[0]));
        end
        void'(due_cycle.pop_front());
        void'(due_entry.pop_front());
        void'(due_last.pop_front());
      end else if (entry_valid) begin
        fail("entry_valid without a read");
      end

      // receive FIFO word
      expect_no_room = 1'b0;
      expect_overflow = 1'b0;
      accepted = 1'b0;
      push_record = 1'b0;
      if (fifo_pop != fifo_valid)
        fail("fifo_pop must follow fifo_valid");
      if (fifo_valid) begin
        word = fifo_data;
        void'(words.pop_front());
        case (word[33:32])
          TAG_ENTRY: begin
            bit header;
            int address;
            bit room;
            header = ~word[31];
            address = header ? model_commit : model_speculative;
            room = ((address + 1) % 512) != model_read;
            if (header)
              open_packet.delete();
            if (room && (header || !model_discarding)) begin
              open_packet.push_back(word[31:0]);
              model_speculative = (address + 1) % 512;
              accepted = 1'b1;
            end else begin
              if (header || !model_discarding) begin
                expect_no_room = 1'b1;
                packets_no_room++;
              end
              model_speculative = model_commit;
              open_packet.delete();
            end
            model_discarding = (model_discarding && !header) || !room;
          end
          TAG_COMMIT: begin
            model_commit = model_speculative;
            foreach (open_packet[index])
              committed.push_back(open_packet[index]);
            open_packet.delete();
            model_discarding = 1'b0;
          end
          TAG_REWIND: begin
            model_speculative = model_commit;
            open_packet.delete();
            model_discarding = 1'b0;
          end
          TAG_LINE: begin
            model_discarding = 1'b0;
            open_packet.delete();
            if (record_number.size() == 4) begin
              expect_overflow = 1'b1;
              lines_dropped++;
              model_speculative = model_line_start;
              model_commit = model_line_start;
              while (committed.size() > open_line_first)
                void'(committed.pop_back());
            end else begin
              push_record = 1'b1;
              model_speculative = model_commit;
            end
          end
        endcase
      end
      if (ev_no_room != expect_no_room)
        fail($sformatf("ev_no_room %0d, expected %0d", ev_no_room, expect_no_room));
      if (ev_line_overflow != expect_overflow)
        fail($sformatf("ev_line_overflow %0d, expected %0d", ev_line_overflow, expect_overflow));
      if (line_closed != push_record)
        fail($sformatf("line_closed %0d, expected %0d", line_closed, push_record));
      else if (line_closed && (closed_number != word[7:0] || closed_repeat != word[9]))
        fail($sformatf("close of line %0d repeat %0d, expected line %0d repeat %0d", closed_number, closed_repeat,
                       word[7:0], word[9]));

      // read side updates after the receive side has used the old read pointer
      if (read_ack) begin
        due_cycle.push_back(cycle + 2);
        due_entry.push_back(committed[record_first[0] + read_count]);
        due_last.push_back(read_count == record_size[0] - 1);
        read_count++;
        model_read = (model_read + 1) % 512;
      end
      if (line_release) begin
        if (record_number.size() == 0)
          fail("bench released without a record");
        else begin
          lines_released++;
          if (read_count != record_size[0])
            lines_skipped++;
          model_read = record_end[0];
          void'(record_number.pop_front());
          void'(record_first.pop_front());
          void'(record_size.pop_front());
          void'(record_end.pop_front());
          void'(record_repeat.pop_front());
          read_count = 0;
        end
      end

      if (push_record) begin
        lines_recorded++;
        record_number.push_back(int'(word[7:0]));
        record_first.push_back(open_line_first);
        record_size.push_back(committed.size() - open_line_first);
        record_end.push_back(model_commit);
        record_repeat.push_back(word[9]);
        open_line_first = committed.size();
        model_line_start = model_commit;
      end
      model_write_valid = accepted;
    end
  end

  initial begin
    #2ms;
    $display("FAIL deskew_queue_tb: time-out in %s, %0d words and %0d records left", phase, words.size(), record_number.size());
    $finish;
  end

  initial begin
    int number;
    int selects_before;

    number = 0;
    repeat (4) @(negedge clk);
    if (^{fifo_pop, sram_men, sram_wen, sram_ren, sram_addr, line_valid, line_number, line_empty,
                    read_ack, entry_valid, entry_last_of_line, ev_no_room, ev_line_overflow} === 1'bx)
      fail("control output unknown in reset");
    rst_n = 1'b1;

    // a release without a line record must trip the queue's own assertion
    if ($test$plusargs("bad_release")) begin
      @(negedge clk);
      force line_release = 1'b1;
      @(negedge clk);
      release line_release;
    end

    // link rate, about one word in seven cycles and at most 240 entries a line, with a merger
    // that keeps up: nothing is lost
    phase = "link rate";
    word_gap_percent = 86;
    read_percent = 100;
    for (int line = 0; line < 20; line++) begin
      add_line(number, $urandom_range(10, 0), 60, 0);
      number++;
    end
    wait_consumed();
    if (lines_dropped != 0 || packets_no_room != 0)
      fail("loss at link rate");

    // ordinary traffic with receive errors, cut packets and empty lines
    phase = "errors";
    word_gap_percent = 40;
    read_percent = 80;
    for (int line = 0; line < 120; line++) begin
      add_line(number, $urandom_range(12, 0), 60, 25);
      number++;
      wait_drained(0);
    end
    wait_consumed();

    // full rate receive words against a busy merger
    phase = "full rate";
    word_gap_percent = 0;
    read_percent = 100;
    for (int line = 0; line < 40; line++) begin
      add_line(number, $urandom_range(8, 0), 255, 10);
      number++;
    end
    wait_consumed();

    // merger stalled: records run out and the SRAM fills
    phase = "stalled";
    merger_stalled = 1'b1;
    for (int line = 0; line < 8; line++) begin
      add_line(number, 4, 255, 0);
      number++;
    end
    wait_drained(10);
    merger_stalled = 1'b0;
    wait_consumed();

    // lines skipped by the merger part way through
    phase = "skipped lines";
    skip_percent = 5;
    read_percent = 60;
    word_gap_percent = 50;
    for (int line = 0; line < 60; line++) begin
      add_line(number, $urandom_range(6, 0), 120, 0);
      number++;
    end
    wait_consumed();
    skip_percent = 0;
    read_percent = 80;

    // a packet left open without a token after it found no room, then the next header, which must be
    // written at the commit pointer
    phase = "open after no room";
    merger_stalled = 1'b1;
    word_gap_percent = 0;
    begin
      int dropped_before;
      int checked_before;
      dropped_before = packets_no_room;
      checked_before = entries_checked;
      for (int index = 0; index < 5; index++)
        add_packet(255, END_COMMIT, 0);
      words.push_back({TAG_LINE, 23'd0, 1'b0, 8'(number)});
      number++;
      add_packet(255, END_NONE, 0);
      add_packet(30, END_COMMIT, 0);
      words.push_back({TAG_LINE, 23'd0, 1'b0, 8'(number)});
      number++;
      wait_drained(10);
      merger_stalled = 1'b0;
      wait_consumed();
      if (packets_no_room != dropped_before + 1 || entries_checked != checked_before + 5 * 86 + 11)
        fail($sformatf("%0d packets without room and %0d entries read, expected 1 and %0d",
                       packets_no_room - dropped_before, entries_checked - checked_before, 5 * 86 + 11));
    end
    word_gap_percent = 50;

    // idle: line ends only, the SRAM is never selected
    phase = "idle";
    selects_before = sram_selects;
    for (int line = 0; line < 30; line++) begin
      add_line(number, 0, 0, 0);
      number++;
    end
    wait_consumed();
    if (sram_selects != selects_before)
      fail($sformatf("SRAM selected %0d times with empty lines only", sram_selects - selects_before));

    // reset in mid-traffic, then words from the first cycle after it
    phase = "reset";
    for (int line = 0; line < 4; line++) begin
      add_line(number, 6, 200, 0);
      number++;
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    words.delete();
    repeat (3) @(negedge clk);
    add_line(number, 3, 30, 0);
    number++;
    rst_n = 1'b1;
    wait_consumed();

    $display("lines recorded %0d, dropped %0d, released %0d (skipped %0d), no-room packets %0d, entries checked %0d",
             lines_recorded, lines_dropped, lines_released, lines_skipped, packets_no_room, entries_checked);
    if (lines_dropped == 0 || packets_no_room == 0 || lines_skipped == 0 || repeats_seen == 0)
      fail("a corner case was not reached");
    if (errors == 0)
      $display("PASS deskew_queue_tb");
    else
      $display("FAIL deskew_queue_tb: %0d errors", errors);
    $finish;
  end

endmodule
