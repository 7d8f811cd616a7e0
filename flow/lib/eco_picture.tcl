# =============================================================================
# eco_picture.tcl
# The load-rate ECO's cells on the final layout
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

read_views
read_def $::env(STAGE_IN)

# The ECO's cells carry the patched RTL's names or the ECO's prefix, and are
# highlighted over the cells and pins with every wire hidden.
proc draw {} {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  foreach pattern {u_load_second.* eco_load* eco_leaf_* u_load.capture_parity* u_load.win_parity*} {
    select -type Inst -name $pattern -highlight 0
  }
  save_image -width 1600 $::env(STAGE_OUT)_eco.png
  gui::hide
}

gui::show draw false
