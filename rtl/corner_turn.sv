module corner_turn
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [7:0]  pix_x,
  input  logic [6:0]  pix_y,
  input  logic [15:0] pix_rgb,
  input  logic        frame_abort,
  input  logic        frame_accept,
  input  logic        fill_buf,
  input  logic        bist_busy,
  output logic        wr_valid,
  output logic [2:0]  wr_macro,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  output logic        frame_written
);
endmodule
