module tx_port
  import anc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        event_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_data,
  input  logic        out_line_start,
  input  logic [7:0]  out_line_number,
  input  logic [9:0]  out_xyz,
  input  logic [10:0] window_end,
  input  logic [10:0] position,
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_flushing,
  output logic [4:0]  pins,
  output logic        skip_toggle,
  output logic [7:0]  skip_line,
  output logic [4:0]  skip_keep,
  output logic        ev_held_back,
  output logic        ev_completed,
  output logic        ev_stale
);

  typedef enum logic [3:0] {
    WAIT_FIRST_LINE,
    IDLE,
    LINE_OPEN,
    DROP_REST,
    DROP_LINE,
    SEND_ADF1,
    SEND_ADF2,
    SEND_DID,
    SEND_SDID,
    SEND_DC,
    SEND_DATA,
    SEND_FILL,
    SEND_CHECKSUM
  } state_t;

  localparam logic [1:0] LINK_FIELD = LINK[1:0];

  // held-back packets and stale lines are dropped at the FIFO's pace, so their events wait in
  // pending counts and leave at one pulse per 7 cycles for the pulse crossing to the core
  localparam logic [2:0] EVENT_SPACING = 3'd6;

  state_t      state;
  state_t      state_next;
  logic        line_lost;
  logic        line_lost_next;
  logic        skip_sent;
  logic        skip_sent_next;
  logic        control_enable;
  logic        control_clk;

  logic        skip;
  logic        skip_after;
  logic [7:0]  skip_number;
  logic [3:0]  headers;
  logic        header_pop;
  logic        headers_clk;
  logic        skip_clk;

  logic        held_event;
  logic        skipped_take;
  logic [8:0]  skipped_event;
  logic [9:0]  held_sum;
  logic        stale_event;
  logic [8:0]  held_pending;
  logic [8:0]  held_pending_next;
  logic [2:0]  stale_pending;
  logic [2:0]  stale_pending_next;
  logic [2:0]  spacing;
  logic [2:0]  spacing_next;
  logic        drain;
  logic        event_enable;
  logic        event_clk;

  logic [9:0]  did_word;
  logic [9:0]  sdid_word;
  logic [9:0]  dc_word;
  logic        header_clk;

  logic [1:0]  slot;
  logic [7:0]  udw_count;
  logic [8:0]  checksum;
  logic        broken;
  logic        packet_enable;
  logic        packet_clk;

  logic        start;
  logic        hold_back;
  logic        stale;
  logic        complete;
  logic [9:0]  engine_word;
  logic [9:0]  word;
  logic [4:0]  launch_low;
  logic [4:0]  launch_high;
  logic [4:0]  launch_high_next;
  logic        start_shown;
  logic [8:0]  shown_word;
  logic [4:0]  rise_data;
  logic [4:0]  fall_data;

  logic [2:0][29:0] tail_entry;
  logic [1:0]  tail_count;
  logic [6:0]  fetched;
  logic        entries_left;
  logic        in_packet;
  logic        use_tail;
  logic [29:0] entry;
  logic        entry_ready;
  logic        consume;
  logic        fetch;
  logic        prefetch;
  logic        tail_clk;

  // fifo head
  logic [1:0]  head_tag;
  logic        head_header;
  logic        head_data;
  logic        head_line_start;
  logic        head_line_end;
  logic        head_skipped;
  logic [8:0]  head_skipped_packets;
  logic [7:0]  line_distance;
  logic [7:0]  head_dc;
  logic [11:0] packet_end;
  logic        fits;
  logic        window_closed;
  logic        last_fit;
  logic        rest_closed;
  logic        rest_drop;
  logic        packet_space;

  assign head_tag        = fifo_data[33:32];
  assign head_header     = fifo_valid && head_tag == TAG_ENTRY && !fifo_data[31];
  assign head_data       = fifo_valid && head_tag == TAG_ENTRY && fifo_data[31];
  assign head_line_start = fifo_valid && head_tag == TAG_LINE_START;
  assign head_line_end   = fifo_valid && head_tag == TAG_LINE;
  assign head_skipped    = fifo_data[8];
  assign head_skipped_packets = fifo_data[17:9];
  assign line_distance   = out_line_number - 8'd2 - fifo_data[7:0];
  assign head_dc         = fifo_data[7:0];
  assign packet_end      = {1'b0, position} + {4'b0, head_dc} + 12'd7;
  assign fits            = packet_end <= {1'b0, window_end};
  assign window_closed   = {1'b0, position} + 12'd7 > {1'b0, window_end};
  assign last_fit        = packet_end + 12'd7 > {1'b0, window_end};
  assign rest_closed     = {1'b0, position} + {6'd0, head_dc[7:2]} + {11'd0, head_dc != 8'd0} + 12'd8
                         > {1'b0, window_end};
  assign packet_space    = position >= 11'(TRS_WORDS);

  // user data words
  logic [9:0]  data_word;
  logic [9:0]  head_word;
  logic [7:0]  patched;
  logic        payload_id;
  logic        last_udw;
  logic [8:0]  checksum_out;
  logic [9:0]  checksum_word;

  // the data entry in use, from the fifo head or taken ahead
  assign use_tail    = tail_count != 2'd0;
  assign entry       = use_tail ? tail_entry[0] : fifo_data[29:0];
  assign entry_ready = use_tail || head_data;

  always_comb begin
    unique case (slot)
      2'd0:    head_word = entry[29:20];
      2'd1:    head_word = entry[19:10];
      default: head_word = entry[9:0];
    endcase
  end

  // ST 352 channel assignment field carries this link's number
  assign payload_id = did_word[7:0] == PAYLOAD_ID_DID && sdid_word[7:0] == PAYLOAD_ID_SDID;
  assign patched    = {LINK_FIELD, head_word[5:0]};

  always_comb begin
    if (payload_id && udw_count == 8'(PAYLOAD_ID_LINK_WORD))
      data_word = {~(^patched), ^patched, patched};
    else
      data_word = head_word;
  end

  assign last_udw      = udw_count + 8'd1 == dc_word[7:0];
  assign checksum_out  = broken ? ~checksum : checksum;
  assign checksum_word = {~checksum_out[8], checksum_out};

  // packet engine
  always_comb begin
    state_next  = state;
    fifo_pop    = 1'b0;
    start       = 1'b0;
    hold_back   = 1'b0;
    stale       = 1'b0;
    skip        = 1'b0;
    skip_after  = 1'b0;
    skipped_take = 1'b0;
    complete    = 1'b0;
    engine_word = WORD_BLANK;

    unique case (state)
      WAIT_FIRST_LINE: begin
        if (out_line_start)
          state_next = IDLE;
      end

      IDLE: begin
        if (fifo_valid) begin
          if (head_line_start) begin
            if (line_distance == 8'd0) begin
              fifo_pop   = 1'b1;
              state_next = LINE_OPEN;
            end else if (!line_distance[7]) begin
              fifo_pop   = 1'b1;
              stale      = 1'b1;
              skip       = 1'b1;
              state_next = DROP_LINE;
            end
          end else begin
            // leftovers of a line whose start was flushed
            fifo_pop = 1'b1;
          end
        end
      end

      // a flush can close the fifo after the falling edge that launched an ADF, so the packet
      // goes on from that start and is completed with blanking
      // packets that the queue skipped at the window's close were held back
      LINE_OPEN: begin
        if (head_line_end) begin
          fifo_pop     = 1'b1;
          skipped_take = 1'b1;
          state_next   = IDLE;
        end else if (head_line_start || line_lost) begin
          state_next = IDLE;
        end else if (out_line_start) begin
          skip       = !skip_sent;
          state_next = DROP_REST;
        end else begin
          // Once no later packet can start inside the window, the queue skips the rest of the line.
          // The port pops at most one entry a cycle, so a held-back packet of DC words keeps the
          // next header at least ceil(DC/3) + 1 cycles away, which DC/4 + 1 + (DC != 0) bounds.
          skip = window_closed && !skip_sent;
          if ((head_header || start_shown) && packet_space) begin
            if (fits) begin
              // No packet can follow this one inside the window, so the queue skips the rest
              // of the line behind it while it is on the pins.
              fifo_pop    = 1'b1;
              start       = 1'b1;
              engine_word = WORD_ZERO;
              skip        = last_fit && !skip_sent;
              skip_after  = 1'b1;
              state_next  = SEND_ADF1;
            end else begin
              fifo_pop  = 1'b1;
              hold_back = 1'b1;
              skip      = rest_closed && !skip_sent;
            end
          end else if (head_data) begin
            // data of a held-back or completed packet
            fifo_pop = 1'b1;
          end
        end
      end

      // the rest of a line at the next line start is stale only if it still holds a packet
      DROP_REST: begin
        if (head_line_end) begin
          fifo_pop   = 1'b1;
          stale      = head_skipped;
          state_next = IDLE;
        end else if (head_line_start || line_lost) begin
          state_next = IDLE;
        end else if (head_header) begin
          fifo_pop   = 1'b1;
          stale      = 1'b1;
          state_next = DROP_LINE;
        end else if (fifo_valid) begin
          fifo_pop = 1'b1;
        end
      end

      DROP_LINE: begin
        if (head_line_end) begin
          fifo_pop   = 1'b1;
          state_next = IDLE;
        end else if (head_line_start || line_lost) begin
          state_next = IDLE;
        end else if (fifo_valid) begin
          fifo_pop = 1'b1;
        end
      end

      SEND_ADF1: begin
        engine_word = WORD_ONES;
        state_next  = SEND_ADF2;
      end

      SEND_ADF2: begin
        engine_word = WORD_ONES;
        state_next  = SEND_DID;
      end

      SEND_DID: begin
        engine_word = did_word;
        state_next  = SEND_SDID;
      end

      SEND_SDID: begin
        engine_word = sdid_word;
        state_next  = SEND_DC;
      end

      SEND_DC: begin
        engine_word = dc_word;
        if (dc_word[7:0] == 8'd0)
          state_next = SEND_CHECKSUM;
        else
          state_next = SEND_DATA;
      end

      // a packet whose data ran out or was flushed is finished to its DC with blanking
      SEND_DATA: begin
        if (entry_ready) begin
          engine_word = data_word;
          fifo_pop    = !use_tail && (last_udw || slot == 2'd2);
        end else begin
          complete = 1'b1;
        end
        if (last_udw)
          state_next = SEND_CHECKSUM;
        else if (!entry_ready)
          state_next = SEND_FILL;
      end

      SEND_FILL: begin
        if (last_udw)
          state_next = SEND_CHECKSUM;
      end

      SEND_CHECKSUM: begin
        engine_word = checksum_word;
        state_next  = LINE_OPEN;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // behind the last packet of the window, entries of the rest of the line are dropped once none
    // of the packet's own entries is left in the fifo
    if (prefetch)
      fifo_pop = 1'b1;
    if (rest_drop && (head_header || head_data)) begin
      fifo_pop  = 1'b1;
      hold_back = head_header;
    end

    // a line start always wins the wire, so a packet still in flight is cut
    if (out_line_start && state >= SEND_ADF1) begin
      stale      = 1'b1;
      skip       = !skip_sent;
      state_next = DROP_LINE;
    end
  end

  assign ev_completed = complete;

  // A skip is asked for only at the start of the last packet of the window, so skip_sent marks it.
  // That packet takes up to three data entries ahead into the port, so the rest of the line leaves
  // the fifo while the packet is still on the pins and the line end and next line start can cross
  // in time for word 4.
  assign in_packet    = state >= SEND_ADF1 && state <= SEND_FILL;
  assign entries_left = {1'b0, fetched, 1'b0} + {2'b0, fetched} < {1'b0, dc_word[7:0]};
  assign consume      = state == SEND_DATA && entry_ready && (last_udw || slot == 2'd2);
  assign prefetch     = skip_sent && in_packet && !out_line_start && head_data && entries_left
                      && !(consume && !use_tail) && (tail_count != 2'd3 || (consume && use_tail));
  assign fetch        = prefetch || (consume && !use_tail);

  assign rest_drop = skip_sent && !out_line_start
                   && (state == SEND_CHECKSUM || (in_packet && !entries_left));

  clock_gate u_tail_gate (
    .clk     (link_clk),
    .enable  (start || fetch || (consume && use_tail)),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fetched    <= '0;
      tail_count <= '0;
    end else if (start) begin
      fetched    <= '0;
      tail_count <= '0;
    end else begin
      fetched    <= fetched + 7'(fetch);
      tail_count <= tail_count + 2'(prefetch) - 2'(consume && use_tail);
    end
  end

  always_ff @(posedge tail_clk) begin
    if (consume && use_tail) begin
      tail_entry[0] <= tail_entry[1];
      tail_entry[1] <= tail_entry[2];
    end
    if (prefetch)
      tail_entry[tail_count - 2'(consume && use_tail)] <= fifo_data[29:0];
  end

  // engine control registers
  assign line_lost_next = fifo_flushing || (line_lost && state != IDLE);
  assign skip_sent_next = state_next != IDLE && (skip_sent || skip);

  assign control_enable = {state_next, line_lost_next, skip_sent_next} != {state, line_lost, skip_sent};

  clock_gate u_control_gate (
    .clk     (link_clk),
    .enable  (control_enable),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state     <= WAIT_FIRST_LINE;
      line_lost <= 1'b0;
      skip_sent <= 1'b0;
    end else begin
      state     <= state_next;
      line_lost <= line_lost_next;
      skip_sent <= skip_sent_next;
    end
  end

  // skip request to the queue, the line number held with a toggle
  // an open line is numbered m-2 until output line m+1 starts, and m-3 from then on
  always_comb begin
    if (state == IDLE)
      skip_number = fifo_data[7:0];
    else if (out_line_start)
      skip_number = out_line_number - 8'd3;
    else
      skip_number = out_line_number - 8'd2;
  end

  clock_gate u_skip_gate (
    .clk     (link_clk),
    .enable  (skip),
    .test_en (scan_en),
    .gclk    (skip_clk)
  );

  always_ff @(posedge skip_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      skip_toggle <= 1'b0;
      skip_line   <= '0;
      skip_keep   <= '0;
    end else begin
      skip_toggle <= ~skip_toggle;
      skip_line   <= skip_number;
      skip_keep   <= {skip_after, headers + 4'd1};
    end
  end

  // headers popped in the open line, so that a skip keeps the packet on the pins
  // The queue is at most five entries ahead of the port (four in the FIFO and one read in
  // flight), so four bits tell its packet apart.
  assign header_pop = (state == IDLE && fifo_pop && head_line_start) || (fifo_pop && head_header);

  clock_gate u_headers_gate (
    .clk     (link_clk),
    .enable  (header_pop),
    .test_en (scan_en),
    .gclk    (headers_clk)
  );

  always_ff @(posedge headers_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      headers <= '0;
    else if (head_line_start)
      headers <= '0;
    else
      headers <= headers + 4'd1;
  end

  // pending event counts
  // They are reset by rst_n only, so events raised before a link soft reset are still counted.
  // the hold-back and stale decisions read the crossing fifo's words, so they are registered
  // before the counts to keep the path from the fifo storage short
  assign drain        = spacing == 3'd0;
  assign ev_held_back = drain && held_pending != '0;
  assign ev_stale     = drain && stale_pending != '0;

  assign held_sum = {1'b0, held_pending} + {1'b0, skipped_event} + {9'd0, held_event} - {9'd0, ev_held_back};

  always_comb begin
    if (held_sum > 10'd511)
      held_pending_next = '1;
    else
      held_pending_next = held_sum[8:0];
  end

  always_comb begin
    stale_pending_next = stale_pending;
    if (stale_event && !ev_stale && stale_pending != '1)
      stale_pending_next = stale_pending + 3'd1;
    else if (!stale_event && ev_stale)
      stale_pending_next = stale_pending - 3'd1;
  end

  always_comb begin
    if (ev_held_back || ev_stale)
      spacing_next = EVENT_SPACING;
    else if (spacing != 3'd0)
      spacing_next = spacing - 3'd1;
    else
      spacing_next = spacing;
  end

  assign event_enable = hold_back || stale || skipped_take || held_event || stale_event || skipped_event != '0
                      || held_pending != '0 || stale_pending != '0 || spacing != 3'd0;

  clock_gate u_event_gate (
    .clk     (link_clk),
    .enable  (event_enable),
    .test_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      held_event    <= 1'b0;
      stale_event   <= 1'b0;
      skipped_event <= '0;
      held_pending  <= '0;
      stale_pending <= '0;
      spacing       <= 3'd0;
    end else begin
      held_event    <= hold_back;
      stale_event   <= stale;
      skipped_event <= skipped_take ? head_skipped_packets : 9'd0;
      held_pending  <= held_pending_next;
      stale_pending <= stale_pending_next;
      spacing       <= spacing_next;
    end
  end

  // header words, behind the packet gate that opens on the same start
  clock_gate u_header_gate (
    .clk     (packet_clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    did_word  <= fifo_data[29:20];
    sdid_word <= fifo_data[19:10];
    dc_word   <= fifo_data[9:0];
  end

  // user data count and checksum
  // the checksum sums the words as launched, so a data word shown just before a flush is counted
  assign shown_word    = {launch_high_next[3:0], launch_low};
  assign packet_enable = start || (state >= SEND_DID && state <= SEND_FILL);

  clock_gate u_packet_gate (
    .clk     (link_clk),
    .enable  (packet_enable),
    .test_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (start) begin
      slot      <= 2'd0;
      udw_count <= 8'd0;
      checksum  <= 9'd0;
      broken    <= 1'b0;
    end else begin
      checksum <= checksum + shown_word;
      if (state == SEND_DATA || state == SEND_FILL) begin
        udw_count <= udw_count + 8'd1;
        if (entry_ready && state == SEND_DATA) begin
          if (slot == 2'd2)
            slot <= 2'd0;
          else
            slot <= slot + 2'd1;
        end else begin
          broken <= 1'b1;
        end
      end
    end
  end

  // TRS and blanking
  always_comb begin
    if (out_line_start)
      word = WORD_ONES;
    else if (position == 11'd1 || position == 11'd2)
      word = WORD_ZERO;
    else if (position == 11'd3)
      word = out_xyz;
    else
      word = engine_word;
  end

  // DDR launch, bits 4:0 while link_clk is high and bits 9:5 while it is low
  // both halves are taken at the falling edge, because a flush closes the fifo at any time and
  // halves sampled half a cycle apart could come from two different words
  // The reset is taken at the falling edge only, and launch_high follows launch_high_next without
  // one, so a reset that asserts between link_clk edges still lets the word on the pins finish.
  always_ff @(negedge link_clk) begin
    if (!link_rst_n) begin
      launch_low       <= WORD_BLANK[4:0];
      launch_high_next <= WORD_BLANK[9:5];
      start_shown      <= 1'b0;
    end else begin
      launch_low       <= word[4:0];
      launch_high_next <= word[9:5];
      start_shown      <= start;
    end
  end

  always_ff @(posedge link_clk) begin
    launch_high <= launch_high_next;
  end

  // pending counts never pass their top
  always @(posedge link_clk) begin
    held_count_room: assert (!(event_rst_n && held_sum > 10'd511))
      else $error("tx_port %0d: held-back event lost, its pending count is full", LINK);
    stale_count_room: assert (!(event_rst_n && stale_event && !ev_stale && stale_pending == '1))
      else $error("tx_port %0d: stale event lost, its pending count is full", LINK);
  end

  // pin stage
  // In test mode bits 1:0 carry the scan chain outputs on both halves, so the pin holds its
  // value while link_clk toggles.
  assign rise_data = {launch_low[4:2], test_mode ? scan_data : launch_low[1:0]};
  assign fall_data = {launch_high[4:2], test_mode ? scan_data : launch_high[1:0]};

  for (genvar index = 0; index < 5; index++) begin : g_pin
    ddr_output u_output (
      .clk       (link_clk),
      .rise_data (rise_data[index]),
      .fall_data (fall_data[index]),
      .pin       (pins[index])
    );
  end

endmodule
