module video_in
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = 19;
  localparam logic [14:0] LAST_PIXEL = 15'(IMG_W * IMG_H - 1);

  // pixel clock capture
  logic        in_vs;
  logic        in_hs;
  logic        in_de;
  logic [15:0] in_rgb;
  logic        in_vs_last;
  logic        in_hs_last;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      in_vs <= 1'b0;
      in_hs <= 1'b0;
      in_de <= 1'b0;
      in_vs_last <= 1'b0;
      in_hs_last <= 1'b0;
    end else begin
      in_vs <= vid_vs;
      in_hs <= vid_hs;
      in_de <= vid_de;
      in_vs_last <= in_vs;
      in_hs_last <= in_hs;
    end
  end

  always_ff @(posedge clk_pix) begin
    in_rgb <= vid_rgb;
  end

  logic vs_edge;
  logic hs_edge;
  logic push;

  assign vs_edge = in_vs & ~in_vs_last;
  assign hs_edge = in_hs & ~in_hs_last;
  assign push = vs_edge | hs_edge | in_de;

  // fifo write side
  logic [DEPTH-1:0][ENTRY_W-1:0] fifo_mem;
  logic [PTR_W-1:0]   wr_bin;
  logic [PTR_W-1:0]   wr_bin_next;
  logic [PTR_W-1:0]   wr_gray;

  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_pix),
      .enable      (push & (wr_bin == PTR_W'(i))),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fifo_mem[i] <= {vs_edge, hs_edge, in_de, in_rgb};
    end
  end

  // write pointer into the core clock
  logic [PTR_W-1:0] wr_gray_sync;

  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    sync_cell u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // fifo read side
  // The core drains one entry every two cycles at most, faster than the
  // 25 MHz pixel clock fills it, so the write side needs no full flag.
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic             fifo_empty;
  logic             pop;

  logic        entry_vs;
  logic        entry_hs;
  logic        entry_de;
  logic [15:0] entry_rgb;
  logic        entry_full;
  logic        keep_vs;
  logic        keep_hs;
  logic        keep_de;

  assign rd_bin_next = rd_bin + 1'b1;
  assign fifo_empty = (wr_gray_sync == rd_gray);
  assign entry_full = entry_vs | entry_hs | entry_de;
  assign pop = ~fifo_empty & ~entry_full & ~vid_rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (vid_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // entry register, emptied flag by flag as the framing consumes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_vs <= 1'b0;
      entry_hs <= 1'b0;
      entry_de <= 1'b0;
    end else if (vid_rst) begin
      entry_vs <= 1'b0;
      entry_hs <= 1'b0;
      entry_de <= 1'b0;
    end else if (pop) begin
      {entry_vs, entry_hs, entry_de} <= fifo_mem[rd_bin][18:16];
    end else begin
      entry_vs <= keep_vs;
      entry_hs <= keep_hs;
      entry_de <= keep_de;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_rgb <= fifo_mem[rd_bin][15:0];
    end
  end

  // framing state
  logic        armed;
  logic        in_frame;
  logic [14:0] count;
  logic [7:0]  idle_low;
  logic [15:0] idle_high;
  logic        busy_last;

  // The frame ends at the first of these, in this order: timeout or bist
  // start, vid_vs edge, vid_hs edge, pixel. A vid_vs edge or an abort and a
  // pixel never leave in one cycle, so such an entry keeps its pixel for the
  // next cycle, when the edge has armed the framing and cleared the count.
  logic        timeout;
  logic        bist_rise;
  logic        stop_now;
  logic        vs_abort;
  logic        hs_abort;
  logic        take_pixel;
  logic        armed_next;
  logic        in_frame_next;
  logic [14:0] count_next;
  logic        abort_next;
  logic        pixel_last;

  assign timeout = (idle_high == cfg_vid_timeout) & (idle_low == 8'd0) & (idle_high != 16'd0);
  assign bist_rise = bist_busy & ~busy_last;
  assign pixel_last = (count == LAST_PIXEL);

  always_comb begin
    armed_next = armed;
    in_frame_next = in_frame;
    count_next = count;
    abort_next = 1'b0;
    take_pixel = 1'b0;
    keep_vs = entry_vs;
    keep_hs = entry_hs;
    keep_de = entry_de;
    stop_now = in_frame & (timeout | bist_rise);
    vs_abort = in_frame & entry_vs;
    hs_abort = 1'b0;

    if (stop_now) begin
      abort_next = 1'b1;
      armed_next = 1'b0;
      in_frame_next = 1'b0;
    end else begin
      if (entry_vs) begin
        keep_vs = 1'b0;
        armed_next = 1'b1;
        in_frame_next = 1'b0;
        count_next = '0;
        abort_next = vs_abort;
      end

      hs_abort = entry_hs & ~entry_vs & in_frame & (count[7:0] != 8'd0);
      if (entry_hs & ~vs_abort) begin
        keep_hs = 1'b0;
        if (hs_abort) begin
          abort_next = 1'b1;
          armed_next = 1'b0;
          in_frame_next = 1'b0;
        end
      end

      if (entry_de & ~entry_vs & ~hs_abort) begin
        keep_de = 1'b0;
        if (armed) begin
          take_pixel = 1'b1;
          count_next = count + 1'b1;
          in_frame_next = ~pixel_last;
          armed_next = ~pixel_last;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_frame <= 1'b0;
      count <= '0;
      busy_last <= 1'b0;
    end else if (vid_rst) begin
      armed <= 1'b0;
      in_frame <= 1'b0;
      count <= '0;
      busy_last <= bist_busy;
    end else begin
      armed <= armed_next;
      in_frame <= in_frame_next;
      count <= count_next;
      busy_last <= bist_busy;
    end
  end

  // pixel timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_low <= '0;
      idle_high <= '0;
    end else if (vid_rst | take_pixel | ~in_frame) begin
      idle_low <= '0;
      idle_high <= '0;
    end else begin
      idle_low <= idle_low + 1'b1;
      if (idle_low == 8'hFF) begin
        idle_high <= idle_high + 1'b1;
      end
    end
  end

  // luma
  logic [5:0] red6;
  logic [5:0] blue6;
  logic [5:0] luma;

  assign red6 = {entry_rgb[15:11], entry_rgb[15]};
  assign blue6 = {entry_rgb[4:0], entry_rgb[4]};
  assign luma = 6'((8'(red6) + 8'(blue6) + {1'b0, entry_rgb[10:5], 1'b0}) >> 2);

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_x <= '0;
      pix_y <= '0;
      frame_abort <= 1'b0;
    end else if (vid_rst) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      frame_abort <= in_frame;
    end else begin
      pix_valid <= take_pixel;
      pix_first <= take_pixel & (count == 15'd0);
      pix_last <= take_pixel & pixel_last;
      frame_abort <= abort_next;
      if (take_pixel) begin
        pix_x <= count[7:0];
        pix_y <= count[14:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pixel) begin
      pix_rgb <= entry_rgb;
      pix_luma <= luma;
    end
  end

endmodule
