module motion_est_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic [2:0]  search_row,
  input  logic        dy_write,
  input  logic        dy_half,
  input  logic [39:0] dy_vectors,
  input  logic        dx_write,
  input  logic [3:0]  dx_block,
  input  logic [4:0]  dx_vector,
  input  logic        start,
  input  logic [2:0]  row,
  input  logic        accept,
  input  logic        enable,
  output logic        vec_we,
  output logic [6:0]  vec_addr,
  output logic [9:0]  vec_data,
  output logic        finished
);

  // raw vectors of three block rows, {dy, dx}; block row k is kept in slot k mod 3
  logic [2:0][15:0][9:0] raw;
  logic [1:0]        write_slot;
  logic [1:0]        self_slot;
  logic [1:0]        north_slot;
  logic [1:0]        south_slot;
  logic [9:0]        column [3];

  logic              running;
  logic [4:0]        step;
  logic              read_valid;
  logic [4:0]        read_step;
  logic [9:0]        read_self;
  logic [9:0]        read_north;
  logic [9:0]        read_south;
  logic [9:0]        center_self;
  logic [9:0]        center_north;
  logic [9:0]        center_south;
  logic [9:0]        west_self;
  logic              center_clock;
  logic [3:0]        block;
  logic [9:0]        west;
  logic [9:0]        east;

  logic              pair_valid;
  logic [3:0]        pair_block;
  logic signed [4:0] pair_low_ns [2];
  logic signed [4:0] pair_high_ns [2];
  logic signed [4:0] pair_low_we [2];
  logic signed [4:0] pair_high_we [2];
  logic signed [4:0] pair_self [2];
  logic              middle_valid;
  logic [3:0]        middle_block;
  logic signed [4:0] middle_low [2];
  logic signed [4:0] middle_high [2];
  logic signed [4:0] middle_self [2];
  logic signed [4:0] inner_low [2];
  logic signed [4:0] inner_high [2];
  logic signed [4:0] result [2];

  function automatic logic [1:0] slot_of(input logic [2:0] block_row);
    case (block_row)
      3'd0, 3'd3, 3'd6: slot_of = 2'd0;
      3'd1, 3'd4, 3'd7: slot_of = 2'd1;
      default: slot_of = 2'd2;
    endcase
  endfunction

  function automatic logic signed [4:0] minimum(input logic signed [4:0] a, input logic signed [4:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  function automatic logic signed [4:0] maximum(input logic signed [4:0] a, input logic signed [4:0] b);
    maximum = (a < b) ? b : a;
  endfunction

  // raw vector writes from the search
  // Each slot has a gate for each half of its dy fields, which are written
  // eight at a time, and one for each half of its dx fields, written one block
  // at a time.
  assign write_slot = slot_of(search_row);

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic dy_clock;
      logic dx_clock;

      clock_gate u_dy_gate (
        .clk         (clk),
        .enable      (dy_write & (write_slot == 2'(s)) & (dy_half == 1'(h))),
        .test_enable (test_enable),
        .clk_gated   (dy_clock)
      );

      clock_gate u_dx_gate (
        .clk         (clk),
        .enable      (dx_write & (write_slot == 2'(s)) & (dx_block[3] == 1'(h))),
        .test_enable (test_enable),
        .clk_gated   (dx_clock)
      );

      always_ff @(posedge dy_clock) begin
        for (int k = 0; k < 8; k++) begin
          raw[s][8 * h + k][9:5] <= dy_vectors[5 * k +: 5];
        end
      end

      always_ff @(posedge dx_clock) begin
        for (int k = 0; k < 8; k++) begin
          if (dx_block[2:0] == 3'(k)) begin
            raw[s][8 * h + k][4:0] <= dx_vector;
          end
        end
      end
    end
  end

  // column read, one block column per cycle
  assign self_slot = slot_of(row);
  assign north_slot = slot_of(row - 3'd1);
  assign south_slot = slot_of(row + 3'd1);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      column[s] = raw[s][step[3:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      read_valid <= 1'b0;
    end else if (flush) begin
      running <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= running;
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd16) begin
          running <= 1'b0;
        end
      end
    end
  end

  // missing neighbours, or the filter turned off, take the block's own vector
  always_ff @(posedge clk) begin
    read_step <= step;
    read_self <= column[self_slot];
    read_north <= (row == 3'd0 || !enable) ? column[self_slot] : column[north_slot];
    read_south <= (row == 3'd7 || !enable) ? column[self_slot] : column[south_slot];
  end

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .clk_gated   (center_clock)
  );

  always_ff @(posedge center_clock) begin
    west_self <= center_self;
    center_self <= read_self;
    center_north <= read_north;
    center_south <= read_south;
  end

  assign block = 4'(read_step - 5'd1);
  assign west = (block == 4'd0 || !enable) ? center_self : west_self;
  assign east = (block == 4'd15 || !enable) ? center_self : read_self;

  // median of five as the median of the block and the middle two of its neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      middle_valid <= 1'b0;
      vec_we <= 1'b0;
      finished <= 1'b0;
    end else if (flush) begin
      pair_valid <= 1'b0;
      middle_valid <= 1'b0;
      vec_we <= 1'b0;
      finished <= 1'b0;
    end else begin
      pair_valid <= read_valid & (read_step != 5'd0);
      middle_valid <= pair_valid;
      vec_we <= middle_valid & accept;
      finished <= middle_valid & (middle_block == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    pair_block <= block;
    for (int c = 0; c < 2; c++) begin
      pair_low_ns[c] <= minimum(center_north[5 * c +: 5], center_south[5 * c +: 5]);
      pair_high_ns[c] <= maximum(center_north[5 * c +: 5], center_south[5 * c +: 5]);
      pair_low_we[c] <= minimum(west[5 * c +: 5], east[5 * c +: 5]);
      pair_high_we[c] <= maximum(west[5 * c +: 5], east[5 * c +: 5]);
      pair_self[c] <= center_self[5 * c +: 5];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      inner_low[c] = maximum(pair_low_ns[c], pair_low_we[c]);
      inner_high[c] = minimum(pair_high_ns[c], pair_high_we[c]);
    end
  end

  always_ff @(posedge clk) begin
    middle_block <= pair_block;
    for (int c = 0; c < 2; c++) begin
      middle_low[c] <= minimum(inner_low[c], inner_high[c]);
      middle_high[c] <= maximum(inner_low[c], inner_high[c]);
      middle_self[c] <= pair_self[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      result[c] = maximum(middle_low[c], minimum(middle_high[c], middle_self[c]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_addr <= '0;
      vec_data <= '0;
    end else if (middle_valid) begin
      vec_addr <= {row, middle_block};
      vec_data <= {result[1], result[0]};
    end
  end

endmodule
