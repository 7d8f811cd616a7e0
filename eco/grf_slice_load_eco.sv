// =============================================================================
// grf_slice_load_eco.sv
// Second load register for the routed partition
// =============================================================================

// The logic that the load-rate patch adds to the partition, cut at registers
// and ports of the routed netlist. A register of that netlist is a scan flop
// with an inverted output only, so its value enters and leaves here as the
// complement (names ending in _n). Flop and gate names follow the patched
// RTL's u_load_second.
module grf_slice_load_eco
  import galjoen_pkg::*;
(
  input  logic                    gate_clk,
  input  logic                    pointer_clk,
  input  logic                    test_mode,
  input  logic                    reset_q_n,
  input  logic                    ld_capture,
  input  logic                    load_write_n,
  input  logic [SLICE_BITS+3:0]   incoming,
  input  logic [SLICE_BITS+3:0]   first_n,
  output logic                    first_capture,
  output logic [SLICE_BITS+3:0]   write_n
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic capture_pointer;
  logic write_pointer;

  always_ff @(posedge pointer_clk) begin
    capture_pointer <= !reset_q_n & (capture_pointer ^ ld_capture);
    write_pointer   <= !reset_q_n & (write_pointer ^ !load_write_n);
  end

  assign first_capture = ld_capture & !capture_pointer;

  // ---------------------------------------------------------------------------
  // Second register
  // ---------------------------------------------------------------------------
  // Bits 0 to 127 are the data and 128 to 131 the lane mask.
  logic                  second_clk;
  logic [SLICE_BITS-1:0] second_data_q;
  logic [3:0]            second_mask_q;

  grf_clock_gate u_second_gate (
    .clk         (gate_clk),
    .enable      (ld_capture & capture_pointer),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data_q <= incoming[SLICE_BITS-1:0];
    second_mask_q <= incoming[SLICE_BITS+3:SLICE_BITS];
  end

  assign write_n = write_pointer ? ~{second_mask_q, second_data_q} : first_n;

endmodule
