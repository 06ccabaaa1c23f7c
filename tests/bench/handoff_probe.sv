// Counts in the core the coincidences that the hand-off cases aim at from the pins. Sign-off's bench may not reach
// inside the chip, so this file is bound in only by make bench-probe.

module handoff_probe_sequencer (
  input logic       clk,
  input logic       pix_first,
  input logic       frame_abort,
  input logic       vec_done,
  input logic       bist_busy,
  input logic       cfg_disp_en,
  input logic [1:0] filling,
  input logic [1:0] written,
  input logic [1:0] vectors_in
);
  import joplin_model::*;

  logic bist_last = 1'b0;
  logic disp_en_last = 1'b0;
  logic abort_last = 1'b0;

  initial probe_on = 1'b1;

  always @(posedge clk) begin
    if (pix_first & vec_done) probe_count[PROBE_AT_VEC_DONE]++;
    if (pix_first & frame_abort) probe_count[PROBE_AT_ABORT]++;
    if (pix_first & abort_last) probe_count[PROBE_AFTER_ABORT]++;
    if (pix_first & bist_busy & ~bist_last) probe_count[PROBE_AT_BIST]++;
    if (pix_first & cfg_disp_en & ~disp_en_last) probe_count[PROBE_AT_DISP_EN]++;
    if (bist_busy & ~bist_last & |(filling & written & ~vectors_in)) probe_count[PROBE_BIST_WRITTEN]++;
    bist_last <= bist_busy;
    disp_en_last <= cfg_disp_en;
    abort_last <= frame_abort;
  end
endmodule

module handoff_probe_video (
  input logic clk,
  input logic pix_first,
  input logic pix_last
);
  import joplin_model::*;

  longint cycle = 0;
  longint last_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pix_first && last_cycle >= 0) probe_gap = cycle - last_cycle;
    if (pix_last) last_cycle <= cycle;
  end
endmodule

bind sequencer handoff_probe_sequencer u_handoff_probe (
  .clk         (clk),
  .pix_first   (pix_first),
  .frame_abort (frame_abort),
  .vec_done    (vec_done),
  .bist_busy   (bist_busy),
  .cfg_disp_en (cfg_disp_en),
  .filling     (filling),
  .written     (written),
  .vectors_in  (vectors_in)
);

bind video_in handoff_probe_video u_handoff_probe (
  .clk       (clk),
  .pix_first (pix_first),
  .pix_last  (pix_last)
);
