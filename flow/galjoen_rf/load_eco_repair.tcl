# =============================================================================
# load_eco_repair.tcl
# Top timing repair of the load-rate ECO
# =============================================================================

# The frozen timing ECO runs unchanged, with the top's hold floor raised from
# 3 ps to 6.5 ps while its settings are read. The flow's own extraction reads
# the top's worst hold ends (the partitions' result inputs at FF) 1.2 to
# 3.0 ps more optimistic than sign-off's, because it spreads the spine clock
# nets' coupling along them, so the floor takes 3.0 ps and 0.5 ps for the
# repair's own cells (runs/2026-12-26-top-hold.rst).
set eco_hold_aim 6.5
trace add variable ::eco_hold_floor write [list apply {{aim args} {
  set ::eco_hold_floor $aim
}} $eco_hold_aim]

source flow/lib/eco.tcl
