# =============================================================================
# eco.tcl
# Top slack aims for the routed ECO
# =============================================================================

# Flat timing reads the spine's load-buffer inputs about 11 ps worse in hold
# than this level does with the partitions' views, because the mean clock
# arrival that the port budgets count from then takes in the partitions'
# registers too.
set eco_setup_margin 5
set eco_hold_margin  12

# Port buffer, and delay cells for the hold leftovers from the least delay
set port_buffer_cell BUFx2_ASAP7_75t_R
set hold_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
