`timescale 1ns/1ps

module anc_core_tb;

  localparam int MERGE_BOUND = 8;
  localparam int LINE_GAP = 300;
  localparam int CLEAR_SLACK = 4;
  localparam realtime SPI_HALF_NS = 25.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire            spi_miso;
  wire            irq_n;
  wire            bist_done;
  wire            bist_fail;
  wire [3:0][4:0] tx_data;
  wire [4:0]      rx_pins [4];

  string test = "full_load";
  int    edge_count = 0;
  int    reads = 0;
  int    writes = 0;
  int    worst_latency = 0;
  int    lines_seen = 0;
  int    worst_observed = 0;

  anc_core dut (
    .core_clk  (core_clk),
    .link_clk  (link_clk),
    .spi_sclk  (spi_sclk),
    .rst_n     (rst_n),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_en   (1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .rx_data   ({rx_pins[3], rx_pins[2], rx_pins[1], rx_pins[0]}),
    .tx_data   (tx_data)
  );

  for (genvar k = 0; k < 4; k++) begin : links
    link_driver driver (
      .link_clk (link_clk),
      .link     (k),
      .test     (test),
      .pins     (rx_pins[k])
    );
  end

  always #4.1665 core_clk = ~core_clk;

  always #10 link_clk = ~link_clk;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  task automatic fail(input string message);
    $display("FAIL %s (%0d entries read, %0d written, %0d lines)", message, reads, writes, lines_seen);
    $finish;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] bits;

    bits = {1'b0, 7'b0, address, data};
    spi_cs_n = 1'b0;
    spi_mosi = bits[47];
    #(SPI_HALF_NS);
    for (int index = 0; index < 48; index++) begin
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (index < 47)
        spi_mosi = bits[46 - index];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    #100;
  endtask

  // entries read from the deskew SRAMs, in read order, waiting for their transmit SRAM write
  int          pending_edge [$];
  logic [31:0] pending_entry [$];
  int          read_edge [4][$];
  int          first_read = -1;
  int          last_write = -1;

  // pins are sampled at the falling edge, before the rising edge at which the SRAM acts
  for (genvar k = 0; k < 4; k++) begin : watch
    always @(negedge core_clk) begin
      if (dut.g_sram[k].u_deskew_sram.men && dut.g_sram[k].u_deskew_sram.ren && !dut.g_sram[k].u_deskew_sram.wen)
        read_edge[k].push_back(edge_count + 1);
      if (read_edge[k].size() > 0 && read_edge[k][0] + 1 == edge_count) begin
        pending_edge.push_back(read_edge[k].pop_front());
        pending_entry.push_back(dut.g_sram[k].u_deskew_sram.dout);
        reads++;
        if (first_read < 0)
          first_read = pending_edge[$];
      end
    end

    always @(negedge core_clk) begin
      if (dut.g_sram[k].u_tx_sram.men && dut.g_sram[k].u_tx_sram.wen) begin
        int found;

        found = -1;
        for (int index = 0; index < pending_entry.size(); index++) begin
          if (pending_entry[index] == dut.g_sram[k].u_tx_sram.din) begin
            found = index;
            break;
          end
        end
        if (found < 0)
          fail($sformatf("transmit SRAM %0d writes %h at edge %0d, read from no deskew SRAM", k,
                         dut.g_sram[k].u_tx_sram.din, edge_count + 1));
        if (edge_count + 1 - pending_edge[found] > worst_latency)
          worst_latency = edge_count + 1 - pending_edge[found];
        if (edge_count + 1 - pending_edge[found] > MERGE_BOUND)
          fail($sformatf("entry %h read at edge %0d is written at edge %0d", pending_entry[found],
                         pending_edge[found], edge_count + 1));
        pending_edge.delete(found);
        pending_entry.delete(found);
        writes++;
        last_write = edge_count + 1;
      end
    end
  end

  // a merge ends when the SRAMs fall quiet, and its span is then compared with the merger figure
  always @(negedge core_clk) begin
    if (first_read >= 0 && last_write >= 0 && edge_count - last_write > LINE_GAP && pending_edge.size() == 0) begin
      int observed;

      observed = last_write - first_read + 1;
      lines_seen++;
      if (observed > worst_observed)
        worst_observed = observed;
      if (dut.line_clear_last < observed || dut.line_clear_last > observed + CLEAR_SLACK)
        fail($sformatf("line clear reads %0d cycles, the SRAMs show %0d (edges %0d to %0d)", dut.line_clear_last,
                       observed, first_read, last_write));
      $display("line %0d: %0d cycles from first read to last write, line clear %0d", lines_seen, observed,
               dut.line_clear_last);
      first_read = -1;
      last_write = -1;
    end
    foreach (pending_edge[index])
      if (edge_count - pending_edge[index] > 4 * MERGE_BOUND)
        fail($sformatf("entry %h read at edge %0d never reached a transmit SRAM", pending_entry[index],
                       pending_edge[index]));
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    repeat (10) @(posedge link_clk);
    #3 rst_n = 1'b1;
    register_write(8'h01, 32'hF);
    register_write(8'h03, 32'hF);
    register_write(8'h04, 32'd927);
    for (int index = 0; index < 4; index++)
      register_write(8'h80 + 8'(index), {1'b1, 8'h50 + 8'(index), 8'h00, 1'b0, 4'(1 << index), 1'b0});
    repeat (20000) @(posedge link_clk);
    if (lines_seen < 6 || reads == 0)
      fail($sformatf("only %0d merged lines and %0d entries seen", lines_seen, reads));
    if (reads != writes)
      fail($sformatf("%0d entries read, %0d written", reads, writes));
    $display("PASS %0d entries, worst read-to-write %0d cycles, worst line clear %0d cycles", reads, worst_latency,
             worst_observed);
    $finish;
  end

endmodule
