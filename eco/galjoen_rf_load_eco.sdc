# =============================================================================
# galjoen_rf_load_eco.sdc
# Clock of the top's load-rate ECO logic
# =============================================================================

# Units: ps and fF, as the kit's Liberty
create_clock -name clk -period 850 [get_ports parity_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]

# The tag stage's registers sit at the west end, about 550 um from the
# ready register, so the logic behind them must leave most of the cycle to
# the wire. ld_valid comes from its port with the interface's 465 ps input
# budget and a buffer, so synthesis takes it last.
set west_ports [get_ports {entry_valid_n[*] arrival_n cand_warp_n[*] cand_reg_n[*] res_t_valid_n
                           res_t_warp_n[*] res_t_reg_n[*] issue_valid_n head_instr_n[*]}]
set_input_delay  100 -clock clk [delete_from_list [all_inputs] [get_ports {parity_clk ld_valid}]]
set_input_delay  450 -clock clk $west_ports
set_input_delay  560 -clock clk [get_ports ld_valid]
set_output_delay 100 -clock clk [all_outputs]
