`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 25;

  // Inputs start unknown and are driven 1 ns later, so that an asynchronous reset that is low
  // from the start still gives every register the falling edge that a simulator waits for.
  logic       core_clk;
  logic       link_clk;
  logic       spi_sclk;
  logic       rst_n;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       test_mode;
  logic       scan_en;
  logic       bist_en;
  logic [4:0] rx0_data;
  logic [4:0] rx1_data;
  logic [4:0] rx2_data;
  logic [4:0] rx3_data;

  wire [4:0] tx0_data;
  wire [4:0] tx1_data;
  wire [4:0] tx2_data;
  wire [4:0] tx3_data;
  wire       spi_miso;
  wire       irq_n;
  wire       bist_done;
  wire       bist_fail;
  wire       tx_clk;

  wire [OUTPUTS-1:0] outputs;
  realtime           first_unknown [OUTPUTS];
  bit                checking = 1'b0;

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
    .rx0_data  (rx0_data),
    .rx1_data  (rx1_data),
    .rx2_data  (rx2_data),
    .rx3_data  (rx3_data),
    .tx0_data  (tx0_data),
    .tx1_data  (tx1_data),
    .tx2_data  (tx2_data),
    .tx3_data  (tx3_data),
    .tx_clk    (tx_clk)
  );

  assign outputs = {tx3_data, tx2_data, tx1_data, tx0_data, tx_clk, spi_miso, bist_fail, bist_done, irq_n};

  always #4.1665 core_clk = ~core_clk;

  always #10 link_clk = ~link_clk;

  function automatic string output_name(input int index);
    case (index)
      0: return "irq_n";
      1: return "bist_done";
      2: return "bist_fail";
      3: return "spi_miso";
      4: return "tx_clk";
      default: return $sformatf("tx%0d_data[%0d]", (index - 5) / 5, (index - 5) % 5);
    endcase
  endfunction

  // SPI mode 0 read of one register, so that spi_miso is also seen inside a frame
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] frame;

    frame = {1'b1, 7'b0, address, 40'b0};
    spi_cs_n = 1'b0;
    for (int edge_index = 0; edge_index < 56; edge_index++) begin
      spi_mosi = frame[55 - edge_index];
      #25 spi_sclk = 1'b1;
      if (edge_index >= 24)
        data[55 - edge_index] = spi_miso;
      #25 spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // every output is sampled each nanosecond of the window, so both DDR halves are seen
  always #1 begin
    if (checking)
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(outputs[index]) && first_unknown[index] < 0)
          first_unknown[index] = $realtime;
  end

  initial begin
    int          unknown;
    realtime     release_ns;
    realtime     check_start_ns;
    realtime     check_end_ns;
    logic [31:0] identity;

    for (int index = 0; index < OUTPUTS; index++)
      first_unknown[index] = -1.0;

    #1;
    {core_clk, link_clk, spi_sclk, spi_mosi, test_mode, scan_en, bist_en} = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;

    repeat (RESET_CYCLES) @(posedge link_clk);
    #3 rst_n = 1'b1;
    release_ns = $realtime;
    repeat (SETTLE_CYCLES) @(posedge link_clk);
    checking = 1'b1;
    check_start_ns = $realtime - release_ns;
    repeat (CHECK_CYCLES / 4) @(posedge link_clk);
    register_read(8'h00, identity);
    $display("register 00h reads %h", identity);
    repeat (CHECK_CYCLES / 2) @(posedge link_clk);
    checking = 1'b0;
    check_end_ns = $realtime - release_ns;

    unknown = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) begin
        unknown++;
        $display("%s unknown %0.1f ns after reset", output_name(index), first_unknown[index] - release_ns);
      end
    end
    $display("checked %0d outputs from %0.0f to %0.0f ns after reset", OUTPUTS, check_start_ns, check_end_ns);
    if (unknown == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL %0d outputs unknown", unknown);
    $finish;
  end

endmodule
