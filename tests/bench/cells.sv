// pads
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);

endmodule

module sg13g2_IOPadVdd ();

endmodule

module sg13g2_IOPadVss ();

endmodule

module sg13g2_IOPadIOVdd ();

endmodule

module sg13g2_IOPadIOVss ();

endmodule

// clock cells
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_inv_2 (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module sg13g2_dlygate4sd3_1 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule
