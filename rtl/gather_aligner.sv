module gather_aligner (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][63:0]     word,
  input  logic [2:0]           slot_word,
  input  logic [1:0][5:0]      slot_shift,
  input  logic [1:0]           slot_enable,
  output logic [1:0][15:0]     half_data
);

  // select registers, one copy per band
  // The window holds two neighbouring banks, with zeros beyond the image
  // edges, so columns outside 0 to 255 need no separate mask.
  logic [3:0]      low_sel;
  logic [3:0]      high_sel;
  logic [1:0][6:1] coarse_sel;
  logic [1:0][3:0] fine_shift;
  logic [1:0]      enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sel <= '0;
      high_sel <= '0;
      coarse_sel <= '0;
      enable <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        low_sel[k] <= ((int'(slot_word) + 1) / 2 - 1 == k);
        high_sel[k] <= ((int'(slot_word) + 1) / 2 == k);
      end
      for (int h = 0; h < 2; h++) begin
        for (int q = 1; q <= 6; q++) begin
          coarse_sel[h][q] <= ((slot_word[0] ? 1 : 3) + h + int'(slot_shift[h][5:4]) == q);
        end
      end
      enable <= slot_enable;
    end
  end

  always_ff @(posedge clk) begin
    fine_shift[0] <= slot_shift[0][3:0];
    fine_shift[1] <= slot_shift[1][3:0];
  end

  // E2: word select and coarse shift by 16 or 32
  logic [127:0] window;

  always_comb begin
    window = '0;
    for (int k = 0; k < 4; k++) begin
      window[63:0] = window[63:0] | ({64{low_sel[k]}} & word[k]);
      window[127:64] = window[127:64] | ({64{high_sel[k]}} & word[k]);
    end
  end

  logic [1:0][30:0] coarse;

  always_comb begin
    coarse = '0;
    for (int h = 0; h < 2; h++) begin
      for (int q = 1; q <= 6; q++) begin
        coarse[h] = coarse[h] | ({31{coarse_sel[h][q]}} & window[16 * q +: 31]);
      end
    end
  end

  logic [1:0][30:0] coarse_data;
  logic [1:0][3:0]  coarse_fine;
  logic [1:0]       coarse_enable;

  always_ff @(posedge clk) begin
    coarse_data <= coarse;
    coarse_fine <= fine_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_enable <= '0;
    end else begin
      coarse_enable <= enable;
    end
  end

  // E3: fine shift and row masking
  logic [1:0][15:0] fine;

  for (genvar h = 0; h < 2; h++) begin : g_fine
    assign fine[h] = 16'(coarse_data[h] >> coarse_fine[h]) & {16{coarse_enable[h]}};
  end

  always_ff @(posedge clk) begin
    half_data <= fine;
  end

endmodule
