# =============================================================================
# handoff_sdc.tcl
# Self-contained constraints of one mode
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

# The budgets count from the mean clock arrival of the routed tree, so the
# constraints are read behind the tree and written with every value, and
# every reference pin, resolved.
set ::clock_tree_built 1
open_stage SS

write_sdc -digits 4 $::env(STAGE_OUT)
