module vector_table
  import joplin_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       vec_we,
  input  logic [VEC_ADDR_W-1:0]      vec_addr,
  input  logic [VEC_W-1:0]           vec_data,
  input  logic                       vec_swap,
  input  logic [1:0][VEC_ADDR_W-1:0] read_index,
  output logic [1:0][VEC_W-1:0]      read_vector
);

  localparam int COPY_GROUP = 4;

  // Both tables are written completely before their first use (every
  // accepted frame writes all vectors before the swap), so they have no reset.
  // Packed, so that synthesis keeps them as registers on their gated clocks
  // rather than as a memory with a write port on each.
  logic [VECTOR_DEPTH-1:0][VEC_W-1:0] shadow;
  logic [VECTOR_DEPTH-1:0][VEC_W-1:0] active;

  // shadow table, written by the motion estimator, one gate for each entry
  for (genvar i = 0; i < VECTOR_DEPTH; i++) begin : g_shadow
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (vec_we & (vec_addr == VEC_ADDR_W'(i))),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      shadow[i] <= vec_data;
    end
  end

  // active table, copied at display frame start, one gate for four entries
  for (genvar g = 0; g < VECTOR_DEPTH / COPY_GROUP; g++) begin : g_active
    logic copy_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (vec_swap),
      .test_enable (test_enable),
      .clk_gated   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      for (int j = 0; j < COPY_GROUP; j++) begin
        active[COPY_GROUP * g + j] <= shadow[COPY_GROUP * g + j];
      end
    end
  end

  assign read_vector[0] = active[read_index[0]];
  assign read_vector[1] = active[read_index[1]];

endmodule
