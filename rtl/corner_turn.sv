module corner_turn
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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

  // frame acceptance
  logic frame_on;
  logic frame_buf;
  logic collect;

  assign collect = pix_valid & ~bist_busy & (pix_first ? frame_accept : frame_on);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      frame_buf <= 1'b0;
    end else if (bist_busy) begin
      frame_on <= 1'b0;
    end else if (pix_valid & pix_first) begin
      frame_on <= frame_accept & ~pix_last;
      frame_buf <= fill_buf;
    end else if (frame_abort | (pix_valid & pix_last)) begin
      frame_on <= 1'b0;
    end
  end

  // line collection, one bit of every plane per pixel, one gate per column
  // Column 63 goes straight into the drain buffer with the block's last
  // pixel, so it has no collection flops.
  logic [PLANES-1:0][WORD_W-2:0] gather_bits;
  logic [PLANES-1:0][WORD_W-1:0] block_bits;
  logic                          block_end;

  assign block_end = collect & (pix_x[5:0] == 6'd63);

  for (genvar column = 0; column < WORD_W - 1; column++) begin : g_column
    logic column_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (collect & (pix_x[5:0] == 6'(column))),
      .test_enable (test_enable),
      .clk_gated   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        gather_bits[plane][column] <= pix_rgb[plane];
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    assign block_bits[plane] = {pix_rgb[plane], gather_bits[plane]};
  end

  // drain buffer, shifted one plane per word written
  logic [PLANES-1:0][WORD_W-1:0] drain_bits;
  logic                          drain_full;
  logic                          drain_last;
  logic [3:0]                    drain_plane;
  logic [6:0]                    drain_row;
  logic [1:0]                    drain_bank;
  logic                          drain_buf;
  logic                          word_taken;
  logic                          drain_done;

  assign word_taken = drain_full & wr_ready;
  assign drain_done = word_taken & (drain_plane == 4'd15);

  // one gate for each plane word, all on the same enable
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_drain
    localparam int NEXT = (plane == PLANES - 1) ? plane : plane + 1;

    logic word_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (block_end | word_taken),
      .test_enable (test_enable),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (block_end) begin
        drain_bits[plane] <= block_bits[plane];
      end else begin
        drain_bits[plane] <= drain_bits[NEXT];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_full <= 1'b0;
      drain_last <= 1'b0;
      drain_plane <= '0;
      drain_row <= '0;
      drain_bank <= '0;
      drain_buf <= 1'b0;
    end else if (bist_busy) begin
      drain_full <= 1'b0;
      drain_last <= 1'b0;
    end else if (block_end) begin
      drain_full <= 1'b1;
      drain_last <= pix_last;
      drain_plane <= '0;
      drain_row <= pix_y;
      drain_bank <= pix_x[7:6];
      drain_buf <= pix_first ? fill_buf : frame_buf;
    end else if (drain_done) begin
      drain_full <= 1'b0;
      drain_last <= 1'b0;
    end else if (frame_abort & ~drain_last) begin
      // the last block of a complete frame survives an abort of the next one
      drain_full <= 1'b0;
    end else if (word_taken) begin
      drain_plane <= drain_plane + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_written <= 1'b0;
    end else begin
      frame_written <= drain_done & drain_last & ~bist_busy;
    end
  end

  assign wr_valid = drain_full;
  assign wr_macro = {drain_row[6], drain_bank};
  assign wr_addr = {drain_buf, drain_plane, drain_row[5:0]};
  assign wr_data = drain_bits[0];

  // A new block must find the drain buffer empty. At 25 MHz a block takes
  // 224 cycles and the frame store takes a word in at least five of every
  // eight cycles.
  always_ff @(posedge clk) begin
    if (block_end) begin
      drain_free : assert (!drain_full || drain_done);
    end
  end

endmodule
