# =============================================================================
# grf_slice.func.sdc
# Partition, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 850 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a single Liberty view, so it carries 10% each way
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
# Port budgets
# =============================================================================
# Shares of the 850 ps period given to the spine, derived in the specification
# (section 11): the spine's decision and reset registers and the east-end load
# buffer reach the farthest partition within 650 ps at the slow corner,
# and the top's lane pins stand on this partition's outer pins.
set outside [at_mean_arrival clk]

# A spine register's output reaches the pin no sooner than 10 ps after the
# partition's mean edge (its clock-to-output at FF), which the top's hold
# analysis holds it to. Results come straight from the top's lane ports, whose
# budget counts from the top's mean edge, up to 25 ps ahead of this one.

# Decision word and reset from the spine
set_input_delay  {*}$outside -max 650 [get_ports {dec_* rst_n}]
set_input_delay  {*}$outside -min 10  [get_ports {dec_* rst_n}]

# Load write-back from the east end. ld_capture enables all 132 load register
# bits, so the spine drives that one wire on strong buffers and earlier.
set_input_delay  {*}$outside -max 650 [get_ports {ld_data[*] ld_mask[*]}]
set_input_delay  {*}$outside -min 10  [get_ports {ld_data[*] ld_mask[*]}]
set_input_delay  {*}$outside -max 500 [get_ports ld_capture]
set_input_delay  {*}$outside -min 10  [get_ports ld_capture]

# Results at the outer edge
set_input_delay  {*}$outside -max 400 [get_ports {res_data[*]}]
set_input_delay  {*}$outside -min -25 [get_ports {res_data[*]}]

# Operands at the outer edge
set_output_delay {*}$outside -max 320 [get_ports {opd_src0[*] opd_src1[*] opd_src2[*]}]
set_output_delay {*}$outside -min 0   [get_ports {opd_src0[*] opd_src1[*] opd_src2[*]}]

# =============================================================================
# Scan ports
# =============================================================================
# scan_en is held at 0 above, so every scan flop captures its D input and the
# chain ports carry nothing in this mode. They are timed with a 50 ps share for
# the outside, which keeps every endpoint constrained; the shift mode times them
# at the shift period.
set_input_delay  {*}$outside -max 50 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0  [get_ports {scan_out[*]}]
