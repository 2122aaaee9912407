// latch clock gate, which read_liberty leaves out
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

// The kit's pad models declare the pad pin inout, which Verilator rejects on a top-level input.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  c2p,
  output pad
);

  assign pad = c2p;

endmodule

// supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
