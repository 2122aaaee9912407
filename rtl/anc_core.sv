module anc_core #(
  parameter int SIG_DEPTH = 16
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

  // core logic clock below the root gate
  logic core_run_clk;

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic core_dp_rst_n;
  logic link_dp_rst_n;
  logic soft_reset_core;
  logic soft_reset_link;
  logic bist_running;
  logic core_dp_rst_in_n;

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
  // a link reset restarts line numbering, so it flushes the core datapath too to avoid stale line tags
  assign core_dp_rst_in_n = rst_n & (test_mode | ~(soft_reset_core | soft_reset_link | bist_running));

  reset_sync u_core_datapath_reset (
    .clk       (core_clk),
    .rst_in_n  (core_dp_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_dp_rst_n)
  );

  // The link soft reset crosses as a level through a two-flop synchronizer, so the link datapath
  // enters reset at a link_clk edge and no link register sees it change between edges.
  logic link_dp_sync_n;

  sync_2ff u_link_datapath_reset (
    .clk   (link_clk),
    .rst_n (rst_n),
    .d     (test_mode | ~soft_reset_link),
    .q     (link_dp_sync_n)
  );

  assign link_dp_rst_n = test_mode ? rst_n : link_dp_sync_n;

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
  logic [3:0]       link_early;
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
      .line_early        (link_early[link]),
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
  logic [10:0] out_position;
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
    .link_early      (link_early),
    .out_line_start  (out_line_start),
    .out_line_number (out_line_number),
    .out_xyz         (out_xyz),
    .window_end      (window_end),
    .out_position    (out_position),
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
  logic [3:0]       queue_line_repeat;
  logic [3:0]       queue_read;
  logic [3:0]       queue_read_ack;
  logic [3:0]       queue_entry_valid;
  logic [3:0][31:0] queue_entry;
  logic [3:0]       queue_entry_last;
  logic [3:0]       queue_line_release;
  logic [3:0]       queue_line_closed;
  logic [3:0][7:0]  queue_closed_number;
  logic [3:0]       queue_closed_repeat;
  logic [3:0]       ev_deskew_no_room;
  logic [3:0]       ev_deskew_line_overflow;
  logic [3:0]       deskew_active;
  logic [3:0]       rx_fifo_active;
  logic [3:0]       wake_at_link;
  logic [3:0]       wake_at_core;

  for (genvar link = 0; link < 4; link++) begin : g_deskew
    cdc_fifo #(
      .WIDTH (FIFO_WIDTH),
      .DEPTH (8)
    ) u_rx_fifo (
      .wr_clk        (link_clk),
      .wr_rst_n      (link_dp_rst_n),
      .wr_chip_rst_n (link_rst_n),
      .wr_scan_en    (scan_en),
      .wr_push       (rx_push[link]),
      .wr_data       (rx_push_data[link]),
      .wr_ready      (rx_push_ready[link]),
      .wr_wake       (wake_at_link[link]),
      .wr_active     (),
      .rd_clk        (core_run_clk),
      .rd_rst_n      (core_dp_rst_n),
      .rd_chip_rst_n (core_rst_n),
      .rd_scan_en    (scan_en),
      .rd_pop        (deskew_fifo_pop[link]),
      .rd_data       (deskew_fifo_data[link]),
      .rd_valid      (deskew_fifo_valid[link]),
      .rd_wake       (wake_at_core[link]),
      .rd_active     (rx_fifo_active[link]),
      .wr_flushing   (),
      .rd_flushing   ()
    );

    deskew_queue #(
      .LINK (link)
    ) u_deskew_queue (
      .core_clk           (core_run_clk),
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
      .line_repeat        (queue_line_repeat[link]),
      .read               (queue_read[link]),
      .read_ack           (queue_read_ack[link]),
      .entry_valid        (queue_entry_valid[link]),
      .entry              (queue_entry[link]),
      .entry_last_of_line (queue_entry_last[link]),
      .line_release       (queue_line_release[link]),
      .line_closed        (queue_line_closed[link]),
      .closed_number      (queue_closed_number[link]),
      .closed_repeat      (queue_closed_repeat[link]),
      .ev_no_room         (ev_deskew_no_room[link]),
      .ev_line_overflow   (ev_deskew_line_overflow[link]),
      .unit_active        (deskew_active[link])
    );
  end

  // merger and distributor
  logic             advance;
  logic             header_pop;
  logic [7:0]       header_did;
  logic [7:0]       header_sdid;
  logic             packet_lookup;
  logic             stage_valid;
  logic             stage_token;
  logic [31:0]      stage_entry;
  logic             stage_head;
  logic             stage_last;
  logic             stage_duplicate;
  logic             line_done;
  logic [7:0]       expected_line;
  logic [15:0]      line_clear_last;
  logic [15:0]      line_clear_worst;
  logic             line_clear_reset;
  logic [3:0]       ev_empty_line;
  logic             ev_duplicate;
  logic             ev_table_full;
  logic [11:0]      skew_timeout;
  logic [4:0]       default_action;
  logic             rule_write;
  logic [5:0]       rule_index;
  logic [22:0]      rule_data;
  logic [5:0]       rule_read_index;
  logic [22:0]      rule_read_data;
  logic [3:0]       dist_write;
  logic [31:0]      dist_write_entry;
  logic [3:0]       dist_packet_start;
  logic [3:0]       dist_packet_commit;
  logic [3:0]       dist_packet_rewind;
  logic [3:0]       dist_line_end;
  logic [7:0]       dist_line_number;
  logic [3:0]       dist_write_ready;
  logic [3:0]       txq_line_room;
  logic             ev_rule_drop;
  logic             merger_active;
  logic             merger_timeout_wake;
  logic             distributor_active;

  merger #(
    .SIG_DEPTH (SIG_DEPTH)
  ) u_merger (
    .core_clk           (core_run_clk),
    .free_clk           (core_clk),
    .core_rst_n         (core_dp_rst_n),
    .scan_en            (scan_en),
    .link_active        (link_enable),
    .skew_timeout       (skew_timeout),
    .line_room          (txq_line_room),
    .line_valid         (queue_line_valid),
    .line_number        (queue_line_number),
    .line_empty         (queue_line_empty),
    .line_repeat        (queue_line_repeat),
    .read               (queue_read),
    .read_ack           (queue_read_ack),
    .entry_valid        (queue_entry_valid),
    .entry              (queue_entry),
    .entry_last_of_line (queue_entry_last),
    .line_release       (queue_line_release),
    .line_closed        (queue_line_closed),
    .closed_number      (queue_closed_number),
    .closed_repeat      (queue_closed_repeat),
    .advance            (advance),
    .header_pop         (header_pop),
    .header_did         (header_did),
    .header_sdid        (header_sdid),
    .packet_lookup      (packet_lookup),
    .stage_valid        (stage_valid),
    .stage_token        (stage_token),
    .stage_entry        (stage_entry),
    .stage_head         (stage_head),
    .stage_last         (stage_last),
    .stage_duplicate    (stage_duplicate),
    .line_done          (line_done),
    .expected_line      (expected_line),
    .line_clear_last    (line_clear_last),
    .line_clear_worst   (line_clear_worst),
    .line_clear_reset   (line_clear_reset),
    .ev_empty_line      (ev_empty_line),
    .ev_duplicate       (ev_duplicate),
    .ev_table_full      (ev_table_full),
    .timeout_wake       (merger_timeout_wake),
    .unit_active        (merger_active)
  );

  distributor u_distributor (
    .core_clk        (core_run_clk),
    .core_rst_n      (core_dp_rst_n),
    .rule_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .header_pop      (header_pop),
    .header_did      (header_did),
    .header_sdid     (header_sdid),
    .packet_lookup   (packet_lookup),
    .stage_valid     (stage_valid),
    .stage_token     (stage_token),
    .stage_entry     (stage_entry),
    .stage_head      (stage_head),
    .stage_last      (stage_last),
    .stage_duplicate (stage_duplicate),
    .line_done       (line_done),
    .rule_write      (rule_write),
    .rule_index      (rule_index),
    .rule_data       (rule_data),
    .rule_read_index (rule_read_index),
    .rule_read_data  (rule_read_data),
    .default_action  (default_action),
    .write           (dist_write),
    .write_entry     (dist_write_entry),
    .packet_start    (dist_packet_start),
    .packet_commit   (dist_packet_commit),
    .packet_rewind   (dist_packet_rewind),
    .line_end        (dist_line_end),
    .line_number     (dist_line_number),
    .write_ready     (dist_write_ready),
    .ev_rule_drop    (ev_rule_drop),
    .unit_active     (distributor_active)
  );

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
  logic [3:0]       txq_active;
  logic [3:0]       tx_fifo_active;
  logic [3:0]       tx_skip_toggle;
  logic [3:0][7:0]  tx_skip_line;
  logic [3:0][4:0]  tx_skip_keep;
  logic [3:0][13:0] txq_skip_data;
  logic [3:0]       txq_skip_load;

  for (genvar link = 0; link < 4; link++) begin : g_txq
    tx_queue #(
      .LINK (link)
    ) u_tx_queue (
      .core_clk      (core_run_clk),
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
      .line_room     (txq_line_room[link]),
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
      .skip_load     (txq_skip_load[link]),
      .skip_line     (txq_skip_data[link][7:0]),
      .skip_keep     (txq_skip_data[link][12:8]),
      .ev_no_room    (ev_tx_no_room[link]),
      .unit_active   (txq_active[link])
    );

    cdc_fifo #(
      .WIDTH (FIFO_WIDTH),
      .DEPTH (4)
    ) u_tx_fifo (
      .wr_clk        (core_run_clk),
      .wr_rst_n      (core_dp_rst_n),
      .wr_chip_rst_n (core_rst_n),
      .wr_scan_en    (scan_en),
      .wr_push       (txq_push[link]),
      .wr_data       (txq_push_data[link]),
      .wr_ready      (txq_push_ready[link]),
      .wr_wake       (wake_at_core[link]),
      .wr_active     (tx_fifo_active[link]),
      .rd_clk        (link_clk),
      .rd_rst_n      (link_dp_rst_n),
      .rd_chip_rst_n (link_rst_n),
      .rd_scan_en    (scan_en),
      .rd_pop        (tx_fifo_pop[link]),
      .rd_data       (tx_fifo_data[link]),
      .rd_valid      (tx_fifo_valid[link]),
      .rd_wake       (wake_at_link[link]),
      .rd_active     (),
      .wr_flushing   (txq_flushing[link]),
      .rd_flushing   (tx_fifo_flushing[link])
    );

    // skip request of the transmit port, its request synchronizer on the free clock
    bus_sync #(
      .WIDTH (14)
    ) u_skip_sync (
      .scan_en     (scan_en),
      .src_clk     (link_clk),
      .src_rst_n   (link_dp_rst_n),
      .src_data    ({tx_skip_toggle[link], tx_skip_keep[link], tx_skip_line[link]}),
      .dst_clk     (core_clk),
      .dst_run_clk (core_run_clk),
      .dst_rst_n   (core_dp_rst_n),
      .dst_data    (txq_skip_data[link]),
      .dst_load    (txq_skip_load[link])
    );
  end

  // scan chains on the link pads
  // the flow cuts each bypass and stitches its chain between scan_in and scan_out, which the
  // transmit ports pass to bits 1:0 of their pins in test mode
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    assign scan_in[chain]  = rx_data[chain / 2][chain % 2];
    assign scan_out[chain] = scan_in[chain];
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
      .event_rst_n     (link_rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_data       (scan_out[2 * link +: 2]),
      .out_line_start  (out_line_start),
      .out_line_number (out_line_number),
      .out_xyz         (out_xyz),
      .window_end      (window_end),
      .position        (out_position),
      .fifo_valid      (tx_fifo_valid[link]),
      .fifo_data       (tx_fifo_data[link]),
      .fifo_pop        (tx_fifo_pop[link]),
      .fifo_flushing   (tx_fifo_flushing[link]),
      .pins            (tx_pins[link]),
      .skip_toggle     (tx_skip_toggle[link]),
      .skip_line       (tx_skip_line[link]),
      .skip_keep       (tx_skip_keep[link]),
      .ev_held_back    (ev_tx_held_back_link[link]),
      .ev_completed    (ev_tx_completed_link[link]),
      .ev_stale        (ev_tx_stale_link[link])
    );
  end

  assign tx_data = tx_pins;

  // SRAMs and memory BIST
  logic             bist_start;
  logic             bist_pin_start;
  logic             bist_en_synced;
  logic             bist_en_seen;
  logic             bist_done_status;
  logic             bist_fail_status;
  logic [7:0]       bist_fail_map;
  logic [7:0]       bist_sel;
  logic [7:0]       bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [31:0]      bist_din;
  logic [7:0][31:0] sram_dout;
  logic             mbist_active;
  logic [7:0]       sram_active;

  sync_2ff u_bist_en_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_en),
    .q     (bist_en_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_en_seen <= 1'b0;
    else
      bist_en_seen <= bist_en_synced;
  end

  assign bist_pin_start = bist_en_synced & ~bist_en_seen;

  mbist u_mbist (
    .core_clk  (core_run_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .start     (bist_start | bist_pin_start),
    .running   (bist_running),
    .done      (bist_done_status),
    .fail      (bist_fail_status),
    .fail_map  (bist_fail_map),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .sram_dout (sram_dout),
    .unit_active (mbist_active)
  );

  assign bist_done = bist_done_status;
  assign bist_fail = bist_fail_status;

  for (genvar link = 0; link < 4; link++) begin : g_sram
    sram_512x32 u_deskew_sram (
      .clk       (core_run_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .men       (deskew_sram_men[link]),
      .wen       (deskew_sram_wen[link]),
      .ren       (deskew_sram_ren[link]),
      .addr      (deskew_sram_addr[link]),
      .din       (deskew_sram_din[link]),
      .dout      (deskew_sram_dout[link]),
      .bist_sel  (bist_sel[link]),
      .bist_men  (bist_men[link]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .unit_active (sram_active[link])
    );

    sram_512x32 u_tx_sram (
      .clk       (core_run_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .men       (txq_sram_men[link]),
      .wen       (txq_sram_wen[link]),
      .ren       (txq_sram_ren[link]),
      .addr      (txq_sram_addr[link]),
      .din       (txq_sram_din[link]),
      .dout      (txq_sram_dout[link]),
      .bist_sel  (bist_sel[4 + link]),
      .bist_men  (bist_men[4 + link]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .unit_active (sram_active[4 + link])
    );

    assign sram_dout[link]     = deskew_sram_dout[link];
    assign sram_dout[4 + link] = txq_sram_dout[link];
  end

  // wake channels, one per link, carrying the link events
  logic [3:0]  ev_rx_packet_ok;
  logic [3:0]  ev_rx_parity_error;
  logic [3:0]  ev_rx_checksum_error;
  logic [3:0]  ev_rx_format_error;
  logic [3:0]  ev_rx_dropped;
  logic [3:0]  ev_tx_held_back;
  logic [3:0]  ev_tx_completed;
  logic [3:0]  ev_tx_stale;
  logic        ev_trs_lost;
  logic [3:0]  channel_active;
  logic [3:0][8:0] channel_events;

  for (genvar link = 0; link < 4; link++) begin : g_channel
    logic [8:0] link_events;
    logic       rx_written;
    logic       rx_token;

    assign link_events = {
      (link == 0) ? ev_trs_lost_link : 1'b0,
      ev_tx_stale_link[link],
      ev_tx_completed_link[link],
      ev_tx_held_back_link[link],
      ev_rx_dropped_link[link],
      ev_rx_format_error_link[link],
      ev_rx_checksum_error_link[link],
      ev_rx_parity_error_link[link],
      ev_rx_packet_ok_link[link]
    };

    assign rx_written = rx_push[link] & rx_push_ready[link];
    assign rx_token   = rx_push_data[link][33:32] != TAG_ENTRY;

    wake_channel u_wake_channel (
      .scan_en          (scan_en),
      .link_clk         (link_clk),
      .link_rst_n       (link_rst_n),
      .rx_entry_written (rx_written & ~rx_token),
      .rx_token_written (rx_written & rx_token),
      .tx_word_read     (tx_fifo_pop[link] & tx_fifo_valid[link]),
      .link_events      (link_events),
      .wake_at_link     (wake_at_link[link]),
      .core_clk         (core_clk),
      .core_run_clk     (core_run_clk),
      .core_rst_n       (core_rst_n),
      .tx_word_written  (txq_push[link] & txq_push_ready[link]),
      .rx_word_read     (deskew_fifo_pop[link] & deskew_fifo_valid[link]),
      .wake_at_core     (wake_at_core[link]),
      .core_events      (channel_events[link]),
      .core_active      (channel_active[link])
    );

    assign ev_rx_packet_ok[link]      = channel_events[link][0];
    assign ev_rx_parity_error[link]   = channel_events[link][1];
    assign ev_rx_checksum_error[link] = channel_events[link][2];
    assign ev_rx_format_error[link]   = channel_events[link][3];
    assign ev_rx_dropped[link]        = channel_events[link][4];
    assign ev_tx_held_back[link]      = channel_events[link][5];
    assign ev_tx_completed[link]      = channel_events[link][6];
    assign ev_tx_stale[link]          = channel_events[link][7];
  end

  assign ev_trs_lost = channel_events[0][8];

  // line length and window end
  logic [10:0] line_length_core;
  logic [10:0] window_end_core;
  logic        line_length_load;

  bus_sync #(
    .WIDTH (22)
  ) u_line_length_sync (
    .scan_en     (scan_en),
    .src_clk     (link_clk),
    .src_rst_n   (link_rst_n),
    .src_data    ({window_end, line_length}),
    .dst_clk     (core_clk),
    .dst_run_clk (core_run_clk),
    .dst_rst_n   (core_rst_n),
    .dst_data    ({window_end_core, line_length_core}),
    .dst_load    (line_length_load)
  );

  // core-domain events, registered ahead of the counters
  // the queue and merger events come out of long decode paths, so they are retimed by one cycle
  logic [3:0] ev_deskew_no_room_q;
  logic [3:0] ev_deskew_line_overflow_q;
  logic [3:0] ev_empty_line_q;
  logic [3:0] ev_tx_no_room_q;
  logic       ev_duplicate_q;
  logic       ev_table_full_q;
  logic       ev_rule_drop_q;
  logic       retime_enable;
  logic       retime_clk;

  assign retime_enable = |{ev_deskew_no_room, ev_deskew_line_overflow, ev_empty_line, ev_tx_no_room,
                           ev_duplicate, ev_table_full, ev_rule_drop,
                           ev_deskew_no_room_q, ev_deskew_line_overflow_q, ev_empty_line_q, ev_tx_no_room_q,
                           ev_duplicate_q, ev_table_full_q, ev_rule_drop_q};

  clock_gate u_retime_gate (
    .clk     (core_run_clk),
    .enable  (retime_enable),
    .test_en (scan_en),
    .gclk    (retime_clk)
  );

  always_ff @(posedge retime_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_deskew_no_room_q       <= '0;
      ev_deskew_line_overflow_q <= '0;
      ev_empty_line_q           <= '0;
      ev_tx_no_room_q           <= '0;
      ev_duplicate_q            <= 1'b0;
      ev_table_full_q           <= 1'b0;
      ev_rule_drop_q            <= 1'b0;
    end else begin
      ev_deskew_no_room_q       <= ev_deskew_no_room;
      ev_deskew_line_overflow_q <= ev_deskew_line_overflow;
      ev_empty_line_q           <= ev_empty_line;
      ev_tx_no_room_q           <= ev_tx_no_room;
      ev_duplicate_q            <= ev_duplicate;
      ev_table_full_q           <= ev_table_full;
      ev_rule_drop_q            <= ev_rule_drop;
    end
  end

  // SPI and registers
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rdata;
  logic        link_in_reset;
  logic        spi_request;
  logic        reg_file_active;

  spi_slave u_spi_slave (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rdata      (rdata)
  );

  sync_2ff u_link_reset_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~link_dp_rst_n),
    .q     (link_in_reset)
  );

  reg_file u_reg_file (
    .core_clk             (core_run_clk),
    .sync_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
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
    .bist_done            (bist_done_status),
    .bist_fail            (bist_fail_status),
    .bist_fail_map        (bist_fail_map),
    .line_clear_reset     (line_clear_reset),
    .line_clear_worst     (line_clear_worst),
    .line_clear_last      (line_clear_last),
    .line_length          (line_length_core),
    .window_end           (window_end_core),
    .link_in_reset        (link_in_reset),
    .core_in_reset        (~core_dp_rst_n),
    .expected_line        (expected_line),
    .ev_duplicate         (ev_duplicate_q),
    .ev_table_full        (ev_table_full_q),
    .ev_rule_drop         (ev_rule_drop_q),
    .ev_rx_packet_ok      (ev_rx_packet_ok),
    .ev_rx_parity_error   (ev_rx_parity_error),
    .ev_rx_checksum_error (ev_rx_checksum_error),
    .ev_rx_format_error   (ev_rx_format_error),
    .ev_rx_dropped        (ev_rx_dropped),
    .ev_deskew_no_room    (ev_deskew_no_room_q),
    .ev_empty_line        (ev_empty_line_q),
    .ev_tx_no_room        (ev_tx_no_room_q),
    .ev_tx_held_back      (ev_tx_held_back),
    .ev_tx_completed      (ev_tx_completed),
    .ev_tx_stale          (ev_tx_stale),
    .ev_trs_lost          (ev_trs_lost),
    .ev_line_overflow     (ev_deskew_line_overflow_q),
    .rule_write           (rule_write),
    .rule_index           (rule_index),
    .rule_data            (rule_data),
    .rule_read_index      (rule_read_index),
    .rule_read_data       (rule_read_data),
    .irq_n                (irq_n),
    .request_pending      (spi_request),
    .unit_active          (reg_file_active)
  );

  // core root gate
  // Each unit's activity is registered beside it on core_run_clk, so the gate is open in every cycle
  // after one in which a unit was active. The registers need no clock while the gate is closed,
  // because they already hold zero then. A wake cause from an always-on register opens the gate in
  // its own cycle.
  localparam int UNITS = 34;

  logic             core_wake_cause;
  logic [UNITS-1:0] unit_activity;
  logic [UNITS-1:0] unit_busy;

  assign core_wake_cause = |wake_at_core | spi_request | line_length_load | |txq_skip_load
                         | (bist_en_synced ^ bist_en_seen) | merger_timeout_wake;

  assign unit_activity = {deskew_active, rx_fifo_active, merger_active, distributor_active, txq_active,
                          tx_fifo_active, mbist_active, sram_active, reg_file_active, channel_active,
                          retime_enable, line_length_load};

  always_ff @(posedge core_run_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      unit_busy <= '1;
    else
      unit_busy <= unit_activity;
  end

  // test mode holds the gate open, so scan sees the gates below it as before
  clock_gate u_core_root_gate (
    .clk     (core_clk),
    .enable  (|unit_busy | core_wake_cause | ~core_dp_rst_n),
    .test_en (test_mode),
    .gclk    (core_run_clk)
  );

endmodule
