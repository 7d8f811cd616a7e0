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
  overview
  gui::hide
}

# Overview: cells, pins and the clock tree's wires, with the grid, the signal
# wires and the layers above M7 hidden
proc overview {} {
  global level
  gui::set_display_controls {Heat Maps/Routing Congestion} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible true
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible true
  select -type Net -name {clk|clock_.*|clknet_.*} -highlight 0
  save_image -width 1000 $::env(STAGE_OUT)_overview.png
}
gui::show draw false
