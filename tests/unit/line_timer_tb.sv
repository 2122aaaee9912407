`timescale 1ns/1ps

module line_timer_tb;

  localparam int LINKS = 4;

  logic                   link_clk = 1'b0;
  logic                   link_rst_n = 1'b1;
  logic [3:0]             link_active = 4'hF;
  logic [3:0]             trs_seen = '0;
  logic [3:0][9:0]        trs_xyz = '0;
  logic [3:0][7:0]        link_number;
  logic                   out_line_start;
  logic [7:0]             out_line_number;
  logic [9:0]             out_xyz;
  logic [10:0]            window_end;
  logic [10:0]            line_length;
  logic                   ev_trs_lost;

  int                     cycle = 0;
  int                     errors = 0;

  // schedule of TRS cycles and line indices, -1 marks a spurious TRS
  int                     trs_cycle [LINKS][$];
  int                     trs_line [LINKS][$];
  int                     base = 200;
  int                     line_index = 0;
  int                     odd_line = 0;
  int                     fixed_length = 0;
  int                     offset [LINKS] = '{0, -60, -160, 190};
  bit                     present [LINKS] = '{1, 1, 1, 1};

  // what was seen
  int                     numbers [LINKS][int];
  int                     last_cycle [LINKS];
  int                     last_number [LINKS];
  logic [9:0]             last_xyz [LINKS];
  int                     spurious_number [LINKS];
  int                     last_real [LINKS] = '{-1, -1, -1, -1};
  int                     last_interval [LINKS];
  int                     latest = 3;
  bit                     locked = 1'b0;
  int                     lost = 0;
  int                     last_start = -1;
  logic [7:0]             last_out_number;
  logic [10:0]            last_window;
  int                     out_lines = 0;
  int                     long_lines = 0;
  int                     short_lines = 0;
  int                     longest = 0;
  int                     shortest = 4096;

  line_timer dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .scan_en         (1'b0),
    .link_active     (link_active),
    .trs_seen        (trs_seen),
    .trs_xyz         (trs_xyz),
    .link_number     (link_number),
    .link_early      (),
    .out_line_start  (out_line_start),
    .out_line_number (out_line_number),
    .out_xyz         (out_xyz),
    .window_end      (window_end),
    .line_length     (line_length),
    .ev_trs_lost     (ev_trs_lost)
  );

  always #10 link_clk = ~link_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic void add_trs(input int link, input int at, input int line);
    trs_cycle[link].push_back(at);
    trs_line[link].push_back(line);
  endfunction

  // lines alternate 741 and 740 cycles unless a fixed length is set
  function automatic void lines(input int count, input int spurious_link = -1, input int spurious_word = 371);
    for (int index = 0; index < count; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (present[link])
          add_trs(link, base + offset[link], line_index);
        if (link == spurious_link && index == 0)
          add_trs(link, base + offset[link] + spurious_word, -1);
      end
      base += (fixed_length != 0) ? fixed_length : 741 - odd_line;
      odd_line ^= 1;
      line_index++;
    end
  endfunction

  // stop before the earliest link's TRS of the next line
  task automatic run;
    while (cycle < base - 250)
      @(posedge link_clk);
  endtask

  function automatic logic [9:0] xyz_of(input int link, input int line);
    return {2'b10, 2'(link), 6'(line)};
  endfunction

  // drive on the falling edge, sample the numbers while trs_seen is high
  always @(negedge link_clk) begin
    logic [3:0] now;
    int         line [LINKS];
    cycle++;
    now = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (trs_cycle[link].size() != 0 && trs_cycle[link][0] == cycle) begin
        now[link]  = 1'b1;
        line[link] = trs_line[link].pop_front();
        void'(trs_cycle[link].pop_front());
        trs_xyz[link] = xyz_of(link, line[link]);
      end
    end
    trs_seen = now;
    #1;
    for (int link = 0; link < LINKS; link++) begin
      if (now[link]) begin
        last_cycle[link]  = cycle;
        last_number[link] = link_number[link];
        last_xyz[link]    = trs_xyz[link];
        if (line[link] < 0)
          spurious_number[link] = link_number[link];
        if (line[link] >= 0) begin
          numbers[link][line[link]] = link_number[link];
          if (last_real[link] >= 0)
            last_interval[link] = cycle - last_real[link];
          last_real[link] = cycle;
        end
      end
    end
    if (ev_trs_lost)
      lost++;
    if (out_line_start)
      check_start();
  end

  task automatic check_start;
    int length;
    if (last_start >= 0) begin
      length = cycle - last_start;
      if (out_line_number != last_out_number + 8'd1)
        fail($sformatf("output line %0d follows %0d", out_line_number, last_out_number));
      if (length < int'(last_window) + 2)
        fail($sformatf("output line of %0d cycles, window ended at %0d", length, last_window));
      if (length < 732)
        fail($sformatf("output line shortened to %0d cycles", length));
      if (length > 741)
        long_lines++;
      if (length < 740)
        short_lines++;
      if (length > longest)
        longest = length;
      if (length < shortest)
        shortest = length;
    end
    if (locked) begin
      if (cycle - last_cycle[latest] != anc_pkg::OUT_OFFSET)
        fail($sformatf("line start %0d cycles after the latest TRS", cycle - last_cycle[latest]));
      if (out_line_number != last_number[latest][7:0])
        fail($sformatf("output line %0d, latest TRS numbered %0d", out_line_number, last_number[latest]));
      if (out_xyz !== last_xyz[latest])
        fail($sformatf("out_xyz %h, expected %h", out_xyz, last_xyz[latest]));
      if (window_end != 11'd738)
        fail($sformatf("window_end %0d", window_end));
      if (line_length != 11'd740 && line_length != 11'd741)
        fail($sformatf("line_length %0d", line_length));
    end
    out_lines++;
    last_start      = cycle;
    last_out_number = out_line_number;
    last_window     = window_end;
  endtask

  task automatic clear_counts;
    long_lines  = 0;
    short_lines = 0;
    longest     = 0;
    shortest    = 4096;
    lost        = 0;
  endtask

  // every line has one number on every link, and numbers count up
  task automatic check_numbers(input string label);
    for (int link = 0; link < LINKS; link++) begin
      foreach (numbers[link][line]) begin
        for (int other = 0; other < LINKS; other++) begin
          if (numbers[other].exists(line) && numbers[other][line] != numbers[link][line])
            fail($sformatf("%s: line %0d numbered %0d on link %0d, %0d on link %0d", label, line,
                           numbers[link][line], link, numbers[other][line], other));
        end
        if (numbers[link].exists(line + 1) && numbers[link][line + 1] != ((numbers[link][line] + 1) & 8'hFF))
          fail($sformatf("%s: link %0d line %0d numbered %0d after %0d", label, link, line + 1,
                         numbers[link][line + 1], numbers[link][line]));
      end
    end
  endtask

  task automatic expect_counts(input string label, input int want_lost, input int want_long, input int want_short);
    if (lost != want_lost)
      fail($sformatf("%s: %0d TRS lost, expected %0d", label, lost, want_lost));
    if (want_long >= 0 && long_lines != want_long)
      fail($sformatf("%s: %0d lengthened lines, expected %0d (longest %0d)", label, long_lines, want_long, longest));
    if (want_short >= 0 && short_lines != want_short)
      fail($sformatf("%s: %0d shortened lines, expected %0d (shortest %0d)", label, short_lines, want_short, shortest));
    clear_counts();
  endtask

  task automatic report;
    $display("line_timer_tb: %0d output lines", out_lines);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Link 0 leads the reference link 3 by exactly half of a 740-cycle line, so its real TRS after the
  // spurious one lies as far from two reference line starts, and only its own numbering can pair it.
  task automatic half_line(input int word);
    int    line;
    string label;

    fixed_length = 740;
    offset = '{0, 120, 250, 370};
    lines(3);
    run();
    clear_counts();
    locked = 1'b1;
    lines(4);
    run();
    expect_counts("half line steady", 0, 0, 0);

    line = line_index;
    label = $sformatf("half line, spurious TRS at word %0d", word);
    lines(1, 0, word);
    lines(5);
    run();
    expect_counts(label, 0, 0, 0);
    if (!numbers[0].exists(line) || spurious_number[0] != numbers[0][line])
      fail($sformatf("%s: spurious TRS numbered %0d in line numbered %0d", label, spurious_number[0],
                     numbers[0][line]));
    check_numbers(label);
  endtask

  initial begin
    #10ms;
    $display("FAIL (watchdog)");
    $finish;
  end

  initial begin
    int half_line_word;

    #1;
    link_rst_n = 1'b0;
    #54;
    link_rst_n = 1'b1;

    if ($value$plusargs("half_line=%d", half_line_word)) begin
      half_line(half_line_word);
      report();
    end

    // start with four links, link 3 latest, span 350 cycles
    lines(3);
    run();
    expect_counts("start", 0, 1, -1);
    locked = 1'b1;
    lines(8);
    run();
    expect_counts("steady", 0, 0, 0);
    if (line_length != 11'(last_interval[3]))
      fail($sformatf("line_length %0d, last interval %0d", line_length, last_interval[3]));

    // one lost TRS on the latest link keeps the phase
    locked = 1'b0;
    present[3] = 1'b0;
    lines(1);
    present[3] = 1'b1;
    lines(1);
    run();
    locked = 1'b1;
    lines(4);
    run();
    if (longest > 742 || shortest < 739)
      fail($sformatf("lost trs: lines from %0d to %0d cycles", shortest, longest));
    expect_counts("lost trs", 1, -1, -1);

    // a spurious TRS on the latest link changes nothing
    lines(1, 3);
    lines(4);
    run();
    expect_counts("spurious trs", 0, 0, 0);

    // latest link disabled: move to link 0 by shortening lines
    locked = 1'b0;
    link_active[3] = 1'b0;
    present[3] = 1'b0;
    lines(28);
    run();
    if (shortest != 732 || short_lines < 23 || short_lines > 24)
      fail($sformatf("disable: %0d lines shortened, shortest %0d", short_lines, shortest));
    expect_counts("disable", 0, 0, -1);
    latest = 0;
    locked = 1'b1;
    lines(4);
    run();
    expect_counts("disabled steady", 0, 0, 0);

    // enabled again: one line lengthened
    locked = 1'b0;
    link_active[3] = 1'b1;
    present[3] = 1'b1;
    lines(3);
    run();
    if (longest < 741 + 189)
      fail($sformatf("enable: longest line %0d", longest));
    expect_counts("enable", 0, 1, 0);
    latest = 3;
    locked = 1'b1;
    lines(4);
    run();
    expect_counts("enabled steady", 0, 0, 0);

    // latest link stops but stays active: two lost TRS, then link 0
    locked = 1'b0;
    present[3] = 1'b0;
    lines(30);
    run();
    if (shortest != 732 || short_lines < 23 || short_lines > 24)
      fail($sformatf("stop: %0d lines shortened, shortest %0d", short_lines, shortest));
    expect_counts("stop", 2, 0, -1);
    latest = 0;
    locked = 1'b1;
    lines(4);
    run();
    expect_counts("stopped steady", 0, 0, 0);
    check_numbers("four links");

    // tie at exactly half a line, and the tolerance, on a fresh start
    link_rst_n = 1'b0;
    locked = 1'b0;
    last_start = -1;
    for (int link = 0; link < LINKS; link++)
      numbers[link].delete();
    #40;
    link_rst_n = 1'b1;
    fixed_length = 740;
    present = '{1, 0, 0, 0};
    base = cycle + 100;
    lines(3);
    add_trs(1, base - 740 + 370, line_index - 1);
    add_trs(2, base - 740 + 371, line_index);
    lines(2);
    run();
    if (!numbers[1].exists(line_index - 3) || !numbers[2].exists(line_index - 2))
      fail("tie: TRS not recorded");
    clear_counts();
    offset[0] = 32;
    lines(3);
    run();
    expect_counts("late by 32", 0, -1, -1);
    offset[0] = 65;
    lines(3);
    run();
    expect_counts("late by 33", 1, -1, -1);
    check_numbers("tie and tolerance");
    report();
  end

endmodule
