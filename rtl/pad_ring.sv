module pad_ring (
  input  wire             core_clk,
  input  wire             link_clk,
  input  wire             spi_sclk,
  input  wire             rst_n,
  input  wire             spi_cs_n,
  input  wire             spi_mosi,
  output wire             spi_miso,
  output wire             irq_n,
  input  wire             test_mode,
  input  wire             scan_en,
  input  wire             bist_en,
  output wire             bist_done,
  output wire             bist_fail,
  input  wire [4:0]       rx0_data,
  input  wire [4:0]       rx1_data,
  input  wire [4:0]       rx2_data,
  input  wire [4:0]       rx3_data,
  output wire [4:0]       tx0_data,
  output wire [4:0]       tx1_data,
  output wire [4:0]       tx2_data,
  output wire [4:0]       tx3_data,
  output wire             tx_clk,

  output wire             core_clk_core,
  output wire             link_clk_core,
  output wire             spi_sclk_core,
  output wire             rst_n_core,
  output wire             spi_cs_n_core,
  output wire             spi_mosi_core,
  input  wire             spi_miso_core,
  input  wire             irq_n_core,
  output wire             test_mode_core,
  output wire             scan_en_core,
  output wire             bist_en_core,
  input  wire             bist_done_core,
  input  wire             bist_fail_core,
  output wire [3:0][4:0]  rx_data,
  input  wire [3:0][4:0]  tx_data,
  input  wire             tx_clk_core
);

  // west edge, south to north
  sg13g2_IOPadIn u_pad_rx0_data0 (
    .pad (rx0_data[0]),
    .p2c (rx_data[0][0])
  );
  sg13g2_IOPadIn u_pad_rx0_data1 (
    .pad (rx0_data[1]),
    .p2c (rx_data[0][1])
  );
  sg13g2_IOPadIn u_pad_rx0_data2 (
    .pad (rx0_data[2]),
    .p2c (rx_data[0][2])
  );
  sg13g2_IOPadIn u_pad_rx0_data3 (
    .pad (rx0_data[3]),
    .p2c (rx_data[0][3])
  );
  sg13g2_IOPadIn u_pad_rx0_data4 (
    .pad (rx0_data[4]),
    .p2c (rx_data[0][4])
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd ();
  sg13g2_IOPadIn u_pad_rx1_data0 (
    .pad (rx1_data[0]),
    .p2c (rx_data[1][0])
  );
  sg13g2_IOPadIn u_pad_rx1_data1 (
    .pad (rx1_data[1]),
    .p2c (rx_data[1][1])
  );
  sg13g2_IOPadIn u_pad_rx1_data2 (
    .pad (rx1_data[2]),
    .p2c (rx_data[1][2])
  );
  sg13g2_IOPadIn u_pad_rx1_data3 (
    .pad (rx1_data[3]),
    .p2c (rx_data[1][3])
  );
  sg13g2_IOPadIn u_pad_rx1_data4 (
    .pad (rx1_data[4]),
    .p2c (rx_data[1][4])
  );
  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk),
    .p2c (link_clk_core)
  );
  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss ();
  sg13g2_IOPadIn u_pad_rx2_data0 (
    .pad (rx2_data[0]),
    .p2c (rx_data[2][0])
  );
  sg13g2_IOPadIn u_pad_rx2_data1 (
    .pad (rx2_data[1]),
    .p2c (rx_data[2][1])
  );
  sg13g2_IOPadIn u_pad_rx2_data2 (
    .pad (rx2_data[2]),
    .p2c (rx_data[2][2])
  );
  sg13g2_IOPadIn u_pad_rx2_data3 (
    .pad (rx2_data[3]),
    .p2c (rx_data[2][3])
  );
  sg13g2_IOPadIn u_pad_rx2_data4 (
    .pad (rx2_data[4]),
    .p2c (rx_data[2][4])
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss ();
  sg13g2_IOPadIn u_pad_rx3_data0 (
    .pad (rx3_data[0]),
    .p2c (rx_data[3][0])
  );
  sg13g2_IOPadIn u_pad_rx3_data1 (
    .pad (rx3_data[1]),
    .p2c (rx_data[3][1])
  );
  sg13g2_IOPadIn u_pad_rx3_data2 (
    .pad (rx3_data[2]),
    .p2c (rx_data[3][2])
  );
  sg13g2_IOPadIn u_pad_rx3_data3 (
    .pad (rx3_data[3]),
    .p2c (rx_data[3][3])
  );
  sg13g2_IOPadIn u_pad_rx3_data4 (
    .pad (rx3_data[4]),
    .p2c (rx_data[3][4])
  );

  // east edge, south to north
  sg13g2_IOPadOut16mA u_pad_tx0_data0 (
    .pad (tx0_data[0]),
    .c2p (tx_data[0][0])
  );
  sg13g2_IOPadOut16mA u_pad_tx0_data1 (
    .pad (tx0_data[1]),
    .c2p (tx_data[0][1])
  );
  sg13g2_IOPadOut16mA u_pad_tx0_data2 (
    .pad (tx0_data[2]),
    .c2p (tx_data[0][2])
  );
  sg13g2_IOPadOut16mA u_pad_tx0_data3 (
    .pad (tx0_data[3]),
    .c2p (tx_data[0][3])
  );
  sg13g2_IOPadOut16mA u_pad_tx0_data4 (
    .pad (tx0_data[4]),
    .c2p (tx_data[0][4])
  );
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd ();
  sg13g2_IOPadOut16mA u_pad_tx1_data0 (
    .pad (tx1_data[0]),
    .c2p (tx_data[1][0])
  );
  sg13g2_IOPadOut16mA u_pad_tx1_data1 (
    .pad (tx1_data[1]),
    .c2p (tx_data[1][1])
  );
  sg13g2_IOPadOut16mA u_pad_tx1_data2 (
    .pad (tx1_data[2]),
    .c2p (tx_data[1][2])
  );
  sg13g2_IOPadOut16mA u_pad_tx1_data3 (
    .pad (tx1_data[3]),
    .c2p (tx_data[1][3])
  );
  sg13g2_IOPadOut16mA u_pad_tx1_data4 (
    .pad (tx1_data[4]),
    .c2p (tx_data[1][4])
  );
  sg13g2_IOPadOut16mA u_pad_tx_clk (
    .pad (tx_clk),
    .c2p (tx_clk_core)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd ();
  sg13g2_IOPadOut16mA u_pad_tx2_data0 (
    .pad (tx2_data[0]),
    .c2p (tx_data[2][0])
  );
  sg13g2_IOPadOut16mA u_pad_tx2_data1 (
    .pad (tx2_data[1]),
    .c2p (tx_data[2][1])
  );
  sg13g2_IOPadOut16mA u_pad_tx2_data2 (
    .pad (tx2_data[2]),
    .c2p (tx_data[2][2])
  );
  sg13g2_IOPadOut16mA u_pad_tx2_data3 (
    .pad (tx2_data[3]),
    .c2p (tx_data[2][3])
  );
  sg13g2_IOPadOut16mA u_pad_tx2_data4 (
    .pad (tx2_data[4]),
    .c2p (tx_data[2][4])
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss ();
  sg13g2_IOPadOut16mA u_pad_tx3_data0 (
    .pad (tx3_data[0]),
    .c2p (tx_data[3][0])
  );
  sg13g2_IOPadOut16mA u_pad_tx3_data1 (
    .pad (tx3_data[1]),
    .c2p (tx_data[3][1])
  );
  sg13g2_IOPadOut16mA u_pad_tx3_data2 (
    .pad (tx3_data[2]),
    .c2p (tx_data[3][2])
  );
  sg13g2_IOPadOut16mA u_pad_tx3_data3 (
    .pad (tx3_data[3]),
    .c2p (tx_data[3][3])
  );
  sg13g2_IOPadOut16mA u_pad_tx3_data4 (
    .pad (tx3_data[4]),
    .c2p (tx_data[3][4])
  );

  // north edge, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );
  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (irq_n_core)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss2 ();

  // south edge, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );
  sg13g2_IOPadIn u_pad_bist_en (
    .pad (bist_en),
    .p2c (bist_en_core)
  );
  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (bist_done_core)
  );
  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (bist_fail_core)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd2 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss2 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd3 ();

endmodule
