// =============================================================================
// galjoen_rf.f
// Source list of the top level
// =============================================================================

// Package
rtl/galjoen_pkg.sv

// Wrappers
rtl/grf_sync.sv
rtl/grf_reset_bypass.sv
rtl/grf_reset_sync.sv
rtl/grf_clock_gate.sv
rtl/grf_sram_128x64.sv

// Partition
rtl/grf_cache_array.sv
rtl/grf_operand_mux.sv
rtl/grf_slice.sv

// Spine
rtl/grf_issue_skid.sv
rtl/grf_result_ctrl.sv
rtl/grf_load_ctrl.sv
rtl/grf_tag_unit.sv
rtl/grf_bypass_ctrl.sv
rtl/grf_counters.sv
rtl/grf_apb_regs.sv

// Top
rtl/galjoen_rf.sv
