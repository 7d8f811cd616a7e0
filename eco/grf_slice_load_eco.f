// =============================================================================
// grf_slice_load_eco.f
// Sources of the partition's load-rate ECO logic
// =============================================================================
rtl/galjoen_pkg.sv
rtl/grf_clock_gate.sv
eco/grf_slice_load_eco.sv
