// =============================================================================
// galjoen_rf_load_rate_tb.f
// Source list of the top-level load-rate testbench
// =============================================================================

model/galjoen_model_pkg.sv
tb/load_rate/galjoen_rf_load_rate_tb.sv
