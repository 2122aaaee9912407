module tx_queue
  import anc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_entry,
  input  logic        packet_start,
  input  logic        packet_commit,
  input  logic        packet_rewind,
  input  logic        line_end,
  input  logic [7:0]  line_number,
  output logic        write_ready,
  output logic        line_room,
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din,
  input  logic [31:0] sram_dout,
  output logic        fifo_push,
  output logic [33:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        fifo_flushing,
  input  logic        skip_load,
  input  logic [7:0]  skip_line,
  input  logic [4:0]  skip_keep,
  output logic        ev_no_room,
  output logic        unit_active
);

  localparam int SKID_DEPTH = 4;
  localparam int RECORDS = 4;
  localparam logic [8:0] LINE_ENTRIES = 9'd240;

  // a read waits for a cycle without a write, but no longer than this, because the transmit FIFO
  // level is not visible here. Forced reads then come at least every 6 cycles, faster than the
  // transmit port drains entries (one per 7.2 core cycles).
  localparam logic [1:0] READ_WAIT_LIMIT = 2'd3;

  logic                            unit_enable;
  logic                            unit_clk;
  logic                            pointer_enable;
  logic                            pointer_clk;
  logic                            read_pointer_clk;
  logic [SKID_DEPTH-1:0]           slot_enable;
  logic [SKID_DEPTH-1:0]           slot_clk;
  logic [RECORDS-1:0]              record_enable;
  logic [RECORDS-1:0]              record_clk;

  logic                            packet_missed;
  logic                            rewind_now;
  logic [8:0]                      write_address;
  logic                            room;
  logic                            write_accept;
  logic [8:0]                      speculative_pointer;
  logic [8:0]                      commit_pointer;
  logic [8:0]                      line_start_pointer;

  logic [1:0]                      skid_head;
  logic [2:0]                      skid_count;
  logic [2:0]                      skid_count_next;
  logic [1:0]                      skid_tail;
  logic                            skid_occupied;
  logic                            skid_push;
  logic                            skid_drain;
  logic                            bypass;
  logic [8:0]                      slot_address [SKID_DEPTH];
  logic [31:0]                     slot_data [SKID_DEPTH];

  logic [1:0]                      record_head;
  logic [2:0]                      record_count;
  logic [1:0]                      record_tail;
  logic                            records_full;
  logic                            record_push;
  logic                            record_pop;
  logic                            line_valid;
  logic [7:0]                      record_number [RECORDS];
  logic [8:0]                      record_end [RECORDS];
  logic [8:0]                      record_packets [RECORDS];
  logic [8:0]                      line_packets;
  logic [8:0]                      skipped_packets;
  logic [7:0]                      head_number;
  logic [8:0]                      head_end;

  logic [8:0]                      read_pointer;
  logic                            read_stage1;
  logic                            read_stage2;
  logic                            start_sent;
  logic                            packet_open;
  logic [1:0]                      read_wait;
  logic                            can_act;
  logic                            push_start;
  logic                            push_end;
  logic                            want_read;
  logic                            write_wanted;
  logic                            read_issue;
  logic                            deliver;
  logic                            header_read;
  logic                            last_read;
  logic                            skip_armed;
  logic                            skip_now;
  logic                            skip_match;
  logic                            skip_hold;
  logic [8:0]                      headers_read;
  logic                            line_skipped;
  logic [8:0]                      free_entries;
  logic                            room_check;
  logic                            room_clk;
  logic                            line_fits;

  // speculative write pointer, a commit of a packet that missed room rewinds it
  assign rewind_now = packet_rewind | (packet_commit & packet_missed);
  assign write_address = rewind_now ? commit_pointer : speculative_pointer;
  assign room = (write_address + 9'd1) != read_pointer;
  assign write_accept = write & room;

  assign records_full = record_count[2];
  assign record_push = line_end & ~records_full;
  assign ev_no_room = (packet_commit & packet_missed) | (line_end & records_full);

  // clock gates
  assign unit_enable = write | packet_commit | packet_rewind | line_end | skid_occupied | ~write_ready
                     | read_stage1 | read_stage2 | (line_valid & fifo_ready) | (fifo_flushing & start_sent)
                     | skip_load | skip_armed | room_check;
  assign unit_active = unit_enable;

  clock_gate u_unit_gate (
    .clk     (core_clk),
    .enable  (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  assign pointer_enable = write | packet_commit | packet_rewind | line_end;

  clock_gate u_pointer_gate (
    .clk     (unit_clk),
    .enable  (pointer_enable),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  clock_gate u_read_pointer_gate (
    .clk     (unit_clk),
    .enable  (read_issue | skip_now),
    .test_en (scan_en),
    .gclk    (read_pointer_clk)
  );

  // write pointers
  always_ff @(posedge pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      speculative_pointer <= '0;
      commit_pointer      <= '0;
      line_start_pointer  <= '0;
      packet_missed       <= 1'b0;
      line_packets        <= '0;
    end else begin
      speculative_pointer <= write_accept ? write_address + 9'd1 : write_address;
      packet_missed       <= (write & ~room) | (packet_missed & ~packet_commit & ~packet_rewind);
      if (packet_commit && !packet_missed) begin
        commit_pointer <= speculative_pointer;
        line_packets   <= line_packets + 9'd1;
      end
      if (line_end)
        line_packets <= '0;
      // with every record in use the line is dropped
      if (line_end) begin
        if (records_full) begin
          speculative_pointer <= line_start_pointer;
          commit_pointer      <= line_start_pointer;
        end else begin
          line_start_pointer <= commit_pointer;
        end
      end
    end
  end

  // write skid buffer, an entry is held only while a read takes the SRAM
  assign skid_occupied = skid_count != 3'd0;
  assign skid_tail = skid_head + skid_count[1:0];
  assign skid_drain = skid_occupied & ~read_issue;
  assign skid_push = write_accept & (skid_occupied | read_issue);
  assign bypass = write_accept & ~skid_occupied & ~read_issue;
  assign skid_count_next = skid_count + {2'd0, skid_push} - {2'd0, skid_drain};

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_head   <= '0;
      skid_count  <= '0;
      write_ready <= 1'b0;
    end else begin
      if (skid_drain)
        skid_head <= skid_head + 2'd1;
      skid_count  <= skid_count_next;
      // forced reads come at least 6 cycles apart, so 7 cycles of writes add at most two entries
      write_ready <= (skid_count_next <= 3'd2);
    end
  end

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_slot
    logic [8:0]  address_held;
    logic [31:0] data_held;

    assign slot_enable[index] = skid_push & (skid_tail == index);

    clock_gate u_slot_gate (
      .clk     (unit_clk),
      .enable  (slot_enable[index]),
      .test_en (scan_en),
      .gclk    (slot_clk[index])
    );

    always_ff @(posedge slot_clk[index]) begin
      address_held <= write_address;
      data_held    <= write_entry;
    end

    assign slot_address[index] = address_held;
    assign slot_data[index] = data_held;
  end

  // line records
  assign record_tail = record_head + record_count[1:0];
  assign line_valid = record_count != 3'd0;
  assign head_number = record_number[record_head];
  assign head_end = record_end[record_head];

  // room for the next line
  // The free count is registered in the cycle after each pointer move, because its subtract is too
  // deep for the merger's control gate enable. The last write of a line comes at least two cycles
  // before its line end, so the registered count is current whenever the merger decides.
  assign free_entries = read_pointer - speculative_pointer - 9'd1;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      room_check <= 1'b0;
    else
      room_check <= pointer_enable | read_issue | skip_now;
  end

  clock_gate u_room_gate (
    .clk     (unit_clk),
    .enable  (room_check),
    .test_en (scan_en),
    .gclk    (room_clk)
  );

  always_ff @(posedge room_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      line_fits <= 1'b1;
    else
      line_fits <= free_entries >= LINE_ENTRIES;
  end

  assign line_room = line_fits | (record_count <= 3'd1);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_head  <= '0;
      record_count <= '0;
    end else begin
      if (record_pop)
        record_head <= record_head + 2'd1;
      if (record_push && !record_pop)
        record_count <= record_count + 3'd1;
      else if (record_pop && !record_push)
        record_count <= record_count - 3'd1;
    end
  end

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic [7:0] number_held;
    logic [8:0] end_held;
    logic [8:0] packets_held;

    assign record_enable[index] = record_push & (record_tail == index);

    clock_gate u_record_gate (
      .clk     (unit_clk),
      .enable  (record_enable[index]),
      .test_en (scan_en),
      .gclk    (record_clk[index])
    );

    always_ff @(posedge record_clk[index] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        number_held  <= '0;
        end_held     <= '0;
        packets_held <= '0;
      end else begin
        number_held  <= line_number;
        end_held     <= commit_pointer;
        packets_held <= line_packets;
      end
    end

    assign record_number[index] = number_held;
    assign record_end[index] = end_held;
    assign record_packets[index] = packets_held;
  end

  // transmit reads, one FIFO word in flight at a time
  assign can_act = fifo_ready & ~read_stage1 & ~read_stage2 & line_valid;
  assign push_start = can_act & ~start_sent;
  assign want_read = can_act & start_sent & (read_pointer != head_end);
  assign push_end = can_act & start_sent & (read_pointer == head_end);
  assign record_pop = push_end;
  assign write_wanted = write | skid_occupied;
  assign read_issue = want_read & ~skip_now & (~write_wanted | (read_wait == READ_WAIT_LIMIT));

  // skip of the line being streamed, its number valid in the cycle after the load
  // A skip asked for at the start of a packet keeps that packet's entries: with the keep flag set,
  // skip_keep[3:0] headers of the line read and that packet still open, it waits for its last read.
  assign skip_match = skip_armed & start_sent & line_valid & (head_number == skip_line);
  assign skip_hold  = skip_keep[4]
                    & (read_stage1 | read_stage2 | (packet_open & (headers_read[3:0] == skip_keep[3:0])));
  assign skip_now   = skip_match & ~skip_hold;

  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_pointer <= '0;
    else if (skip_now)
      read_pointer <= head_end;
    else
      read_pointer <= read_pointer + 9'd1;
  end

  assign header_read = ~sram_dout[31];
  assign last_read = sram_dout[30];

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_wait    <= '0;
      start_sent   <= 1'b0;
      packet_open  <= 1'b0;
      headers_read <= '0;
      skip_armed   <= 1'b0;
      line_skipped <= 1'b0;
    end else begin
      skip_armed  <= skip_load | (skip_match & skip_hold);
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;

      if (read_issue)
        read_wait <= '0;
      else if (want_read)
        read_wait <= read_wait + 2'd1;

      // a flush loses the FIFO contents, so the line start is sent again and the rest of a
      // packet cut by the flush is read and dropped up to the next header
      if (fifo_flushing)
        start_sent <= 1'b0;
      else if (push_start)
        start_sent <= 1'b1;
      else if (push_end)
        start_sent <= 1'b0;

      if (fifo_flushing)
        packet_open <= 1'b0;
      else if (read_stage2)
        packet_open <= deliver & ~last_read;

      if (push_start)
        headers_read <= '0;
      else if (deliver && header_read)
        headers_read <= headers_read + 9'd1;

      if (fifo_flushing || push_end)
        line_skipped <= 1'b0;
      else if (skip_now && read_pointer != head_end)
        line_skipped <= 1'b1;
    end
  end

  assign deliver = read_stage2 & fifo_ready & (header_read | packet_open);
  assign fifo_push = deliver | push_start | push_end;
  assign fifo_data[33:32] = {push_end, push_start | push_end};
  // a skipped line end carries the number of packets it left unread, for the port's held-back count
  assign skipped_packets = line_skipped ? record_packets[record_head] - headers_read : 9'd0;
  assign fifo_data[31:0] = deliver ? sram_dout : {14'd0, skipped_packets, line_skipped, head_number};

  // SRAM port
  assign sram_men = read_issue | skid_drain | bypass;
  assign sram_wen = skid_drain | bypass;
  assign sram_ren = read_issue;
  assign sram_addr = read_issue ? read_pointer : (skid_occupied ? slot_address[skid_head] : write_address);
  assign sram_din = skid_occupied ? slot_data[skid_head] : write_entry;

  // distributor protocol
  always @(posedge core_clk) begin
    start_without_open_packet: assert (!packet_start || packet_commit || packet_rewind
                                       || speculative_pointer == commit_pointer)
      else $error("tx_queue %0d: packet_start while a packet is open", LINK);
    line_end_alone: assert (!line_end || (!write && !packet_commit && !packet_rewind
                                          && speculative_pointer == commit_pointer))
      else $error("tx_queue %0d: line_end with a packet open or in the same cycle as a write", LINK);
    skid_not_overrun: assert (!skid_push || skid_count != 3'(SKID_DEPTH))
      else $error("tx_queue %0d: write while the skid buffer is full", LINK);
  end

endmodule
