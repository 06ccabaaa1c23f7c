module gather
  import joplin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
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

  // vector tables
  logic [1:0][VEC_ADDR_W-1:0] vec_index;
  logic [1:0][VEC_W-1:0]      vec_read;

  vector_table vectors (
    .clk         (clk),
    .test_enable (test_enable),
    .vec_we      (vec_we),
    .vec_addr    (vec_addr),
    .vec_data    (vec_data),
    .vec_swap    (vec_swap),
    .read_index  (vec_index),
    .read_vector (vec_read)
  );

  // span schedule and read issue
  logic            slot_valid;
  logic            slot_complete;
  logic            slot_first_here;
  logic [1:0][1:0] slot_enable;
  logic [1:0][5:0] slot_shift;
  logic [2:0]      slot_word;
  logic            slot_row_start;
  logic            slot_plane_start;
  logic            slot_last;

  span_scheduler scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .load_start       (load_start),
    .load_plane       (load_plane),
    .load_buf         (load_buf),
    .load_offset      (load_offset),
    .mc_en            (mc_en),
    .load_abort       (load_abort),
    .vec_index        (vec_index),
    .vec_read         (vec_read),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .slot_valid       (slot_valid),
    .slot_complete    (slot_complete),
    .slot_first_here  (slot_first_here),
    .slot_enable      (slot_enable),
    .slot_shift       (slot_shift),
    .slot_word        (slot_word),
    .slot_row_start   (slot_row_start),
    .slot_plane_start (slot_plane_start),
    .slot_last        (slot_last)
  );

  // aligner controls, delayed to meet the capture registers
  logic [1:0][1:0][1:0] align_enable;
  logic [1:0][1:0][5:0] align_shift;
  logic [1:0][2:0]      align_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_enable <= '0;
    end else if (load_abort) begin
      align_enable <= '0;
    end else begin
      align_enable[0] <= slot_enable;
      align_enable[1] <= align_enable[0];
    end
  end

  always_ff @(posedge clk) begin
    align_shift[0] <= slot_shift;
    align_shift[1] <= align_shift[0];
    align_word[0] <= slot_word;
    align_word[1] <= align_word[0];
  end

  // band aligners
  logic [1:0][1:0][15:0] band_data;

  for (genvar b = 0; b < 2; b++) begin : g_band
    gather_aligner aligner (
      .clk         (clk),
      .rst_n       (rst_n),
      .word        (rd_data[4 * b +: 4]),
      .slot_word   (align_word[1]),
      .slot_shift  (align_shift[1]),
      .slot_enable (align_enable[1][b]),
      .half_data   (band_data[b])
    );
  end

  // merge controls, delayed to meet the aligner outputs
  localparam int MERGE_DELAY = 5;

  logic [MERGE_DELAY-1:0] merge_valid;
  logic [MERGE_DELAY-1:0] merge_complete;
  logic [MERGE_DELAY-1:0] merge_first_here;
  logic [MERGE_DELAY-1:0] merge_row_start;
  logic [MERGE_DELAY-1:0] merge_plane_start;
  logic [MERGE_DELAY-1:0] merge_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_complete <= '0;
      merge_first_here <= '0;
      merge_row_start <= '0;
      merge_plane_start <= '0;
      merge_last <= '0;
    end else if (load_abort) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= {merge_valid[MERGE_DELAY-2:0], slot_valid};
      merge_complete <= {merge_complete[MERGE_DELAY-2:0], slot_complete};
      merge_first_here <= {merge_first_here[MERGE_DELAY-2:0], slot_first_here};
      merge_row_start <= {merge_row_start[MERGE_DELAY-2:0], slot_row_start};
      merge_plane_start <= {merge_plane_start[MERGE_DELAY-2:0], slot_plane_start};
      merge_last <= {merge_last[MERGE_DELAY-2:0], slot_last};
    end
  end

  // E4: band merge
  // The first slot of a two-row span parks half-span 0 until its second
  // slot brings half-span 1.
  logic        word_done;
  logic [15:0] half_low;
  logic [15:0] half_high;
  logic [15:0] parked_low;

  assign word_done = merge_valid[MERGE_DELAY-1] & merge_complete[MERGE_DELAY-1];
  assign half_low = band_data[0][0] | band_data[1][0];
  assign half_high = band_data[0][1] | band_data[1][1];

  always_ff @(posedge clk) begin
    if (merge_valid[MERGE_DELAY-1] & ~merge_complete[MERGE_DELAY-1]) begin
      parked_low <= half_low;
    end
  end

  logic        merged_valid;
  logic        merged_row;
  logic        merged_plane;
  logic        merged_last;
  logic [31:0] merged_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_row <= 1'b0;
      merged_plane <= 1'b0;
      merged_last <= 1'b0;
    end else if (load_abort) begin
      merged_valid <= 1'b0;
      merged_row <= 1'b0;
      merged_plane <= 1'b0;
      merged_last <= 1'b0;
    end else begin
      merged_valid <= word_done;
      merged_row <= word_done & merge_row_start[MERGE_DELAY-1];
      merged_plane <= word_done & merge_plane_start[MERGE_DELAY-1];
      merged_last <= word_done & merge_last[MERGE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= {half_high, merge_first_here[MERGE_DELAY-1] ? half_low : parked_low};
  end

  // E5: repeater toward the panel pads
  // load_done pulses with the plane's last word at the E5 output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_row <= 1'b0;
      out_plane <= 1'b0;
      load_done <= 1'b0;
    end else if (load_abort) begin
      out_valid <= 1'b0;
      out_row <= 1'b0;
      out_plane <= 1'b0;
      load_done <= 1'b0;
    end else begin
      out_valid <= merged_valid;
      out_row <= merged_row;
      out_plane <= merged_plane;
      load_done <= merged_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= merged_data;
  end

endmodule
