module rx_port
  import anc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  pins,
  input  logic        enable,
  input  logic [7:0]  line_number,
  input  logic        line_early,
  output logic        trs_seen,
  output logic [9:0]  trs_xyz,
  output logic        fifo_push,
  output logic [33:0] fifo_data,
  input  logic        fifo_ready,
  output logic        ev_packet_ok,
  output logic        ev_parity_error,
  output logic        ev_checksum_error,
  output logic        ev_format_error,
  output logic        ev_dropped
);

  typedef enum logic [1:0] {
    TRS_HUNT,
    TRS_ONES,
    TRS_ZERO,
    TRS_XYZ
  } trs_state_t;

  typedef enum logic [2:0] {
    PARSE_HUNT,
    PARSE_ADF_ZERO,
    PARSE_ADF_ONES,
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_CHECKSUM
  } parse_state_t;

  logic         capture_clk;
  logic [4:0]   low_half;
  logic [9:0]   word;
  logic         word_zero;
  logic         word_ones;
  logic         word_marker;
  logic         word_parity_ok;

  trs_state_t   trs_state;
  trs_state_t   trs_next;
  logic         trs_found;

  logic         line_open;
  logic         line_error;
  logic [7:0]   line_current;
  logic         line_clk;
  logic         pending_rewind;
  logic         pending_line;
  logic         line_repeat;
  logic [9:0]   pending_payload;
  logic         pending_clk;

  parse_state_t parse_state;
  parse_state_t parse_next;
  logic [1:0]   slot;
  logic [1:0]   slot_next;
  logic [7:0]   remaining;
  logic [7:0]   remaining_next;
  logic [8:0]   sum;
  logic [8:0]   sum_next;
  logic [9:0]   hold0;
  logic [9:0]   hold1;
  logic         path_enable;
  logic         path_clk;
  logic         packet_enable;
  logic         packet_clk;
  logic         hold0_clk;
  logic         hold1_clk;

  logic         in_header;
  logic         in_data;
  logic         last_word;
  logic         entry_due;
  logic         commit_due;
  logic         blocked;
  logic         checksum_ok;
  logic         abort_rewind;
  logic [1:0]   entry_kind;
  logic [9:0]   entry_word0;
  logic [9:0]   entry_word1;
  logic [9:0]   entry_word2;

  // ddr capture
  // The falling-edge half is clocked through an inverter cell of its own, so that the clock tree
  // can tap it at the root of that half's branch and balance both halves on the link clock.
  clock_inverter u_capture_inverter (
    .clk   (link_clk),
    .clk_n (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      low_half <= '0;
    else
      low_half <= pins;
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      word <= '0;
    else
      word <= {pins, low_half};
  end

  assign word_zero      = (word == WORD_ZERO);
  assign word_ones      = (word == WORD_ONES);
  assign word_marker    = word_zero | word_ones;
  assign word_parity_ok = (word[8] == ^word[7:0]) & (word[9] != word[8]);

  // trs detection
  always_comb begin
    trs_next = TRS_HUNT;
    if (word_ones)
      trs_next = TRS_ONES;
    else if (word_zero && trs_state == TRS_ONES)
      trs_next = TRS_ZERO;
    else if (word_zero && trs_state == TRS_ZERO)
      trs_next = TRS_XYZ;
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      trs_state <= TRS_HUNT;
    else
      trs_state <= trs_next;
  end

  assign trs_found = (trs_state == TRS_XYZ);
  assign trs_seen  = trs_found & enable;
  assign trs_xyz   = word;

  // line open and close
  // The enable is sampled at each TRS, so a line that was opened is always closed by a line token.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      line_open  <= 1'b0;
      line_error <= 1'b0;
    end else if (trs_found) begin
      line_open  <= enable;
      line_error <= 1'b0;
    end else if (ev_format_error) begin
      line_error <= 1'b1;
    end
  end

  clock_gate u_line_gate (
    .clk     (link_clk),
    .enable  (trs_seen),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      line_current <= '0;
    else
      line_current <= line_number;
  end

  // A TRS that takes the number of the line it closes, or comes early in the line, is spurious.
  // The flag travels with the line end, so that the merger never starts its skew timer from such
  // an early close.
  assign line_repeat = enable & ((line_number == line_current) | line_early);

  // tokens waiting for the fifo
  // A line that opens first rewinds whatever packet a reset left open in the queue.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      pending_rewind <= 1'b0;
      pending_line   <= 1'b0;
    end else begin
      if (abort_rewind || (trs_seen && !line_open))
        pending_rewind <= 1'b1;
      else if (fifo_ready)
        pending_rewind <= 1'b0;
      if (trs_found && line_open)
        pending_line <= 1'b1;
      else if (fifo_ready && !pending_rewind)
        pending_line <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk     (link_clk),
    .enable  (trs_found & line_open),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      pending_payload <= '0;
    else
      pending_payload <= {line_repeat, line_error, line_current};
  end

  // packet parser
  assign in_header   = (parse_state == PARSE_HEADER);
  assign in_data     = (parse_state == PARSE_DATA);
  assign last_word   = (remaining == 8'd1);
  assign blocked     = ~fifo_ready | pending_rewind | pending_line;
  assign checksum_ok = (word[8:0] == sum) & (word[9] != word[8]);

  always_comb begin
    parse_next        = PARSE_HUNT;
    slot_next         = slot;
    remaining_next    = remaining;
    sum_next          = sum + word[8:0];
    entry_due         = 1'b0;
    commit_due        = 1'b0;
    abort_rewind      = 1'b0;
    ev_packet_ok      = 1'b0;
    ev_parity_error   = 1'b0;
    ev_checksum_error = 1'b0;
    ev_format_error   = 1'b0;
    ev_dropped        = 1'b0;
    case (parse_state)
      PARSE_HUNT: begin
        if (word_zero)
          parse_next = PARSE_ADF_ZERO;
      end
      PARSE_ADF_ZERO: begin
        if (word_ones)
          parse_next = PARSE_ADF_ONES;
        else if (word_zero)
          parse_next = PARSE_ADF_ZERO;
      end
      PARSE_ADF_ONES: begin
        slot_next = 2'd0;
        sum_next  = '0;
        if (word_ones)
          parse_next = PARSE_HEADER;
        else if (word_zero)
          parse_next = PARSE_ADF_ZERO;
      end
      PARSE_HEADER: begin
        if (word_marker) begin
          ev_format_error = 1'b1;
          if (word_zero)
            parse_next = PARSE_ADF_ZERO;
        end else if (!word_parity_ok) begin
          ev_parity_error = 1'b1;
        end else if (slot != 2'd2) begin
          slot_next  = slot + 2'd1;
          parse_next = PARSE_HEADER;
        end else if (blocked) begin
          ev_dropped = 1'b1;
        end else begin
          entry_due      = 1'b1;
          slot_next      = 2'd0;
          remaining_next = word[7:0];
          if (word[7:0] == 8'd0)
            parse_next = PARSE_CHECKSUM;
          else
            parse_next = PARSE_DATA;
        end
      end
      PARSE_DATA: begin
        if (word_marker) begin
          ev_format_error = 1'b1;
          abort_rewind    = 1'b1;
          if (word_zero)
            parse_next = PARSE_ADF_ZERO;
        end else if (blocked) begin
          ev_dropped   = 1'b1;
          abort_rewind = 1'b1;
        end else begin
          entry_due      = (slot == 2'd2) | last_word;
          slot_next      = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          remaining_next = remaining - 8'd1;
          if (last_word)
            parse_next = PARSE_CHECKSUM;
          else
            parse_next = PARSE_DATA;
        end
      end
      PARSE_CHECKSUM: begin
        if (word_marker) begin
          ev_format_error = 1'b1;
          abort_rewind    = 1'b1;
          if (word_zero)
            parse_next = PARSE_ADF_ZERO;
        end else if (!checksum_ok) begin
          ev_checksum_error = 1'b1;
          abort_rewind      = 1'b1;
        end else if (blocked) begin
          ev_dropped   = 1'b1;
          abort_rewind = 1'b1;
        end else begin
          commit_due   = 1'b1;
          ev_packet_ok = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // the packet path runs only while a packet or an adf is in progress
  assign path_enable = (parse_state != PARSE_HUNT) | word_zero;
  assign packet_enable = line_open & path_enable;

  clock_gate u_path_gate (
    .clk     (link_clk),
    .enable  (path_enable),
    .test_en (scan_en),
    .gclk    (path_clk)
  );

  clock_gate u_packet_gate (
    .clk     (path_clk),
    .enable  (packet_enable),
    .test_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      parse_state <= PARSE_HUNT;
      slot        <= '0;
      remaining   <= '0;
      sum         <= '0;
    end else begin
      parse_state <= parse_next;
      slot        <= slot_next;
      remaining   <= remaining_next;
      sum         <= sum_next;
    end
  end

  clock_gate u_hold0_gate (
    .clk     (path_clk),
    .enable  ((in_header | in_data) & (slot == 2'd0)),
    .test_en (scan_en),
    .gclk    (hold0_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= word;
  end

  clock_gate u_hold1_gate (
    .clk     (path_clk),
    .enable  ((in_header | in_data) & (slot == 2'd1)),
    .test_en (scan_en),
    .gclk    (hold1_clk)
  );

  always_ff @(posedge hold1_clk) begin
    hold1 <= word;
  end

  // entry packing, three words per entry
  assign entry_kind  = in_data ? {1'b1, last_word} : {1'b0, word[7:0] == 8'd0};
  assign entry_word0 = (slot == 2'd0) ? word : hold0;
  assign entry_word1 = (slot == 2'd1) ? word : (slot == 2'd2) ? hold1 : WORD_ZERO;
  assign entry_word2 = (slot == 2'd2) ? word : WORD_ZERO;

  // fifo write, tokens first
  assign fifo_push = fifo_ready & (pending_rewind | pending_line | entry_due | commit_due);

  always_comb begin
    if (pending_rewind)
      fifo_data = {TAG_REWIND, 32'd0};
    else if (pending_line)
      fifo_data = {TAG_LINE, 22'd0, pending_payload};
    else if (commit_due)
      fifo_data = {TAG_COMMIT, 32'd0};
    else
      fifo_data = {TAG_ENTRY, entry_kind, entry_word0, entry_word1, entry_word2};
  end

endmodule
