`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int WIDTH = 34;
  localparam int DEPTH = 8;

  // a side must show a far reset as a flush within this many of its own edges
  localparam int FAR_EDGES = 3;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b1;
  logic             rd_rst_n = 1'b1;
  logic             wr_chip_rst_n = 1'b1;
  logic             rd_chip_rst_n = 1'b1;
  logic             wr_push = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic             rd_pop = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_valid;
  logic             wr_flushing;
  logic             rd_flushing;

  typedef struct {
    logic [WIDTH-1:0] data;
    bit               at_risk;
  } entry_t;

  realtime          wr_half = 4.1665;
  realtime          rd_half = 10.0;
  int               push_percent = 70;
  int               pop_percent = 70;
  entry_t           expected [$];
  logic [WIDTH-1:0] next_value = '0;
  int               errors = 0;
  int               pushed = 0;
  int               popped = 0;
  int               lost = 0;
  int               resets = 0;
  int               write_closed_edges = 0;
  int               read_closed_edges = 0;
  bit               watching = 1'b0;
  bit               directed = 1'b0;
  string            test_case = "random";

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_chip_rst_n (wr_chip_rst_n),
    .wr_scan_en    (1'b0),
    .wr_push       (wr_push),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_wake       (1'b1),
    .wr_active     (),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_chip_rst_n (rd_chip_rst_n),
    .rd_scan_en    (1'b0),
    .rd_pop        (rd_pop),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_wake       (1'b1),
    .rd_active     (),
    .wr_flushing   (wr_flushing),
    .rd_flushing   (rd_flushing)
  );

  // each side's outputs change only at its own clock edges or with its own reset, so the times
  // of both are taken before the change is made
  realtime write_edge = -1.0;
  realtime read_edge = -1.0;
  realtime write_reset_change = -1.0;
  realtime read_reset_change = -1.0;

  always #(wr_half) begin
    if (!wr_clk)
      write_edge = $realtime;
    wr_clk = ~wr_clk;
  end

  always #(rd_half) begin
    if (!rd_clk)
      read_edge = $realtime;
    rd_clk = ~rd_clk;
  end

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
    if (!directed) begin
      wr_push <= push;
      wr_data <= data;
    end
    if (!directed && push && wr_ready) begin
      expected.push_back('{data: data, at_risk: 1'b0});
      pushed++;
      next_value = next_value + 1'b1;
    end
  end

  // read side: the shown word must be the oldest one left, skipping only words that a flush may
  // have taken, then decide the pop for the next rising edge
  always @(negedge rd_clk) begin
    logic pop;
    pop = ($urandom_range(99) < pop_percent);
    if (rd_valid && !directed) begin
      while (expected.size() != 0 && expected[0].data !== rd_data && expected[0].at_risk) begin
        void'(expected.pop_front());
        lost++;
      end
      if (expected.size() == 0)
        fail($sformatf("word %h shown that was never pushed or was already read", rd_data));
      else if (expected[0].data !== rd_data)
        fail($sformatf("read %h, expected %h, which no flush could take", rd_data, expected[0].data));
      else if (pop) begin
        void'(expected.pop_front());
        popped++;
      end
    end
    if (!directed)
      rd_pop <= pop;
  end

  // a word in the fifo when either side resets or starts a flush may be lost, and no other
  always @(negedge wr_rst_n or negedge rd_rst_n or posedge wr_flushing or posedge rd_flushing) begin
    foreach (expected[index])
      expected[index].at_risk = 1'b1;
  end

  always @(wr_ready or wr_flushing) begin
    if (watching && $realtime != write_edge && $realtime != write_reset_change)
      fail($sformatf("write side changed between write edges (ready %b, flushing %b)", wr_ready,
                     wr_flushing));
  end

  always @(rd_valid or rd_flushing) begin
    if (watching && $realtime != read_edge && $realtime != read_reset_change)
      fail($sformatf("read side changed between read edges (valid %b, flushing %b)", rd_valid,
                     rd_flushing));
  end

  // a side in reset is closed at once, and the far side closes within FAR_EDGES of its own edges
  int write_edges_in_read_reset = 0;
  int read_edges_in_write_reset = 0;

  always @(posedge wr_clk) begin
    if (!wr_ready)
      write_closed_edges++;
    if (!rd_rst_n)
      write_edges_in_read_reset++;
    else
      write_edges_in_read_reset = 0;
  end

  always @(posedge rd_clk) begin
    if (rd_flushing)
      read_closed_edges++;
    if (!wr_rst_n)
      read_edges_in_write_reset++;
    else
      read_edges_in_write_reset = 0;
  end

  always @(negedge wr_clk or negedge rd_clk) begin
    if (!wr_rst_n && (wr_ready || !wr_flushing))
      fail("write side open while in reset");
    if (!rd_rst_n && (rd_valid || !rd_flushing))
      fail("read side open while in reset");
    if (write_edges_in_read_reset > FAR_EDGES && (wr_ready || !wr_flushing))
      fail("write side open while the read side is in reset");
    if (read_edges_in_write_reset > FAR_EDGES && (rd_valid || !rd_flushing))
      fail("read side open while the write side is in reset");
    if (wr_ready && wr_flushing)
      fail("wr_ready while flushing");
    if (rd_valid && rd_flushing)
      fail("rd_valid while flushing");
  end

  // a reset of any width must reach the far side
  task automatic far_side_closes(input bit write_side);
    int edges;
    edges = 0;
    if (write_side) begin
      while (!rd_flushing && edges <= FAR_EDGES) begin
        @(posedge rd_clk);
        #(0.001);
        edges++;
      end
      if (!rd_flushing)
        fail($sformatf("read side not flushing %0d read edges after a write reset", edges));
    end else begin
      while (!wr_flushing && edges <= FAR_EDGES) begin
        @(posedge wr_clk);
        #(0.001);
        edges++;
      end
      if (!wr_flushing)
        fail($sformatf("write side not flushing %0d write edges after a read reset", edges));
    end
  endtask

  // a side's own up chain reads 0 as soon as that side's reset is asserted, while its views of the
  // far side and its pointers wait for the chip reset or the far chain
  logic [1:0] stages_set [2] = '{'0, '0};

  function automatic logic [1:0] sync_stages(input bit write_side);
    if (write_side)
      return {dut.u_wr_up.stage1, dut.u_wr_up.stage2};
    return {dut.u_rd_up.stage1, dut.u_rd_up.stage2};
  endfunction

  task automatic reset_side(input bit write_side, input realtime width);
    logic [1:0] stages_before;
    logic [1:0] stages_after;
    resets++;
    stages_before = sync_stages(write_side);
    if (write_side) begin
      write_reset_change = $realtime;
      wr_rst_n = 1'b0;
    end else begin
      read_reset_change = $realtime;
      rd_rst_n = 1'b0;
    end
    fork
      far_side_closes(write_side);
    join_none
    #(0.001);
    stages_after = sync_stages(write_side);
    stages_set[write_side] |= stages_before;
    if (stages_after != '0)
      fail($sformatf("%0s reset leaves synchronizer stages %b set", write_side ? "write" : "read",
                     stages_after));
    #(width - 0.001);
    if (write_side) begin
      write_reset_change = $realtime;
      wr_rst_n = 1'b1;
    end else begin
      read_reset_change = $realtime;
      rd_rst_n = 1'b1;
    end
  endtask

  // Asserting the chip resets clears the pointers, the far pointer synchronizers and the views at
  // once, with no clock edge.
  function automatic string chip_reset_leftovers();
    string names;

    names = "";
    if ({dut.wr_bin, dut.wr_gray} != '0)
      names = {names, " write pointer"};
    if ({dut.rd_bin, dut.rd_gray} != '0)
      names = {names, " read pointer"};
    if ({dut.u_rd_gray_at_wr.stage1, dut.u_rd_gray_at_wr.stage2} != '0)
      names = {names, " read pointer at the write side"};
    if ({dut.u_wr_gray_at_rd.stage1, dut.u_wr_gray_at_rd.stage2} != '0)
      names = {names, " write pointer at the read side"};
    if ({dut.u_rd_up_at_wr.stage1, dut.u_rd_up_at_wr.stage2} != '0)
      names = {names, " write side's view of the read chain"};
    if ({dut.u_wr_up_at_rd.stage1, dut.u_wr_up_at_rd.stage2} != '0)
      names = {names, " read side's view of the write chain"};
    if (sync_stages(1'b1) != '0 || sync_stages(1'b0) != '0)
      names = {names, " up chain"};
    return names;
  endfunction

  // pointers and views found set at a chip reset: write and read pointer, write and read side's view
  logic [3:0] chip_reset_hits = '0;

  // all four resets at once in mid-traffic, as rst_n asserts them, and each side released on its own
  task automatic chip_reset(input string label);
    realtime write_width;
    realtime read_width;
    string   leftovers;

    write_closed_edges = 0;
    read_closed_edges = 0;
    resets++;
    chip_reset_hits |= {dut.wr_gray != '0, dut.rd_gray != '0, dut.rd_up_at_wr, dut.wr_up_at_rd};
    write_width = lone_width(1'b1);
    read_width = lone_width(1'b0);
    write_reset_change = $realtime;
    read_reset_change = $realtime;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    wr_chip_rst_n = 1'b0;
    rd_chip_rst_n = 1'b0;
    #(0.001);
    leftovers = chip_reset_leftovers();
    if (leftovers != "")
      fail($sformatf("%0s: chip reset leaves set:%0s", label, leftovers));
    fork
      begin
        #(write_width - 0.001);
        write_reset_change = $realtime;
        wr_rst_n = 1'b1;
        wr_chip_rst_n = 1'b1;
      end
      begin
        #(read_width - 0.001);
        read_reset_change = $realtime;
        rd_rst_n = 1'b1;
        rd_chip_rst_n = 1'b1;
      end
    join
    wait_open({label, " after a chip reset"});
  endtask

  task automatic wait_open(input string label);
    realtime start;
    start = $realtime;
    while (!(wr_ready && !wr_flushing && !rd_flushing)) begin
      #1;
      if ($realtime - start > 3000.0) begin
        fail({label, ": fifo did not reopen"});
        break;
      end
    end
    if (write_closed_edges == 0)
      fail({label, ": write side never closed"});
    if (read_closed_edges == 0)
      fail({label, ": read side never closed"});
  endtask

  task automatic run_traffic(input int cycles);
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic drain;
    push_percent = 0;
    pop_percent = 100;
    repeat (40) @(posedge rd_clk);
    while (expected.size() != 0 && expected[0].at_risk) begin
      void'(expected.pop_front());
      lost++;
    end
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

  // A reset of a side must last 16 ns, three far periods and two own periods, alone or
  // overlapping a reset of the other side.
  function automatic realtime lone_width(input bit write_side);
    realtime least;
    least = 16.0 + 6.0 * (write_side ? rd_half : wr_half) + 4.0 * (write_side ? wr_half : rd_half) + 0.5;
    case ($urandom_range(2))
      0:       return least + $urandom_range(0, 5000) * 0.001;
      1:       return least + $urandom_range(5000, 60000) * 0.001;
      default: return least + $urandom_range(60000, 400000) * 0.001;
    endcase
  endfunction

  // resets of one side, the other or both, at random phases, some of them before the last flush
  // has ended
  task automatic random_resets(input string label, input int count);
    repeat (count) begin
      int      side;
      bit      write_first;
      realtime first_width;
      realtime second_width;
      realtime second_delay;
      write_closed_edges = 0;
      read_closed_edges = 0;
      side = $urandom_range(2);
      #($urandom_range(0, 40000) * 0.001);
      if (side == 2) begin
        write_first = $urandom_range(1);
        first_width = lone_width(write_first);
        second_width = lone_width(!write_first);
        second_delay = $urandom_range(0, int'(first_width * 1000.0) - 1) * 0.001;
        fork
          reset_side(write_first, first_width);
          begin
            #(second_delay);
            reset_side(!write_first, second_width);
          end
        join
      end else begin
        reset_side(side == 1, lone_width(side == 1));
      end
      if ($urandom_range(99) < 30) begin
        #($urandom_range(0, 80000) * 0.001);
      end else begin
        wait_open(label);
        run_traffic($urandom_range(4, 120));
      end
    end
    wait_open({label, " after the last reset"});
    run_traffic(200);
  endtask

  initial begin
    #50ms;
    $display("FAIL (watchdog)");
    $finish;
  end

  task automatic clock_case(input string label, input realtime write_half, input realtime read_half);
    wr_half = write_half;
    rd_half = read_half;
    run_traffic(2000);
    check_full();
    random_resets(label, 400);
    repeat (20) begin
      #($urandom_range(0, 40000) * 0.001);
      chip_reset(label);
      run_traffic($urandom_range(20, 200));
    end
    drain();
  endtask

  // write reset alone on an empty fifo with pointers away from zero
  localparam int WINDOW_TRIALS = 150;

  logic [WIDTH-1:0] unread [$];
  logic [WIDTH-1:0] word_tag = '0;
  int               written_since_flush = 0;
  bit               in_window = 1'b0;
  bit               window_flushed = 1'b0;
  int               trials = 0;
  int               empty_at_reset = 0;
  int               delivered_fresh = 0;
  int               window_lost = 0;
  int               window_faults = 0;
  bit               trial_faulty = 1'b0;
  int               phase_hits [4] = '{0, 0, 0, 0};

  // before the read side flushes it may still show words written ahead of the reset, in order,
  // and from its flush until the first write after the flush it shows no word
  always @(negedge rd_clk) begin
    if (directed) begin
      if (in_window && rd_flushing)
        window_flushed = 1'b1;
      if (rd_valid) begin
        if (unread.size() != 0 && rd_data === unread[0] && !(in_window && window_flushed))
          void'(unread.pop_front());
        else if (in_window) begin
          trial_faulty = 1'b1;
          fail($sformatf("read side shows %h after the write reset (%0s)", rd_data,
                         window_flushed ? "flush seen" : "flush not yet seen"));
        end else if (unread.size() == 0)
          fail($sformatf("read side shows %h on an empty fifo", rd_data));
        else
          fail($sformatf("read %h, expected %h", rd_data, unread[0]));
      end
    end
  end

  task automatic write_word(input bit fresh);
    realtime start;
    start = $realtime;
    @(negedge wr_clk);
    while (!wr_ready) begin
      if ($realtime - start > 3000.0) begin
        fail("write side not ready");
        return;
      end
      @(negedge wr_clk);
    end
    word_tag = word_tag + 1'b1;
    wr_push = 1'b1;
    wr_data = {word_tag[WIDTH-1:20] ^ WIDTH'($urandom), word_tag[19:0]};
    unread.push_back(wr_data);
    written_since_flush++;
    if (fresh)
      in_window = 1'b0;
    @(posedge wr_clk);
    #(0.5);
    wr_push = 1'b0;
  endtask

  task automatic wait_read(input string label, output bit taken);
    realtime start;
    start = $realtime;
    while (unread.size() != 0 && $realtime - start <= 1000.0)
      #1;
    taken = (unread.size() == 0);
    if (!taken) begin
      fail($sformatf("%0s not read", label));
      unread.delete();
    end
  endtask

  // The first flop of the read side's up chain is held for the first read edge after the reset,
  // as when it misses the edge, so the chain falls at the third read edge instead of the second.
  task automatic window_reset(input realtime width);
    realtime start;
    start = $realtime;
    trials++;
    if (unread.size() == 0)
      empty_at_reset++;
    phase_hits[int'($floor(4.0 * ($realtime - read_edge) / (2.0 * rd_half))) % 4]++;
    in_window = 1'b1;
    window_flushed = 1'b0;
    trial_faulty = 1'b0;
    force dut.u_rd_up.stage1 = 1'b1;
    write_reset_change = $realtime;
    wr_rst_n = 1'b0;
    @(posedge rd_clk);
    #(0.001);
    release dut.u_rd_up.stage1;
    @(posedge rd_clk);
    #(0.001);
    if (dut.u_rd_up.q !== 1'b1)
      fail("read up chain fell at the second read edge after the reset");
    @(posedge rd_clk);
    #(0.001);
    if (dut.u_rd_up.q !== 1'b0)
      fail("read up chain still high at the third read edge after the reset");
    #(width - ($realtime - start));
    write_reset_change = $realtime;
    wr_rst_n = 1'b1;
  endtask

  // both pointers at level, then the write reset a whole number of write cycles and a fraction
  // after the last write
  task automatic window_trial(input int level, input int delay, input real fraction,
                              input realtime width);
    realtime start;
    realtime gap;
    bit      taken;
    while (written_since_flush < level - 1) begin
      write_word(1'b0);
      wait_read("word before the reset", taken);
    end
    write_word(1'b0);
    repeat (delay)
      @(posedge wr_clk);
    #(fraction * 2.0 * wr_half);

    // keep the reset clear of every read clock edge, where the checks would race it
    gap = $realtime - read_edge;
    while (gap > rd_half)
      gap -= rd_half;
    if (gap < 0.05 || gap > rd_half - 0.05)
      #(0.1);
    window_reset(width);

    start = $realtime;
    while (!(wr_ready && !wr_flushing && !rd_flushing)) begin
      if ($realtime - start > 3000.0) begin
        fail("fifo did not reopen after the write reset");
        break;
      end
      #(0.1);
    end
    if (!window_flushed)
      fail("read side never flushed after the write reset");
    window_lost += unread.size();
    unread.delete();
    written_since_flush = 0;

    write_word(1'b1);
    window_faults += trial_faulty;
    wait_read("first word after the flush", taken);
    if (taken)
      delivered_fresh++;
  endtask

  task automatic flush_window_case(input realtime write_half, input realtime read_half);
    wr_half = write_half;
    rd_half = read_half;
    for (int delay = 1; delay <= 10; delay++)
      for (int step = 0; step < 5; step++)
        window_trial(step % 2 ? 11 : 5, delay, 0.15 + 0.2 * step, step % 2 ? 1000.0 : 120.0);
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    if (test_case == "flush_window") begin
      directed = 1'b1;
      rd_pop = 1'b1;
    end else if (test_case != "random") begin
      $display("FAIL (unknown case %0s)", test_case);
      $finish;
    end

    #(1.0);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    wr_chip_rst_n = 1'b0;
    rd_chip_rst_n = 1'b0;
    #(0.001);
    if (chip_reset_leftovers() != "")
      fail($sformatf("power-up reset leaves set:%0s", chip_reset_leftovers()));
    #(32.0 - 0.001);
    wr_rst_n = 1'b1;
    wr_chip_rst_n = 1'b1;
    #(7.0);
    rd_rst_n = 1'b1;
    rd_chip_rst_n = 1'b1;
    wait_open("power-up");
    watching = 1'b1;

    if (directed) begin
      flush_window_case(4.1665, 10.0);
      flush_window_case(10.0, 4.1665);
      flush_window_case(4.6, 4.1665);

      if (trials != WINDOW_TRIALS)
        fail($sformatf("%0d trials run, %0d planned", trials, WINDOW_TRIALS));
      if (delivered_fresh != trials)
        fail($sformatf("first word after the flush read in %0d of %0d trials", delivered_fresh,
                       trials));
      if (empty_at_reset == 0)
        fail("read side never empty at the write reset");
      foreach (phase_hits[quarter])
        if (phase_hits[quarter] == 0)
          fail($sformatf("no write reset in quarter %0d of the read cycle", quarter));
      $display("cdc_fifo_tb flush_window: %0d trials, %0d on an empty read side, %0d words lost",
               trials, empty_at_reset, window_lost);
      $display("cdc_fifo_tb flush_window: %0d trials show a word after the reset", window_faults);
      $display("cdc_fifo_tb flush_window: resets by quarter of the read cycle %0d %0d %0d %0d",
               phase_hits[0], phase_hits[1], phase_hits[2], phase_hits[3]);
    end else begin
      clock_case("fast write", 4.1665, 10.0);
      clock_case("slow write", 10.0, 4.1665);
      clock_case("near clocks", 4.6, 4.1665);

      if (chip_reset_hits != '1)
        fail($sformatf("chip resets never met a set write pointer, read pointer, write view or read view: %b",
                       chip_reset_hits));
      if (stages_set[1] != '1 || stages_set[0] != '1)
        fail($sformatf("synchronizer stages never set at a reset: write %b, read %b", ~stages_set[1],
                       ~stages_set[0]));
      if (popped < 5000)
        fail($sformatf("only %0d words moved", popped));
      $display("cdc_fifo_tb: %0d pushed, %0d popped, %0d lost at %0d resets", pushed, popped, lost,
               resets);
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
