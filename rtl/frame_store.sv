module frame_store
  import joplin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       rd_en,
  input  logic [7:0][10:0] rd_addr,
  output logic [7:0][63:0] rd_data,
  input  logic             wr_valid,
  input  logic [2:0]       wr_macro,
  input  logic [10:0]      wr_addr,
  input  logic [63:0]      wr_data,
  output logic             wr_ready,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [10:0]      bist_addr,
  input  logic [63:0]      bist_din
);
endmodule
