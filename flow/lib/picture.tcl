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
  if {"grf_slice" in $::env(MACROS)} {
    spine
  }
}

# Spine: the top's own cells, which the overview is too coarse to draw, in
# two halves at 0.12 um a pixel, with the wires, fill and the layers above M7
# hidden
proc spine {} {
  set block [ord::get_db_block]
  set south 0
  set north [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set south [expr {max($south, [$box yMax])}]
      } else {
        set north [expr {min($north, [$box yMin])}]
      }
    }
  }
  if {$north <= $south} {
    return
  }
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set y0    [expr {double($south) / $dbu - 4}]
  set y1    [expr {double($north) / $dbu + 4}]
  gui::clear_highlights -1
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -area [list 0 $y0 [expr {$width / 2}] $y1] -resolution 0.12 $::env(STAGE_OUT)_spine_west.png
  save_image -area [list [expr {$width / 2}] $y0 $width $y1] -resolution 0.12 $::env(STAGE_OUT)_spine_east.png
}
gui::show draw false
