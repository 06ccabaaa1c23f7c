module joplin_fsc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        vid_pclk,
  input  wire        vid_hs,
  input  wire        vid_vs,
  input  wire        vid_de,
  input  wire [15:0] vid_rgb,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  output wire [31:0] pnl_data,
  output wire        pnl_clk,
  output wire        pnl_valid,
  output wire        pnl_row,
  output wire        pnl_plane,
  output wire        pnl_show,
  output wire [2:0]  led_en,
  inout  wire [1:0]  mon
);

  logic        clk_core;
  logic        rst_n_core;
  logic        vid_pclk_core;
  logic        vid_hs_core;
  logic        vid_vs_core;
  logic        vid_de_core;
  logic [15:0] vid_rgb_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic [31:0] pnl_data_core;
  logic        pnl_clk_core;
  logic        pnl_valid_core;
  logic        pnl_row_core;
  logic        pnl_plane_core;
  logic        pnl_show_core;
  logic [2:0]  led_en_core;

  // Pads in ring order, side by side. The panel group runs from the middle of
  // the north side round the north-east corner, with mon[1:0] above the
  // keep-out between its two halves.
  // west, south to north
  (* keep *) pad_vdd pad_w01_vdd ();
  (* keep *) pad_vss pad_w02_vss ();
  pad_in pad_w03_vid_rgb0 (.pad (vid_rgb[0]), .p2c (vid_rgb_core[0]));
  pad_in pad_w04_vid_rgb1 (.pad (vid_rgb[1]), .p2c (vid_rgb_core[1]));
  pad_in pad_w05_vid_rgb2 (.pad (vid_rgb[2]), .p2c (vid_rgb_core[2]));
  pad_in pad_w06_vid_rgb3 (.pad (vid_rgb[3]), .p2c (vid_rgb_core[3]));
  pad_in pad_w07_vid_rgb4 (.pad (vid_rgb[4]), .p2c (vid_rgb_core[4]));
  pad_in pad_w08_vid_rgb5 (.pad (vid_rgb[5]), .p2c (vid_rgb_core[5]));
  pad_in pad_w09_vid_rgb6 (.pad (vid_rgb[6]), .p2c (vid_rgb_core[6]));
  pad_in pad_w10_vid_rgb7 (.pad (vid_rgb[7]), .p2c (vid_rgb_core[7]));
  pad_in pad_w11_vid_hs (.pad (vid_hs), .p2c (vid_hs_core));
  pad_in pad_w12_vid_pclk (.pad (vid_pclk), .p2c (vid_pclk_core));
  pad_in pad_w13_vid_vs (.pad (vid_vs), .p2c (vid_vs_core));
  pad_in pad_w14_vid_de (.pad (vid_de), .p2c (vid_de_core));
  pad_in pad_w15_vid_rgb8 (.pad (vid_rgb[8]), .p2c (vid_rgb_core[8]));
  pad_in pad_w16_vid_rgb9 (.pad (vid_rgb[9]), .p2c (vid_rgb_core[9]));
  pad_in pad_w17_vid_rgb10 (.pad (vid_rgb[10]), .p2c (vid_rgb_core[10]));
  pad_in pad_w18_vid_rgb11 (.pad (vid_rgb[11]), .p2c (vid_rgb_core[11]));
  pad_in pad_w19_vid_rgb12 (.pad (vid_rgb[12]), .p2c (vid_rgb_core[12]));
  pad_in pad_w20_vid_rgb13 (.pad (vid_rgb[13]), .p2c (vid_rgb_core[13]));
  pad_in pad_w21_vid_rgb14 (.pad (vid_rgb[14]), .p2c (vid_rgb_core[14]));
  pad_in pad_w22_vid_rgb15 (.pad (vid_rgb[15]), .p2c (vid_rgb_core[15]));
  (* keep *) pad_vss pad_w23_vss ();
  (* keep *) pad_vdd pad_w24_vdd ();

  // north, west to east
  pad_out pad_n01_led_en2 (.pad (led_en[2]), .c2p (led_en_core[2]));
  pad_out pad_n02_led_en1 (.pad (led_en[1]), .c2p (led_en_core[1]));
  pad_out pad_n03_led_en0 (.pad (led_en[0]), .c2p (led_en_core[0]));
  pad_out pad_n04_pnl_show (.pad (pnl_show), .c2p (pnl_show_core));
  pad_out pad_n05_pnl_plane (.pad (pnl_plane), .c2p (pnl_plane_core));
  (* keep *) pad_iovdd pad_n06_iovdd ();
  (* keep *) pad_iovss pad_n07_iovss ();
  pad_out pad_n08_pnl_row (.pad (pnl_row), .c2p (pnl_row_core));
  pad_out pad_n09_pnl_valid (.pad (pnl_valid), .c2p (pnl_valid_core));
  pad_out pad_n10_pnl_data31 (.pad (pnl_data[31]), .c2p (pnl_data_core[31]));
  pad_out pad_n11_pnl_data30 (.pad (pnl_data[30]), .c2p (pnl_data_core[30]));
  pad_out pad_n12_pnl_data29 (.pad (pnl_data[29]), .c2p (pnl_data_core[29]));
  pad_out pad_n13_pnl_data28 (.pad (pnl_data[28]), .c2p (pnl_data_core[28]));
  pad_out pad_n14_pnl_data27 (.pad (pnl_data[27]), .c2p (pnl_data_core[27]));
  pad_out pad_n15_pnl_data26 (.pad (pnl_data[26]), .c2p (pnl_data_core[26]));
  pad_out pad_n16_pnl_data25 (.pad (pnl_data[25]), .c2p (pnl_data_core[25]));
  pad_out pad_n17_pnl_data24 (.pad (pnl_data[24]), .c2p (pnl_data_core[24]));
  (* keep *) pad_iovdd pad_n18_iovdd ();
  (* keep *) pad_iovss pad_n19_iovss ();
  pad_out pad_n20_pnl_data23 (.pad (pnl_data[23]), .c2p (pnl_data_core[23]));
  pad_out pad_n21_pnl_data22 (.pad (pnl_data[22]), .c2p (pnl_data_core[22]));
  pad_out pad_n22_pnl_data21 (.pad (pnl_data[21]), .c2p (pnl_data_core[21]));
  pad_out pad_n23_pnl_data20 (.pad (pnl_data[20]), .c2p (pnl_data_core[20]));
  (* keep *) pad_analog pad_n24_mon1 (.pad (mon[1]), .padres ());
  (* keep *) pad_analog pad_n25_mon0 (.pad (mon[0]), .padres ());

  // east, north to south
  pad_out pad_e01_pnl_data19 (.pad (pnl_data[19]), .c2p (pnl_data_core[19]));
  pad_out pad_e02_pnl_data18 (.pad (pnl_data[18]), .c2p (pnl_data_core[18]));
  pad_out pad_e03_pnl_data17 (.pad (pnl_data[17]), .c2p (pnl_data_core[17]));
  pad_out pad_e04_pnl_data16 (.pad (pnl_data[16]), .c2p (pnl_data_core[16]));
  pad_out pad_e05_pnl_clk (.pad (pnl_clk), .c2p (pnl_clk_core));
  pad_out pad_e06_pnl_data15 (.pad (pnl_data[15]), .c2p (pnl_data_core[15]));
  pad_out pad_e07_pnl_data14 (.pad (pnl_data[14]), .c2p (pnl_data_core[14]));
  (* keep *) pad_iovdd pad_e08_iovdd ();
  (* keep *) pad_iovss pad_e09_iovss ();
  pad_out pad_e10_pnl_data13 (.pad (pnl_data[13]), .c2p (pnl_data_core[13]));
  pad_out pad_e11_pnl_data12 (.pad (pnl_data[12]), .c2p (pnl_data_core[12]));
  pad_out pad_e12_pnl_data11 (.pad (pnl_data[11]), .c2p (pnl_data_core[11]));
  pad_out pad_e13_pnl_data10 (.pad (pnl_data[10]), .c2p (pnl_data_core[10]));
  pad_out pad_e14_pnl_data9 (.pad (pnl_data[9]), .c2p (pnl_data_core[9]));
  pad_out pad_e15_pnl_data8 (.pad (pnl_data[8]), .c2p (pnl_data_core[8]));
  pad_out pad_e16_pnl_data7 (.pad (pnl_data[7]), .c2p (pnl_data_core[7]));
  pad_out pad_e17_pnl_data6 (.pad (pnl_data[6]), .c2p (pnl_data_core[6]));
  pad_out pad_e18_pnl_data5 (.pad (pnl_data[5]), .c2p (pnl_data_core[5]));
  pad_out pad_e19_pnl_data4 (.pad (pnl_data[4]), .c2p (pnl_data_core[4]));
  (* keep *) pad_iovdd pad_e20_iovdd ();
  (* keep *) pad_iovss pad_e21_iovss ();
  pad_out pad_e22_pnl_data3 (.pad (pnl_data[3]), .c2p (pnl_data_core[3]));
  pad_out pad_e23_pnl_data2 (.pad (pnl_data[2]), .c2p (pnl_data_core[2]));
  pad_out pad_e24_pnl_data1 (.pad (pnl_data[1]), .c2p (pnl_data_core[1]));
  pad_out pad_e25_pnl_data0 (.pad (pnl_data[0]), .c2p (pnl_data_core[0]));

  // south, east to west
  pad_in pad_s01_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_core));
  pad_in pad_s02_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_core));
  pad_in pad_s03_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_core));
  pad_out pad_s04_spi_miso (.pad (spi_miso), .c2p (spi_miso_core));
  pad_out pad_s05_irq (.pad (irq), .c2p (irq_core));
  (* keep *) pad_vdd pad_s06_vdd ();
  (* keep *) pad_vss pad_s07_vss ();
  pad_in pad_s08_clk (.pad (clk), .p2c (clk_core));
  pad_in pad_s09_rst_n (.pad (rst_n), .p2c (rst_n_core));
  (* keep *) pad_vss pad_s10_vss ();
  (* keep *) pad_vdd pad_s11_vdd ();
  pad_in pad_s12_test_mode (.pad (test_mode), .p2c (test_mode_core));
  (* keep *) pad_in pad_s13_scan_en (.pad (scan_en), .p2c (scan_en_core));
  (* keep *) pad_in pad_s14_scan_in0 (.pad (scan_in[0]), .p2c (scan_in_core[0]));
  (* keep *) pad_in pad_s15_scan_in1 (.pad (scan_in[1]), .p2c (scan_in_core[1]));
  (* keep *) pad_in pad_s16_scan_in2 (.pad (scan_in[2]), .p2c (scan_in_core[2]));
  (* keep *) pad_in pad_s17_scan_in3 (.pad (scan_in[3]), .p2c (scan_in_core[3]));
  pad_out pad_s18_scan_out0 (.pad (scan_out[0]), .c2p (scan_out_core[0]));
  pad_out pad_s19_scan_out1 (.pad (scan_out[1]), .c2p (scan_out_core[1]));
  pad_out pad_s20_scan_out2 (.pad (scan_out[2]), .c2p (scan_out_core[2]));
  pad_out pad_s21_scan_out3 (.pad (scan_out[3]), .c2p (scan_out_core[3]));

  joplin_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .vid_pclk  (vid_pclk_core),
    .vid_hs    (vid_hs_core),
    .vid_vs    (vid_vs_core),
    .vid_de    (vid_de_core),
    .vid_rgb   (vid_rgb_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core),
    .pnl_data  (pnl_data_core),
    .pnl_clk   (pnl_clk_core),
    .pnl_valid (pnl_valid_core),
    .pnl_row   (pnl_row_core),
    .pnl_plane (pnl_plane_core),
    .pnl_show  (pnl_show_core),
    .led_en    (led_en_core)
  );

endmodule
