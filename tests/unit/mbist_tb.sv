`timescale 1ns / 1ps

module mbist_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             start = 1'b0;
  logic             running;
  logic             done;
  logic             fail;
  logic [7:0]       fail_map;
  logic [7:0]       bist_sel;
  logic [7:0]       bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [31:0]      bist_din;
  logic [7:0][31:0] sram_dout;
  logic [7:0][31:0] checked_dout;
  logic [7:0][31:0] fault_mask = '0;

  mbist dut (
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .running   (running),
    .done      (done),
    .fail      (fail),
    .fail_map  (fail_map),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .sram_dout (checked_dout)
  );

  for (genvar index = 0; index < 8; index++) begin : g_sram
    sram_512x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (9'd0),
      .din       (32'd0),
      .dout      (sram_dout[index]),
      .bist_sel  (bist_sel[index]),
      .bist_men  (bist_men[index]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // faults are injected on the read data path
  assign checked_dout = sram_dout ^ fault_mask;

  always #4.1665 clk = ~clk;

  initial #1 rst_n = 1'b0;

  int errors = 0;
  int running_cycles = 0;
  int operations [8];
  int sequence_errors = 0;
  int expected_index = 0;
  int pass_index = 0;
  int expected_write [$];
  int expected_address [$];
  int expected_value [$];

  task automatic fail_check(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // March C- as seen by one SRAM
  task automatic build_sequence();
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 512; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 511 - step : step;
        if (element == 0) begin
          expected_write.push_back(1);
          expected_address.push_back(address);
          expected_value.push_back(0);
        end else if (element == 5) begin
          expected_write.push_back(0);
          expected_address.push_back(address);
          expected_value.push_back(0);
        end else begin
          expected_write.push_back(0);
          expected_address.push_back(address);
          expected_value.push_back(element % 2 == 1 ? 0 : 1);
          expected_write.push_back(1);
          expected_address.push_back(address);
          expected_value.push_back(element % 2 == 1 ? 1 : 0);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    int selected;
    if (running)
      running_cycles++;
    selected = 0;
    for (int index = 0; index < 8; index++) begin
      if (bist_men[index]) begin
        selected++;
        operations[index]++;
        if (index < pass_index)
          fail_check($sformatf("SRAM %0d accessed after SRAM %0d", index, pass_index));
        pass_index = index;
      end
      if (bist_men[index] && !bist_sel[index])
        fail_check($sformatf("SRAM %0d accessed while not selected", index));
    end
    if (selected > 1)
      fail_check($sformatf("%0d SRAMs accessed at once", selected));

    // operation order on SRAM 0
    if (bist_men[0]) begin
      if (expected_index >= expected_write.size())
        sequence_errors++;
      else begin
        logic expected_write_bit;
        logic expected_value_bit;
        expected_write_bit = expected_write[expected_index] != 0;
        expected_value_bit = expected_value[expected_index] != 0;
        if (bist_wen != expected_write_bit || bist_ren == bist_wen
            || int'(bist_addr) != expected_address[expected_index]
            || (bist_wen && bist_din != {32{expected_value_bit}}))
          sequence_errors++;
      end
      expected_index++;
    end
  end

  task automatic run_bist(input int expected_cycles, input logic [7:0] expected_map, input bit restart_in_run);
    running_cycles = 0;
    pass_index = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!running || done)
      fail_check("running must rise and done clear after start");
    if (restart_in_run) begin
      repeat (7000) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
    while (!done)
      @(negedge clk);
    if (running)
      fail_check("running still high with done");
    if (running_cycles != expected_cycles)
      fail_check($sformatf("ran %0d cycles, expected %0d", running_cycles, expected_cycles));
    if (fail_map != expected_map || fail != (expected_map != 0))
      fail_check($sformatf("fail map %b, fail %0d, expected %b", fail_map, fail, expected_map));
    repeat (20) @(negedge clk);
    if (!done || fail_map != expected_map)
      fail_check("done and the fail map must hold until the next start");
  endtask

  initial begin
    int cycles;
    build_sequence();
    // one idle cycle, two select cycles per pass, 10N operations per pass, two release cycles
    cycles = 1 + 8 * (2 + 10 * 512) + 2;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (^{running, done, fail, fail_map, bist_sel, bist_men, bist_wen, bist_ren, bist_addr, bist_din} === 1'bx)
      fail_check("control output unknown after reset");
    if (running || done || fail || bist_sel != 0 || bist_men != 0)
      fail_check("outputs active before start");

    // fault-free run, a second start while running is ignored
    run_bist(cycles, 8'h00, 1'b1);
    for (int index = 0; index < 8; index++) begin
      if (operations[index] != 10 * 512)
        fail_check($sformatf("SRAM %0d saw %0d operations", index, operations[index]));
    end
    if (sequence_errors != 0 || expected_index != expected_write.size())
      fail_check($sformatf("March C- order on SRAM 0: %0d mismatches in %0d operations", sequence_errors, expected_index));

    // a stuck data bit on SRAM 4, found in the fifth pass, kept through a start while running
    fault_mask[4] = 32'h0000_0080;
    run_bist(cycles, 8'h10, 1'b1);
    fault_mask[4] = 32'h0;

    // one corrupted read on SRAM 1, and the very last read of the pass over SRAM 2
    fork
      run_bist(cycles, 8'h06, 1'b0);
      begin
        while (!(bist_men[1] && bist_ren && bist_addr == 9'd77))
          @(negedge clk);
        repeat (2) @(negedge clk);
        fault_mask[1] = 32'h8000_0000;
        @(negedge clk);
        fault_mask[1] = 32'h0;
      end
      begin
        while (!(bist_men[2] && bist_ren && bist_addr == 9'd511 && dut.element == 3'd5))
          @(negedge clk);
        repeat (2) @(negedge clk);
        fault_mask[2] = 32'h0001_0000;
        @(negedge clk);
        fault_mask[2] = 32'h0;
      end
    join

    if (errors == 0)
      $display("PASS mbist_tb");
    else
      $display("FAIL mbist_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL mbist_tb: time-out");
    $finish;
  end

endmodule
