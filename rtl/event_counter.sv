module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic gated_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (increment || clear),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // a clear in the same cycle as an event leaves that event counted
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      count <= 16'd0;
    else if (clear)
      count <= {15'd0, increment};
    else if (count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
