// =============================================================================
// grf_operand_mux.sv
// Operand select of one source
// =============================================================================

module grf_operand_mux
  import galjoen_pkg::*;
(
  input  logic [BANKS-1:0]                 bank_select,
  input  logic [BANKS-1:0][SLICE_BITS-1:0] bank_data,
  input  logic [SLICE_BITS-1:0]            cache_data,
  input  logic                             immediate_select,
  input  logic [31:0]                      immediate,
  input  logic                             late_select,
  input  logic [SLICE_BITS-1:0]            last_result,
  output logic [SLICE_BITS-1:0]            mrf_data,
  output logic [SLICE_BITS-1:0]            operand
);

  logic [SLICE_BITS-1:0] immediate_lanes;
  logic [SLICE_BITS-1:0] early_operand;

  // Bank select
  always_comb begin
    mrf_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      mrf_data = mrf_data | ({SLICE_BITS{bank_select[b]}} & bank_data[b]);
    end
  end

  // Operand select
  assign immediate_lanes = {SLICE_BITS{immediate_select}} & {SLICE_LANES{immediate}};
  assign early_operand   = cache_data | mrf_data | immediate_lanes;
  assign operand         = late_select ? last_result : early_operand;

endmodule
