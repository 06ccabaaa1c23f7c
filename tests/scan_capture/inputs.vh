// inputs held through shift and capture
localparam        held_vid_pclk = 1'b0;
localparam        held_vid_hs   = 1'b1;
localparam        held_vid_vs   = 1'b0;
localparam        held_vid_de   = 1'b1;
localparam [15:0] held_vid_rgb  = 16'ha5c3;
localparam        held_spi_sclk = 1'b0;
localparam        held_spi_cs_n = 1'b0;
localparam        held_spi_mosi = 1'b1;
