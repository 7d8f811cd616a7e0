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
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
} else {
  open_stage [string toupper $corner]
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(STAGE_OUT).lib
}
