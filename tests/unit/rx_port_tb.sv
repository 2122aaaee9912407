`timescale 1ns/1ps

module rx_port_tb;

  import anc_pkg::*;

  typedef struct {
    logic [9:0] word;
    logic       ready;
    logic       enable;
  } slot_t;

  typedef enum {
    GOOD,
    PARITY_DID,
    PARITY_SDID,
    PARITY_DC,
    BAD_CHECKSUM,
    BAD_CHECKSUM_BIT9,
    ADF_IN_DATA,
    DC_MISSING,
    TRS_IN_DATA,
    DROP_DATA,
    DROP_HEADER,
    DROP_CHECKSUM
  } variant_t;

  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b1;
  logic [4:0]  pins = '0;
  logic        enable = 1'b1;
  logic [7:0]  line_number;
  logic [7:0]  next_number = 8'h40;
  logic        next_repeat = 1'b0;
  bit          repeat_flags [$];
  logic        trs_seen;
  logic [9:0]  trs_xyz;
  logic        fifo_push;
  logic [33:0] fifo_data;
  logic        fifo_ready = 1'b1;
  logic        ev_packet_ok;
  logic        ev_parity_error;
  logic        ev_checksum_error;
  logic        ev_format_error;
  logic        ev_dropped;

  slot_t       stream [$];
  slot_t       current;
  slot_t       previous;
  logic [33:0] expected [$];
  logic [9:0]  expected_xyz [$];

  logic        model_open = 1'b0;
  logic        model_error = 1'b0;
  logic        model_enable = 1'b1;
  logic [7:0]  model_next = 8'h40;
  logic [7:0]  model_line = '0;

  int          want_ok = 0;
  int          want_parity = 0;
  int          want_checksum = 0;
  int          want_format = 0;
  int          want_dropped = 0;
  int          got_ok = 0;
  int          got_parity = 0;
  int          got_checksum = 0;
  int          got_format = 0;
  int          got_dropped = 0;
  int          pushes = 0;
  int          errors = 0;

  rx_port #(
    .LINK (2)
  ) dut (
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .scan_en           (1'b0),
    .pins              (pins),
    .enable            (enable),
    .line_number       (line_number),
    .line_early        (1'b0),
    .trs_seen          (trs_seen),
    .trs_xyz           (trs_xyz),
    .fifo_push         (fifo_push),
    .fifo_data         (fifo_data),
    .fifo_ready        (fifo_ready),
    .ev_packet_ok      (ev_packet_ok),
    .ev_parity_error   (ev_parity_error),
    .ev_checksum_error (ev_checksum_error),
    .ev_format_error   (ev_format_error),
    .ev_dropped        (ev_dropped)
  );

  always #10 link_clk = ~link_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  // stream building
  function automatic logic [9:0] protect(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic void put(input logic [9:0] word, input logic ready = 1'b1);
    slot_t slot;
    slot.word   = word;
    slot.ready  = ready;
    slot.enable = model_enable;
    stream.push_back(slot);
  endfunction

  function automatic void blank(input int count);
    for (int index = 0; index < count; index++)
      put(WORD_BLANK);
  endfunction

  // a repeated TRS gets the number of the line that it closes, as the line timer numbers a spurious one
  function automatic void trs(input logic [9:0] xyz, input bit repeated = 1'b0);
    put(WORD_ONES);
    put(WORD_ZERO);
    put(WORD_ZERO);
    put(xyz);
    if (model_open)
      expected.push_back({TAG_LINE, 22'd0, repeated & model_enable, model_error, model_line});
    if (model_enable && !model_open)
      expected.push_back({TAG_REWIND, 32'd0});
    if (model_enable) begin
      expected_xyz.push_back(xyz);
      repeat_flags.push_back(repeated);
      if (!repeated) begin
        model_line = model_next;
        model_next = model_next + 8'd1;
      end
    end
    model_open  = model_enable;
    model_error = 1'b0;
  endfunction

  function automatic void packet(input logic [7:0] did, input logic [7:0] sdid, input logic [7:0] count,
                                 input variant_t variant = GOOD, input int cut = 0);
    logic [9:0]  header [3];
    logic [9:0]  data [$];
    logic [9:0]  word;
    logic [8:0]  sum;
    logic [33:0] entries [$];
    int          kept;

    header[0] = protect(did);
    header[1] = protect(sdid);
    header[2] = protect(count);
    for (int index = 0; index < count; index++) begin
      word = 10'($urandom_range(10'h3FB, 10'h004));
      data.push_back(word);
    end
    sum = '0;
    for (int index = 0; index < 3; index++)
      sum = sum + header[index][8:0];
    foreach (data[index])
      sum = sum + data[index][8:0];

    entries.push_back({TAG_ENTRY, 1'b0, count == 8'd0, header[0], header[1], header[2]});
    for (int index = 0; index < count; index += 3) begin
      logic [9:0] word1;
      logic [9:0] word2;
      word1 = (index + 1 < count) ? data[index + 1] : 10'd0;
      word2 = (index + 2 < count) ? data[index + 2] : 10'd0;
      entries.push_back({TAG_ENTRY, 1'b1, index + 3 >= count, data[index], word1, word2});
    end

    if (variant == PARITY_DID)
      header[0][8] = ~header[0][8];
    if (variant == PARITY_SDID)
      header[1][9] = ~header[1][9];
    if (variant == PARITY_DC)
      header[2][9:8] = ~header[2][9:8];

    put(WORD_ZERO);
    put(WORD_ONES);
    put(WORD_ONES);
    put(header[0]);
    put(header[1]);
    if (variant == DC_MISSING) begin
      if (model_open) begin
        want_format++;
        model_error = 1'b1;
      end
      return;
    end
    put(header[2], variant != DROP_HEADER);
    if (variant == ADF_IN_DATA || variant == TRS_IN_DATA || variant == DROP_DATA) begin
      for (int index = 0; index < cut; index++)
        put(data[index]);
      if (variant == DROP_DATA) begin
        put(data[cut], 1'b0);
        put(data[cut + 1], 1'b0);
        for (int index = cut + 2; index < count; index++)
          put(data[index]);
        put({~sum[8], sum});
      end
      if (!model_open)
        return;
      kept = 1 + cut / 3;
      for (int index = 0; index < kept; index++)
        expected.push_back(entries[index]);
      expected.push_back({TAG_REWIND, 32'd0});
      if (variant == DROP_DATA) begin
        want_dropped++;
      end else begin
        want_format++;
        model_error = 1'b1;
      end
      return;
    end
    foreach (data[index])
      put(data[index]);
    word = {sum[8], sum};
    if (word == WORD_ZERO || word == WORD_ONES)
      word = word ^ 10'h002;
    if (variant == BAD_CHECKSUM)
      put({~sum[8], sum ^ 9'h001});
    else if (variant == BAD_CHECKSUM_BIT9)
      put(word);
    else
      put({~sum[8], sum}, variant != DROP_CHECKSUM);
    if (!model_open)
      return;
    case (variant)
      GOOD: begin
        foreach (entries[index])
          expected.push_back(entries[index]);
        expected.push_back({TAG_COMMIT, 32'd0});
        want_ok++;
      end
      PARITY_DID, PARITY_SDID, PARITY_DC: begin
        want_parity++;
      end
      DROP_HEADER: begin
        want_dropped++;
      end
      DROP_CHECKSUM: begin
        foreach (entries[index])
          expected.push_back(entries[index]);
        expected.push_back({TAG_REWIND, 32'd0});
        want_dropped++;
      end
      default: begin
        foreach (entries[index])
          expected.push_back(entries[index]);
        expected.push_back({TAG_REWIND, 32'd0});
        want_checksum++;
      end
    endcase
  endfunction

  // ddr drive: bits 4:0 after the rising edge, bits 9:5 after the falling edge
  always @(posedge link_clk) begin
    previous = current;
    if (stream.size() != 0)
      current = stream.pop_front();
    else
      current = '{word: WORD_BLANK, ready: 1'b1, enable: previous.enable};
    #1;
    pins       = current.word[4:0];
    fifo_ready = previous.ready;
    enable     = previous.enable;
  end

  always @(negedge link_clk) begin
    #1;
    pins = current.word[9:5];
  end

  // monitor
  always @(negedge link_clk) begin
    if (link_rst_n) begin
      if (fifo_push && !fifo_ready)
        fail("push while the fifo is not ready");
      if (fifo_push) begin
        pushes++;
        if (expected.size() == 0)
          fail($sformatf("unexpected push %h", fifo_data));
        else if (fifo_data !== expected[0])
          fail($sformatf("push %h, expected %h", fifo_data, expected[0]));
        if (expected.size() != 0)
          void'(expected.pop_front());
      end
      if (trs_seen) begin
        if (expected_xyz.size() == 0)
          fail("unexpected trs_seen");
        else if (trs_xyz !== expected_xyz[0])
          fail($sformatf("trs_xyz %h, expected %h", trs_xyz, expected_xyz[0]));
        if (expected_xyz.size() != 0)
          void'(expected_xyz.pop_front());
      end
      if (ev_packet_ok + ev_parity_error + ev_checksum_error + ev_format_error + ev_dropped > 1)
        fail("more than one event in a cycle");
      got_ok       += ev_packet_ok;
      got_parity   += ev_parity_error;
      got_checksum += ev_checksum_error;
      got_format   += ev_format_error;
      got_dropped  += ev_dropped;
    end
  end

  // the line timer's number for the TRS in this cycle
  assign line_number = next_repeat ? next_number - 8'd1 : next_number;

  always @(posedge link_clk) begin
    if (trs_seen) begin
      if (!next_repeat)
        next_number <= next_number + 8'd1;
      if (repeat_flags.size() != 0)
        void'(repeat_flags.pop_front());
    end
  end

  always @(negedge link_clk) begin
    next_repeat = (repeat_flags.size() != 0) && repeat_flags[0];
  end

  task automatic run;
    while (stream.size() != 0)
      @(posedge link_clk);
    repeat (12) @(posedge link_clk);
  endtask

  initial begin
    #10ms;
    $display("FAIL (watchdog)");
    $finish;
  end

  initial begin
    current = '{word: WORD_BLANK, ready: 1'b1, enable: 1'b1};
    previous = current;
    #1;
    link_rst_n = 1'b0;
    #44;
    link_rst_n = 1'b1;

    // nothing before the first trs
    blank(5);
    packet(8'h60, 8'h60, 8'd4);
    blank(5);
    trs(10'h274);
    blank(3);

    // packet sizes, 0 to 255 user words
    packet(8'h41, 8'h01, 8'd0);
    packet(8'h41, 8'h01, 8'd1);
    packet(8'h60, 8'h60, 8'd2);
    packet(8'h61, 8'h02, 8'd3);
    blank(2);
    packet(8'h45, 8'h01, 8'd4);
    packet(8'h45, 8'h02, 8'd5);
    packet(8'h8F, 8'h11, 8'd6);
    packet(8'h50, 8'h05, 8'd255);
    blank(20);
    trs(10'h2D8);

    // errors
    packet(8'h41, 8'h01, 8'd7, PARITY_DID);
    packet(8'h41, 8'h01, 8'd7, PARITY_SDID);
    packet(8'h41, 8'h01, 8'd7, PARITY_DC);
    packet(8'h60, 8'h60, 8'd9, BAD_CHECKSUM);
    packet(8'h60, 8'h60, 8'd9, BAD_CHECKSUM_BIT9);
    packet(8'h61, 8'h01, 8'd3);
    trs(10'h31C);
    packet(8'h61, 8'h01, 8'd10, ADF_IN_DATA, 4);
    packet(8'h62, 8'h02, 8'd10);
    packet(8'h63, 8'h03, 8'd8, DC_MISSING);
    packet(8'h64, 8'h04, 8'd2);
    packet(8'h65, 8'h05, 8'd10, TRS_IN_DATA, 6);
    trs(10'h3B0);
    packet(8'h66, 8'h06, 8'd5, TRS_IN_DATA, 0);
    trs(10'h2AC);

    // receive fifo not ready
    packet(8'h70, 8'h07, 8'd12, DROP_DATA, 0);
    packet(8'h71, 8'h07, 8'd12, DROP_DATA, 7);
    packet(8'h72, 8'h07, 8'd12, DROP_HEADER);
    packet(8'h73, 8'h07, 8'd12, DROP_CHECKSUM);
    packet(8'h74, 8'h07, 8'd3);
    blank(4);
    trs(10'h200);
    packet(8'h75, 8'h07, 8'd1);

    // a TRS that repeats the number closes the line with the repeat bit and opens the same number again
    blank(3);
    trs(10'h274, 1'b1);
    packet(8'h7D, 8'h08, 8'd4);
    packet(8'h7E, 8'h08, 8'd10, TRS_IN_DATA, 5);
    trs(10'h274, 1'b1);
    packet(8'h7F, 8'h08, 8'd2);
    blank(6);
    trs(10'h2D8);
    packet(8'h80, 8'h08, 8'd3);

    // disable takes effect at the next trs, enable again later
    model_enable = 1'b0;
    blank(3);
    packet(8'h76, 8'h07, 8'd2);
    trs(10'h274);
    packet(8'h77, 8'h07, 8'd2);
    blank(10);
    trs(10'h2D8);
    model_enable = 1'b1;
    packet(8'h78, 8'h07, 8'd2);
    trs(10'h31C, 1'b1);
    packet(8'h79, 8'h07, 8'd2);
    blank(8);
    trs(10'h3B0);
    run();

    // reset in mid-packet, the first line after it rewinds the queue
    packet(8'h7A, 8'h07, 8'd30);
    want_ok--;
    repeat (12) @(posedge link_clk);
    #3;
    link_rst_n = 1'b0;
    expected.delete();
    #25;
    link_rst_n = 1'b1;
    model_open = 1'b0;
    while (stream.size() != 0)
      @(posedge link_clk);
    packet(8'h7B, 8'h07, 8'd2);
    trs(10'h274);
    packet(8'h7C, 8'h07, 8'd2);
    trs(10'h2D8);
    run();

    if (expected.size() != 0)
      fail($sformatf("%0d expected pushes missing, next %h", expected.size(), expected[0]));
    if (expected_xyz.size() != 0)
      fail($sformatf("%0d trs not seen", expected_xyz.size()));
    if (got_ok != want_ok || got_parity != want_parity || got_checksum != want_checksum ||
        got_format != want_format || got_dropped != want_dropped)
      fail($sformatf("events ok %0d/%0d parity %0d/%0d checksum %0d/%0d format %0d/%0d dropped %0d/%0d",
                     got_ok, want_ok, got_parity, want_parity, got_checksum, want_checksum,
                     got_format, want_format, got_dropped, want_dropped));
    $display("rx_port_tb: %0d pushes, %0d good packets", pushes, got_ok);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
