module spi_regs
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        clk_spi,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        cfg_disp_en,
  output logic        cfg_vid_rst,
  output logic        cfg_mc_en,
  output logic [15:0] cfg_unit_r,
  output logic [15:0] cfg_unit_g,
  output logic [15:0] cfg_unit_b,
  output logic [15:0] cfg_tick_len,
  output logic [15:0] cfg_vid_timeout,
  output logic [15:0] cfg_repeat_wait,
  output logic        bist_start,
  input  logic [1:0]  buf0_state,
  input  logic [1:0]  buf1_state,
  input  logic        prev_valid,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  input  logic        ev_frame,
  input  logic        ev_drop,
  input  logic        ev_display,
  input  logic        ev_bist,
  output logic        irq
);
endmodule
