module motion_est
  import joplin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pix_valid,
  input  logic                  pix_first,
  input  logic [5:0]            pix_luma,
  input  logic                  pix_abort,
  input  logic                  frame_accept,
  output logic                  vec_we,
  output logic [VEC_ADDR_W-1:0] vec_addr,
  output logic [VEC_W-1:0]      vec_data,
  output logic                  vec_done,
  output logic                  prev_valid,
  input  logic                  cfg_median_en,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [1:0]            bist_fail,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // the estimator datapath is built for 16 x 16 blocks only
  if (BLOCK_W != 16) begin : g_block_check
    $fatal(1, "motion_est: VECTOR_DEPTH %0d gives %0d-pixel blocks, but the estimator supports 16 x 16 blocks (VECTOR_DEPTH 128) only", VECTOR_DEPTH, BLOCK_W);
  end

  // An elaboration $fatal is only a warning to a simulator run with
  // -Wno-fatal, so the block size is checked again at time zero.
  initial begin
    block_size : assert (BLOCK_W == 16)
      else $fatal(1, "motion_est: VECTOR_DEPTH %0d is not supported, the estimator needs 16 x 16 blocks (VECTOR_DEPTH 128)", VECTOR_DEPTH);
  end

  logic        pixel_valid;
  logic        pixel_first;
  logic [5:0]  pixel_luma;
  logic        pixel_abort;
  logic        pixel_accept;
  logic        median_enable;
  logic        bist_request;
  logic        test_enable;

  logic        bist_busy;
  logic        bist_end;
  logic [1:0]  bist_errors;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_hold;

  logic        frame_start;
  logic        frame_active;
  logic        frame_restart;
  logic        frame_abort;
  logic        frame_stop;
  logic        row_done;
  logic [2:0]  row_index;
  logic        frame_done;
  logic        fill_macro;

  logic        write_request;
  logic        write_macro;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        write_go;
  logic        read_request;
  logic        read_go;
  logic [8:0]  current_address;
  logic [8:0]  previous_address;
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [1:0]  memory_read;
  logic [8:0]  memory_address [2];
  logic [63:0] memory_data;
  logic [63:0] memory_out [2];
  logic [63:0] capture [2];
  logic [63:0] current_data;
  logic [63:0] previous_data;

  logic        search_start;
  logic [2:0]  work_row;
  logic        work_macro;
  logic        work_prev_valid;
  logic        work_accept;
  logic        median_start;
  logic [2:0]  median_row;
  logic        engine_flush;
  logic        search_done;
  logic        median_done;
  logic        dy_write;
  logic        dy_half;
  logic [39:0] dy_vectors;
  logic        dx_write;
  logic [3:0]  dx_block;
  logic [4:0]  dx_vector;

  // partition inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_luma <= '0;
      pixel_abort <= 1'b0;
      pixel_accept <= 1'b0;
      median_enable <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      pixel_valid <= pix_valid;
      pixel_first <= pix_first;
      pixel_luma <= pix_luma;
      pixel_abort <= pix_abort;
      pixel_accept <= frame_accept;
      median_enable <= cfg_median_en;
      bist_request <= bist_start;
    end
  end

  // memory test
  mbist #(
    .MACROS (2),
    .ADDR_W (9)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_request),
    .busy      (bist_busy),
    .done      (bist_end),
    .fail      (bist_errors),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout ({capture[1], capture[0]})
  );

  assign bist_hold = bist_request | bist_busy;

  // clock gates are transparent in test
  assign test_enable = test_mode | scan_en;

  // frame framing; a first pixel inside a frame ends that frame early
  assign frame_restart = pixel_valid & pixel_first & frame_active;
  assign frame_abort = pixel_abort | frame_restart;
  assign frame_stop = frame_abort | bist_request;

  motion_est_project u_project (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_luma    (pixel_luma),
    .pixel_hold    (bist_hold),
    .frame_stop    (frame_stop),
    .write_clear   (bist_request),
    .fill_macro    (fill_macro),
    .frame_start   (frame_start),
    .frame_active  (frame_active),
    .row_done      (row_done),
    .row_index     (row_index),
    .frame_done    (frame_done),
    .write_request (write_request),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (write_data)
  );

  motion_est_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .frame_accept    (pixel_accept),
    .frame_abort     (frame_abort),
    .bist_start      (bist_request),
    .row_done        (row_done),
    .row_index       (row_index),
    .frame_done      (frame_done),
    .search_done     (search_done),
    .median_done     (median_done),
    .fill_macro      (fill_macro),
    .search_start    (search_start),
    .work_row        (work_row),
    .work_macro      (work_macro),
    .work_prev_valid (work_prev_valid),
    .work_accept     (work_accept),
    .median_start    (median_start),
    .median_row      (median_row),
    .engine_flush    (engine_flush),
    .vec_done        (vec_done),
    .prev_valid      (prev_valid)
  );

  // macro access: projection writes first, search reads wait
  assign write_go = write_request & ~bist_hold;
  assign read_go = read_request & ~write_request & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_read <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_write[m] <= write_go & (write_macro == 1'(m));
        memory_read[m] <= read_go;
        memory_enable[m] <= (write_go & (write_macro == 1'(m))) | read_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_data <= write_data;
    for (int m = 0; m < 2; m++) begin
      if (write_go && write_macro == 1'(m)) begin
        memory_address[m] <= write_address;
      end else if (work_macro == 1'(m)) begin
        memory_address[m] <= current_address;
      end else begin
        memory_address[m] <= previous_address;
      end
    end
  end

  sram_512x64 u_projection_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (memory_enable[0]),
    .wen       (memory_write[0]),
    .ren       (memory_read[0]),
    .addr      (memory_address[0]),
    .din       (memory_data),
    .dout      (memory_out[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_projection_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (memory_enable[1]),
    .wen       (memory_write[1]),
    .ren       (memory_read[1]),
    .addr      (memory_address[1]),
    .din       (memory_data),
    .dout      (memory_out[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // capture registers beside the macro outputs
  always_ff @(posedge clk) begin
    capture[0] <= memory_out[0];
    capture[1] <= memory_out[1];
  end

  assign current_data = work_macro ? capture[1] : capture[0];
  assign previous_data = work_macro ? capture[0] : capture[1];

  motion_est_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .flush            (engine_flush),
    .start            (search_start),
    .row              (work_row),
    .prev_valid       (work_prev_valid),
    .read_request     (read_request),
    .read_grant       (read_go),
    .current_address  (current_address),
    .previous_address (previous_address),
    .current_data     (current_data),
    .previous_data    (previous_data),
    .dy_write         (dy_write),
    .dy_half          (dy_half),
    .dy_vectors       (dy_vectors),
    .dx_write         (dx_write),
    .dx_block         (dx_block),
    .dx_vector        (dx_vector),
    .done             (search_done)
  );

  motion_est_median u_median (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (engine_flush),
    .search_row  (work_row),
    .dy_write    (dy_write),
    .dy_half     (dy_half),
    .dy_vectors  (dy_vectors),
    .dx_write    (dx_write),
    .dx_block    (dx_block),
    .dx_vector   (dx_vector),
    .start       (median_start),
    .row         (median_row),
    .accept      (work_accept),
    .enable      (median_enable),
    .vec_we      (vec_we),
    .vec_addr    (vec_addr),
    .vec_data    (vec_data),
    .finished    (median_done)
  );

  // memory test status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_end;
      bist_fail <= bist_errors;
    end
  end

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
