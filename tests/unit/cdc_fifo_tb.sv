`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int WIDTH = 34;
  localparam int DEPTH = 8;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b1;
  logic             rd_rst_n = 1'b1;
  logic             wr_push = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic             rd_pop = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_valid;
  logic             wr_flushing;
  logic             rd_flushing;

  realtime          wr_half = 4.1665;
  realtime          rd_half = 10.0;
  int               push_percent = 70;
  int               pop_percent = 70;
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_value = '0;
  int               errors = 0;
  int               pushed = 0;
  int               popped = 0;
  int               closed_edges = 0;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_scan_en  (1'b0),
    .wr_push     (wr_push),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_wake     (1'b1),
    .wr_active   (),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_scan_en  (1'b0),
    .rd_pop      (rd_pop),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_wake     (1'b1),
    .rd_active   (),
    .wr_flushing (wr_flushing),
    .rd_flushing (rd_flushing)
  );

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  // write side: drive on the falling edge, the push lands on the next rising edge
  always @(negedge wr_clk) begin
    logic             push;
    logic [WIDTH-1:0] data;
    push = ($urandom_range(99) < push_percent);
    data = {next_value[WIDTH-1:20] ^ WIDTH'($urandom), next_value[19:0]};
    wr_push <= push;
    wr_data <= data;
    if (push && wr_ready) begin
      expected.push_back(data);
      pushed++;
      next_value = next_value + 1'b1;
    end
  end

  // read side: compare the shown word, then decide the pop for the next rising edge
  always @(negedge rd_clk) begin
    logic pop;
    if (rd_valid) begin
      if (expected.size() == 0)
        fail("word shown that was never pushed");
      else if (rd_data !== expected[0])
        fail($sformatf("read %h, expected %h", rd_data, expected[0]));
    end
    pop = ($urandom_range(99) < pop_percent);
    rd_pop <= pop;
    if (pop && rd_valid && expected.size() != 0) begin
      void'(expected.pop_front());
      popped++;
    end
  end

  // no transfer while either side is in reset or flushing
  always @(negedge wr_clk or negedge rd_clk) begin
    if ((!wr_rst_n || !rd_rst_n) && (wr_ready || rd_valid || !wr_flushing || !rd_flushing))
      fail("fifo open while a side is in reset");
    if (wr_ready && wr_flushing)
      fail("wr_ready while flushing");
    if (rd_valid && rd_flushing)
      fail("rd_valid while flushing");
  end

  // a flush must close the write side for at least one write edge, even after a short pulse
  always @(posedge wr_clk) begin
    if (!wr_ready)
      closed_edges++;
  end

  // every synchronizer stage must read 0 as soon as its reset is asserted
  logic [13:0] stages_set [2] = '{'0, '0};

  function automatic logic [13:0] sync_stages(input bit write_side);
    if (write_side)
      return {dut.u_wr_up.stage1, dut.u_wr_up.stage2, dut.u_rd_up.stage1, dut.u_rd_up.stage2,
              dut.u_rd_up_at_wr.stage1, dut.u_rd_up_at_wr.stage2,
              dut.u_rd_gray_at_wr.stage1, dut.u_rd_gray_at_wr.stage2};
    return {dut.u_wr_up.stage1, dut.u_wr_up.stage2, dut.u_rd_up.stage1, dut.u_rd_up.stage2,
            dut.u_wr_up_at_rd.stage1, dut.u_wr_up_at_rd.stage2,
            dut.u_wr_gray_at_rd.stage1, dut.u_wr_gray_at_rd.stage2};
  endfunction

  task automatic reset_side(input bit write_side, input realtime width);
    logic [13:0] stages_before;
    logic [13:0] stages_after;
    #(0.37);
    closed_edges = 0;
    stages_before = sync_stages(write_side);
    if (write_side)
      wr_rst_n = 1'b0;
    else
      rd_rst_n = 1'b0;
    expected.delete();
    #(0.001);
    stages_after = sync_stages(write_side);
    stages_set[write_side] |= stages_before;
    if (stages_after != '0)
      fail($sformatf("%0s reset leaves synchronizer stages %b set", write_side ? "write" : "read",
                     stages_after));
    #(width - 0.001);
    if (write_side)
      wr_rst_n = 1'b1;
    else
      rd_rst_n = 1'b1;
  endtask

  task automatic wait_open(input string label);
    realtime start;
    start = $realtime;
    while (!(wr_ready && !rd_flushing)) begin
      #1;
      if ($realtime - start > 2000.0) begin
        fail({label, ": fifo did not reopen"});
        break;
      end
    end
    if (closed_edges == 0)
      fail({label, ": write side never closed"});
  endtask

  task automatic run_traffic(input int cycles);
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic drain;
    push_percent = 0;
    pop_percent = 100;
    repeat (40) @(posedge rd_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words left after drain", expected.size()));
    push_percent = 70;
    pop_percent = 70;
  endtask

  task automatic check_full;
    int accepted;
    push_percent = 0;
    pop_percent = 100;
    repeat (40) @(posedge rd_clk);
    pop_percent = 0;
    repeat (6) @(posedge rd_clk);
    accepted = pushed;
    push_percent = 100;
    repeat (60) @(posedge wr_clk);
    if (pushed - accepted != DEPTH)
      fail($sformatf("full after %0d words", pushed - accepted));
    if (wr_ready)
      fail("wr_ready high on a full fifo");
    push_percent = 0;
    pop_percent = 100;
    repeat (40) @(posedge rd_clk);
    if (expected.size() != 0)
      fail("full fifo did not drain");
    push_percent = 70;
    pop_percent = 70;
  endtask

  task automatic reset_cases(input string label);
    reset_side(1'b1, 0.5);
    wait_open({label, " short write reset"});
    run_traffic(200);
    reset_side(1'b0, 0.5);
    wait_open({label, " short read reset"});
    run_traffic(200);
    reset_side(1'b1, 300.0);
    wait_open({label, " long write reset"});
    run_traffic(200);
    reset_side(1'b0, 300.0);
    wait_open({label, " long read reset"});
    run_traffic(200);
    fork
      reset_side(1'b1, 40.0);
      begin
        #(13.0);
        reset_side(1'b0, 90.0);
      end
    join
    wait_open({label, " overlapping resets"});
    run_traffic(200);
  endtask

  initial begin
    #10ms;
    $display("FAIL (watchdog)");
    $finish;
  end

  initial begin
    #(1.0);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(32.0);
    wr_rst_n = 1'b1;
    #(7.0);
    rd_rst_n = 1'b1;
    wait_open("power-up");

    // fast write, slow read
    run_traffic(2000);
    check_full();
    reset_cases("fast write");
    drain();

    // slow write, fast read
    wr_half = 10.0;
    rd_half = 4.1665;
    run_traffic(2000);
    check_full();
    reset_cases("slow write");
    drain();

    if (stages_set[1] != '1 || stages_set[0] != '1)
      fail($sformatf("synchronizer stages never set at a reset: write %b, read %b", ~stages_set[1],
                     ~stages_set[0]));
    if (popped < 1000)
      fail($sformatf("only %0d words moved", popped));
    $display("cdc_fifo_tb: %0d pushed, %0d popped", pushed, popped);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
