module clock_delay (
  input  logic clk,
  output logic clk_delayed
);

  // root of the panel output branch
  sg13g2_dlygate4sd3_1 delay (
    .A (clk),
    .X (clk_delayed)
  );

endmodule
