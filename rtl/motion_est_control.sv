module motion_est_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       frame_accept,
  input  logic       frame_abort,
  input  logic       bist_start,
  input  logic       row_done,
  input  logic [2:0] row_index,
  input  logic       frame_done,
  input  logic       search_done,
  input  logic       median_done,
  output logic       fill_macro,
  output logic       search_start,
  output logic [2:0] work_row,
  output logic       work_macro,
  output logic       work_prev_valid,
  output logic       work_accept,
  output logic       median_start,
  output logic [2:0] median_row,
  output logic       engine_flush,
  output logic       vec_done,
  output logic       prev_valid
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    MEDIAN
  } engine_state_t;

  engine_state_t state;
  logic          next_macro;
  logic          fill_accept;
  logic          fill_prev_valid;
  logic          job_valid;
  logic [2:0]    job_row;
  logic          job_macro;
  logic          job_accept;
  logic          job_prev_valid;
  logic          job_open;
  logic          job_post;
  logic          job_cancel;
  logic          job_launch;
  logic          work_open;

  // frame context, latched at the first pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_macro <= 1'b0;
      prev_valid <= 1'b0;
      fill_macro <= 1'b0;
      fill_accept <= 1'b0;
      fill_prev_valid <= 1'b0;
    end else begin
      if (frame_done) begin
        next_macro <= ~next_macro;
        prev_valid <= 1'b1;
      end
      if (frame_abort || bist_start) begin
        prev_valid <= 1'b0;
      end
      if (frame_start) begin
        fill_macro <= next_macro;
        fill_accept <= frame_accept;
        fill_prev_valid <= prev_valid & ~frame_abort;
      end
    end
  end

  // block row jobs; a job stays open while its frame still arrives
  assign job_post = row_done & ~bist_start & ~(frame_abort & ~frame_done);
  assign job_cancel = bist_start | (frame_abort & job_open);
  assign job_launch = (state == IDLE) & job_valid & ~job_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_row <= '0;
      job_macro <= 1'b0;
      job_accept <= 1'b0;
      job_prev_valid <= 1'b0;
      job_open <= 1'b0;
    end else begin
      if (job_launch || job_cancel) begin
        job_valid <= 1'b0;
      end
      if (frame_done || frame_abort) begin
        job_open <= 1'b0;
      end
      if (job_post) begin
        job_valid <= 1'b1;
        job_row <= row_index;
        job_macro <= fill_macro;
        job_accept <= fill_accept;
        job_prev_valid <= fill_prev_valid;
        job_open <= ~frame_done;
      end
    end
  end

  // search, then the median of the block row above
  assign engine_flush = bist_start | (frame_abort & work_open & (state != IDLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      work_row <= '0;
      work_macro <= 1'b0;
      work_accept <= 1'b0;
      work_prev_valid <= 1'b0;
      work_open <= 1'b0;
      median_row <= '0;
      search_start <= 1'b0;
      median_start <= 1'b0;
      vec_done <= 1'b0;
    end else begin
      search_start <= 1'b0;
      median_start <= 1'b0;
      vec_done <= 1'b0;
      if (frame_done || frame_abort) begin
        work_open <= 1'b0;
      end
      if (engine_flush) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (job_launch) begin
              state <= SEARCH;
              search_start <= 1'b1;
              work_row <= job_row;
              work_macro <= job_macro;
              work_accept <= job_accept;
              work_prev_valid <= job_prev_valid;
              work_open <= job_open & ~frame_done;
            end
          end
          SEARCH: begin
            if (search_done) begin
              if (work_row == 3'd0) begin
                state <= IDLE;
              end else begin
                state <= MEDIAN;
                median_start <= 1'b1;
                median_row <= work_row - 3'd1;
              end
            end
          end
          default: begin
            if (median_done) begin
              if (work_row == 3'd7 && median_row == 3'd6) begin
                median_start <= 1'b1;
                median_row <= 3'd7;
              end else begin
                state <= IDLE;
                vec_done <= (median_row == 3'd7) & work_accept;
              end
            end
          end
        endcase
      end
    end
  end

endmodule
