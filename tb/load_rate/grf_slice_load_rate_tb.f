// =============================================================================
// grf_slice_load_rate_tb.f
// Source list of the partition load-rate testbench
// =============================================================================

tb/load_rate/grf_slice_load_rate_tb.sv
