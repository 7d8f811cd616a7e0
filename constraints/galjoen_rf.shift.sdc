# =============================================================================
# galjoen_rf.shift.sdc
# Top level, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Drive and load
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# clk ports
# =============================================================================
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {iss_valid iss_instr[*] res_valid res_warp[*] res_reg[*] res_data[*] ld_valid ld_warp[*] ld_reg[*] ld_mask[*] ld_data[*]}]
set clk_outputs [get_ports {iss_ready res_ready ld_ready opd_valid opd_tag[*] opd_src0[*] opd_src1[*] opd_src2[*]}]

set_input_delay  {*}$outside -max 2000 $clk_inputs
set_input_delay  {*}$outside -min 0    $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

# Chains 0 to 2 and the partitions' chains shift on clk, chain 3 on apb_clk
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$outside -max 2000 $clk_scan_in
set_input_delay  {*}$outside -min 0    $clk_scan_in
set_output_delay {*}$outside -max 2000 $clk_scan_out
set_output_delay {*}$outside -min 0    $clk_scan_out

# =============================================================================
# apb_clk ports
# =============================================================================
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[3]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[3]}]

set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# =============================================================================
# Resets
# =============================================================================
# With test_mode at 1 the resets reach every flop directly from the pins. The
# tester holds them still while shifting, so only a bound is kept.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# =============================================================================
# Clock domain crossings
# =============================================================================
# The two clocks come from separate tester channels and no chain crosses
# between them. The synchronizer paths keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
