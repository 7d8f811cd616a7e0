# =============================================================================
# global_route.tcl
# Partition global route and timing repair
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl
source flow/lib/route.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
open_stage {SS FF}

# Tool settings for the routing stages
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Macro pin columns
# =============================================================================
# An R0 macro's pin column lies right on an M5 track, so the router drops a
# V4 onto each pin, and the via's M4 enclosure reaches the macro's supply
# rectangles 24 nm inside the edge. M5 is kept off the pin columns, so every
# pin is left on M4 into the channel, as the mirrored macros' pins are.
set m5       [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set columns  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  odb::dbObstruction_create $block $m5 \
    [expr {$x0 - $m5_pitch / 2}] $y0 [expr {$x1 + $m5_pitch / 2}] $y1
  incr columns
}
puts "Pin columns: M5 kept off $columns macro pin columns"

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
