module spi_regs
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        clk_spi,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        cfg_disp_en,
  output logic        cfg_vid_rst,
  output logic        cfg_mc_en,
  output logic        cfg_med_en,
  output logic [15:0] cfg_unit_r,
  output logic [15:0] cfg_unit_g,
  output logic [15:0] cfg_unit_b,
  output logic [15:0] cfg_tick_len,
  output logic [15:0] cfg_vid_timeout,
  output logic [15:0] cfg_repeat_wait,
  output logic        bist_start,
  input  logic [1:0]  buf0_state,
  input  logic [1:0]  buf1_state,
  input  logic        prev_valid,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  input  logic        ev_frame,
  input  logic        ev_drop,
  input  logic        ev_display,
  input  logic        ev_bist,
  output logic        irq
);

  // reset values of the interface specification, section "SPI and registers"
  localparam logic [3:0]  CTRL_DEFAULT = 4'b1101;
  localparam logic [15:0] UNIT_R_DEFAULT = 16'd7112;
  localparam logic [15:0] UNIT_G_DEFAULT = 16'd3500;
  localparam logic [15:0] UNIT_B_DEFAULT = 16'd7112;
  localparam logic [15:0] TICK_LEN_DEFAULT = 16'd20670;
  localparam logic [15:0] VID_TIMEOUT_DEFAULT = 16'd64;
  localparam logic [15:0] REPEAT_WAIT_DEFAULT = 16'd1024;

  // spi reset
  // After rst_n the shift logic stays cleared until the core has seen
  // spi_cs_n high, so a transfer that was under way when rst_n rose is
  // ignored to its end. The release itself follows spi_cs_n with no
  // synchronizer, because spi_sclk only runs during transfers. spi_ready
  // only changes while spi_cs_n or rst_async_n holds the clear.
  logic cs_high;
  logic spi_ready;
  logic spi_rst_n;

  sync_cell cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ready <= 1'b0;
    end else if (cs_high) begin
      spi_ready <= 1'b1;
    end
  end

  assign spi_rst_n = rst_async_n & (test_mode | (spi_ready & ~spi_cs_n));

  // spi shift logic
  logic [4:0]  bit_count;
  logic [14:0] shift_in;
  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [14:0] shift_out;

  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
    end else begin
      if (bit_count != 5'd31) begin
        bit_count <= bit_count + 1'b1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
      if (bit_count == 5'd7) begin
        cmd_write <= shift_in[6];
        cmd_addr <= {shift_in[5:0], spi_mosi};
      end
    end
  end

  // request to the core, held through the end of the transfer
  logic        request;
  logic        held_write;
  logic [6:0]  held_addr;
  logic [15:0] held_data;
  logic        ack;
  logic        ack_spi;
  logic        channel_free;
  logic        read_request;
  logic        write_request;

  assign channel_free = (ack_spi == request);
  assign read_request = (bit_count == 5'd7) & ~shift_in[6] & channel_free;
  assign write_request = (bit_count == 5'd23) & cmd_write & channel_free;

  always_ff @(posedge clk_spi or negedge rst_async_n) begin
    if (!rst_async_n) begin
      request <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
    end else if (read_request) begin
      request <= ~request;
      held_write <= 1'b0;
      held_addr <= {shift_in[5:0], spi_mosi};
    end else if (write_request) begin
      request <= ~request;
      held_write <= 1'b1;
      held_addr <= cmd_addr;
      held_data <= {shift_in, spi_mosi};
    end
  end

  sync_cell u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_async_n),
    .d     (ack),
    .q     (ack_spi)
  );

  // read data out, launched on rising edges
  logic [15:0] read_data;
  logic [15:0] read_word;

  assign read_word = (channel_free & ~cmd_write) ? read_data : 16'd0;

  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso <= 1'b0;
      shift_out <= '0;
    end else if (bit_count == 5'd15) begin
      spi_miso <= read_word[15];
      shift_out <= read_word[14:0];
    end else begin
      spi_miso <= shift_out[14];
      shift_out <= {shift_out[13:0], 1'b0};
    end
  end

  // request in the core clock
  logic request_core;
  logic access;
  logic reg_write;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign access = (request_core != ack);
  assign reg_write = access & held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  // register file
  logic [3:0]  ctrl;
  logic [15:0] drop_count;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] frame_count;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;

  assign irq_events = {ev_display, ev_bist, ev_drop, ev_frame};
  assign irq_clear = (reg_write & (held_addr == REG_IRQ_STATUS)) ? held_data[3:0] : 4'd0;

  // The register file is clocked only by its own writes. The two 4-bit
  // registers share one gate, and each 16-bit register has its own.
  localparam int WORDS = 6;
  localparam logic [WORDS-1:0][6:0] WORD_ADDRESS = {
    REG_REPEAT_WAIT, REG_VID_TIMEOUT, REG_TICK_LEN, REG_UNIT_B, REG_UNIT_G, REG_UNIT_R
  };
  localparam logic [WORDS-1:0][15:0] WORD_DEFAULT = {
    REPEAT_WAIT_DEFAULT, VID_TIMEOUT_DEFAULT, TICK_LEN_DEFAULT, UNIT_B_DEFAULT, UNIT_G_DEFAULT, UNIT_R_DEFAULT
  };

  logic                   control_clock;
  logic [WORDS-1:0][15:0] word;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reg_write & ((held_addr == REG_CTRL) | (held_addr == REG_IRQ_ENABLE))),
    .test_enable (test_enable),
    .clk_gated   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= CTRL_DEFAULT;
      irq_enable <= '0;
    end else if (held_addr == REG_CTRL) begin
      ctrl <= held_data[3:0];
    end else begin
      irq_enable <= held_data[3:0];
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reg_write & (held_addr == WORD_ADDRESS[w])),
      .test_enable (test_enable),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word[w] <= WORD_DEFAULT[w];
      end else begin
        word[w] <= held_data;
      end
    end
  end

  assign cfg_unit_r = word[0];
  assign cfg_unit_g = word[1];
  assign cfg_unit_b = word[2];
  assign cfg_tick_len = word[3];
  assign cfg_vid_timeout = word[4];
  assign cfg_repeat_wait = word[5];

  assign cfg_disp_en = ctrl[0];
  assign cfg_vid_rst = ctrl[1];
  assign cfg_mc_en = ctrl[2];
  assign cfg_med_en = ctrl[3];

  // counters and interrupt status
  // A clear and an event in one cycle: the event wins in IRQ_STATUS, and
  // DROP_COUNT restarts at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      frame_count <= '0;
      irq_status <= '0;
      irq <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (reg_write & (held_addr == REG_DROP_COUNT)) begin
        drop_count <= {15'd0, ev_drop};
      end else if (ev_drop & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 1'b1;
      end
      if (ev_frame) begin
        frame_count <= frame_count + 1'b1;
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
      bist_start <= reg_write & (held_addr == REG_BIST_CTRL) & held_data[0] & ~bist_busy;
    end
  end

  // register read, captured once per read request
  logic [15:0] read_mux;

  always_comb begin
    case (held_addr)
      REG_ID:          read_mux = CHIP_ID;
      REG_CTRL:        read_mux = {12'd0, ctrl};
      REG_STATUS:      read_mux = {8'd0, |bist_fail, bist_done, bist_busy, prev_valid, buf1_state, buf0_state};
      REG_DROP_COUNT:  read_mux = drop_count;
      REG_IRQ_STATUS:  read_mux = {12'd0, irq_status};
      REG_IRQ_ENABLE:  read_mux = {12'd0, irq_enable};
      REG_UNIT_R:      read_mux = cfg_unit_r;
      REG_UNIT_G:      read_mux = cfg_unit_g;
      REG_UNIT_B:      read_mux = cfg_unit_b;
      REG_TICK_LEN:    read_mux = cfg_tick_len;
      REG_VID_TIMEOUT: read_mux = cfg_vid_timeout;
      REG_REPEAT_WAIT: read_mux = cfg_repeat_wait;
      REG_BIST_FAIL:   read_mux = {6'd0, bist_fail};
      REG_FRAME_COUNT: read_mux = frame_count;
      default:         read_mux = 16'd0;
    endcase
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access & ~held_write),
    .test_enable (test_enable),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_mux;
  end

endmodule
