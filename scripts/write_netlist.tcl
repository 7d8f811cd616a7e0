# =============================================================================
# write_netlist.tcl
# Verilog netlist of a placed layout
# =============================================================================

source flow/lib/stage.tcl

read_views
read_db $::env(STAGE_IN)

# Taps carry no logic
write_verilog -remove_cells $tap_cell $::env(STAGE_OUT).v
