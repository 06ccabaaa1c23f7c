module panel_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_row,
  input  logic        in_plane,
  input  logic [31:0] in_data,
  input  logic        show,
  input  logic [2:0]  led,
  output logic [31:0] pnl_data,
  output logic        pnl_valid,
  output logic        pnl_row,
  output logic        pnl_plane,
  output logic        pnl_show,
  output logic        pnl_clk,
  output logic [2:0]  led_en
);

  // output clocks
  // The clock stage builds one branch from the delay cell for the output
  // registers and the divider, and gives the registers a few stages more
  // than the divider, so that they track the clock pad's late falling edge.
  logic clk_out;
  logic clk_fall;

  clock_delay output_delay (
    .clk         (clk),
    .clk_delayed (clk_out)
  );

  clock_inv divider_clock (
    .clk   (clk),
    .clk_n (clk_fall)
  );

  // E6: output registers
  // Data holds between words, so the pads toggle only with real transfers.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      pnl_valid <= 1'b0;
      pnl_row <= 1'b0;
      pnl_plane <= 1'b0;
      pnl_show <= 1'b0;
    end else begin
      pnl_valid <= in_valid;
      pnl_row <= in_row;
      pnl_plane <= in_plane;
      pnl_show <= show;
    end
  end

  // The LED enables are level outputs with no panel timing, so they stay on
  // the core clock, away from the delayed branch that spans the pad rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      led_en <= '0;
    end else begin
      led_en <= led;
    end
  end

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      pnl_data <= '0;
    end else if (in_valid) begin
      pnl_data <= in_data;
    end
  end

  // forwarded clock, divided on the falling edge of clk
  always_ff @(posedge clk_fall or negedge rst_n) begin
    if (!rst_n) begin
      pnl_clk <= 1'b0;
    end else begin
      pnl_clk <= ~pnl_clk;
    end
  end

endmodule
