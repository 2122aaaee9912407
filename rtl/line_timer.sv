module line_timer
  import anc_pkg::*;
(
  input  logic            link_clk,
  input  logic            link_rst_n,
  input  logic            scan_en,
  input  logic [3:0]      link_active,
  input  logic [3:0]      trs_seen,
  input  logic [3:0][9:0] trs_xyz,
  output logic [3:0][7:0] link_number,
  output logic [3:0]      link_early,
  output logic            out_line_start,
  output logic [7:0]      out_line_number,
  output logic [9:0]      out_xyz,
  output logic [10:0]     window_end,
  output logic [10:0]     out_position,
  output logic [10:0]     line_length,
  output logic            ev_trs_lost
);

  localparam int          LINKS          = 4;
  localparam logic [10:0] NOMINAL_LENGTH = 11'd741;
  localparam logic [10:0] TOLERANCE      = 11'd32;
  localparam logic [10:0] EARLY_MARGIN   = 11'd2;
  localparam logic [10:0] START_POSITION = 11'(OUT_OFFSET - 1);
  localparam logic [3:0]  MAX_SHORTEN    = 4'd8;

  logic [LINKS-1:0][10:0] since;
  logic [LINKS-1:0][10:0] since_line;
  logic [LINKS-1:0][7:0]  number;
  logic [LINKS-1:0]       locked;
  logic [LINKS-1:0]       numbered;
  logic [LINKS-1:0]       steady;
  logic [LINKS-1:0]       continues;
  logic [LINKS-1:0]       alive;
  logic [LINKS-1:0]       move;
  logic [LINKS-1:0]       candidate;
  logic [LINKS-1:0][9:0]  link_xyz;
  logic [LINKS-1:0]       on_next_line;

  logic                   ref_valid;
  logic [1:0]             ref_link;
  logic [7:0]             ref_number;
  logic [9:0]             ref_xyz;
  logic                   ref_waiting;
  logic                   ref_missed;
  logic [10:0]            ref_pos;
  logic                   ref_accept;
  logic                   restart;
  logic [1:0]             restart_link;
  logic                   wrap;
  logic                   checkpoint;
  logic                   switch_now;
  logic [1:0]             switch_link;
  logic [10:0]            switch_since;
  logic                   ref_clk;
  logic                   past_half;
  logic                   at_half;
  logic                   ref_early;
  logic                   ref_near;
  logic                   ref_repeats;
  logic                   numbered_clk;
  logic                   borrow_xyz;

  logic [3:0][10:0]       history;
  logic [10:0]            length_low;
  logic [10:0]            continue_low;
  logic [10:0]            length_high;
  logic [10:0]            next_shortest;
  logic [10:0]            shortest;
  logic                   measure;
  logic                   history_clk;

  logic [7:0]             out_number;
  logic [10:0]            out_pos;
  logic [7:0]             line_gap;
  logic [10:0]            lag;
  logic [3:0]             shorten;
  logic                   start_due;
  logic                   out_clk;

  assign line_length    = history[0];
  assign length_low     = line_length - TOLERANCE;
  assign length_high    = line_length + TOLERANCE;
  assign continue_low   = shortest - EARLY_MARGIN;

  // nearest reference start
  assign past_half = {ref_pos, 1'b0} > {1'b0, line_length};
  assign at_half   = {ref_pos, 1'b0} == {1'b0, line_length};

  // per-link numbering
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic       track_clk;
    logic [9:0] last_xyz;
    logic [7:0] ref_ahead;
    logic       take_later;
    logic [7:0] nearest;
    logic [10:0] early_offset;
    logic [11:0] line_sum;

    cycle_counter u_since (
      .clk        (link_clk),
      .rst_n      (link_rst_n),
      .scan_en    (scan_en),
      .load       (trs_seen[k]),
      .load_value (11'd1),
      .count      (~&since[k]),
      .value      (since[k])
    );

    // a tie takes the later line when the earlier one would repeat or go back, so that the TRS
    // after a spurious one at exactly half a line of skew does not keep the link a line behind
    assign ref_ahead  = ref_number - number[k];
    assign take_later = past_half | (at_half & numbered[k] & ((ref_ahead == '0) | ref_ahead[7]));
    assign nearest    = take_later ? ref_number + 8'd1 : ref_number;

    // a spurious TRS continues only in the last two or three words of a line
    assign continues[k]   = locked[k] & (since[k] >= continue_low) & (since[k] <= length_high);
    assign link_number[k] = continues[k] ? number[k] + 8'd1 : nearest;
    assign alive[k]       = link_active[k] & steady[k] & (since[k] <= length_high);

    // A TRS less than a line after the link's last TRS that was not early closes its line early,
    // so the merger starts no skew timeout from that close. The count skips spurious TRS, so the
    // real line end after one still counts as a line end. It is the since count plus the count
    // that an early TRS carries over, which saves a second counter that runs in every cycle.
    assign line_sum      = {1'b0, since[k]} + {1'b0, early_offset};
    assign since_line[k] = line_sum[11] ? '1 : line_sum[10:0];
    assign link_early[k] = locked[k] & (since_line[k] < continue_low);
    assign candidate[k]   = alive[k] & (ref_link != 2'(k));

    assign link_xyz[k]     = last_xyz;
    assign on_next_line[k] = number[k] == ref_number + 8'd1;

    // a later link must be steady, so that one spurious TRS never moves the timing
    assign move[k] = trs_seen[k] & (ref_valid ? continues[k] & (number[k] + 8'd1 == ref_number) & (ref_pos != '0) : 1'b1);

    clock_gate u_track_gate (
      .clk     (link_clk),
      .enable  (trs_seen[k]),
      .test_en (scan_en),
      .gclk    (track_clk)
    );

    always_ff @(posedge track_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        number[k]    <= '0;
        last_xyz     <= '0;
        locked[k]    <= 1'b0;
        steady[k]    <= 1'b0;
        early_offset <= '0;
      end else begin
        number[k]    <= link_number[k];
        last_xyz     <= trs_xyz[k];
        locked[k]    <= 1'b1;
        steady[k]    <= continues[k];
        early_offset <= link_early[k] ? since_line[k] : 11'd0;
      end
    end
  end

  // links with a number, cleared while disabled
  clock_gate u_numbered_gate (
    .clk     (link_clk),
    .enable  ((|trs_seen) | (|(numbered & ~link_active))),
    .test_en (scan_en),
    .gclk    (numbered_clk)
  );

  always_ff @(posedge numbered_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      numbered <= '0;
    else
      numbered <= link_active & (numbered | trs_seen);
  end

  // reference line
  // A TRS early in a line that a TRS started, with that line's number again, is spurious and
  // is not followed. After a TRS that took the next number in mid-line the reference runs free,
  // and the real TRS that repeats that number is followed.
  assign ref_early   = ref_pos <= TOLERANCE;
  assign ref_near    = ref_early | (ref_pos >= length_low);
  assign ref_repeats = ref_early & ~ref_waiting & (number[ref_link] == ref_number);
  assign ref_accept  = trs_seen[ref_link] & (continues[ref_link] | (ref_near & ~ref_repeats));
  assign restart    = ref_accept | (|move);
  assign wrap       = ref_valid & ~restart & (ref_pos == line_length - 11'd1);

  // missing only when the reference link is also overdue on its own TRS, so a step in its skew
  // past the tolerance costs one lost TRS and not two
  assign checkpoint = ref_waiting & ~restart & (ref_pos == TOLERANCE) & (since[ref_link] >= length_high);

  assign switch_now = checkpoint & (ref_missed | ~link_active[ref_link]) & (|candidate);

  assign ev_trs_lost = checkpoint & link_active[ref_link];

  always_comb begin
    restart_link = ref_link;
    if (!ref_accept) begin
      for (int k = LINKS - 1; k >= 0; k--) begin
        if (move[k])
          restart_link = 2'(k);
      end
    end
  end

  // the most recent TRS among the other live links is the latest one
  always_comb begin
    switch_link  = ref_link;
    switch_since = '1;
    for (int k = 0; k < LINKS; k++) begin
      if (candidate[k] && since[k] < switch_since) begin
        switch_link  = 2'(k);
        switch_since = since[k];
      end
    end
  end

  // a line that starts without its reference TRS takes the XYZ of the most recent live TRS of that line
  assign borrow_xyz = (|candidate) & on_next_line[switch_link];

  cycle_counter u_ref_pos (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .load       (restart | wrap),
    .load_value ({10'd0, restart}),
    .count      (ref_valid),
    .value      (ref_pos)
  );

  clock_gate u_ref_gate (
    .clk     (link_clk),
    .enable  (restart | wrap | checkpoint),
    .test_en (scan_en),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ref_valid   <= 1'b0;
      ref_link    <= '0;
      ref_number  <= '0;
      ref_xyz     <= '0;
      ref_waiting <= 1'b0;
      ref_missed  <= 1'b0;
    end else if (restart) begin
      ref_valid   <= 1'b1;
      ref_link    <= restart_link;
      ref_number  <= link_number[restart_link];
      ref_xyz     <= trs_xyz[restart_link];
      ref_waiting <= 1'b0;
      ref_missed  <= 1'b0;
    end else if (wrap) begin
      ref_number  <= ref_number + 8'd1;
      ref_waiting <= 1'b1;
      if (borrow_xyz)
        ref_xyz <= link_xyz[switch_link];
    end else begin
      if (switch_now)
        ref_link <= switch_link;
      ref_waiting <= 1'b0;
      ref_missed  <= ~switch_now;
    end
  end

  // line length history
  // Lengths start at the nominal 741 cycles, so numbering works from the first TRS after reset.
  assign measure = trs_seen[ref_link] & continues[ref_link];

  clock_gate u_history_gate (
    .clk     (link_clk),
    .enable  (measure),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  // shortest of the four, registered so that no compare chain reaches the gate enables
  always_comb begin
    next_shortest = since[ref_link];
    for (int index = 0; index < 3; index++) begin
      if (history[index] < next_shortest)
        next_shortest = history[index];
    end
  end

  always_ff @(posedge history_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      history  <= {4{NOMINAL_LENGTH}};
      shortest <= NOMINAL_LENGTH;
    end else begin
      history[0] <= since[ref_link];
      history[1] <= history[0];
      history[2] <= history[1];
      history[3] <= history[2];
      shortest   <= next_shortest;
    end
  end

  // output line
  // Line m starts once reference line m reaches OUT_OFFSET and line m-1 has passed its window.
  // A late start shortens the next line by up to eight words, and its window closes as much earlier.
  assign line_gap  = ref_number - out_number;
  assign lag       = ref_pos - START_POSITION;
  assign shorten   = ((line_gap == 8'd1) && (lag < 11'(MAX_SHORTEN))) ? lag[3:0] : MAX_SHORTEN;
  assign start_due = (out_pos > window_end) & (((line_gap == 8'd1) & (ref_pos >= START_POSITION)) | ((line_gap > 8'd1) & ~line_gap[7]));

  cycle_counter u_out_pos (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .load       (start_due),
    .load_value ('0),
    .count      (~&out_pos),
    .value      (out_pos)
  );

  clock_gate u_out_gate (
    .clk     (link_clk),
    .enable  (start_due),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_number <= 8'hFF;
      out_xyz    <= '0;
      window_end <= '0;
    end else begin
      out_number <= out_number + 8'd1;
      out_xyz    <= ref_xyz;
      window_end <= shortest - 11'd2 - 11'(shorten);
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      out_line_start <= 1'b0;
    else
      out_line_start <= start_due;
  end

  assign out_line_number = out_number;

  // word position for every transmit port, held at its top value until the first line
  logic [10:0] position_count;
  logic        position_started;
  logic        started_clk;

  cycle_counter u_position (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .load       (out_line_start),
    .load_value (11'd1),
    .count      (~&position_count),
    .value      (position_count)
  );

  clock_gate u_started_gate (
    .clk     (link_clk),
    .enable  (out_line_start & ~position_started),
    .test_en (scan_en),
    .gclk    (started_clk)
  );

  always_ff @(posedge started_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      position_started <= 1'b0;
    else
      position_started <= 1'b1;
  end

  assign out_position = position_started ? position_count : '1;

endmodule
