# =============================================================================
# fill.tcl
# Filler cells and supply connections of a routed level
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/lib/route.tcl

open_stage

# The fillers draw only their rails on M1, so they go in after the router
# without touching its wires.
filler_placement $filler_cells
check_placement -verbose

# Supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage
