module sequencer
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_first,
  input  logic        frame_abort,
  input  logic        frame_written,
  input  logic        vec_done,
  output logic        frame_accept,
  output logic        fill_buf,
  output logic        vec_swap,
  output logic        load_start,
  output logic [3:0]  load_plane,
  output logic        load_buf,
  output logic [5:0]  load_offset,
  output logic        load_abort,
  input  logic        load_done,
  output logic        show,
  output logic [2:0]  led,
  input  logic        cfg_disp_en,
  input  logic [15:0] cfg_unit_r,
  input  logic [15:0] cfg_unit_g,
  input  logic [15:0] cfg_unit_b,
  input  logic [15:0] cfg_tick_len,
  input  logic [15:0] cfg_repeat_wait,
  input  logic        bist_busy,
  output logic [1:0]  buf0_state,
  output logic [1:0]  buf1_state,
  output logic        ev_frame,
  output logic        ev_drop,
  output logic        ev_display
);
endmodule
