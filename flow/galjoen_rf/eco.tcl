# =============================================================================
# eco.tcl
# Top slack aims for the routed ECO
# =============================================================================

# Flat timing reads the spine's load-buffer inputs about 11 ps worse in hold
# than this level does with the partitions' views, because the mean clock
# arrival that the port budgets count from then takes in the partitions'
# registers too. The margin is aimed at the registers behind these ports
# alone, whose clock pins carry the constraints' 8 ps of hold uncertainty and
# the margin during the repair. Every other end is repaired to a floor of a
# few picoseconds, for the corners that sign-off times one at a time.
set eco_setup_margin     5
set eco_hold_margin      12
set eco_hold_floor       3
set eco_hold_ports       {ld_valid ld_warp[*] ld_reg[*] ld_mask[*] ld_data[*]}
set eco_hold_uncertainty [expr {8 + $eco_hold_margin - $eco_hold_floor}]

# Port buffer, and delay cells for the hold leftovers from the least delay
set port_buffer_cell BUFx2_ASAP7_75t_R
set hold_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
