  // link counter offsets
  localparam int RX_PACKETS     = 0;
  localparam int RX_DROPPED     = 4;
  localparam int DESKEW_NO_ROOM = 5;
  localparam int EMPTY_LINES    = 6;
  localparam int TX_NO_ROOM     = 7;
  localparam int TX_HELD_BACK   = 8;
  localparam int TX_COMPLETED   = 9;
  localparam int TX_STALE_LINES = 10;

  localparam realtime SPI_HALF_NS = 25.0;

  // pins
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [3:0][4:0] rx_data = '0;

  wire            spi_miso;
  wire            irq_n;
  wire            bist_done;
  wire            bist_fail;
  wire [3:0][4:0] tx_data;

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
    .rx_data   (rx_data),
    .tx_data   (tx_data)
  );

  // every bench drives core_clk itself, because their periods and phase control differ
  always #10 link_clk = ~link_clk;

  function automatic logic [9:0] with_parity(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  // SPI frames in mode 0, miso sampled just before the rising edge that follows its change
  task automatic spi_frame(input bit read, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    logic [55:0] bits;
    int          edges;

    edges = read ? 56 : 48;
    bits = read ? {1'b1, 7'b0, address, 40'b0} : {1'b0, 7'b0, address, data, 8'b0};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    #(SPI_HALF_NS);
    for (int index = 0; index < edges; index++) begin
      if (read && index >= 24)
        read_data[55 - index] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (index + 1 < edges)
        spi_mosi = bits[54 - index];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;

    spi_frame(1'b0, address, data, unused);
  endtask

  // an unknown read value goes to the fail task of the bench
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'b0, data);
    if ($isunknown(data))
      fail($sformatf("register %h reads %h", address, data));
  endtask

  function automatic logic [7:0] counter_address(input int link, input int offset);
    return 8'(32 + 16 * link + offset);
  endfunction

  // valid rule on DID alone, without dedup, to the transmit links in mask
  function automatic logic [31:0] rule_word(input int did, input int mask);
    return {9'b0, 1'b1, 8'(did), 8'h00, 1'b0, 4'(mask), 1'b0};
  endfunction
