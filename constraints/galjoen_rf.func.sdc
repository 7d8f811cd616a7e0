# =============================================================================
# galjoen_rf.func.sdc
# Top level, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk     -period 850  [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and clock gates work
set_case_analysis 0 [get_ports test_mode]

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
# clk interfaces
# =============================================================================
set outside [at_mean_arrival clk]

# Issue
set_input_delay  {*}$outside -max 340 [get_ports {iss_valid iss_instr[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {iss_valid iss_instr[*]}]
set_output_delay {*}$outside -max 340 [get_ports iss_ready]
set_output_delay {*}$outside -min 0   [get_ports iss_ready]

# Results
set_input_delay  {*}$outside -max 380 [get_ports {res_valid res_warp[*] res_reg[*] res_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {res_valid res_warp[*] res_reg[*] res_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports res_ready]
set_output_delay {*}$outside -min 0   [get_ports res_ready]

# Load write-back
set_input_delay  {*}$outside -max 465 [get_ports {ld_valid ld_warp[*] ld_reg[*] ld_mask[*] ld_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ld_valid ld_warp[*] ld_reg[*] ld_mask[*] ld_data[*]}]
set_output_delay {*}$outside -max 465 [get_ports ld_ready]
set_output_delay {*}$outside -min 0   [get_ports ld_ready]

# Operands
set_output_delay {*}$outside -max 300 [get_ports {opd_valid opd_tag[*] opd_src0[*] opd_src1[*] opd_src2[*]}]
set_output_delay {*}$outside -min 0   [get_ports {opd_valid opd_tag[*] opd_src0[*] opd_src1[*] opd_src2[*]}]

# =============================================================================
# apb_clk interface
# =============================================================================
set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# =============================================================================
# Resets
# =============================================================================
set core_reset_release [get_cells {u_rst_sync.sync_q* slice_rst_q* ready_en_q* u_issue.iss_ready* u_result.res_ready* u_load.ld_ready*}]
set apb_reset_release  [get_cells {u_apb_rst_sync.sync_q* u_apb.apb_pready*}]

# The resets are asynchronous to both clocks. Their assertion reaches the reset
# synchronizers, the release stages and the ready flops directly, so only a
# bound on the wire to those registers is kept. With test_mode at 0 the
# bypass cells pass no path from the pins, so any other path from them is
# left unconstrained and shows in the checks.
set_max_delay 850 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_release
set_false_path -hold -from [get_ports rst_n] -to $core_reset_release
set_max_delay 850 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_release
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_release

# =============================================================================
# Clock domain crossings
# =============================================================================
# CTRL, the counter read and the core's reset state cross through two-flop
# synchronizers, and the data they qualify is held stable by the handshake, so
# each crossing only needs to arrive within one period of the faster clock.
set_max_delay 850 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 850 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# =============================================================================
# Scan ports
# =============================================================================
# scan_en is held at 0 above, so every scan flop captures its D input and the
# chain ports carry nothing in this mode. They are timed with a 50 ps share for
# the outside, which keeps every endpoint constrained; the shift mode times them
# at the shift period.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 50 $clk_scan_in
set_input_delay  {*}$outside -min 0  $clk_scan_in
set_output_delay {*}$outside -max 50 $clk_scan_out
set_output_delay {*}$outside -min 0  $clk_scan_out

# Chain 3 shifts on apb_clk
set_input_delay  {*}$apb_outside -max 50 [get_ports {scan_in[3]}]
set_input_delay  {*}$apb_outside -min 0  [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max 50 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0  [get_ports {scan_out[3]}]
