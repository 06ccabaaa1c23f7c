// deliberately broken chip netlist for the four-state check's self-test:
// pnl_valid comes from a flip-flop with no reset that toggles, so it stays unknown
module joplin_fsc (
  input clk, input rst_n, input vid_pclk, input vid_hs, input vid_vs, input vid_de,
  input [15:0] vid_rgb, input spi_sclk, input spi_cs_n, input spi_mosi, output spi_miso,
  output irq, input test_mode, input scan_en, input [3:0] scan_in, output [3:0] scan_out,
  output [31:0] pnl_data, output pnl_clk, output pnl_valid, output pnl_row, output pnl_plane,
  output pnl_show, output [2:0] led_en, inout [1:0] mon
);
  reg toggle;
  always @(posedge clk) toggle <= ~toggle;
  assign pnl_valid = toggle;
  assign {spi_miso, irq, scan_out, pnl_data, pnl_clk, pnl_row, pnl_plane, pnl_show, led_en} = 0;
endmodule
