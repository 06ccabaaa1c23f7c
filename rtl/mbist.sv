module mbist #(
  parameter int MACROS = 8,
  parameter int ADDR_W = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic [MACROS-1:0]      fail,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [ADDR_W-1:0]      bist_addr,
  output logic [63:0]            bist_din,
  input  logic [MACROS-1:0][63:0] bist_dout
);
endmodule
