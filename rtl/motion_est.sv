module motion_est
  import joplin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pix_valid,
  input  logic                  pix_first,
  input  logic [5:0]            pix_luma,
  input  logic                  pix_abort,
  input  logic                  frame_accept,
  output logic                  vec_we,
  output logic [VEC_ADDR_W-1:0] vec_addr,
  output logic [VEC_W-1:0]      vec_data,
  output logic                  vec_done,
  output logic                  prev_valid,
  input  logic                  cfg_median_en,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [1:0]            bist_fail,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);
endmodule
