module bus_sync #(
  parameter int WIDTH = 16
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic             request_seen;
  logic             sample;
  logic             load;
  logic             sample_clk;
  logic             load_clk;

  // source side: sample, hold, toggle the request
  assign sample = request == acknowledge_synced;

  clock_gate u_sample_gate (
    .clk     (src_clk),
    .enable  (sample),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held    <= '0;
      request <= 1'b0;
    end else if (sample) begin
      held    <= src_data;
      request <= ~request;
    end
  end

  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // destination side: load while the held value is stable
  assign load = request_synced != request_seen;

  clock_gate u_load_gate (
    .clk     (dst_clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data     <= '0;
      request_seen <= 1'b0;
    end else if (load) begin
      dst_data     <= held;
      request_seen <= request_synced;
    end
  end

  assign acknowledge = request_seen;

  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

endmodule
