package joplin_pkg;

  // image and frame store
  localparam int IMG_W = 256;
  localparam int IMG_H = 128;
  localparam int PLANES = 16;
  localparam int WORD_W = 64;
  localparam int FRAME_ADDR_W = 11;
  localparam int SPAN_W = 32;

  // motion vectors: 128 gives 16x16 blocks, 64 gives 32x16 blocks
  localparam int VECTOR_DEPTH = 128;
  localparam int BLOCK_W = (VECTOR_DEPTH == 128) ? 16 : 32;
  localparam int BLOCK_H = 16;
  localparam int BLOCKS_X = IMG_W / BLOCK_W;
  localparam int BLOCKS_Y = IMG_H / BLOCK_H;
  localparam int VEC_ADDR_W = $clog2(VECTOR_DEPTH);
  localparam int VEC_W = 10;
  localparam int SEARCH_RANGE = 8;

  // projection store
  localparam int PROJ_ADDR_W = 9;

  // frame buffer states
  typedef enum logic [1:0] {
    BUF_EMPTY    = 2'd0,
    BUF_FILLING  = 2'd1,
    BUF_COMPLETE = 2'd2,
    BUF_SHOWN    = 2'd3
  } buf_state_t;

  // register addresses
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_DROP_COUNT  = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS  = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h05;
  localparam logic [6:0] REG_UNIT_R      = 7'h06;
  localparam logic [6:0] REG_UNIT_G      = 7'h07;
  localparam logic [6:0] REG_UNIT_B      = 7'h08;
  localparam logic [6:0] REG_TICK_LEN    = 7'h09;
  localparam logic [6:0] REG_VID_TIMEOUT = 7'h0A;
  localparam logic [6:0] REG_REPEAT_WAIT = 7'h0B;
  localparam logic [6:0] REG_BIST_CTRL   = 7'h0C;
  localparam logic [6:0] REG_BIST_FAIL   = 7'h0D;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h0E;

  localparam logic [15:0] CHIP_ID = 16'h4A46;

  // reset values
  localparam logic [15:0] UNIT_R_RESET = 16'd7112;
  localparam logic [15:0] UNIT_G_RESET = 16'd3500;
  localparam logic [15:0] UNIT_B_RESET = 16'd7112;
  localparam logic [15:0] TICK_LEN_RESET = 16'd20670;
  localparam logic [15:0] VID_TIMEOUT_RESET = 16'd64;
  localparam logic [15:0] REPEAT_WAIT_RESET = 16'd1024;

endpackage
