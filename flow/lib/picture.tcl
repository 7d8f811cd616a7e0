# =============================================================================
# picture.tcl
# Layout and routing congestion pictures of a stage
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

read_views
read_def $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The pictures are drawn by the GUI, which the session starts off screen.
# Congestion comes from a global route in the GUI, so that its map is filled.
proc draw {} {
  global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_OUT)_congestion.rpt
  save_image -width 1600 $::env(STAGE_OUT)_layout.png
  gui::set_display_controls {Instances/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing rebuild
  save_image -width 1600 $::env(STAGE_OUT)_congestion.png
  gui::hide
}
gui::show draw false
