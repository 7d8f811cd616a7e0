// =============================================================================
// grf_reset_sync.sv
// Reset synchronizer with test bypass
// =============================================================================

module grf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] sync_q;

  // Asserts at once, releases after STAGES edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        sync_q[i] <= sync_q[i-1];
      end
    end
  end

  // Test bypass
  grf_reset_bypass u_test_bypass (
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .stage_n   (sync_q[STAGES-1]),
    .rst_out_n (rst_out_n)
  );

endmodule
