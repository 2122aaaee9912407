module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic pulse_in,
  input  logic dst_clk,
  input  logic dst_edge_clk,
  input  logic dst_rst_n,
  output logic pulse_out
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      toggle <= 1'b0;
    else if (pulse_in)
      toggle <= ~toggle;
  end

  sync_2ff u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle),
    .q     (toggle_synced)
  );

  // dst_edge_clk may be gated, but it must run in every cycle in which pulse_out is high
  always_ff @(posedge dst_edge_clk or negedge dst_rst_n) begin
    if (!dst_rst_n)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_synced;
  end

  assign pulse_out = toggle_synced ^ toggle_seen;

endmodule
