`timescale 1ns/1ps

module reg_file_tb;

  localparam real SCLK_HALF = 25.0;

  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi  = 1'b0;
  logic        spi_miso;

  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rdata;

  logic [3:0]  link_enable;
  logic        soft_reset_link;
  logic        soft_reset_core;
  logic [4:0]  default_action;
  logic [11:0] skew_timeout;
  logic        bist_start;
  logic        bist_running  = 1'b0;
  logic        bist_done     = 1'b0;
  logic        bist_fail     = 1'b0;
  logic [7:0]  bist_fail_map = 8'd0;
  logic        line_clear_reset;
  logic [15:0] line_clear_worst = 16'd0;
  logic [15:0] line_clear_last  = 16'd0;
  logic [10:0] line_length      = 11'd0;
  logic [10:0] window_end       = 11'd0;
  logic        link_in_reset    = 1'b0;
  logic        core_in_reset    = 1'b0;
  logic [7:0]  expected_line    = 8'd0;
  logic        rule_write;
  logic [5:0]  rule_index;
  logic [22:0] rule_data;
  logic [5:0]  rule_read_index;
  logic [22:0] rule_read_data;
  logic        irq_n;

  // events: 0..2 global, 3 trs lost, then 11 per link
  logic [47:0] events = 48'd0;
  logic [3:0]  ev_line_overflow = 4'd0;

  always #4.1667 core_clk = ~core_clk;

  spi_slave u_spi (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rdata      (rdata)
  );

  logic [3:0] link_events [11];

  for (genvar offset = 0; offset < 11; offset++) begin : g_events
    assign link_events[offset] = {events[4 + 33 + offset], events[4 + 22 + offset],
                                  events[4 + 11 + offset], events[4 + offset]};
  end

  reg_file dut (
    .core_clk             (core_clk),
    .sync_clk             (core_clk),
    .core_rst_n           (rst_n),
    .scan_en              (1'b0),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .rdata                (rdata),
    .link_enable          (link_enable),
    .soft_reset_link      (soft_reset_link),
    .soft_reset_core      (soft_reset_core),
    .default_action       (default_action),
    .skew_timeout         (skew_timeout),
    .bist_start           (bist_start),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_map        (bist_fail_map),
    .line_clear_reset     (line_clear_reset),
    .line_clear_worst     (line_clear_worst),
    .line_clear_last      (line_clear_last),
    .line_length          (line_length),
    .window_end           (window_end),
    .link_in_reset        (link_in_reset),
    .core_in_reset        (core_in_reset),
    .expected_line        (expected_line),
    .ev_duplicate         (events[0]),
    .ev_table_full        (events[1]),
    .ev_rule_drop         (events[2]),
    .ev_rx_packet_ok      (link_events[0]),
    .ev_rx_parity_error   (link_events[1]),
    .ev_rx_checksum_error (link_events[2]),
    .ev_rx_format_error   (link_events[3]),
    .ev_rx_dropped        (link_events[4]),
    .ev_deskew_no_room    (link_events[5]),
    .ev_empty_line        (link_events[6]),
    .ev_tx_no_room        (link_events[7]),
    .ev_tx_held_back      (link_events[8]),
    .ev_tx_completed      (link_events[9]),
    .ev_tx_stale          (link_events[10]),
    .ev_trs_lost          (events[3]),
    .ev_line_overflow     (ev_line_overflow),
    .rule_write           (rule_write),
    .rule_index           (rule_index),
    .rule_data            (rule_data),
    .rule_read_index      (rule_read_index),
    .rule_read_data       (rule_read_data),
    .irq_n                (irq_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // rule table stand-in
  logic [22:0] rules [64];
  int          rule_writes = 0;

  assign rule_read_data = rules[rule_read_index];

  always @(posedge core_clk)
    if (rule_write) begin
      rules[rule_index] <= rule_data;
      rule_writes++;
    end

  int bist_starts  = 0;
  int clear_pulses = 0;

  always @(posedge core_clk) begin
    if (bist_start)
      bist_starts++;
    if (line_clear_reset)
      clear_pulses++;
  end

  // spi master, mode 0
  logic [55:0] miso_bits;

  task automatic frame(input logic [55:0] bits, input int clocks);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = bits[55 - i];
      #(SCLK_HALF);
      spi_sclk          = 1'b1;
      miso_bits[55 - i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [7:0] addr, input logic [31:0] data);
    frame({1'b0, 7'd0, addr, data, 8'd0}, 48);
  endtask

  task automatic spi_read(input logic [7:0] addr, output logic [31:0] data);
    frame({1'b1, 7'd0, addr, 40'd0}, 56);
    data = miso_bits[31:0];
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(addr, data);
    if (data !== expected)
      fail($sformatf("read %02h gave %08h, expected %08h", addr, data, expected));
  endtask

  // one-cycle event pulses on the core clock
  task automatic pulse(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      #1 events[index] = 1'b1;
      @(posedge core_clk);
      #1 events[index] = 1'b0;
    end
  endtask

  // an event in exactly the cycle in which the register file performs an access
  task automatic pulse_at_access(input int index);
    wait (dut.decode_valid);
    @(posedge core_clk);
    #1 events[index] = 1'b1;
    @(posedge core_clk);
    #1 events[index] = 1'b0;
  endtask

  function automatic logic [7:0] counter_addr(input int index);
    if (index < 3)
      return 8'h10 + 8'(index);
    if (index == 3)
      return 8'h20 + 8'd11;
    return 8'h20 + 8'(16 * ((index - 4) / 11)) + 8'((index - 4) % 11);
  endfunction

  logic [31:0] value;
  int          expected_count [48];

  initial begin
    for (int i = 0; i < 64; i++)
      rules[i] = 23'(i * 131071);
    #1;
    spi_cs_n = 1'b1;
    rst_n    = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    // identity and reset values, first frame after reset
    check_read(8'h00, 32'h414E_4301);
    check_read(8'h01, 32'h0000_000F);
    check_read(8'h02, 32'h0000_0000);
    check_read(8'h03, 32'h0000_000F);
    check_read(8'h04, 32'h0000_039F);
    check_read(8'h08, 32'h0000_0000);
    check_read(8'h09, 32'h0000_0000);
    if (link_enable !== 4'hF || soft_reset_link !== 1'b0 || soft_reset_core !== 1'b0 ||
        default_action !== 5'h0F || skew_timeout !== 12'h39F || irq_n !== 1'b1)
      fail("control outputs not at their reset values");

    // read and write registers
    spi_write(8'h01, 32'hFFFF_FFF5);
    check_read(8'h01, 32'h0000_0005);
    spi_write(8'h02, 32'h0000_0003);
    check_read(8'h02, 32'h0000_0003);
    if (soft_reset_link !== 1'b1 || soft_reset_core !== 1'b1)
      fail("soft resets not driven");
    spi_write(8'h02, 32'h0000_0002);
    if (soft_reset_link !== 1'b0 || soft_reset_core !== 1'b1)
      fail("soft resets not separate");
    spi_write(8'h02, 32'h0000_0000);
    spi_write(8'h03, 32'h0000_0015);
    check_read(8'h03, 32'h0000_0015);
    spi_write(8'h04, 32'h0000_F123);
    check_read(8'h04, 32'h0000_0123);
    if (link_enable !== 4'h5 || default_action !== 5'h15 || skew_timeout !== 12'h123)
      fail("control outputs do not follow their registers");

    // read-only and unmapped addresses
    spi_write(8'h00, 32'h1234_5678);
    spi_write(8'h07, 32'hFFFF_FFFF);
    spi_write(8'h0A, 32'hFFFF_FFFF);
    spi_write(8'h0B, 32'hFFFF_FFFF);
    check_read(8'h00, 32'h414E_4301);
    check_read(8'h07, 32'h0000_0000);
    check_read(8'h0A, 32'h0000_0000);
    check_read(8'h0B, 32'h0000_0000);
    check_read(8'h13, 32'h0000_0000);
    check_read(8'h1F, 32'h0000_0000);
    check_read(8'h2C, 32'h0000_0000);
    check_read(8'h3B, 32'h0000_0000);
    check_read(8'h5B, 32'h0000_0000);
    check_read(8'h60, 32'h0000_0000);
    check_read(8'hC0, 32'h0000_0000);
    check_read(8'hFF, 32'h0000_0000);

    // status inputs
    bist_running     = 1'b1;
    bist_fail        = 1'b1;
    bist_fail_map    = 8'hA6;
    line_clear_worst = 16'h04B0;
    line_clear_last  = 16'h0321;
    line_length      = 11'd741;
    window_end       = 11'd738;
    link_in_reset    = 1'b1;
    expected_line    = 8'hC3;
    check_read(8'h05, 32'h0000_A605);
    check_read(8'h06, 32'h0321_04B0);
    check_read(8'h07, 32'h02E2_02E5);
    check_read(8'h0A, 32'h0000_0C31);
    link_in_reset = 1'b0;
    core_in_reset = 1'b1;
    check_read(8'h0A, 32'h0000_0C32);
    bist_running = 1'b0;
    bist_fail    = 1'b0;
    core_in_reset = 1'b0;

    // commands
    spi_write(8'h05, 32'h0000_0000);
    spi_write(8'h05, 32'h0000_0001);
    spi_write(8'h06, 32'h0000_0000);
    if (bist_starts != 1 || clear_pulses != 1)
      fail($sformatf("%0d BIST starts and %0d line-clear resets, expected 1 and 1", bist_starts, clear_pulses));

    // rule table
    spi_write(8'h80, 32'hFFFF_FFFF);
    spi_write(8'hBF, 32'h0012_3456);
    check_read(8'h80, 32'h007F_FFFF);
    check_read(8'hBF, 32'h0012_3456);
    check_read(8'h95, 32'(rules[21]));
    if (rule_writes != 2)
      fail("rule writes not one pulse each");

    // every counter with its own count
    for (int i = 0; i < 48; i++) begin
      expected_count[i] = 1 + (i * 7) % 23;
      pulse(i, expected_count[i]);
    end
    for (int i = 0; i < 48; i++)
      check_read(counter_addr(i), 32'(expected_count[i]));

    // clear one counter, the others keep their counts
    spi_write(counter_addr(17), 32'd0);
    expected_count[17] = 0;
    for (int i = 0; i < 48; i++)
      check_read(counter_addr(i), 32'(expected_count[i]));

    // a read during an event returns the count before it
    fork
      check_read(8'h10, 32'(expected_count[0]));
      pulse_at_access(0);
    join
    check_read(8'h10, 32'(expected_count[0] + 1));

    // a clear during an event leaves that event counted
    fork
      spi_write(8'h11, 32'd0);
      pulse_at_access(1);
    join
    check_read(8'h11, 32'd1);

    // every counter must count past 8,192 and then saturate
    for (int i = 0; i < 48; i++)
      spi_write(counter_addr(i), 32'd0);
    @(posedge core_clk);
    #1 events = '1;
    repeat (8200) @(posedge core_clk);
    #1 events = '0;
    for (int i = 0; i < 48; i++)
      check_read(counter_addr(i), 32'd8200);
    @(posedge core_clk);
    #1 events = '1;
    repeat (60000) @(posedge core_clk);
    #1 events = '0;
    for (int i = 0; i < 48; i++)
      check_read(counter_addr(i), 32'h0000_FFFF);
    spi_write(8'h12, 32'd0);
    check_read(8'h12, 32'h0000_0000);

    // interrupts
    check_read(8'h08, 32'h0000_001E);
    spi_write(8'h08, 32'h0000_001F);
    spi_write(8'h09, 32'h0000_001F);
    check_read(8'h09, 32'h0000_001F);
    if (irq_n !== 1'b1)
      fail("interrupt without status");
    pulse(4 + 11 + 1, 1);
    check_read(8'h08, 32'h0000_0002);
    if (irq_n !== 1'b0)
      fail("receive error gives no interrupt");
    spi_write(8'h08, 32'h0000_001D);
    check_read(8'h08, 32'h0000_0002);
    spi_write(8'h08, 32'h0000_0002);
    check_read(8'h08, 32'h0000_0000);
    if (irq_n !== 1'b1)
      fail("interrupt still asserted after its clear");

    @(posedge core_clk);
    #1 ev_line_overflow = 4'b0100;
    @(posedge core_clk);
    #1 ev_line_overflow = 4'b0000;
    pulse(4 + 6, 1);
    pulse(4 + 22 + 8, 1);
    bist_done = 1'b1;
    check_read(8'h08, 32'h0000_001D);
    spi_write(8'h08, 32'h0000_001F);
    check_read(8'h08, 32'h0000_0000);
    bist_done = 1'b0;
    pulse(4 + 33 + 9, 1);
    check_read(8'h08, 32'h0000_0010);
    spi_write(8'h09, 32'h0000_000F);
    #100;
    if (irq_n !== 1'b1)
      fail("disabled status bit raises the interrupt");
    spi_write(8'h09, 32'h0000_0010);
    #100;
    if (irq_n !== 1'b0)
      fail("enabled status bit gives no interrupt");

    // a new event wins over a clear of the same bit
    fork
      spi_write(8'h08, 32'h0000_001F);
      pulse_at_access(4 + 22 + 7);
    join
    check_read(8'h08, 32'h0000_0004);
    spi_write(8'h08, 32'h0000_0004);
    check_read(8'h08, 32'h0000_0000);
    for (int i = 0; i < 48; i++)
      spi_write(counter_addr(i), 32'd0);

    // reset in mid-traffic, then an access right after it
    spi_write(8'h01, 32'h0000_0003);
    fork
      begin
        frame({1'b0, 7'd0, 8'h04, 32'h0000_0001, 8'd0}, 30);
      end
      begin
        pulse(0, 3);
        #200;
        rst_n = 1'b0;
        wait (spi_cs_n);
        #100;
        rst_n = 1'b1;
      end
    join
    if (link_enable !== 4'hF || skew_timeout !== 12'h39F || irq_n !== 1'b1)
      fail("reset did not restore the control outputs");
    check_read(8'h10, 32'h0000_0000);
    check_read(8'h01, 32'h0000_000F);
    check_read(8'h04, 32'h0000_039F);

    $display("rule writes %0d, BIST starts %0d", rule_writes, bist_starts);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
