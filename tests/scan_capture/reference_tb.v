`timescale 1ns / 1ps

module reference_tb;

  `include "inputs.vh"

  reg         clk = 1'b1;
  wire [3:0]  scan_out;
  wire        spi_miso;
  wire        irq;
  wire [31:0] pnl_data;
  wire        pnl_clk;
  wire        pnl_valid;
  wire        pnl_row;
  wire        pnl_plane;
  wire        pnl_show;
  wire [2:0]  led_en;
  wire [1:0]  mon;

  joplin_fsc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .vid_pclk  (held_vid_pclk),
    .vid_hs    (held_vid_hs),
    .vid_vs    (held_vid_vs),
    .vid_de    (held_vid_de),
    .vid_rgb   (held_vid_rgb),
    .spi_sclk  (held_spi_sclk),
    .spi_cs_n  (held_spi_cs_n),
    .spi_mosi  (held_spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b1),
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

  `include "sizes.vh"

  reg                   state [0:patterns * registers - 1];
  reg [0:registers - 1] result;
  integer               pattern;
  integer               file;

  // load_state and save_state
  `include "registers.vh"

  // Each pattern is set while clk is high, as it stands after the last
  // shift edge, so the falling edge reaches the pnl_clk divider before the
  // capture edge, as it does on the tester.
  initial begin
    $readmemb("state.mem", state);
    file = $fopen("expected.txt", "w");
    #1;
    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
      load_state(pattern * registers);
      #19 clk = 1'b0;
      #20 clk = 1'b1;
      #1 save_state;
      $fwrite(file, "%b\n", result);
    end
    $fclose(file);
    $display("reference simulation: %0d patterns of %0d registers", patterns, registers);
    $finish;
  end

endmodule
