# =============================================================================
# eco.tcl
# Top slack aims for the routed ECO
# =============================================================================

# Flat timing reads the spine's load-buffer inputs about 11 ps worse in hold
# than this level does with the partitions' views, because the mean clock
# arrival that the port budgets count from then takes in the partitions'
# registers too. The margin is aimed at the registers behind these ports
# alone, whose clock pins carry the constraints' 8 ps of hold uncertainty and
# the margin during the repair. Every other end is repaired to a floor, for
# the corners that sign-off times one at a time. The flow's extraction reads
# the worst hold ends (the partitions' result inputs at FF) 3.8 to 7.0 ps
# more optimistic than sign-off's, and which end is worst changes with every
# repair. Of the floors tried, 8.5 ps is the lowest that kept 3 ps at
# sign-off on both the frozen and the ECO'd top
# (runs/2026-12-27-top-power.rst).
set eco_setup_margin     5
set eco_hold_margin      12
set eco_hold_floor       8.5
set eco_hold_ports       {ld_valid ld_warp[*] ld_reg[*] ld_mask[*] ld_data[*]}
set eco_hold_uncertainty [expr {8 + $eco_hold_margin - $eco_hold_floor}]

# The load ready register at the east end takes its room bits over two
# 200 um wires from the tag stage, which sign-off reads 28 ps slower than
# the flow's extraction does, so its setup margin covers that too.
set eco_setup_ends       {u_load.ld_ready*/CLK}
set eco_setup_end_margin 30

# Port buffer, and delay cells for the hold leftovers from the least delay
set port_buffer_cell BUFx2_ASAP7_75t_R
set hold_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
