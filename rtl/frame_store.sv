module frame_store
  import joplin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       rd_en,
  input  logic [7:0][10:0] rd_addr,
  output logic [7:0][63:0] rd_data,
  input  logic             wr_valid,
  input  logic [2:0]       wr_macro,
  input  logic [10:0]      wr_addr,
  input  logic [63:0]      wr_data,
  output logic             wr_ready,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [10:0]      bist_addr,
  input  logic [63:0]      bist_din
);

  // write acceptance
  // A write is also held off in the cycle after bist_en falls, because the
  // wrapper keeps the macro disabled for that cycle.
  logic bist_en_last;
  logic write_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
    end
  end

  assign wr_ready = ~rd_en[wr_macro] & ~bist_en & ~bist_en_last;
  assign write_take = wr_valid & wr_ready;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        write_sel;
    logic        pin_men;
    logic        pin_wen;
    logic        pin_ren;
    logic [10:0] pin_addr;
    logic [63:0] pin_din;
    logic [63:0] macro_dout;

    assign write_sel = write_take & (wr_macro == 3'(m));

    // pin registers, read first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_men <= 1'b0;
        pin_wen <= 1'b0;
        pin_ren <= 1'b0;
      end else begin
        pin_men <= rd_en[m] | write_sel;
        pin_wen <= ~rd_en[m] & write_sel;
        pin_ren <= rd_en[m];
      end
    end

    always_ff @(posedge clk) begin
      pin_addr <= rd_en[m] ? rd_addr[m] : wr_addr;
      pin_din <= wr_data;
    end

    sram_2048x64 macro (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (pin_men),
      .wen       (pin_wen),
      .ren       (pin_ren),
      .addr      (pin_addr),
      .din       (pin_din),
      .dout      (macro_dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // capture beside the output pins, shared by gather and memory BIST
    always_ff @(posedge clk) begin
      rd_data[m] <= macro_dout;
    end
  end

endmodule
