module joplin_core
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_pclk,
  input  logic        vid_hs,
  input  logic        vid_vs,
  input  logic        vid_de,
  input  logic [15:0] vid_rgb,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [31:0] pnl_data,
  output logic        pnl_clk,
  output logic        pnl_valid,
  output logic        pnl_row,
  output logic        pnl_plane,
  output logic        pnl_show,
  output logic [2:0]  led_en
);

  // clocks
  logic clk_pix;
  logic clk_spi;

  clock_mux u_pix_clock_mux (
    .clk_func  (vid_pclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_pix)
  );

  clock_mux u_spi_clock_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // clock gates are transparent in test
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // resets
  logic rst_core_n;
  logic rst_pix_n;
  logic pix_arst_n;
  logic cfg_vid_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  // the video reset bit is bypassed in test mode so that scan alone controls the pixel reset
  assign pix_arst_n = rst_n & (test_mode | ~cfg_vid_rst);

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .arst_n    (pix_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_pix_n)
  );

  // configuration and status
  logic        cfg_disp_en;
  logic        cfg_mc_en;
  logic        cfg_med_en;
  logic [15:0] cfg_unit_r;
  logic [15:0] cfg_unit_g;
  logic [15:0] cfg_unit_b;
  logic [15:0] cfg_tick_len;
  logic [15:0] cfg_vid_timeout;
  logic [15:0] cfg_repeat_wait;
  logic [1:0]  buf0_state;
  logic [1:0]  buf1_state;
  logic        prev_valid;
  logic        ev_frame;
  logic        ev_drop;
  logic        ev_display;

  // bist
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_done_last;
  logic        ev_bist;
  logic [9:0]  bist_fail;
  logic        top_bist_busy;
  logic        top_bist_done;
  logic [7:0]  top_bist_fail;
  logic        est_bist_done;
  logic        est_bist_done_last;
  logic        est_bist_running;
  logic [1:0]  est_bist_fail;

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .rst_async_n     (rst_n),
    .clk_spi         (clk_spi),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .cfg_disp_en     (cfg_disp_en),
    .cfg_vid_rst     (cfg_vid_rst),
    .cfg_mc_en       (cfg_mc_en),
    .cfg_med_en      (cfg_med_en),
    .cfg_unit_r      (cfg_unit_r),
    .cfg_unit_g      (cfg_unit_g),
    .cfg_unit_b      (cfg_unit_b),
    .cfg_tick_len    (cfg_tick_len),
    .cfg_vid_timeout (cfg_vid_timeout),
    .cfg_repeat_wait (cfg_repeat_wait),
    .bist_start      (bist_start),
    .buf0_state      (buf0_state),
    .buf1_state      (buf1_state),
    .prev_valid      (prev_valid),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .ev_frame        (ev_frame),
    .ev_drop         (ev_drop),
    .ev_display      (ev_display),
    .ev_bist         (ev_bist),
    .irq             (irq)
  );

  // bist sequencing
  // The partition's done level falls some cycles after the start, so its run
  // is tracked from the start to the rise of done.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      est_bist_running <= 1'b0;
      est_bist_done_last <= 1'b0;
      bist_done_last <= 1'b0;
    end else begin
      if (bist_start & ~bist_busy) begin
        est_bist_running <= 1'b1;
      end else if (est_bist_done & ~est_bist_done_last) begin
        est_bist_running <= 1'b0;
      end
      est_bist_done_last <= est_bist_done;
      bist_done_last <= bist_done;
    end
  end

  assign bist_busy = top_bist_busy | est_bist_running;
  assign bist_done = top_bist_done & est_bist_done & ~est_bist_running;
  assign ev_bist = bist_done & ~bist_done_last;
  assign bist_fail = {est_bist_fail, top_bist_fail};

  // video input
  logic        pix_valid;
  logic        pix_first;
  logic        pix_last;
  logic [7:0]  pix_x;
  logic [6:0]  pix_y;
  logic [15:0] pix_rgb;
  logic [5:0]  pix_luma;
  logic        frame_abort;

  video_in u_video_in (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_enable     (test_enable),
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .vid_rst         (cfg_vid_rst),
    .vid_vs          (vid_vs),
    .vid_hs          (vid_hs),
    .vid_de          (vid_de),
    .vid_rgb         (vid_rgb),
    .cfg_vid_timeout (cfg_vid_timeout),
    .bist_busy       (bist_busy),
    .pix_valid       (pix_valid),
    .pix_first       (pix_first),
    .pix_last        (pix_last),
    .pix_x           (pix_x),
    .pix_y           (pix_y),
    .pix_rgb         (pix_rgb),
    .pix_luma        (pix_luma),
    .frame_abort     (frame_abort)
  );

  // frame hand-off and display sequence
  logic        frame_accept;
  logic        fill_buf;
  logic        frame_written;
  logic        vec_done;
  logic        vec_swap;
  logic        load_start;
  logic [3:0]  load_plane;
  logic        load_buf;
  logic [5:0]  load_offset;
  logic        load_abort;
  logic        load_done;
  logic        show;
  logic [2:0]  led;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .pix_first       (pix_first),
    .frame_abort     (frame_abort),
    .frame_written   (frame_written),
    .vec_done        (vec_done),
    .frame_accept    (frame_accept),
    .fill_buf        (fill_buf),
    .vec_swap        (vec_swap),
    .load_start      (load_start),
    .load_plane      (load_plane),
    .load_buf        (load_buf),
    .load_offset     (load_offset),
    .load_abort      (load_abort),
    .load_done       (load_done),
    .show            (show),
    .led             (led),
    .cfg_disp_en     (cfg_disp_en),
    .cfg_unit_r      (cfg_unit_r),
    .cfg_unit_g      (cfg_unit_g),
    .cfg_unit_b      (cfg_unit_b),
    .cfg_tick_len    (cfg_tick_len),
    .cfg_repeat_wait (cfg_repeat_wait),
    .bist_busy       (bist_busy),
    .buf0_state      (buf0_state),
    .buf1_state      (buf1_state),
    .ev_frame        (ev_frame),
    .ev_drop         (ev_drop),
    .ev_display      (ev_display)
  );

  // corner turn into the frame store
  logic        wr_valid;
  logic [2:0]  wr_macro;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic        wr_ready;

  corner_turn u_corner_turn (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_enable   (test_enable),
    .pix_valid     (pix_valid),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_rgb       (pix_rgb),
    .frame_abort   (frame_abort),
    .frame_accept  (frame_accept),
    .fill_buf      (fill_buf),
    .bist_busy     (bist_busy),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .frame_written (frame_written)
  );

  // frame store and its memory test
  logic [7:0]       rd_en;
  logic [7:0][10:0] rd_addr;
  logic [7:0][63:0] rd_data;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [10:0]      bist_addr;
  logic [63:0]      bist_din;

  frame_store u_frame_store (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_valid  (wr_valid),
    .wr_macro  (wr_macro),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  mbist #(
    .MACROS (8),
    .ADDR_W (FRAME_ADDR_W)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .start     (bist_start),
    .busy      (top_bist_busy),
    .done      (top_bist_done),
    .fail      (top_bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (rd_data)
  );

  // motion estimator partition
  logic                  vec_we;
  logic [VEC_ADDR_W-1:0] vec_addr;
  logic [VEC_W-1:0]      vec_data;

  motion_est u_motion_est (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .pix_valid     (pix_valid),
    .pix_first     (pix_first),
    .pix_luma      (pix_luma),
    .pix_abort     (frame_abort | cfg_vid_rst),
    .frame_accept  (frame_accept),
    .vec_we        (vec_we),
    .vec_addr      (vec_addr),
    .vec_data      (vec_data),
    .vec_done      (vec_done),
    .prev_valid    (prev_valid),
    .cfg_median_en (cfg_med_en),
    .bist_start    (bist_start),
    .bist_done     (est_bist_done),
    .bist_fail     (est_bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // gather and panel output
  logic        out_valid;
  logic        out_row;
  logic        out_plane;
  logic [31:0] out_data;

  gather u_gather (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (test_enable),
    .vec_we      (vec_we),
    .vec_addr    (vec_addr),
    .vec_data    (vec_data),
    .vec_swap    (vec_swap),
    .load_start  (load_start),
    .load_plane  (load_plane),
    .load_buf    (load_buf),
    .load_offset (load_offset),
    .mc_en       (cfg_mc_en),
    .load_abort  (load_abort),
    .load_done   (load_done),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .out_valid   (out_valid),
    .out_row     (out_row),
    .out_plane   (out_plane),
    .out_data    (out_data)
  );

  panel_port u_panel_port (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .in_valid  (out_valid),
    .in_row    (out_row),
    .in_plane  (out_plane),
    .in_data   (out_data),
    .show      (show),
    .led       (led),
    .pnl_data  (pnl_data),
    .pnl_valid (pnl_valid),
    .pnl_row   (pnl_row),
    .pnl_plane (pnl_plane),
    .pnl_show  (pnl_show),
    .pnl_clk   (pnl_clk),
    .led_en    (led_en)
  );

endmodule
