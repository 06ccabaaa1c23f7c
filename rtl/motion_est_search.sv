module motion_est_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        start,
  input  logic [2:0]  row,
  input  logic        prev_valid,
  output logic        read_request,
  input  logic        read_grant,
  output logic [8:0]  current_address,
  output logic [8:0]  previous_address,
  input  logic [63:0] current_data,
  input  logic [63:0] previous_data,
  output logic        dy_write,
  output logic        dy_half,
  output logic [39:0] dy_vectors,
  output logic        dx_write,
  output logic [3:0]  dx_block,
  output logic [4:0]  dx_vector,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    COLUMNS,
    DRAIN
  } search_state_t;

  search_state_t      state;
  logic               half;
  logic [3:0]         line;
  logic signed [4:0]  shift;
  logic [3:0]         block;
  logic [1:0]         slot;
  logic               block_wait;
  logic signed [8:0]  source_line;
  logic [6:0]         clamped_line;
  logic [4:0]         source_word;
  logic [4:0]         clamped_word;

  // read tags, aligned with the capture registers in stage 3
  logic [3:1]         tag_valid;
  logic [3:1]         tag_rows;
  logic [3:1]         tag_half;
  logic [3:1]         tag_first;
  logic [3:1]         tag_last;
  logic signed [4:0]  tag_shift [3:1];
  logic [1:0]         tag_slot [3:1];
  logic [3:0]         tag_block [3:1];

  logic               difference_valid;
  logic               difference_first;
  logic               difference_last;
  logic               difference_half;
  logic signed [4:0]  difference_shift;
  logic [7:0]         difference [8];
  logic [11:0]        row_sad [8];
  logic               sad_valid;
  logic               sad_half;
  logic signed [4:0]  sad_shift;
  logic [7:0][11:0]   best_row_sad;
  logic [7:0][4:0]    best_dy;
  logic [7:0]         row_better;
  logic               sad_clock;
  logic               vector_clock;

  logic [63:0]        current_low;
  logic [63:0]        current_high;
  logic [255:0]       window;
  logic               word_load;
  logic [1:0]         current_clock;
  logic [3:0]         window_clock;
  logic               eval_active;
  logic [4:0]         eval_step;
  logic [3:0]         eval_block;
  logic               lane_valid;
  logic               lane_last;
  logic [4:0]         lane_step;
  logic [3:0]         lane_block;
  logic [7:0]         lane_difference [16];
  logic               quad_valid;
  logic               quad_last;
  logic [4:0]         quad_step;
  logic [3:0]         quad_block;
  logic [9:0]         quad_sum [4];
  logic               total_valid;
  logic               total_last;
  logic [4:0]         total_step;
  logic [3:0]         total_block;
  logic [11:0]        total_sum;
  logic signed [4:0]  total_shift;
  logic [4:0]         total_rank;
  logic [11:0]        best_column_sad;
  logic [4:0]         best_rank;
  logic signed [4:0]  best_dx;
  logic               column_better;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] signed_difference;
    signed_difference = {1'b0, a} - {1'b0, b};
    absolute_difference = signed_difference[8] ? 8'(-signed_difference[7:0]) : signed_difference[7:0];
  endfunction

  // read sequence
  assign read_request = (state == ROWS) | ((state == COLUMNS) & ~block_wait);

  assign source_line = 9'(signed'({2'b00, row, line})) - 9'(shift);
  assign clamped_line = source_line[8] ? 7'd0 : (source_line[7] ? 7'd127 : source_line[6:0]);
  assign source_word = {block, 1'b0} + 5'(slot) - 5'd1;
  assign clamped_word = (block == 4'd0 && slot == 2'd0) ? 5'd0
                      : (block == 4'd15 && slot == 2'd3) ? 5'd31
                      : source_word;

  always_comb begin
    if (state == ROWS) begin
      current_address = {1'b0, row, line, half};
      previous_address = {1'b0, clamped_line, half};
    end else begin
      current_address = {1'b1, row, block, slot[0]};
      previous_address = {1'b1, row, clamped_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      line <= '0;
      shift <= '0;
      block <= '0;
      slot <= '0;
      block_wait <= 1'b0;
      done <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROWS;
            half <= 1'b0;
            line <= '0;
            shift <= '0;
          end
        end
        ROWS: begin
          if (read_grant) begin
            line <= line + 4'd1;
            if (line == 4'd15) begin
              // shift order 0, -1, +1, -2, +2 ... follows the tie rule
              shift <= (shift >= 0) ? -(shift + 5'sd1) : -shift;
              if (shift == 5'sd8) begin
                shift <= '0;
                half <= 1'b1;
                if (half) begin
                  state <= COLUMNS;
                  block <= '0;
                  slot <= '0;
                  block_wait <= 1'b0;
                end
              end
            end
          end
        end
        COLUMNS: begin
          if (eval_active && eval_step == 5'd14) begin
            block_wait <= 1'b0;
          end
          if (read_grant) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
              block <= block + 4'd1;
              block_wait <= 1'b1;
              if (block == 4'd15) begin
                state <= DRAIN;
              end
            end
          end
        end
        default: begin
          if (dx_write && dx_block == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_rows[1] <= (state == ROWS);
    tag_half[1] <= half;
    tag_first[1] <= (line == 4'd0);
    tag_last[1] <= (line == 4'd15);
    tag_shift[1] <= shift;
    tag_slot[1] <= slot;
    tag_block[1] <= block;
    for (int s = 2; s <= 3; s++) begin
      tag_rows[s] <= tag_rows[s - 1];
      tag_half[s] <= tag_half[s - 1];
      tag_first[s] <= tag_first[s - 1];
      tag_last[s] <= tag_last[s - 1];
      tag_shift[s] <= tag_shift[s - 1];
      tag_slot[s] <= tag_slot[s - 1];
      tag_block[s] <= tag_block[s - 1];
    end
  end

  // vertical search: eight blocks of one half, one line per read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      sad_valid <= 1'b0;
      dy_write <= 1'b0;
    end else if (flush) begin
      difference_valid <= 1'b0;
      sad_valid <= 1'b0;
      dy_write <= 1'b0;
    end else begin
      difference_valid <= tag_valid[3] & tag_rows[3];
      sad_valid <= difference_valid & difference_last;
      dy_write <= sad_valid & (sad_shift == 5'sd8);
    end
  end

  always_ff @(posedge clk) begin
    difference_first <= tag_first[3];
    difference_last <= tag_last[3];
    difference_half <= tag_half[3];
    difference_shift <= tag_shift[3];
    for (int k = 0; k < 8; k++) begin
      difference[k] <= absolute_difference(current_data[8 * k +: 8], previous_data[8 * k +: 8]);
    end
  end

  clock_gate u_sad_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (test_enable),
    .clk_gated   (sad_clock)
  );

  always_ff @(posedge sad_clock) begin
    for (int k = 0; k < 8; k++) begin
      row_sad[k] <= (difference_first ? 12'd0 : row_sad[k]) + 12'(difference[k]);
    end
    sad_half <= difference_half;
    sad_shift <= difference_shift;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_better[k] = (sad_shift == 5'sd0) | (row_sad[k] < best_row_sad[k]);
    end
  end

  // best sum of each block, gated by its own compare
  for (genvar k = 0; k < 8; k++) begin : g_best
    logic best_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sad_valid & row_better[k]),
      .test_enable (test_enable),
      .clk_gated   (best_clock)
    );

    always_ff @(posedge best_clock) begin
      best_row_sad[k] <= row_sad[k];
      best_dy[k] <= sad_shift;
    end
  end

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (test_enable),
    .clk_gated   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    dy_half <= sad_half;
    for (int k = 0; k < 8; k++) begin
      dy_vectors[5 * k +: 5] <= !prev_valid ? 5'd0 : (row_better[k] ? sad_shift : best_dy[k]);
    end
  end

  // horizontal search: load two current and four previous words, then one shift per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_active <= 1'b0;
      eval_step <= '0;
      eval_block <= '0;
    end else if (flush) begin
      eval_active <= 1'b0;
    end else if (tag_valid[3] && !tag_rows[3] && tag_slot[3] == 2'd3) begin
      eval_active <= 1'b1;
      eval_step <= '0;
      eval_block <= tag_block[3];
    end else if (eval_active) begin
      eval_step <= eval_step + 5'd1;
      if (eval_step == 5'd16) begin
        eval_active <= 1'b0;
      end
    end
  end

  // A read loads one quarter of the window, which otherwise shifts while the
  // evaluation runs, so each quarter has its own gate.
  assign word_load = tag_valid[3] & ~tag_rows[3];

  for (genvar q = 0; q < 2; q++) begin : g_current
    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load & (tag_slot[3] == 2'(q))),
      .test_enable (test_enable),
      .clk_gated   (current_clock[q])
    );
  end

  always_ff @(posedge current_clock[0]) begin
    current_low <= current_data;
  end

  always_ff @(posedge current_clock[1]) begin
    current_high <= current_data;
  end

  for (genvar q = 0; q < 4; q++) begin : g_window
    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load ? (tag_slot[3] == 2'(q)) : eval_active),
      .test_enable (test_enable),
      .clk_gated   (window_clock[q])
    );
  end

  always_ff @(posedge window_clock[0]) begin
    if (word_load) begin
      window[63:0] <= (tag_block[3] == 4'd0) ? {8{previous_data[7:0]}} : previous_data;
    end else begin
      window[63:0] <= window[71:8];
    end
  end

  always_ff @(posedge window_clock[1]) begin
    if (word_load) begin
      window[127:64] <= previous_data;
    end else begin
      window[127:64] <= window[135:72];
    end
  end

  always_ff @(posedge window_clock[2]) begin
    if (word_load) begin
      window[191:128] <= previous_data;
    end else begin
      window[191:128] <= window[199:136];
    end
  end

  always_ff @(posedge window_clock[3]) begin
    if (word_load) begin
      window[255:192] <= (tag_block[3] == 4'd15) ? {8{previous_data[63:56]}} : previous_data;
    end else begin
      window[255:192] <= {8'd0, window[255:200]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      quad_valid <= 1'b0;
      total_valid <= 1'b0;
      dx_write <= 1'b0;
    end else if (flush) begin
      lane_valid <= 1'b0;
      quad_valid <= 1'b0;
      total_valid <= 1'b0;
      dx_write <= 1'b0;
    end else begin
      lane_valid <= eval_active;
      quad_valid <= lane_valid;
      total_valid <= quad_valid;
      dx_write <= total_valid & total_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_last <= (eval_step == 5'd16);
    lane_step <= eval_step;
    lane_block <= eval_block;
    for (int i = 0; i < 8; i++) begin
      lane_difference[i] <= absolute_difference(current_low[8 * i +: 8], window[8 * i +: 8]);
      lane_difference[i + 8] <= absolute_difference(current_high[8 * i +: 8], window[64 + 8 * i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    quad_last <= lane_last;
    quad_step <= lane_step;
    quad_block <= lane_block;
    for (int q = 0; q < 4; q++) begin
      quad_sum[q] <= 10'(lane_difference[4 * q]) + 10'(lane_difference[4 * q + 1])
                   + 10'(lane_difference[4 * q + 2]) + 10'(lane_difference[4 * q + 3]);
    end
  end

  always_ff @(posedge clk) begin
    total_last <= quad_last;
    total_step <= quad_step;
    total_block <= quad_block;
    total_sum <= 12'(quad_sum[0]) + 12'(quad_sum[1]) + 12'(quad_sum[2]) + 12'(quad_sum[3]);
  end

  // step s evaluates d = 8 - s; equal sums go to the lower rank in the order 0, -1, +1, -2 ...
  assign total_shift = 5'sd8 - 5'(signed'(total_step));
  assign total_rank = (total_step < 5'd8) ? 5'd16 - {total_step[3:0], 1'b0}
                    : (total_step == 5'd8) ? 5'd0
                    : 5'({total_step, 1'b0} - 6'd17);
  assign column_better = (total_step == 5'd0) | ({total_sum, total_rank} < {best_column_sad, best_rank});

  always_ff @(posedge clk) begin
    if (total_valid) begin
      if (column_better) begin
        best_column_sad <= total_sum;
        best_rank <= total_rank;
        best_dx <= total_shift;
      end
      dx_block <= total_block;
      dx_vector <= !prev_valid ? 5'd0 : (column_better ? total_shift : best_dx);
    end
  end

endmodule
