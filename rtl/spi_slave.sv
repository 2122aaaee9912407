module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rdata
);

  localparam logic [5:0] HEADER_LAST     = 6'd15;
  localparam logic [5:0] TURNAROUND_LAST = 6'd23;
  localparam logic [5:0] WRITE_LAST      = 6'd47;
  localparam logic [5:0] READ_LAST       = 6'd55;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        shift_enable;
  logic        shift_clk;
  logic        header_done;
  logic        write_done;
  logic        read_load;
  logic        read_shift;
  logic        ack_synced;
  logic [31:0] read_value;
  logic        address_clk;
  logic        data_clk;

  // the shift state must start clean at the first edge of every frame, and the
  // clock only runs inside frames, so spi_cs_n itself is used as the reset
  assign frame_rst_n = test_mode ? rst_n : rst_n && !spi_cs_n;

  // bit count and shift register
  assign header_done = bit_count == HEADER_LAST;
  assign write_done  = bit_count == WRITE_LAST && req_write;
  assign read_load   = bit_count == TURNAROUND_LAST && !req_write;
  assign read_shift  = bit_count > TURNAROUND_LAST && bit_count < READ_LAST && !req_write;

  assign shift_enable = req_write ? bit_count <= WRITE_LAST : bit_count < READ_LAST;

  clock_gate u_shift_gate (
    .clk     (spi_sclk),
    .enable  (shift_enable),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift     <= 32'd0;
    end else begin
      bit_count <= bit_count + 6'd1;
      if (read_load)
        shift <= {read_value[30:0], 1'b0};
      else
        shift <= {shift[30:0], spi_mosi};
    end
  end

  // read data, all ones if the core has not answered by the end of the turnaround
  sync_2ff u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign read_value = ack_synced == req_toggle ? rdata : '1;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      spi_miso <= 1'b0;
    else if (read_load)
      spi_miso <= read_value[31];
    else if (read_shift)
      spi_miso <= shift[31];
    else
      spi_miso <= 1'b0;
  end

  // request holding registers
  clock_gate u_address_gate (
    .clk     (spi_sclk),
    .enable  (header_done),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= 8'd0;
    end else begin
      req_write <= !shift[14];
      req_addr  <= {shift[6:0], spi_mosi};
    end
  end

  clock_gate u_data_gate (
    .clk     (spi_sclk),
    .enable  (write_done),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      req_wdata <= 32'd0;
    else
      req_wdata <= {shift[30:0], spi_mosi};
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n)
      req_toggle <= 1'b0;
    else if (write_done || (header_done && shift[14]))
      req_toggle <= ~req_toggle;
  end

endmodule
