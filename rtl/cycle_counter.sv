module cycle_counter #(
  parameter int WIDTH     = 11,
  parameter int LOW_WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  logic [LOW_WIDTH-1:0]       low;
  logic [WIDTH-LOW_WIDTH-1:0] high;
  logic                       high_clk;

  assign value = {high, low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      low <= '0;
    else if (load)
      low <= load_value[LOW_WIDTH-1:0];
    else if (count)
      low <= low + 1'b1;
  end

  // upper bits are clocked only on a load or a carry out of the lower bits
  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (load | (count & (&low))),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n)
      high <= '0;
    else if (load)
      high <= load_value[WIDTH-1:LOW_WIDTH];
    else
      high <= high + 1'b1;
  end

endmodule
