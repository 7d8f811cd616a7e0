// =============================================================================
// galjoen_rf_load_eco.f
// Sources of the top's load-rate ECO logic
// =============================================================================
rtl/galjoen_pkg.sv
rtl/grf_clock_gate.sv
eco/galjoen_rf_load_eco.sv
