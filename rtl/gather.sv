module gather
  import joplin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  vec_we,
  input  logic [VEC_ADDR_W-1:0] vec_addr,
  input  logic [VEC_W-1:0]      vec_data,
  input  logic                  vec_swap,
  input  logic                  load_start,
  input  logic [3:0]            load_plane,
  input  logic                  load_buf,
  input  logic [5:0]            load_offset,
  input  logic                  mc_en,
  input  logic                  load_abort,
  output logic                  load_done,
  output logic [7:0]            rd_en,
  output logic [7:0][10:0]      rd_addr,
  input  logic [7:0][63:0]      rd_data,
  output logic                  out_valid,
  output logic                  out_row,
  output logic                  out_plane,
  output logic [31:0]           out_data
);
endmodule
