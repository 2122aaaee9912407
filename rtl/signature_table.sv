module signature_table #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [31:0] key,
  input  logic        lookup,
  input  logic        commit,
  output logic        hit,
  output logic        full
);

  logic [DEPTH-1:0]       occupied;
  logic [31:0]            signature [DEPTH];
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       free_slot;
  logic                   insert;
  logic                   occupancy_clk;

  // compare with every occupied entry
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      match[index] = occupied[index] & (signature[index] == key);
    end
  end

  assign hit = |match;
  assign full = occupied[DEPTH-1];
  assign insert = lookup & commit & ~hit & ~full;

  // entries fill from index 0, so the first free entry sits just above the occupied ones
  assign free_slot = ~occupied & {occupied[DEPTH-2:0], 1'b1};

  // occupancy
  clock_gate u_occupancy_gate (
    .clk     (clk),
    .enable  (insert | clear),
    .test_en (scan_en),
    .gclk    (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk or negedge rst_n) begin
    if (!rst_n)
      occupied <= '0;
    else if (clear)
      occupied <= '0;
    else
      occupied <= occupied | free_slot;
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_value;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (insert & free_slot[index]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= key;
    end

    assign signature[index] = entry_value;
  end

endmodule
