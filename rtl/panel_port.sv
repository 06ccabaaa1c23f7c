module panel_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_row,
  input  logic        in_plane,
  input  logic [31:0] in_data,
  input  logic        show,
  input  logic [2:0]  led,
  output logic [31:0] pnl_data,
  output logic        pnl_valid,
  output logic        pnl_row,
  output logic        pnl_plane,
  output logic        pnl_show,
  output logic        pnl_clk,
  output logic [2:0]  led_en
);
endmodule
