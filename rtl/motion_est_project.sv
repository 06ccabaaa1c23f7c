module motion_est_project (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [5:0]  pixel_luma,
  input  logic        pixel_hold,
  input  logic        frame_stop,
  input  logic        write_clear,
  input  logic        fill_macro,
  output logic        frame_start,
  output logic        frame_active,
  output logic        row_done,
  output logic [2:0]  row_index,
  output logic        frame_done,
  output logic        write_request,
  output logic        write_macro,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  logic [14:0] count;
  logic [14:0] position;
  logic        accept;
  logic [9:0]  row_sum;
  logic [9:0]  row_base;
  logic        accumulator_clock;
  logic [9:0]  column_sum [256];
  logic [9:0]  column_base;
  logic        stage_valid;
  logic [14:0] stage_position;
  logic [7:0]  stage_x;
  logic [6:0]  stage_y;
  logic [63:0] row_bytes;
  logic [63:0] column_bytes;
  logic        row_pending;
  logic [7:0]  row_address;
  logic        row_macro;
  logic        column_pending;
  logic [7:0]  column_address;
  logic        column_macro;

  function automatic logic [7:0] rounded(input logic [9:0] sum);
    rounded = 8'((sum + 10'd2) >> 2);
  endfunction

  // pixel position
  assign frame_start = pixel_valid & pixel_first & ~pixel_hold;
  assign accept = frame_start | (pixel_valid & ~pixel_hold & frame_active & ~frame_stop);
  assign position = pixel_first ? 15'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      frame_active <= 1'b0;
    end else if (accept) begin
      count <= position + 15'd1;
      frame_active <= ~&position;
    end else if (frame_stop) begin
      frame_active <= 1'b0;
    end
  end

  // projection accumulators, clocked once per accepted pixel
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (accumulator_clock)
  );

  // row sums
  assign row_base = (position[3:0] == 4'd0) ? 10'd0 : row_sum;

  always_ff @(posedge accumulator_clock) begin
    row_sum <= row_base + 10'(pixel_luma);
  end

  // column sums, one shift per pixel
  assign column_base = (position[11:8] == 4'd0) ? 10'd0 : column_sum[0];

  always_ff @(posedge accumulator_clock) begin
    for (int i = 0; i < 255; i++) begin
      column_sum[i] <= column_sum[i + 1];
    end
    column_sum[255] <= column_base + 10'(pixel_luma);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_position <= '0;
    end else begin
      stage_valid <= accept;
      if (accept) begin
        stage_position <= position;
      end
    end
  end

  assign stage_x = stage_position[7:0];
  assign stage_y = stage_position[14:8];

  // rounded bytes, one clock gate for each byte lane
  // The byte lane is decoded per lane with constant part-selects. A variable
  // part-select here reaches the Yosys netlist as a select with a negative base,
  // which Verilator evaluates as if the base were zero.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic row_load;
    logic column_load;
    logic row_clock;
    logic column_clock;

    assign row_load = stage_valid & (stage_x[3:0] == 4'd15) & (stage_x[6:4] == 3'(k));
    assign column_load = stage_valid & (stage_y[3:0] == 4'd15) & (stage_x[2:0] == 3'(k));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (test_enable),
      .clk_gated   (row_clock)
    );

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_load),
      .test_enable (test_enable),
      .clk_gated   (column_clock)
    );

    always_ff @(posedge row_clock) begin
      row_bytes[8 * k +: 8] <= rounded(row_sum);
    end

    always_ff @(posedge column_clock) begin
      column_bytes[8 * k +: 8] <= rounded(column_sum[255]);
    end
  end

  // block row and frame events
  assign row_done = stage_valid & (stage_x == 8'd255) & (stage_y[3:0] == 4'd15);
  assign row_index = stage_y[6:4];
  assign frame_done = row_done & (stage_y[6:4] == 3'd7);

  // write queue, column word first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      row_address <= '0;
      row_macro <= 1'b0;
      column_pending <= 1'b0;
      column_address <= '0;
      column_macro <= 1'b0;
    end else if (write_clear) begin
      row_pending <= 1'b0;
      column_pending <= 1'b0;
    end else begin
      if (column_pending) begin
        column_pending <= 1'b0;
      end else begin
        row_pending <= 1'b0;
      end
      if (stage_valid && stage_x[6:0] == 7'd127) begin
        row_pending <= 1'b1;
        row_address <= {stage_y, stage_x[7]};
        row_macro <= fill_macro;
      end
      if (stage_valid && stage_y[3:0] == 4'd15 && stage_x[2:0] == 3'd7) begin
        column_pending <= 1'b1;
        column_address <= {stage_y[6:4], stage_x[7:3]};
        column_macro <= fill_macro;
      end
    end
  end

  assign write_request = row_pending | column_pending;
  assign write_macro = column_pending ? column_macro : row_macro;
  assign write_address = column_pending ? {1'b1, column_address} : {1'b0, row_address};
  assign write_data = column_pending ? column_bytes : row_bytes;

endmodule
