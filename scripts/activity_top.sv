`timescale 1ns/1ps

module activity_top;

  urtite_anc_tb bench ();

  // The SAIF file is written only when a run ends, so one run stops at each edge of the window
  // and the activity of the window is the difference of the two files.
  initial begin
    string path;
    real   until_ns;

    if ($value$plusargs("saif=%s", path)) begin
      if (!$value$plusargs("until_ns=%f", until_ns)) begin
        $display("ACTIVITY FAIL +saif given without +until_ns");
        $finish;
      end
      $dumpfile(path);
      $dumpvars;
      #(until_ns);
      $display("ACTIVITY END %0.3f", $realtime);
      $finish;
    end
  end

  // BIST window of a run started by pin
  always @(posedge bench.bist_en)
    $display("ACTIVITY bist_en_rise_ns %0.3f", $realtime);

  always @(posedge bench.bist_done)
    $display("ACTIVITY bist_done_rise_ns %0.3f", $realtime);

endmodule
