# =============================================================================
# load_eco_repair.tcl
# Top timing repair of the load-rate ECO
# =============================================================================

# The frozen timing ECO runs unchanged. Its hold floor and the ready
# register's setup margin (flow/galjoen_rf/eco.tcl) cover the flow's
# extraction against sign-off's on the ECO'd top as well.
source flow/lib/eco.tcl
