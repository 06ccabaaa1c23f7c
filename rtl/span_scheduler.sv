module span_scheduler
  import joplin_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       load_start,
  input  logic [3:0]                 load_plane,
  input  logic                       load_buf,
  input  logic [5:0]                 load_offset,
  input  logic                       mc_en,
  input  logic                       load_abort,
  output logic [1:0][VEC_ADDR_W-1:0] vec_index,
  input  logic [1:0][VEC_W-1:0]      vec_read,
  output logic [7:0]                 rd_en,
  output logic [7:0][10:0]           rd_addr,
  output logic                       slot_valid,
  output logic                       slot_complete,
  output logic                       slot_first_here,
  output logic [1:0][1:0]            slot_enable,
  output logic [1:0][5:0]            slot_shift,
  output logic [2:0]                 slot_word,
  output logic                       slot_row_start,
  output logic                       slot_plane_start,
  output logic                       slot_last
);

  localparam int HALVES_PER_BLOCK = BLOCK_W / 16;

  logic hold;
  logic pipeline_clock;

  // datapath registers of the fetch, scale and route stages, which stand
  // still while a span takes its second slot
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (test_enable),
    .clk_gated   (pipeline_clock)
  );

  // plane parameters
  logic [3:0] plane;
  logic       frame;
  logic [5:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane <= '0;
      frame <= 1'b0;
      offset <= '0;
    end else if (load_start & ~load_abort) begin
      plane <= load_plane;
      frame <= load_buf;
      offset <= mc_en ? load_offset : 6'd0;
    end
  end

  // span counter
  logic       count_valid;
  logic [6:0] count_y;
  logic [2:0] count_w;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_y <= '0;
      count_w <= '0;
    end else if (load_abort) begin
      count_valid <= 1'b0;
    end else if (load_start) begin
      count_valid <= 1'b1;
      count_y <= '0;
      count_w <= '0;
    end else if (count_valid & ~hold) begin
      count_w <= count_w + 3'd1;
      if (count_w == 3'd7) begin
        count_y <= count_y + 7'd1;
        if (count_y == 7'd127) begin
          count_valid <= 1'b0;
        end
      end
    end
  end

  // vector fetch
  for (genvar h = 0; h < 2; h++) begin : g_index
    assign vec_index[h] = VEC_ADDR_W'(int'(count_y[6:4]) * BLOCKS_X + (2 * int'(count_w) + h) / HALVES_PER_BLOCK);
  end

  logic                  fetch_valid;
  logic [6:0]            fetch_y;
  logic [2:0]            fetch_w;
  logic [1:0][VEC_W-1:0] fetch_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_y <= '0;
      fetch_w <= '0;
    end else if (load_abort) begin
      fetch_valid <= 1'b0;
    end else if (~hold) begin
      fetch_valid <= count_valid;
      fetch_y <= count_y;
      fetch_w <= count_w;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    fetch_vector <= vec_read;
  end

  // vector scaling, floor((d * offset + 32) / 64)
  logic [1:0][4:0] scaled_x;
  logic [1:0][4:0] scaled_y;

  for (genvar h = 0; h < 2; h++) begin : g_scale
    logic signed [11:0] product_x;
    logic signed [11:0] product_y;
    logic signed [11:0] rounded_x;
    logic signed [11:0] rounded_y;

    assign product_x = $signed(fetch_vector[h][4:0]) * $signed({1'b0, offset});
    assign product_y = $signed(fetch_vector[h][9:5]) * $signed({1'b0, offset});
    assign rounded_x = product_x + 12'sd32;
    assign rounded_y = product_y + 12'sd32;
    assign scaled_x[h] = 5'(rounded_x >>> 6);
    assign scaled_y[h] = 5'(rounded_y >>> 6);
  end

  logic            scale_valid;
  logic [6:0]      scale_y;
  logic [2:0]      scale_w;
  logic [1:0][4:0] scale_dx;
  logic [1:0][4:0] scale_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_y <= '0;
      scale_w <= '0;
    end else if (load_abort) begin
      scale_valid <= 1'b0;
    end else if (~hold) begin
      scale_valid <= fetch_valid;
      scale_y <= fetch_y;
      scale_w <= fetch_w;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    scale_dx <= scaled_x;
    scale_dy <= scaled_y;
  end

  // source row, band, banks and shift of each half-span
  logic [1:0]      source_in;
  logic [1:0]      source_band;
  logic [1:0][5:0] source_row;
  logic [1:0][5:0] source_shift;
  logic [1:0][3:0] source_banks;

  for (genvar h = 0; h < 2; h++) begin : g_source
    logic signed [8:0] row;
    logic signed [9:0] column;
    logic [3:0]        bank_first;
    logic [3:0]        bank_last;

    assign row = $signed({2'b00, scale_y}) - 9'(signed'(scale_dy[h]));
    assign column = $signed({2'b00, scale_w, 1'(h), 4'b0000}) - 10'(signed'(scale_dx[h]));
    assign bank_first = 4'(column >>> 6);
    assign bank_last = 4'((column + 10'sd15) >>> 6);

    assign source_in[h] = (row[8:7] == 2'b00);
    assign source_band[h] = row[6];
    assign source_row[h] = row[5:0];
    assign source_shift[h] = 6'd16 - 6'(signed'(scale_dx[h]));

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign source_banks[h][k] = (bank_first == 4'(k)) | (bank_last == 4'(k));
    end
  end

  logic            route_valid;
  logic            route_conflict;
  logic [2:0]      route_w;
  logic            route_row_start;
  logic            route_plane_start;
  logic            route_last;
  logic [1:0]      route_in;
  logic [1:0]      route_band;
  logic [1:0][5:0] route_row;
  logic [1:0][5:0] route_shift;
  logic [1:0][3:0] route_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
      route_conflict <= 1'b0;
      route_w <= '0;
      route_row_start <= 1'b0;
      route_plane_start <= 1'b0;
      route_last <= 1'b0;
      route_in <= '0;
      route_band <= '0;
      route_banks <= '0;
    end else if (load_abort) begin
      route_valid <= 1'b0;
    end else if (~hold) begin
      route_valid <= scale_valid;
      route_conflict <= source_in[0] & source_in[1] & (source_band[0] == source_band[1]) & (source_row[0] != source_row[1]);
      route_w <= scale_w;
      route_row_start <= (scale_w == 3'd0);
      route_plane_start <= (scale_w == 3'd0) & (scale_y == 7'd0);
      route_last <= (scale_w == 3'd7) & (scale_y == 7'd127);
      route_in <= source_in;
      route_band <= source_band;
      route_banks <= source_banks;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    route_row <= source_row;
    route_shift <= source_shift;
  end

  // issue
  // A span whose half-spans need two rows of one band is issued in two
  // slots, half-span 0 first, while the stages above hold.
  logic       second;
  logic [1:0] go;
  logic [1:0] use_band0;
  logic [1:0] use_band1;

  assign hold = route_valid & route_conflict & ~second;
  assign go[0] = route_valid & ~second;
  assign go[1] = route_valid & (~route_conflict | second);

  for (genvar h = 0; h < 2; h++) begin : g_use
    assign use_band0[h] = go[h] & route_in[h] & ~route_band[h];
    assign use_band1[h] = go[h] & route_in[h] & route_band[h];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else if (load_abort) begin
      second <= 1'b0;
    end else begin
      second <= hold;
    end
  end

  logic [1:0][5:0] issue_row;
  logic [5:0]      band_row [2];

  assign band_row[0] = use_band0[0] ? route_row[0] : route_row[1];
  assign band_row[1] = use_band1[0] ? route_row[0] : route_row[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      slot_valid <= 1'b0;
      slot_complete <= 1'b0;
      slot_first_here <= 1'b0;
      slot_enable <= '0;
      slot_word <= '0;
      slot_row_start <= 1'b0;
      slot_plane_start <= 1'b0;
      slot_last <= 1'b0;
    end else if (load_abort) begin
      rd_en <= '0;
      slot_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rd_en[k] <= (use_band0[0] & route_banks[0][k]) | (use_band0[1] & route_banks[1][k]);
        rd_en[4 + k] <= (use_band1[0] & route_banks[0][k]) | (use_band1[1] & route_banks[1][k]);
      end
      slot_valid <= route_valid;
      slot_complete <= go[1];
      slot_first_here <= go[0];
      slot_enable[0] <= use_band0;
      slot_enable[1] <= use_band1;
      slot_word <= route_w;
      slot_row_start <= route_row_start;
      slot_plane_start <= route_plane_start;
      slot_last <= route_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_row[0] <= band_row[0];
    issue_row[1] <= band_row[1];
    slot_shift <= route_shift;
  end

  for (genvar m = 0; m < 8; m++) begin : g_addr
    assign rd_addr[m] = {frame, plane, issue_row[m / 4]};
  end

endmodule
