// four flops on a buffered clock and no clock gate
module motion_est (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [3:0] d;
  output [3:0] q;
  wire clk;
  wire rst_n;
  wire [3:0] d;
  wire [3:0] q;
  wire clk_buffered;

  sg13g2_buf_8 clock_buffer (.A(clk), .X(clk_buffered));
  sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(clk_buffered), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 \q_reg[1]  (.CLK(clk_buffered), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 \q_reg[2]  (.CLK(clk_buffered), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 \q_reg[3]  (.CLK(clk), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
endmodule
