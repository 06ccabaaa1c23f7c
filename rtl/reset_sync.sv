module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan controls the reset directly in test mode
  sg13g2_mux2_2 bypass (
    .A0 (stage[1]),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
