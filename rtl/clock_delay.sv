module clock_delay (
  input  logic clk,
  output logic clk_delayed
);

  // matches the clock pad's late falling edge seen by the panel clock divider
  sg13g2_dlygate4sd3_1 delay (
    .A (clk),
    .X (clk_delayed)
  );

endmodule
