// =============================================================================
// grf_result_ctrl.sv
// Result control port registers
// =============================================================================

module grf_result_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_async_n,
  input  logic       ready_en,
  input  logic       ld_force_gap,

  input  logic       res_valid,
  input  logic [3:0] res_warp,
  input  logic [4:0] res_reg,
  output logic       res_ready,

  output logic       res_t_valid,
  output logic [3:0] res_t_warp,
  output logic [4:0] res_t_reg,
  output logic       dec_res_take
);

  logic accept;

  assign accept = res_valid & res_ready;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Gap for a starved load
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= ready_en & !ld_force_gap;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_t_valid <= 1'b0;
      res_t_warp  <= '0;
      res_t_reg   <= '0;
    end else begin
      res_t_valid <= accept;

      if (accept) begin
        res_t_warp <= res_warp;
        res_t_reg  <= res_reg;
      end
    end
  end

  assign dec_res_take = res_t_valid;

endmodule
