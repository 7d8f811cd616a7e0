# =============================================================================
# grf_slice.shift.sdc
# Partition, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Drive and load
# =============================================================================
# The clock pin is driven by the top's tap buffer (BUFx12f), taken here at the
# strongest drive that the sign-off configuration allows, in place of the
# small buffer of every other input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L [get_ports clk]
set_load 4 [all_outputs]

# =============================================================================
# Ports
# =============================================================================
set outside [at_mean_arrival clk]

set data_inputs [get_ports {dec_* rst_n ld_capture ld_data[*] ld_mask[*] res_data[*] scan_in[*]}]
set data_outputs [get_ports {opd_src0[*] opd_src1[*] opd_src2[*] scan_out[*]}]

set_input_delay  {*}$outside -max 2000 $data_inputs
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]

# The spine's registers and the top's lane ports change the inputs exactly
# as in the functional mode.
set_input_delay  {*}$outside -min 10   [get_ports {dec_* rst_n ld_capture ld_data[*] ld_mask[*]}]
set_input_delay  {*}$outside -min -25  [get_ports {res_data[*]}]
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
