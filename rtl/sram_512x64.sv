module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_din
);

  logic bist_sel;
  logic bist_sel_last;
  logic mode_change;
  logic func_enable;
  logic bist_enable;

  // port select, with one idle cycle on each side of a change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_sel_last <= 1'b0;
    end else begin
      bist_sel <= bist_en;
      bist_sel_last <= bist_sel;
    end
  end

  assign mode_change = (bist_en != bist_sel) || (bist_sel != bist_sel_last);
  assign func_enable = men & ~bist_sel & ~mode_change;
  assign bist_enable = bist_men & bist_sel & ~mode_change;

  // the datasheet forbids either enable in the cycle on each side of a BIST_EN change
  property enables_idle_around_change;
    @(posedge clk) disable iff (!rst_n)
      (bist_sel != bist_sel_last) |-> !func_enable && !bist_enable && !$past(func_enable) && !$past(bist_enable);
  endproperty

  enable_sequence : assert property (enables_idle_around_change);

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_sel),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
