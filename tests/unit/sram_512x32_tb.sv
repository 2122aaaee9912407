`timescale 1ns / 1ps

module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] din = '0;
  logic [31:0] dout;
  logic        bist_sel = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;

  int errors = 0;
  int macro_edges = 0;
  int accesses = 0;
  int switches = 0;

  sram_512x32 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  always #4.1665 clk = ~clk;

  initial #1 rst_n = 1'b0;

  int dout_edges = 0;
  int reads = 0;
  bit previous_enable = 1'b0;
  bit previous_access = 1'b0;

  always @(posedge dut.macro_clk) macro_edges++;

  always @(posedge dut.dout_clk) dout_edges++;

  // datasheet rule on the macro pins: no access on the edges either side of an A_BIST_EN change
  always @(posedge clk) begin
    bit access;
    access = dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN;
    if (rst_n && dut.u_macro.A_BIST_EN != previous_enable && (access || previous_access)) begin
      errors++;
      $display("ERROR %0t: access next to an A_BIST_EN change at the macro pins", $time);
    end
    previous_enable = dut.u_macro.A_BIST_EN;
    previous_access = access;
  end

  function automatic logic [31:0] pattern(input int address);
    return 32'h5A00_0000 ^ (address * 32'h0001_0203);
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // drive on the falling edge, the access happens at the next rising edge
  task automatic idle_cycle();
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    bist_men = 1'b0;
  endtask

  task automatic write_word(input int address, input logic [31:0] data);
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = address[8:0];
    din = data;
    bist_men = 1'b0;
    accesses++;
  endtask

  task automatic read_word(input int address, input logic [31:0] expected);
    logic [31:0] previous_dout;
    @(negedge clk);
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    addr = address[8:0];
    bist_men = 1'b0;
    accesses++;
    reads++;
    previous_dout = dout;
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    check(dout === previous_dout, $sformatf("dout changed one edge after the read of %0d", address));
    @(negedge clk);
    check(dout === expected, $sformatf("read %0d: %h, expected %h", address, dout, expected));
  endtask

  task automatic bist_access(input logic write_access, input int address, input logic [31:0] data);
    @(negedge clk);
    men = 1'b0;
    bist_men = 1'b1;
    bist_wen = write_access;
    bist_ren = ~write_access;
    bist_addr = address[8:0];
    bist_din = data;
    accesses++;
    reads += write_access ? 0 : 1;
  endtask

  task automatic switch_bist(input logic value);
    @(negedge clk);
    men = 1'b0;
    bist_men = 1'b0;
    bist_sel = value;
    switches++;
    idle_cycle();
  endtask

  initial begin
    #1ms;
    $display("FAIL sram_512x32_tb: time-out");
    $finish;
  end

  initial begin
    logic bad_access;
    bad_access = $test$plusargs("bad_access");

    repeat (3) @(negedge clk);
    check(^{dut.bist_enable, dut.settle, dut.read_pending, dut.macro_clock_enable} !== 1'bx,
          "wrapper control unknown in reset");
    rst_n = 1'b1;

    // an idle macro is never clocked
    repeat (10) idle_cycle();
    check(macro_edges == 0, $sformatf("%0d macro edges while idle", macro_edges));

    // functional writes and reads
    for (int address = 0; address < 512; address += 37)
      write_word(address, pattern(address));
    for (int address = 0; address < 512; address += 37)
      read_word(address, pattern(address));

    // back-to-back reads and a write after a read to the same word
    write_word(7, 32'hCAFE_0007);
    @(negedge clk);
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    addr = 9'd7;
    accesses++;
    reads++;
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    addr = 9'd7;
    din = 32'h0BAD_0007;
    accesses++;
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
    check(dout === 32'hCAFE_0007, "read before a write to the same word");
    repeat (5) idle_cycle();
    check(dout === 32'hCAFE_0007, "dout must hold while no read is in flight");
    read_word(7, 32'h0BAD_0007);

    // BIST takes the macro with an idle edge on each side of the switch
    if (bad_access) begin
      // access on the edge just after A_BIST_EN changes, the wrapper assertion must fire
      @(negedge clk);
      bist_sel = 1'b1;
      switches++;
      bist_access(1'b1, 3, 32'h1);
    end else begin
      switch_bist(1'b1);
    end
    bist_access(1'b1, 3, 32'h3333_3333);
    bist_access(1'b1, 4, 32'h4444_4444);
    bist_access(1'b0, 3, 32'h0);
    bist_access(1'b0, 4, 32'h0);
    idle_cycle();
    check(dout === 32'h3333_3333, "BIST read of word 3");
    idle_cycle();
    check(dout === 32'h4444_4444, "BIST read of word 4");

    // the functional port is ignored while BIST owns the macro
    write_word(3, 32'hDEAD_DEAD);
    // bist_sel may fall right after an access, the wrapper adds the idle edges
    switch_bist(1'b0);
    read_word(3, 32'h3333_3333);
    read_word(4, 32'h4444_4444);
    read_word(0, pattern(0));

    repeat (4) idle_cycle();
    // every access and each side of a switch costs exactly one macro edge
    check(macro_edges == accesses + 2 * switches,
          $sformatf("%0d macro edges for %0d accesses and %0d switches", macro_edges, accesses, switches));

    // the read register is clocked once per read
    check(dout_edges == reads, $sformatf("%0d read register edges for %0d reads", dout_edges, reads));

    // the read flag must clear as soon as the reset is asserted, before any clock edge
    @(negedge clk);
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    addr = 9'd7;
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    check(dut.read_pending === 1'b1, "read flag not set after a read");
    rst_n = 1'b0;
    #1;
    check(dut.read_pending === 1'b0, "read flag still set with the reset asserted");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    read_word(7, 32'h0BAD_0007);

    if (errors == 0)
      $display("PASS sram_512x32_tb");
    else
      $display("FAIL sram_512x32_tb: %0d errors", errors);
    $finish;
  end

endmodule
