`timescale 1ns/1ps

module anc_core_tb;

  localparam int MERGE_BOUND = 8;
  localparam int PIPELINE_DEPTH = 6;
  localparam int LINE_GAP = 300;
  localparam int CLEAR_SLACK = 4;
  localparam realtime SPI_HALF_NS = 25.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic launch_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire            spi_miso;
  wire            irq_n;
  wire            bist_done;
  wire            bist_fail;
  wire [3:0][4:0] tx_data;
  wire [4:0]      rx_pins [4];

  string test = "full_load";
  int    merge_bound = MERGE_BOUND;
  int    edge_count = 0;
  int    reads = 0;
  int    writes = 0;
  int    clean_writes = 0;
  int    worst_latency = 0;
  int    worst_clean_latency = 0;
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
      .launch_clk (launch_clk),
      .link       (k),
      .test       (test),
      .pins       (rx_pins[k])
    );
  end

  always #4.1665 core_clk = ~core_clk;

  always #10 link_clk = ~link_clk;

  // the link drivers launch 1 ns after each link clock edge
  initial begin
    #11 launch_clk = 1'b1;
    forever #10 launch_clk = ~launch_clk;
  end

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // root gate in the idle lines after the traffic, which carry line markers only
  localparam int IDLE_FIRST = 13500;
  localparam int IDLE_LAST = 19500;

  int link_cycle = 0;
  int idle_edges = 0;
  int idle_run_edges = 0;

  always @(posedge link_clk) link_cycle <= link_cycle + 1;

  always @(posedge core_clk)
    if (link_cycle >= IDLE_FIRST && link_cycle < IDLE_LAST)
      idle_edges <= idle_edges + 1;

  always @(posedge dut.core_run_clk)
    if (link_cycle >= IDLE_FIRST && link_cycle < IDLE_LAST)
      idle_run_edges <= idle_run_edges + 1;

  // cycles in which the merger would start a line but for the transmit queues' line room
  int room_wait = 0;
  int room_wait_worst = 0;
  int room_wait_total = 0;
  int merges = 0;
  int room_edge = 0;
  int room_margin = -1;
  int room_margin_least = -1;
  logic merge_ready;
  logic merge_ready_seen = 1'b0;

  assign merge_ready = dut.u_merger.evaluate
                     & dut.u_merger.expected_valid
                     & ~|dut.u_merger.release_waiting
                     & |dut.u_merger.record_match
                     & &(dut.u_merger.record_match | dut.u_merger.record_later | {4{dut.u_merger.timed_out}}
                         | ~dut.u_merger.active);

  // how long before the merger is ready the last transmit queue regains its line room
  always @(posedge core_clk) begin
    if (!(&dut.u_merger.room))
      room_edge <= edge_count + 1;
    if (merge_ready && !merge_ready_seen && merges >= 2) begin
      room_margin = (&dut.u_merger.room) ? edge_count - room_edge : 0;
      if (room_margin_least < 0 || room_margin < room_margin_least)
        room_margin_least = room_margin;
    end
    merge_ready_seen <= merge_ready;
  end

  always @(posedge core_clk) begin
    if (merge_ready && !dut.u_merger.start_merge) begin
      room_wait++;
    end else if (dut.u_merger.start_merge) begin
      merges++;
      room_wait_total += room_wait;
      if (room_wait > room_wait_worst)
        room_wait_worst = room_wait;
      room_wait = 0;
    end
  end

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
  int               pending_edge [$];
  logic [31:0]      pending_entry [$];
  logic [3:0][31:0] pending_since [$];
  int               read_edge [4][$];
  logic [3:0][31:0] read_since [4][$];
  int               first_read = -1;
  int               last_write = -1;
  bit               last_parked = 0;
  int               last_latency = 0;

  // transmit SRAM reads, and the last edge at which each transmit SRAM was idle
  int tx_read [4][$];
  int tx_idle [4] = '{default: -1};

  // A transmit read parks the distributor's writes in the skid buffer, which is empty again once its SRAM
  // idles, and a full skid buffer holds the whole distributor. Only an entry read when no transmit SRAM has
  // read since its last idle edge is free of contention and held to the eight-cycle bound.
  function automatic bit contended(input logic [3:0][31:0] since, input int written, input int first,
                                   input int last);
    for (int sram = first; sram <= last; sram++)
      for (int index = tx_read[sram].size() - 1; index >= 0 && tx_read[sram][index] > int'(since[sram]); index--)
        if (tx_read[sram][index] <= written)
          return 1;
    return 0;
  endfunction

  // pins are sampled at the falling edge, before the rising edge at which the SRAM acts
  for (genvar k = 0; k < 4; k++) begin : watch
    always @(negedge core_clk) begin
      if (!dut.g_sram[k].u_tx_sram.men)
        tx_idle[k] = edge_count + 1;
      else if (dut.g_sram[k].u_tx_sram.ren && !dut.g_sram[k].u_tx_sram.wen)
        tx_read[k].push_back(edge_count + 1);
    end

    always @(negedge core_clk) begin
      if (dut.g_sram[k].u_deskew_sram.men && dut.g_sram[k].u_deskew_sram.ren
          && !dut.g_sram[k].u_deskew_sram.wen) begin
        read_edge[k].push_back(edge_count + 1);
        read_since[k].push_back({tx_idle[3], tx_idle[2], tx_idle[1], tx_idle[0]});
      end
      if (read_edge[k].size() > 0 && read_edge[k][0] + 1 == edge_count) begin
        pending_edge.push_back(read_edge[k].pop_front());
        pending_entry.push_back(dut.g_sram[k].u_deskew_sram.dout);
        pending_since.push_back(read_since[k].pop_front());
        reads++;
        if (first_read < 0)
          first_read = pending_edge[$];
      end
    end

    always @(negedge core_clk) begin
      if (dut.g_sram[k].u_tx_sram.men && dut.g_sram[k].u_tx_sram.wen) begin
        int found;
        int latency;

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
        latency = edge_count + 1 - pending_edge[found];
        if (latency > worst_latency)
          worst_latency = latency;
        last_parked = contended(pending_since[found], edge_count + 1, k, k);
        last_latency = latency;
        if (!contended(pending_since[found], edge_count + 1, 0, 3)) begin
          clean_writes++;
          if (latency > worst_clean_latency)
            worst_clean_latency = latency;
          if (latency > merge_bound)
            fail($sformatf("entry %h read at edge %0d is written at edge %0d without a transmit read between",
                           pending_entry[found], pending_edge[found], edge_count + 1));
        end
        pending_edge.delete(found);
        pending_entry.delete(found);
        pending_since.delete(found);
        writes++;
        last_write = edge_count + 1;
      end
    end
  end

  // a merge ends when the SRAMs fall quiet, and its span is then compared with the merger figure
  always @(negedge core_clk) begin
    if (first_read >= 0 && last_write >= 0 && edge_count - last_write > LINE_GAP && pending_edge.size() == 0) begin
      int observed;
      int parked;

      observed = last_write - first_read + 1;
      lines_seen++;
      if (observed > worst_observed)
        worst_observed = observed;

      // The merger counts to the line end at the transmit queues, which can pass a last entry parked in a
      // skid buffer. Its SRAM write is late by at most its latency beyond the pipeline depth.
      parked = last_parked && last_latency > PIPELINE_DEPTH ? last_latency - PIPELINE_DEPTH : 0;
      if (dut.line_clear_last < observed - parked || dut.line_clear_last > observed + CLEAR_SLACK)
        fail($sformatf("line clear reads %0d cycles, the SRAMs show %0d (edges %0d to %0d, last entry parked %0d)",
                       dut.line_clear_last, observed, first_read, last_write, parked));
      $display("line %0d: %0d cycles from first read to last write, line clear %0d, last entry parked up to %0d",
               lines_seen, observed, dut.line_clear_last, parked);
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
    void'($value$plusargs("merge_bound=%d", merge_bound));

    // rst_n starts high, so that its fall is an edge that the asynchronous resets see
    #100 rst_n = 1'b0;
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
    $display("root gate open for %0d of %0d core edges in idle lines", idle_run_edges, idle_edges);
    $display("merge starts held for line room: worst %0d cycles, %0d in all over %0d merges", room_wait_worst,
             room_wait_total, merges);
    $display("line room returned at least %0d cycles before a merge was ready", room_margin_least);

    // The core wakes for the line records, the merger's wait for the latest link (111 link cycles of
    // skew here) and the line tokens, about 330 of 1,778 cycles a line, so a gate open a quarter of the
    // time or more is kept open by something else.
    if (idle_run_edges * 4 >= idle_edges)
      fail($sformatf("root gate open for %0d of %0d core edges in idle lines", idle_run_edges, idle_edges));
    else if (clean_writes < reads / 10)
      fail($sformatf("only %0d entries free of transmit reads", clean_writes));
    else
      $display("PASS %0d entries, worst read-to-write %0d cycles, %0d over the %0d entries free of transmit reads, %s",
             reads, worst_latency, worst_clean_latency, clean_writes,
             $sformatf("worst line clear %0d cycles", worst_observed));
    $finish;
  end

endmodule
