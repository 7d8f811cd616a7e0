// =============================================================================
// AO21x1_ASAP7_75t_R.sv
// Simulation model of the AND-OR cell
// =============================================================================

module AO21x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B
);

  assign Y = (A1 & A2) | B;

endmodule
