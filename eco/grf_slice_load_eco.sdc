# =============================================================================
# grf_slice_load_eco.sdc
# Clock of the partition's load-rate ECO logic
# =============================================================================

# Units: ps and fF, as the kit's Liberty
create_clock -name clk -period 850 [get_ports {gate_clk pointer_clk}]
set_clock_uncertainty -setup 25 [get_clocks clk]

# The routed netlist around this logic sets its real budgets; these keep
# synthesis to one cycle from register to register.
set_input_delay  300 -clock clk [delete_from_list [all_inputs] [get_ports {gate_clk pointer_clk}]]
set_output_delay 100 -clock clk [all_outputs]
