module rule_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [22:0] write_data,
  input  logic [5:0]  read_index,
  output logic [22:0] read_data,
  input  logic [7:0]  did,
  input  logic [7:0]  sdid,
  output logic [7:0]       group_found,
  output logic [7:0][4:0]  group_action
);

  localparam int RULES = 64;

  logic [22:0]      rule [RULES];
  logic [RULES-1:0] match;
  logic             table_clk;

  // table clock, only for a register write
  clock_gate u_table_gate (
    .clk     (clk),
    .enable  (write),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  // rows
  for (genvar index = 0; index < RULES; index++) begin : g_row
    logic        row_clk;
    logic [22:0] row_value;

    clock_gate u_row_gate (
      .clk     (table_clk),
      .enable  (write & (write_index == index)),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n)
        row_value <= '0;
      else
        row_value <= write_data;
    end

    assign rule[index] = row_value;
  end

  assign read_data = rule[read_index];

  // compare
  always_comb begin
    for (int index = 0; index < RULES; index++) begin
      match[index] = rule[index][22]
                   & (rule[index][21:14] == did)
                   & (~rule[index][5] | (rule[index][13:6] == sdid));
    end
  end

  // priority within groups of eight rules, the lower index wins at every node
  // node n has children 2n and 2n+1, rule i sits at leaf RULES+i, and group g is node 8+g.
  // The distributor registers the group results and resolves the groups in the next cycle.
  logic [2*RULES-1:8]      found;
  logic [2*RULES-1:8][4:0] chosen;

  always_comb begin
    for (int index = 0; index < RULES; index++) begin
      found[RULES+index] = match[index];
      chosen[RULES+index] = rule[index][4:0];
    end
    for (int node = RULES - 1; node >= 8; node--) begin
      found[node] = found[2*node] | found[2*node+1];
      chosen[node] = found[2*node] ? chosen[2*node] : chosen[2*node+1];
    end
  end

  assign group_found = found[15:8];
  assign group_action = chosen[15:8];

endmodule
