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
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# =============================================================================
# Lane nets
# =============================================================================
# Each lane net joins a partition pin to the port drawn over it, and no row
# lies near either. A buffer there would put two nets on one pin shape, so
# the buffers that earlier repairs left are taken out, and later repairs
# leave these nets alone. An empty list would strip every buffer.
set lane_ports   [get_ports {res_data[*] opd_src0[*] opd_src1[*] opd_src2[*]}]
set lane_buffers {}
set found        {-}
while {[llength $found]} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $lane_ports]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend found [get_full_name $cell]
    }
  }
  if {[llength $found]} {
    remove_buffers {*}$found
    lappend lane_buffers {*}$found
  }
}
puts "Lane nets: [llength $lane_buffers] buffers taken out"
set_dont_touch [get_nets -of_objects $lane_ports]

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
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt

estimate_parasitics -global_routing

save_stage
report_stage
