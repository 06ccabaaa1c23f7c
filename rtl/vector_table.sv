module vector_table
  import joplin_pkg::*;
(
  input  logic                       clk,
  input  logic                       vec_we,
  input  logic [VEC_ADDR_W-1:0]      vec_addr,
  input  logic [VEC_W-1:0]           vec_data,
  input  logic                       vec_swap,
  input  logic [1:0][VEC_ADDR_W-1:0] read_index,
  output logic [1:0][VEC_W-1:0]      read_vector
);

  // Both tables are written completely before their first use (every
  // accepted frame writes all vectors before the swap), so they have no reset.
  logic [VEC_W-1:0] shadow [VECTOR_DEPTH];
  logic [VEC_W-1:0] active [VECTOR_DEPTH];

  // shadow table, written by the motion estimator
  always_ff @(posedge clk) begin
    if (vec_we) begin
      shadow[vec_addr] <= vec_data;
    end
  end

  // active table, copied at display frame start
  always_ff @(posedge clk) begin
    if (vec_swap) begin
      active <= shadow;
    end
  end

  assign read_vector[0] = active[read_index[0]];
  assign read_vector[1] = active[read_index[1]];

endmodule
