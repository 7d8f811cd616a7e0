# =============================================================================
# views.tcl
# Abstract and timing views of a hardened block
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

# A session holds one corner, or the view would take the slow corner's clock
# to output at every corner.
set corner $::env(VIEW_CORNER)

if {$corner eq "abstract"} {
  open_stage

  # The block owns its routing layers over the whole die, also those that
  # carry no wires before routing.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set top   [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
} else {
  # Every stage the views are written from stands behind its clock tree.
  # A routed stage is timed on its extracted wires.
  set ::clock_tree_built 1
  if {[info exists ::env(VIEW_SPEF)]} {
    open_stage [string toupper $corner]
    read_spef $::env(VIEW_SPEF)
  } else {
    open_stage [string toupper $corner]
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(STAGE_OUT).lib
}
