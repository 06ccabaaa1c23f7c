`timescale 1ns / 1ps

module scan_capture_tb;

  `include "inputs.vh"

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b1;
  reg  [3:0]  scan_in = 4'h0;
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
    .rst_n     (rst_n),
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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

  // 25 MHz test clock
  always #20 clk = ~clk;

  integer    patterns;
  integer    length;
  integer    round;
  integer    cycle;
  integer    file;
  reg [3:0]  stimulus [0:65535];
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("length=%d", length) ||
        !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN-CAPTURE FAIL: the simulation was started without its arguments");
      $finish;
    end
    if (patterns * length > 65536) begin
      $display("SCAN-CAPTURE FAIL: %0d patterns of %0d cycles exceed the stimulus store", patterns, length);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, patterns * length - 1);
    file = $fopen(response_file, "w");

    // Each round loads one pattern while the previous response leaves, and
    // then drops scan_en for one capture edge. The last round only unloads.
    // Inputs change 10 ns after each rising edge, and scan_out is strobed
    // 30 ns after it.
    repeat (4) @(posedge clk);
    #10 rst_n = 1'b1;
    @(posedge clk);
    for (round = 0; round <= patterns; round = round + 1) begin
      for (cycle = 0; cycle < length; cycle = cycle + 1) begin
        if (cycle > 0)
          @(posedge clk);
        #10 scan_en = 1'b1;
        scan_in = (round < patterns) ? stimulus[round * length + cycle] : 4'h0;
        #20;
        if (round > 0)
          $fwrite(file, "%0d %0d %b\n", round - 1, cycle, scan_out);
      end
      if (round < patterns) begin
        @(posedge clk);
        #10 scan_en = 1'b0;
        @(posedge clk);
      end
    end
    $fclose(file);
    $display("capture simulation: %0d patterns of %0d shift cycles", patterns, length);
    $finish;
  end

endmodule
