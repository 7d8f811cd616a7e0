# =============================================================================
# floorplan.tcl
# Top outline, spine, partitions, pins and taps
# =============================================================================

source flow/lib/stage.tcl
source flow/galjoen_rf/setup.tcl

read_views
read_libraries SS
read_verilog $::env(STAGE_IN)
link_design galjoen_rf
apply_settings

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {length} {
  expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Partitions
# =============================================================================
# Two rows of four
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
if {[llength $named] != 8} {
  error "expected eight partitions, found [llength $named]"
}
set partitions [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
set columns    [expr {[llength $partitions] / 2}]
set north      [lrange $partitions 0 [expr {$columns - 1}]]
set south      [lrange $partitions $columns end]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [$partition_master getWidth]
set partition_height [$partition_master getHeight]

# =============================================================================
# Spine
# =============================================================================
# Only M4 and M6 run along the spine at the top, so its height is set by the
# wires it carries: each net on a partition's inner edge once, and the load
# control from the east edge to the tag stage. The clock is left to its tree.
set track_use 0.60

# Clock nets
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# Inner-edge nets
set spine_nets [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $clock_nets} {
      continue
    }
    set inner 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= $partition_height / 2} {
          set inner 1
        }
      }
    }
    if {$inner} {
      dict set spine_nets [$net getName] 1
    }
  }
}
set load_control [llength [get_ports {ld_valid ld_ready ld_warp[*] ld_reg[*]}]]
set spine_wires  [expr {[dict size $spine_nets] + $load_control}]

# Tracks a micron
set m4_pitch      [um [[$tech findLayer M4] getPitch]]
set m6_pitch      [um [[$tech findLayer M6] getPitch]]
set tracks_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
set spine_needed  [expr {$spine_wires / ($track_use * $tracks_per_um)}]

# Heights snap to rows and M4 tracks, widths to sites and M5 tracks, so that
# both rows of partitions keep their pins on the top's tracks
set site_master NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set x_step       [common_pitch [$site_master getWidth]  [[$tech findLayer M5] getPitch]]
set y_step       [common_pitch [$site_master getHeight] [[$tech findLayer M4] getPitch]]
set spine_height [round_up $spine_needed $y_step]

puts [format "Spine: %d inner-edge nets and %d load control wires, %d in all" \
  [dict size $spine_nets] $load_control $spine_wires]
puts [format "Spine: M4 at %.3f um and M6 at %.3f um give %.2f tracks a micron" \
  $m4_pitch $m6_pitch $tracks_per_um]
puts [format "Spine: %.2f um at %.0f%% use, %.3f um on the row grid" \
  $spine_needed [expr {100 * $track_use}] [um $spine_height]]

# =============================================================================
# Lane strips
# =============================================================================
# Each lane port has a buffer of its own in a strip of rows between the die
# edge and the partitions' outer pins. A strip holds half the lane buffers at
# under half use of its rows, and reaches across one of the spine's M6
# straps, through which its rails join the grid above.
set lane_ports [llength [get_ports {res_data[*] opd_src0[*] opd_src1[*] opd_src2[*]}]]
set lane_cell  [$db findMaster BUFx2_ASAP7_75t_R]
set strip_use  0.45
set die_width  [expr {$columns * $partition_width}]
set rows_min   [expr {ceil($lane_ports / 2.0 * [$lane_cell getWidth] / ($strip_use * $die_width))}]

foreach {layer width spacing pitch offset} $spine_straps {
  if {$layer eq "M6"} {
    lassign [list $width $spacing $pitch $offset] m6_width m6_spacing m6_pitch m6_offset
  }
}
proc strap_inside {low high} {
  global m6_width m6_spacing m6_pitch m6_offset
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set width   [expr {round($m6_width * $dbu)}]
  set spacing [expr {round($m6_spacing * $dbu)}]
  set pitch   [expr {round($m6_pitch * $dbu)}]
  set first   [expr {round($m6_offset * $dbu)}]
  for {set y $first} {$y < $high} {incr y $pitch} {
    if {$y - $width >= $low && $y + 3 * $width + $spacing <= $high} {
      return 1
    }
  }
  return 0
}

set strip [round_up [expr {$rows_min * [um [$site_master getHeight]]}] $y_step]
set inner [expr {2 * $partition_height + $spine_height}]
while {![strap_inside 0 $strip] || ![strap_inside [expr {$inner + $strip}] [expr {$inner + 2 * $strip}]]} {
  incr strip $y_step
}
puts [format "Lane strips: %d lane ports, at least %d rows, %.3f um at each edge" \
  $lane_ports [expr {int($rows_min)}] [um $strip]]

