module deskew_queue
  import anc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_pop,
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din,
  input  logic [31:0] sram_dout,
  output logic        line_valid,
  output logic [7:0]  line_number,
  output logic        line_empty,
  output logic        line_repeat,
  input  logic        read,
  output logic        read_ack,
  output logic        entry_valid,
  output logic [31:0] entry,
  output logic        entry_last_of_line,
  input  logic        line_release,
  output logic        line_closed,
  output logic [7:0]  closed_number,
  output logic        closed_repeat,
  output logic        ev_no_room,
  output logic        ev_line_overflow,
  output logic        unit_active
);

  localparam int RECORDS = 4;

  logic                         unit_enable;
  logic                         unit_clk;
  logic                         pointer_clk;
  logic                         read_pointer_enable;
  logic                         read_pointer_clk;
  logic                         write_clk;
  logic [RECORDS-1:0]           record_enable;
  logic [RECORDS-1:0]           record_clk;

  logic [1:0]                   tag;
  logic                         take_entry;
  logic                         take_line;
  logic                         is_header;
  logic [8:0]                   write_address;
  logic                         room;
  logic                         entry_accept;

  logic [8:0]                   speculative_pointer;
  logic [8:0]                   commit_pointer;
  logic [8:0]                   line_start_pointer;
  logic                         discarding;

  logic                         write_valid;
  logic [8:0]                   write_address_held;
  logic [31:0]                  write_data;

  logic [1:0]                   head;
  logic [2:0]                   record_count;
  logic [1:0]                   tail;
  logic                         records_full;
  logic                         record_push;
  logic [7:0]                   record_number [RECORDS];
  logic [8:0]                   record_end [RECORDS];
  logic                         record_empty [RECORDS];
  logic [RECORDS-1:0]           record_repeat;
  logic [RECORDS-1:0]           record_used;
  logic [8:0]                   head_end;

  logic [8:0]                   read_pointer;
  logic [8:0]                   read_pointer_next;
  logic                         read_in_flight;
  logic                         last_in_flight;

  // receive FIFO decode, every word is taken in the cycle it shows
  assign fifo_pop = fifo_valid;
  assign tag = fifo_data[33:32];
  assign take_entry = fifo_valid & (tag == TAG_ENTRY);
  assign take_line = fifo_valid & (tag == TAG_LINE);
  assign is_header = ~fifo_data[31];

  // a header always starts at the commit pointer, which drops a packet left open by a link reset
  assign write_address = is_header ? commit_pointer : speculative_pointer;
  assign room = (write_address + 9'd1) != read_pointer;
  assign entry_accept = take_entry & room & (is_header | ~discarding);
  assign ev_no_room = take_entry & ~room & (is_header | ~discarding);

  assign records_full = record_count[2];
  assign record_push = take_line & ~records_full;
  assign ev_line_overflow = take_line & records_full;

  // line close notice for the merger's skew timeout
  assign line_closed   = record_push;
  assign closed_number = fifo_data[7:0];
  assign closed_repeat = fifo_data[9];

  // clock gates
  assign unit_enable = fifo_valid | write_valid | read_ack | line_release | read_in_flight | entry_valid;
  assign unit_active = unit_enable;

  clock_gate u_unit_gate (
    .clk     (core_clk),
    .enable  (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  clock_gate u_pointer_gate (
    .clk     (unit_clk),
    .enable  (fifo_valid),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  clock_gate u_write_gate (
    .clk     (unit_clk),
    .enable  (entry_accept),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  assign read_pointer_enable = read_ack | line_release;

  clock_gate u_read_pointer_gate (
    .clk     (unit_clk),
    .enable  (read_pointer_enable),
    .test_en (scan_en),
    .gclk    (read_pointer_clk)
  );

  // write pointers
  always_ff @(posedge pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      speculative_pointer <= '0;
      commit_pointer      <= '0;
      line_start_pointer  <= '0;
      discarding          <= 1'b0;
    end else begin
      unique case (tag)
        TAG_ENTRY: begin
          speculative_pointer <= entry_accept ? write_address + 9'd1 : commit_pointer;
          discarding          <= (discarding & ~is_header) | ~room;
        end
        TAG_COMMIT: begin
          commit_pointer <= speculative_pointer;
          discarding     <= 1'b0;
        end
        TAG_REWIND: begin
          speculative_pointer <= commit_pointer;
          discarding          <= 1'b0;
        end
        TAG_LINE: begin
          discarding <= 1'b0;
          // with every record in use the line's packets are dropped and its number is skipped
          if (records_full) begin
            speculative_pointer <= line_start_pointer;
            commit_pointer      <= line_start_pointer;
          end else begin
            speculative_pointer <= commit_pointer;
            line_start_pointer  <= commit_pointer;
          end
        end
      endcase
    end
  end

  // SRAM write stage
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= entry_accept;
  end

  always_ff @(posedge write_clk) begin
    write_address_held <= write_address;
    write_data         <= fifo_data[31:0];
  end

  // line records
  assign tail = head + record_count[1:0];

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head         <= '0;
      record_count <= '0;
    end else begin
      if (line_release)
        head <= head + 2'd1;
      if (record_push && !line_release)
        record_count <= record_count + 3'd1;
      else if (line_release && !record_push)
        record_count <= record_count - 3'd1;
    end
  end

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic [7:0] number_held;
    logic [8:0] end_held;
    logic       empty_held;
    logic       repeat_held;

    assign record_enable[index] = record_push & (tail == index);

    clock_gate u_record_gate (
      .clk     (unit_clk),
      .enable  (record_enable[index]),
      .test_en (scan_en),
      .gclk    (record_clk[index])
    );

    always_ff @(posedge record_clk[index] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        number_held <= '0;
        end_held    <= '0;
        empty_held  <= 1'b0;
        repeat_held <= 1'b0;
      end else begin
        number_held <= fifo_data[7:0];
        end_held    <= commit_pointer;
        empty_held  <= commit_pointer == line_start_pointer;
        repeat_held <= fifo_data[9];
      end
    end

    assign record_number[index] = number_held;
    assign record_end[index] = end_held;
    assign record_empty[index] = empty_held;
    assign record_repeat[index] = repeat_held;
    assign record_used[index] = {1'b0, 2'(index) - head} < record_count;
  end

  assign line_valid = record_count != 3'd0;
  assign line_number = record_number[head];
  assign line_empty = record_empty[head];
  // every record held was closed by a spurious TRS, so the link has not really closed the head line yet
  assign line_repeat = line_valid & &(record_repeat | ~record_used);
  assign head_end = record_end[head];

  // merger read port, receive writes go first
  assign read_ack = read & line_valid & (read_pointer != head_end) & ~write_valid;
  assign read_pointer_next = read_pointer + 9'd1;

  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_pointer <= '0;
    else if (line_release)
      read_pointer <= head_end;
    else
      read_pointer <= read_pointer_next;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_in_flight     <= 1'b0;
      last_in_flight     <= 1'b0;
      entry_valid        <= 1'b0;
      entry_last_of_line <= 1'b0;
    end else begin
      read_in_flight     <= read_ack;
      last_in_flight     <= read_pointer_next == head_end;
      entry_valid        <= read_in_flight;
      entry_last_of_line <= last_in_flight;
    end
  end

  assign entry = sram_dout;

  // SRAM port
  assign sram_men = write_valid | read_ack;
  assign sram_wen = write_valid;
  assign sram_ren = read_ack;
  assign sram_addr = write_valid ? write_address_held : read_pointer;
  assign sram_din = write_data;

  always @(posedge core_clk) begin
    release_with_line: assert (!line_release || line_valid)
      else $error("deskew_queue %0d: line_release without a line record", LINK);
  end

endmodule
