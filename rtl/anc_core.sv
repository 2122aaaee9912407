module anc_core #(
  parameter int SIG_DEPTH = 32
) (
  input  logic            core_clk,
  input  logic            link_clk,
  input  logic            spi_sclk,
  input  logic            rst_n,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            irq_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            bist_en,
  output logic            bist_done,
  output logic            bist_fail,
  input  logic [3:0][4:0] rx_data,
  output logic [3:0][4:0] tx_data
);

  import anc_pkg::*;

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic core_dp_rst_n;
  logic link_dp_rst_n;
  logic soft_reset_core;
  logic soft_reset_link;
  logic bist_running;
  logic core_dp_rst_in_n;
  logic link_dp_rst_in_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // soft resets and BIST take no part in test mode
  assign core_dp_rst_in_n = rst_n & (test_mode | ~(soft_reset_core | bist_running));
  assign link_dp_rst_in_n = rst_n & (test_mode | ~soft_reset_link);

  reset_sync u_core_datapath_reset (
    .clk       (core_clk),
    .rst_in_n  (core_dp_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_dp_rst_n)
  );

  reset_sync u_link_datapath_reset (
    .clk       (link_clk),
    .rst_in_n  (link_dp_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (link_dp_rst_n)
  );

  // static controls into the link domain
  logic [3:0] link_enable;
  logic [3:0] link_enable_link;

  sync_2ff #(
    .WIDTH (4)
  ) u_link_enable_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (link_enable),
    .q     (link_enable_link)
  );

  // receive ports and line timer
  logic [3:0]       trs_seen;
  logic [3:0][9:0]  trs_xyz;
  logic [3:0][7:0]  link_number;
  logic [3:0]       rx_push;
  logic [3:0][33:0] rx_push_data;
  logic [3:0]       rx_push_ready;
  logic [3:0]       ev_rx_packet_ok_link;
  logic [3:0]       ev_rx_parity_error_link;
  logic [3:0]       ev_rx_checksum_error_link;
  logic [3:0]       ev_rx_format_error_link;
  logic [3:0]       ev_rx_dropped_link;

  for (genvar link = 0; link < 4; link++) begin : g_rx
    rx_port #(
      .LINK (link)
    ) u_rx_port (
      .link_clk          (link_clk),
      .link_rst_n        (link_dp_rst_n),
      .scan_en           (scan_en),
      .pins              (rx_data[link]),
      .enable            (link_enable_link[link]),
      .line_number       (link_number[link]),
      .trs_seen          (trs_seen[link]),
      .trs_xyz           (trs_xyz[link]),
      .fifo_push         (rx_push[link]),
      .fifo_data         (rx_push_data[link]),
      .fifo_ready        (rx_push_ready[link]),
      .ev_packet_ok      (ev_rx_packet_ok_link[link]),
      .ev_parity_error   (ev_rx_parity_error_link[link]),
      .ev_checksum_error (ev_rx_checksum_error_link[link]),
      .ev_format_error   (ev_rx_format_error_link[link]),
      .ev_dropped        (ev_rx_dropped_link[link])
    );
  end

  logic        out_line_start;
  logic [7:0]  out_line_number;
  logic [9:0]  out_xyz;
  logic [10:0] window_end;
  logic [10:0] line_length;
  logic        ev_trs_lost_link;

  line_timer u_line_timer (
    .link_clk        (link_clk),
    .link_rst_n      (link_dp_rst_n),
    .scan_en         (scan_en),
    .link_active     (link_enable_link),
    .trs_seen        (trs_seen),
    .trs_xyz         (trs_xyz),
    .link_number     (link_number),
    .out_line_start  (out_line_start),
    .out_line_number (out_line_number),
    .out_xyz         (out_xyz),
    .window_end      (window_end),
    .line_length     (line_length),
    .ev_trs_lost     (ev_trs_lost_link)
  );

  // receive crossings and deskew queues
  logic [3:0]       deskew_fifo_valid;
  logic [3:0][33:0] deskew_fifo_data;
  logic [3:0]       deskew_fifo_pop;
  logic [3:0]       deskew_sram_men;
  logic [3:0]       deskew_sram_wen;
  logic [3:0]       deskew_sram_ren;
  logic [3:0][8:0]  deskew_sram_addr;
  logic [3:0][31:0] deskew_sram_din;
  logic [3:0][31:0] deskew_sram_dout;
  logic [3:0]       queue_line_valid;
  logic [3:0][7:0]  queue_line_number;
  logic [3:0]       queue_line_empty;
  logic [3:0]       queue_read;
  logic [3:0]       queue_read_ack;
  logic [3:0]       queue_entry_valid;
  logic [3:0][31:0] queue_entry;
  logic [3:0]       queue_entry_last;
  logic [3:0]       queue_line_release;
  logic [3:0]       ev_deskew_no_room;
  logic [3:0]       ev_deskew_line_overflow;

  for (genvar link = 0; link < 4; link++) begin : g_deskew
    cdc_fifo #(
      .WIDTH (FIFO_WIDTH),
      .DEPTH (8)
    ) u_rx_fifo (
      .wr_clk      (link_clk),
      .wr_rst_n    (link_dp_rst_n),
      .wr_scan_en  (scan_en),
      .wr_push     (rx_push[link]),
      .wr_data     (rx_push_data[link]),
      .wr_ready    (rx_push_ready[link]),
      .rd_clk      (core_clk),
      .rd_rst_n    (core_dp_rst_n),
      .rd_scan_en  (scan_en),
      .rd_pop      (deskew_fifo_pop[link]),
      .rd_data     (deskew_fifo_data[link]),
      .rd_valid    (deskew_fifo_valid[link]),
      .wr_flushing (),
      .rd_flushing ()
    );

    deskew_queue #(
      .LINK (link)
    ) u_deskew_queue (
      .core_clk           (core_clk),
      .core_rst_n         (core_dp_rst_n),
      .scan_en            (scan_en),
      .fifo_valid         (deskew_fifo_valid[link]),
      .fifo_data          (deskew_fifo_data[link]),
      .fifo_pop           (deskew_fifo_pop[link]),
      .sram_men           (deskew_sram_men[link]),
      .sram_wen           (deskew_sram_wen[link]),
      .sram_ren           (deskew_sram_ren[link]),
      .sram_addr          (deskew_sram_addr[link]),
      .sram_din           (deskew_sram_din[link]),
      .sram_dout          (deskew_sram_dout[link]),
      .line_valid         (queue_line_valid[link]),
      .line_number        (queue_line_number[link]),
      .line_empty         (queue_line_empty[link]),
      .read               (queue_read[link]),
      .read_ack           (queue_read_ack[link]),
      .entry_valid        (queue_entry_valid[link]),
      .entry              (queue_entry[link]),
      .entry_last_of_line (queue_entry_last[link]),
      .line_release       (queue_line_release[link]),
      .ev_no_room         (ev_deskew_no_room[link]),
      .ev_line_overflow   (ev_deskew_line_overflow[link])
    );
  end

  // MERGER_DISTRIBUTOR

  // transmit queues and crossings
  logic [3:0]       txq_sram_men;
  logic [3:0]       txq_sram_wen;
  logic [3:0]       txq_sram_ren;
  logic [3:0][8:0]  txq_sram_addr;
  logic [3:0][31:0] txq_sram_din;
  logic [3:0][31:0] txq_sram_dout;
  logic [3:0]       txq_push;
  logic [3:0][33:0] txq_push_data;
  logic [3:0]       txq_push_ready;
  logic [3:0]       txq_flushing;
  logic [3:0]       tx_fifo_valid;
  logic [3:0][33:0] tx_fifo_data;
  logic [3:0]       tx_fifo_pop;
  logic [3:0]       tx_fifo_flushing;
  logic [3:0]       ev_tx_no_room;

  for (genvar link = 0; link < 4; link++) begin : g_txq
    tx_queue #(
      .LINK (link)
    ) u_tx_queue (
      .core_clk      (core_clk),
      .core_rst_n    (core_dp_rst_n),
      .scan_en       (scan_en),
      .write         (dist_write[link]),
      .write_entry   (dist_write_entry),
      .packet_start  (dist_packet_start[link]),
      .packet_commit (dist_packet_commit[link]),
      .packet_rewind (dist_packet_rewind[link]),
      .line_end      (dist_line_end[link]),
      .line_number   (dist_line_number),
      .write_ready   (dist_write_ready[link]),
      .sram_men      (txq_sram_men[link]),
      .sram_wen      (txq_sram_wen[link]),
      .sram_ren      (txq_sram_ren[link]),
      .sram_addr     (txq_sram_addr[link]),
      .sram_din      (txq_sram_din[link]),
      .sram_dout     (txq_sram_dout[link]),
      .fifo_push     (txq_push[link]),
      .fifo_data     (txq_push_data[link]),
      .fifo_ready    (txq_push_ready[link]),
      .fifo_flushing (txq_flushing[link]),
      .ev_no_room    (ev_tx_no_room[link])
    );

    cdc_fifo #(
      .WIDTH (FIFO_WIDTH),
      .DEPTH (8)
    ) u_tx_fifo (
      .wr_clk      (core_clk),
      .wr_rst_n    (core_dp_rst_n),
      .wr_scan_en  (scan_en),
      .wr_push     (txq_push[link]),
      .wr_data     (txq_push_data[link]),
      .wr_ready    (txq_push_ready[link]),
      .rd_clk      (link_clk),
      .rd_rst_n    (link_dp_rst_n),
      .rd_scan_en  (scan_en),
      .rd_pop      (tx_fifo_pop[link]),
      .rd_data     (tx_fifo_data[link]),
      .rd_valid    (tx_fifo_valid[link]),
      .wr_flushing (txq_flushing[link]),
      .rd_flushing (tx_fifo_flushing[link])
    );
  end

  // transmit ports
  logic [3:0][4:0] tx_pins;
  logic [3:0]      ev_tx_held_back_link;
  logic [3:0]      ev_tx_completed_link;
  logic [3:0]      ev_tx_stale_link;

  for (genvar link = 0; link < 4; link++) begin : g_tx
    tx_port #(
      .LINK (link)
    ) u_tx_port (
      .link_clk        (link_clk),
      .link_rst_n      (link_dp_rst_n),
      .scan_en         (scan_en),
      .out_line_start  (out_line_start),
      .out_line_number (out_line_number),
      .out_xyz         (out_xyz),
      .window_end      (window_end),
      .fifo_valid      (tx_fifo_valid[link]),
      .fifo_data       (tx_fifo_data[link]),
      .fifo_pop        (tx_fifo_pop[link]),
      .fifo_flushing   (tx_fifo_flushing[link]),
      .pins            (tx_pins[link]),
      .ev_held_back    (ev_tx_held_back_link[link]),
      .ev_completed    (ev_tx_completed_link[link]),
      .ev_stale        (ev_tx_stale_link[link])
    );
  end

  // scan chains on the link pads
  // the flow cuts each bypass and stitches its chain between scan_in and scan_out
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    assign scan_in[chain]  = rx_data[chain / 2][chain % 2];
    assign scan_out[chain] = scan_in[chain];
  end

  always_comb begin
    tx_data = tx_pins;
    if (test_mode) begin
      for (int chain = 0; chain < 8; chain++)
        tx_data[chain / 2][chain % 2] = scan_out[chain];
    end
  end

  // SRAMS_BIST

  // SPI_REGISTERS

  // EVENT_SYNC

endmodule
