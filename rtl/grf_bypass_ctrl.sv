// =============================================================================
// grf_bypass_ctrl.sv
// Late result bypass select
// =============================================================================

module grf_bypass_ctrl
  import galjoen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_t_valid,
  input  logic [3:0]  res_t_warp,
  input  logic [4:0]  res_t_reg,

  input  logic [2:0]  word_regread,
  input  logic [3:0]  word_src_warp,
  input  logic [14:0] word_src_reg,

  output logic [2:0]  dec_late
);

  // The word register holds the word that left T at the edge that accepted
  // this result, so the result's install came one cycle too late for it.
  logic               warp_match;
  logic [SOURCES-1:0] late_next;

  always_comb begin
    warp_match = res_t_valid && word_src_warp == res_t_warp;
    for (int s = 0; s < SOURCES; s++) begin
      late_next[s] = warp_match && word_regread[s] && word_src_reg[5*s +: 5] == res_t_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_late <= '0;
    end else begin
      dec_late <= late_next;
    end
  end

endmodule
