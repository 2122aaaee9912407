`timescale 1ns/1ps

module spi_slave_tb;

  localparam real SCLK_HALF = 25.0;

  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi  = 1'b0;
  logic        spi_miso;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rdata      = 32'd0;

  spi_slave dut (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rdata      (rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // core side: 120 MHz, two-flop synchronizer, access after a set latency
  logic        core_clk = 1'b0;
  logic [31:0] memory [256];
  int          core_latency = 3;
  int          writes_seen  = 0;
  int          reads_seen   = 0;
  logic [2:0]  req_sync     = 3'd0;

  always #4.1667 core_clk = ~core_clk;

  int          wait_count   = -1;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sync   <= 3'd0;
      ack_toggle <= 1'b0;
      wait_count <= -1;
    end else begin
      req_sync <= {req_sync[1:0], req_toggle};
      if (req_sync[2] != req_sync[1])
        wait_count <= core_latency;
      else if (wait_count > 0)
        wait_count <= wait_count - 1;
      if (wait_count == 0) begin
        wait_count <= -1;
        if (req_write) begin
          memory[req_addr] = req_wdata;
          writes_seen++;
        end else begin
          rdata = memory[req_addr];
          reads_seen++;
        end
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // master: mode 0, MOSI set in the low phase, MISO sampled on the rising edge
  logic [55:0] miso_bits;

  task automatic frame(input logic [55:0] bits, input int clocks);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = bits[55 - i];
      #(SCLK_HALF);
      spi_sclk     = 1'b1;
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
    if (miso_bits[55:8] != 48'd0)
      fail("MISO not zero during a write");
  endtask

  task automatic spi_read(input logic [7:0] addr, output logic [31:0] data);
    frame({1'b1, 7'd0, addr, 40'd0}, 56);
    if (miso_bits[55:32] != 24'd0)
      fail("MISO not zero in the header or turnaround");
    data = miso_bits[31:0];
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(addr, data);
    if (data != expected)
      fail($sformatf("read %02h gave %08h, expected %08h", addr, data, expected));
  endtask

  always @(posedge spi_sclk or negedge spi_sclk)
    if (spi_cs_n && spi_miso !== 1'b0)
      fail("MISO not zero between frames");

  always @(posedge spi_cs_n)
    #1 if (spi_miso !== 1'b0)
      fail("MISO not zero after a frame");

  logic [31:0] value;
  int          requests;

  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = 32'hDEAD_0000 | i;
    // the shift state takes its reset from an edge of rst_n && !spi_cs_n
    #1;
    spi_cs_n = 1'b1;
    rst_n    = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    // first frame after reset is a write, read back at once
    spi_write(8'h21, 32'hA5A5_1234);
    if (memory[8'h21] != 32'hA5A5_1234)
      fail("first write lost");
    check_read(8'h21, 32'hA5A5_1234);

    // random traffic
    for (int n = 0; n < 40; n++) begin
      logic [7:0]  addr;
      logic [31:0] data;
      addr = 8'($urandom);
      data = $urandom;
      spi_write(addr, data);
      check_read(addr, data);
    end

    // write frame cut before its last bit: no request
    requests = writes_seen + reads_seen;
    frame({1'b0, 7'd0, 8'h30, 32'h1111_2222, 8'd0}, 47);
    #500;
    if (writes_seen + reads_seen != requests || memory[8'h30] != 32'hDEAD_0030)
      fail("cut write frame made a request");
    check_read(8'h30, 32'hDEAD_0030);

    // clocks past the end of a frame are ignored
    requests = writes_seen + reads_seen;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < 120; i++) begin
      spi_mosi = i < 48 ? (i == 15 || i >= 40) : 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b1;
      if (spi_miso !== 1'b0)
        fail("MISO not zero after a write frame");
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #500;
    if (writes_seen + reads_seen != requests + 1 || memory[8'h01] != 32'h0000_00FF)
      fail("a long frame did not give exactly one write");

    // read frame cut after its header: the read happens, nothing else
    requests = reads_seen;
    frame({1'b1, 7'd0, 8'h31, 40'd0}, 20);
    #500;
    if (reads_seen != requests + 1)
      fail("cut read frame lost its request");
    spi_write(8'h31, 32'h3131_3131);
    check_read(8'h31, 32'h3131_3131);

    // the core answers after the turnaround: all ones, then normal again
    core_latency = 60;
    check_read(8'h31, 32'hFFFF_FFFF);
    core_latency = 3;
    #2000;
    check_read(8'h31, 32'h3131_3131);

    // the slowest core that still makes the turnaround
    core_latency = 25;
    check_read(8'h31, 32'h3131_3131);
    core_latency = 3;

    // reset in mid-frame, then a frame in the first clock after it
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < 20; i++) begin
      spi_mosi = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    rst_n = 1'b0;
    #(SCLK_HALF);
    if (req_toggle !== 1'b0 || req_write !== 1'b0 || req_addr !== 8'd0 || req_wdata !== 32'd0 ||
        dut.bit_count !== 6'd0)
      fail("reset did not clear the slave");
    spi_cs_n = 1'b1;
    #(SCLK_HALF);
    rst_n = 1'b1;
    spi_write(8'h40, 32'h4040_4040);
    check_read(8'h40, 32'h4040_4040);

    // test mode: spi_cs_n no longer resets the shift state
    test_mode = 1'b1;
    spi_cs_n  = 1'b1;
    for (int i = 0; i < 3; i++) begin
      #(SCLK_HALF) spi_sclk = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    if (dut.bit_count != 6'd3)
      fail("test mode: shift state held in reset by spi_cs_n");
    test_mode = 1'b0;
    #(SCLK_HALF);
    if (dut.bit_count != 6'd0)
      fail("functional mode: spi_cs_n does not reset the shift state");
    check_read(8'h40, 32'h4040_4040);

    $display("writes %0d, reads %0d", writes_seen, reads_seen);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
