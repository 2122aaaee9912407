`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 1 << 14;
  localparam int EXTRA_BITS = 256;
  localparam realtime HALF_NS = 20.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_en = 1'b0;

  logic [4:0] rx_pins [4];
  wire  [4:0] tx_pins [4];
  wire        spi_miso;
  wire        irq_n;
  wire        bist_done;
  wire        bist_fail;
  wire        tx_clk;

  int length [CHAINS];
  bit pattern [MAX_BITS];
  bit observed [MAX_BITS];

  urtite_anc dut (
    .core_clk  (core_clk),
    .link_clk  (link_clk),
    .spi_sclk  (spi_sclk),
    .rst_n     (rst_n),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .rx0_data  (rx_pins[0]),
    .rx1_data  (rx_pins[1]),
    .rx2_data  (rx_pins[2]),
    .rx3_data  (rx_pins[3]),
    .tx0_data  (tx_pins[0]),
    .tx1_data  (tx_pins[1]),
    .tx2_data  (tx_pins[2]),
    .tx3_data  (tx_pins[3]),
    .tx_clk    (tx_clk)
  );

  // chains 0 to 4 shift on core_clk, 5 on the rising and 6 on the falling link_clk, 7 on spi_sclk
  task automatic shift_edge(input int chain, input bit active);
    if (chain < 5)
      core_clk = active;
    else if (chain == 5)
      link_clk = active;
    else if (chain == 6)
      link_clk = !active;
    else
      spi_sclk = active;
  endtask

  // The chain's output after edge e shows the bit shifted in at edge e - length, so the
  // observed stream is compared with the pattern at that delay and, on a mismatch, at every other.
  function automatic int mismatches(input int total, input int delay);
    int count = 0;

    for (int edge_index = delay; edge_index < total; edge_index++)
      if (observed[edge_index] != pattern[edge_index - delay])
        count++;
    return count;
  endfunction

  task automatic shift_chain(input int chain, output bit passed);
    int total;
    int wrong;
    int unknown;

    total = length[chain] + EXTRA_BITS;
    unknown = 0;
    shift_edge(chain, 1'b0);
    #(HALF_NS);
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      pattern[edge_index] = 1'($urandom);
      rx_pins[chain / 2][chain % 2] = pattern[edge_index];
      #(HALF_NS);
      shift_edge(chain, 1'b1);
      #(HALF_NS);
      shift_edge(chain, 1'b0);
      if ($isunknown(tx_pins[chain / 2][chain % 2]))
        unknown++;
      observed[edge_index + 1] = tx_pins[chain / 2][chain % 2];
    end

    wrong = mismatches(total + 1, length[chain]);
    passed = wrong == 0 && unknown == 0;
    if (passed) begin
      $display("chain %0d: %0d flops, %0d bits shifted, pattern out after %0d edges", chain, length[chain], total,
               length[chain]);
    end else begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain], wrong,
               total - length[chain], unknown);
      for (int delay = 1; delay < total - 32; delay++)
        if (mismatches(total + 1, delay) == 0)
          $display("chain %0d: the pattern comes out after %0d edges instead", chain, delay);
    end
  endtask

  initial begin
    int failed;
    bit passed;

    for (int pad = 0; pad < 4; pad++)
      rx_pins[pad] = 5'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] + EXTRA_BITS >= MAX_BITS) begin
        $display("SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
    end

    // reset in test mode, released one scan period before the first shift edge
    rst_n = 1'b0;
    #(4 * HALF_NS);
    rst_n = 1'b1;
    #(2 * HALF_NS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_chain(chain, passed);
      if (!passed)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
