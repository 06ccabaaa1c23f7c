`timescale 1ns / 1ps

module scan_shift_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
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

  // shift mode: test_mode and scan_en high, the other clocks idle
  joplin_fsc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vid_pclk  (1'b0),
    .vid_hs    (1'b0),
    .vid_vs    (1'b0),
    .vid_de    (1'b0),
    .vid_rgb   (16'h0000),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b1),
    .scan_en   (1'b1),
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

  // 25 MHz shift clock
  always #20 clk = ~clk;

  integer length [0:3];
  integer length0;
  integer length1;
  integer length2;
  integer length3;
  integer bits;
  integer checked [0:3];
  integer errors = 0;
  integer longest = 0;
  integer cycle;
  integer chain;
  reg [30:0] lfsr [0:3];
  reg [3:0]  pattern [0:16383];

  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
        !$value$plusargs("length2=%d", length2) || !$value$plusargs("length3=%d", length3)) begin
      $display("SCAN-SHIFT FAIL: chain lengths not given");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
    length[2] = length2;
    length[3] = length3;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
    end
    bits = longest + 100;
    if (bits + longest > 16384) begin
      $display("SCAN-SHIFT FAIL: chains of %0d cycles exceed the pattern store", longest);
      $finish;
    end

    // one maximal-length sequence per chain, each from its own seed
    lfsr[0] = 31'h0000_0001;
    lfsr[1] = 31'h2545_F491;
    lfsr[2] = 31'h1B87_3593;
    lfsr[3] = 31'h6A09_E667;
    for (cycle = 0; cycle < bits + longest; cycle = cycle + 1) begin
      for (chain = 0; chain < 4; chain = chain + 1) begin
        pattern[cycle][chain] = (cycle < bits) ? lfsr[chain][0] : 1'b0;
        lfsr[chain] = {lfsr[chain][3] ^ lfsr[chain][0], lfsr[chain][30:1]};
      end
    end

    // reset, then shift: inputs change 10 ns after each rising edge and
    // outputs are strobed 30 ns after it
    repeat (4) @(posedge clk);
    #10 rst_n = 1'b1;
    for (cycle = 0; cycle < bits + longest; cycle = cycle + 1) begin
      @(posedge clk);
      #10 scan_in = pattern[cycle];
      #20;
      for (chain = 0; chain < 4; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + bits) begin
          if (scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("chain %0d: bit %0d is %b at scan_out, expected %b", chain, cycle - length[chain],
                scan_out[chain], pattern[cycle - length[chain]][chain]);
          end
          checked[chain] = checked[chain] + 1;
        end
      end
    end

    for (chain = 0; chain < 4; chain = chain + 1) begin
      if (checked[chain] != bits) begin
        errors = errors + 1;
        $display("chain %0d: %0d bits checked, expected %0d", chain, checked[chain], bits);
      end
    end
    if (errors == 0)
      $display("SCAN-SHIFT PASS: %0d bits through each chain, shift lengths %0d %0d %0d %0d",
        bits, length[0], length[1], length[2], length[3]);
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
