// =============================================================================
// grf_slice.f
// Sources of the register file partition
// =============================================================================
rtl/galjoen_pkg.sv
rtl/grf_clock_gate.sv
rtl/grf_sram_128x64.sv
rtl/grf_cache_array.sv
rtl/grf_operand_mux.sv
rtl/grf_slice.sv
