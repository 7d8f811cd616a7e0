# =============================================================================
# global_route.tcl
# Top global route and timing repair
# =============================================================================

source flow/lib/stage.tcl
source flow/galjoen_rf/setup.tcl
source flow/lib/route.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
open_stage {SS FF}

# Tool settings for the routing stages
set hold_repair_options  {}
set setup_repair_options {}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# =============================================================================
# Global route
# =============================================================================
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# =============================================================================
# Repair
# =============================================================================
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
repair_timing -hold {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt

estimate_parasitics -global_routing

save_stage
report_stage
