// =============================================================================
// grf_reset_bypass.sv
// Test-mode bypass of a reset release stage
// =============================================================================

module grf_reset_bypass (
  input  logic rst_n,
  input  logic test_mode,
  input  logic stage_n,
  output logic rst_out_n
);

  // One kit cell that synthesis keeps apart from the logic behind it, so that
  // with test_mode at 0 no timing path or crossing runs from rst_n through
  // it. The stage must be cleared by rst_n itself, which makes the AND-OR
  // equal to test_mode ? rst_n : stage_n.
  AO21x1_ASAP7_75t_R u_and_or (
    .A1 (test_mode),
    .A2 (rst_n),
    .B  (stage_n),
    .Y  (rst_out_n)
  );

endmodule
