module video_in
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        vid_rst,
  input  logic        vid_vs,
  input  logic        vid_hs,
  input  logic        vid_de,
  input  logic [15:0] vid_rgb,
  input  logic [15:0] cfg_vid_timeout,
  input  logic        bist_busy,
  output logic        pix_valid,
  output logic        pix_first,
  output logic        pix_last,
  output logic [7:0]  pix_x,
  output logic [6:0]  pix_y,
  output logic [15:0] pix_rgb,
  output logic [5:0]  pix_luma,
  output logic        frame_abort
);
endmodule
