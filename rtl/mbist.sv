module mbist #(
  parameter int MACROS = 8,
  parameter int ADDR_W = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic [MACROS-1:0]      fail,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [ADDR_W-1:0]      bist_addr,
  output logic [63:0]            bist_din,
  input  logic [MACROS-1:0][63:0] bist_dout
);

  // March C- over a solid background:
  //   0: any (w0)  1: up (r0, w1)  2: up (r1, w0)
  //   3: down (r0, w1)  4: down (r1, w0)  5: any (r0)
  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  localparam logic [4:0] QUIESCE_CYCLES = 5'd16;
  localparam logic [4:0] SETTLE_CYCLES = 5'd3;

  state_t              state;
  logic [4:0]          wait_count;
  logic [2:0]          element;
  logic                phase;
  logic                data_bit;

  // next march step
  logic                two_ops;
  logic                down;
  logic                addr_end;
  logic                element_end;
  logic                march_end;
  logic [2:0]          next_element;
  logic                next_phase;
  logic [ADDR_W-1:0]   next_addr;
  logic                next_read;
  logic                next_bit;
  logic                next_two_ops;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign addr_end = down ? (bist_addr == '0) : (bist_addr == '1);
  assign element_end = addr_end & (phase | ~two_ops);
  assign march_end = element_end & (element == 3'd5);

  always_comb begin
    next_element = element;
    next_phase = 1'b0;
    next_addr = bist_addr;
    if (two_ops & ~phase) begin
      next_phase = 1'b1;
    end else if (element_end) begin
      next_element = element + 1'b1;
      next_addr = ((next_element == 3'd3) || (next_element == 3'd4)) ? '1 : '0;
    end else if (down) begin
      next_addr = bist_addr - 1'b1;
    end else begin
      next_addr = bist_addr + 1'b1;
    end

    next_two_ops = (next_element != 3'd0) && (next_element != 3'd5);
    next_read = (next_element == 3'd5) | (next_two_ops & ~next_phase);
    if (next_two_ops) begin
      next_bit = next_phase ^ ~next_element[0];
    end else begin
      next_bit = 1'b0;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      phase <= 1'b0;
      data_bit <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
            wait_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        QUIESCE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == QUIESCE_CYCLES - 1'b1) begin
            state <= ENTER;
            wait_count <= '0;
            bist_en <= 1'b1;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SETTLE_CYCLES - 1'b1) begin
            state <= RUN;
            bist_men <= 1'b1;
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            element <= '0;
            phase <= 1'b0;
            data_bit <= 1'b0;
          end
        end
        RUN: begin
          if (march_end) begin
            state <= DRAIN;
            wait_count <= '0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element <= next_element;
            phase <= next_phase;
            bist_addr <= next_addr;
            bist_wen <= ~next_read;
            bist_ren <= next_read;
            data_bit <= next_bit;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SETTLE_CYCLES - 1'b1) begin
            state <= LEAVE;
            wait_count <= '0;
            bist_en <= 1'b0;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SETTLE_CYCLES - 1'b1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reads also drive the expected word on bist_din, so that it can follow
  // the read to the compare.
  assign bist_din = {64{data_bit}};

  // compare two cycles after the read
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= bist_men & bist_ren;
      check_2 <= check_1;
      expect_1 <= data_bit;
      expect_2 <= expect_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == IDLE) & start) begin
      fail <= '0;
    end else if (check_2) begin
      for (int i = 0; i < MACROS; i++) begin
        if (bist_dout[i] != {64{expect_2}}) begin
          fail[i] <= 1'b1;
        end
      end
    end
  end

endmodule
