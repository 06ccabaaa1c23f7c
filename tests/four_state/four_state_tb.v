`timescale 1ns / 1ps

module four_state_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         vid_pclk = 1'b0;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  wire        spi_miso;
  wire        irq;
  wire [3:0]  scan_out;
  wire [31:0] pnl_data;
  wire        pnl_clk;
  wire        pnl_valid;
  wire        pnl_row;
  wire        pnl_plane;
  wire        pnl_show;
  wire [2:0]  led_en;
  wire [1:0]  mon;

  // every input other than the clocks and resets held at a known idle value
  joplin_fsc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vid_pclk  (vid_pclk),
    .vid_hs    (1'b0),
    .vid_vs    (1'b0),
    .vid_de    (1'b0),
    .vid_rgb   (16'h0000),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out),
    .pnl_data  (pnl_data),
    .pnl_clk   (pnl_clk),
    .pnl_valid (pnl_valid),
    .pnl_row   (pnl_row),
    .pnl_plane (pnl_plane),
    .pnl_show  (pnl_show),
    .led_en    (led_en),
    .mon       (mon)
  );

  always #5.714 clk = ~clk;
  always #20 vid_pclk = ~vid_pclk;

  wire [9:0] control = {spi_miso, irq, pnl_valid, pnl_row, pnl_plane, pnl_show, led_en, pnl_clk};
  integer cycle = 0;
  integer unknown = 0;

  // outputs are judged from the first edge after the reset has reached them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle > 40 && (^control === 1'bx)) begin
      unknown = unknown + 1;
      if (unknown <= 5) $display("unknown control output at cycle %0d: %b", cycle, control);
    end
    if (rst_n && cycle > 40 && (^pnl_data === 1'bx)) begin
      unknown = unknown + 1;
      if (unknown <= 5) $display("unknown pnl_data at cycle %0d: %h", cycle, pnl_data);
    end
  end

  initial begin
    #200 rst_n = 1'b1;
    repeat (3000) @(posedge clk);
    if (unknown == 0) $display("FOUR-STATE PASS: no control output unknown in 3000 cycles after reset");
    else $display("FOUR-STATE FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
