module pad_in (
  input  wire  pad,
  output logic p2c
);

  // the kit's input pad declares its pad pin inout
  /* verilator lint_off ASSIGNIN */
  sg13g2_IOPadIn pad_cell (
    .pad   (pad),
    .p2c   (p2c)
  );
  /* verilator lint_on ASSIGNIN */

endmodule