# =============================================================================
# Outline
# =============================================================================
# The partitions abut, with no channels, because nothing of the top passes
# between them and every micron of width lengthens the load bus and the
# decision broadcast
if {$partition_width % $x_step || $partition_height % $y_step} {
  error "partition of [um $partition_width] x [um $partition_height] um is off the top's grid"
}
set die_height  [expr {$inner + 2 * $strip}]
set spine_south [expr {$strip + $partition_height}]
set spine_north [expr {$spine_south + $spine_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Outline: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um" \
  [um $die_width] [um $die_height] [um $partition_width] [um $partition_height] [um $spine_height]]

# =============================================================================
# Partition placement
# =============================================================================
# North row R0, south row MX
set column 0
foreach upper $north lower $south {
  set x [um [expr {$column * $partition_width}]]
  place_macro -macro_name [$upper getName] -location [list $x [um $spine_north]] -orientation R0 -exact
  place_macro -macro_name [$lower getName] -location [list $x [um $strip]] -orientation MX -exact
  incr column
}
foreach inst $partitions {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Pins
# =============================================================================
# Lane pins on the die edge straight across the strip from the partitions'
# outer pins
set lane_pins 0
foreach bus {res_data opd_src0 opd_src1 opd_src2} {
  foreach name [bus_bits $bus] {
    set net [[$block findBTerm $name] getNet]
    set outer {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set outer $iterm
      }
    }
    if {$outer eq ""} {
      error "$name does not reach a partition pin"
    }
    set box   [$outer getBBox]
    set layer [[lindex [[lindex [[$outer getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$box yMin] > $strip && [$box yMax] < $die_height - $strip} {
      error "$name reaches [[$outer getInst] getName] away from the lane strips"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[$box yMin] <= $strip ? [um [$box dy]] / 2 : [um $die_height] - [um [$box dy]] / 2}]
    place_pin -pin_name $name -layer [$layer getName] \
      -pin_size [list [um [$box dx]] [um [$box dy]]] -location [list $x $y] -force_to_die_boundary
    incr lane_pins
  }
}
puts "Pins: $lane_pins lane pins across the strips from the partitions' outer pins"

# Side pins, northmost first
set side_tracks {}
foreach layer {M4 M6} {
  foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
    if {$y >= $spine_south + $y_step && $y <= $spine_north - $y_step} {
      lappend side_tracks [list $y $layer]
    }
  }
}
set side_tracks [lsort -integer -decreasing -index 0 $side_tracks]

proc place_side {names x} {
  global side_tracks tech
  set count [llength $names]
  if {$count > [llength $side_tracks]} {
    error "$count side pins need more than the spine's [llength $side_tracks] tracks"
  }
  set index 0
  foreach name $names {
    lassign [lindex $side_tracks [expr {int(($index + 0.5) * [llength $side_tracks] / $count)}]] y layer
    set width  [um [[$tech findLayer $layer] getWidth]]
    set length [um [expr {8 * [[$tech findLayer $layer] getPitch]}]]
    set centre [expr {$x > 0 ? $x - $length / 2 : $length / 2}]
    place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
      -location [list $centre [um $y]] -force_to_die_boundary
    incr index
  }
}

# West edge
set west [concat \
  iss_valid iss_ready [bus_bits iss_instr] \
  res_valid res_ready [bus_bits res_warp] [bus_bits res_reg] \
  opd_valid [bus_bits opd_tag] \
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr] \
  [bus_bits apb_pwdata] [bus_bits apb_prdata] apb_pready apb_pslverr \
  rst_n scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]
place_side $west 0

# East edge, north lanes first
set lanes      [llength [bus_bits ld_mask]]
set lane_width [expr {[llength [bus_bits ld_data]] / $lanes}]
set east       {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend east ld_valid ld_ready {*}[bus_bits ld_warp] {*}[bus_bits ld_reg]
  }
  set first [expr {$lane * $lane_width}]
  lappend east {*}[lrange [bus_bits ld_data] $first [expr {$first + $lane_width - 1}]]
  lappend east [lindex [bus_bits ld_mask] $lane]
}
place_side $east [um $die_width]
puts [format "Pins: %d west and %d east on M4 and M6" [llength $west] [llength $east]]

# Clock at the south-west corner, on M7 over the partitions and west of the
# first power strap
set clock_layer [$tech findLayer M7]
set first_strap [expr {round(([lindex $top_straps 4] - [lindex $top_straps 1] / 2) * $dbu)}]
set clock_x     {}
foreach x [[$block findTrackGrid $clock_layer] getGridX] {
  if {$x >= $first_strap / 2 && $clock_x eq ""} {
    set clock_x $x
  }
}
set clock_length [um [expr {8 * [$clock_layer getPitch]}]]
place_pin -pin_name clk -layer M7 -pin_size [list [um [$clock_layer getWidth]] $clock_length] \
  -location [list [um $clock_x] [expr {$clock_length / 2}]] -force_to_die_boundary
puts [format "Pins: clk at %.3f um on the south edge" [um $clock_x]]

# Every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place on the edges"
  }
}

# =============================================================================
# Edge rows
# =============================================================================
# The lane pins on M5 keep the grid's straps off the die edge, so the rails of
# the two rows along each edge would have few vias. Those rows are taken out.
set edge_rows [expr {2 * [$site_master getHeight]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $edge_rows || [$box yMax] > $die_height - $edge_rows} {
    odb::dbRow_destroy $row
  }
}

# =============================================================================
# Taps
# =============================================================================
# Within the kit's 30 um
set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y [um $y_step]

save_stage
report_stage
