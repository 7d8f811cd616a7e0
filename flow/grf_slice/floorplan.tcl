# =============================================================================
# floorplan.tcl
# Partition outline, macros, pins and taps
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

read_views
read_libraries SS
read_verilog $::env(STAGE_IN)
link_design grf_slice
apply_settings

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================
# Flops are counted at the size of their scan version, and repair and the
# clock tree get a margin on top of the cells.
set utilization   0.63
set repair_margin 0.10

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1 + $repair_margin) + $macro_area) / $utilization}]

# Placement grid
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set x_step [common_pitch [$site_master getWidth]  [[$tech findLayer M5] getPitch]]
set y_step [common_pitch [$site_master getHeight] [[$tech findLayer M4] getPitch]]

# Width over height is chosen so that four partitions side by side, with the
# spine and the lane strips, give the top its outline of about 2.5:1.
set aspect 1.86

# Core and die size
set width       [expr {sqrt($core_area * $aspect)}]
set core_width  [round_up $width $x_step]
set core_height [round_up [expr {$core_area / $width}] $y_step]

# A margin of one vertical step keeps the macros' M4 pins on tracks.
set margin      $y_step
set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

proc um {length} {
  expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  [um $die_width] [um $die_height] [um $core_width] [um $core_height]]
puts [format "Area: cells with scan %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area [expr {[um $core_width] * [um $core_height]}] [expr {100 * $utilization}]]

# =============================================================================
# Macros
# =============================================================================
# Macros by bank and half
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_mrf_b([0-3])_h([01])} [$inst getName] -> bank half]} {
    set macro($bank,$half) $inst
  }
}
if {[array size macro] != 8} {
  error "expected the eight u_mrf_b<b>_h<h> macros, found [array size macro]"
}
set master       [$macro(0,0) getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

# A pin channel holds about five hold buffers for every input of its two
# macros at the target density, between the halos.
set halo    2.0
set inputs  [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getIoType}] INPUT]]
set buffer  [$db findMaster BUFx2_ASAP7_75t_R]
set channel [expr {2 * $inputs * 5 * [um [$buffer getWidth]] * [um [$buffer getHeight]] \
                   / ([um $macro_height] * $utilization) + 2 * $halo}]

# Facing pairs, west macro mirrored
set pairs {
  {0 0}  {1 0}
  {2 0}  {3 0}
  {0 1}  {1 1}
  {2 1}  {3 1}
}
# Quarters of the inner edge
set slot       [expr {$core_width / 4}]
set pair_width [expr {2 * $macro_width + round($channel * $dbu)}]
if {$pair_width > $slot} {
  error "a macro pair of [um $pair_width] um does not fit its [um $slot] um share of the edge"
}

# Macro placement
set index 0
foreach {west east} $pairs {
  set west_x [snap_down [expr {$margin + $index * $slot + ($slot - $pair_width) / 2}] $x_step]
  set east_x [round_up [um [expr {$west_x + $pair_width - $macro_width}]] $x_step]
  place_macro -macro_name [$macro([join $west ,]) getName] -location [list [um $west_x] [um $margin]] -orientation MY -exact
  place_macro -macro_name [$macro([join $east ,]) getName] -location [list [um $east_x] [um $margin]] -orientation R0 -exact
  incr index
}
puts [format "Macros: pin channels %.3f um wide, pairs %.3f um apart" \
  [um [expr {$east_x - $west_x - $macro_width}]] [um $slot]]

# =============================================================================
# Pins
# =============================================================================
# Pin shape
set pin_layer  M5
set pin_width  [um [[$tech findLayer $pin_layer] getWidth]]
set pin_length [um [expr {8 * [[$tech findLayer M4] getPitch]}]]
set pin_pitch  [[$tech findLayer $pin_layer] getPitch]

# Tracks clear of the corners
set tracks {}
foreach x [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX] {
  if {$x >= 2 * $margin && $x <= $die_width - 2 * $margin} {
    lappend tracks $x
  }
}

# Pins on every step-th track of a list
proc place_row {names row first step edge} {
  global pin_layer pin_width pin_length
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -pin_size [list $pin_width $pin_length] \
      -location [list [um [lindex $row $first]] $edge] -force_to_die_boundary
    incr first $step
  }
}

# Lane bits of a bus
proc lane_bits {bus lane lanes} {
  set bits  [bus_bits $bus]
  set width [expr {[llength $bits] / $lanes}]
  lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]
}

# Lane 0 lies at the west of the outer edge, and each bit's result and
# operands stand together.
set lanes 4
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach res [lane_bits res_data $lane $lanes] src0 [lane_bits opd_src0 $lane $lanes] \
          src1 [lane_bits opd_src1 $lane $lanes] src2 [lane_bits opd_src2 $lane $lanes] {
    lappend north $res $src0 $src1 $src2
  }
}
set step  [expr {[llength $tracks] / [llength $north]}]
set first [expr {([llength $tracks] - ([llength $north] - 1) * $step) / 2}]
place_row $north $tracks $first $step [expr {[um $die_height] - $pin_length / 2}]
puts [format "Outer edge: %d pins at %.3f um" [llength $north] [um [expr {$step * $pin_pitch}]]]

# The clock enters at the centre of the inner edge, and each lane's load
# data lies beside its macros.
set mask [bus_bits ld_mask]
set west [concat \
  [lane_bits ld_data 0 $lanes] [lindex $mask 0] [lane_bits ld_data 1 $lanes] [lindex $mask 1] \
  [bus_bits dec_src_sel] [bus_bits dec_src_load] [bus_bits dec_src_index] [bus_bits dec_src_bank] \
  [bus_bits dec_src_fill] [bus_bits dec_imm] rst_n scan_en test_mode [bus_bits scan_in]]
set east [concat \
  [bus_bits dec_rd_en] [bus_bits dec_rd_row] dec_res_take dec_res_wr [bus_bits dec_res_bank] \
  [bus_bits dec_res_row] dec_res_lrf [bus_bits dec_res_slot] dec_ld_wr [bus_bits dec_ld_bank] \
  [bus_bits dec_ld_row] [bus_bits dec_late] ld_capture [bus_bits scan_out] \
  [lane_bits ld_data 2 $lanes] [lindex $mask 2] [lane_bits ld_data 3 $lanes] [lindex $mask 3]]

# Inner pins stand only between the macros, so that each reaches the logic
# through a channel and none runs along the edge under a macro.
set open_tracks {}
foreach x $tracks {
  set clear 1
  foreach inst [array names macro] {
    set box [$macro($inst) getBBox]
    if {$x >= [$box xMin] - $pin_pitch && $x <= [$box xMax] + $pin_pitch} {
      set clear 0
    }
  }
  if {$clear} {
    lappend open_tracks $x
  }
}

set centre [lsearch -bisect -integer $open_tracks [expr {$die_width / 2}]]
set step   [expr {min($centre / [llength $west], ([llength $open_tracks] - 1 - $centre) / [llength $east])}]
place_row clk $open_tracks $centre 1 [expr {$pin_length / 2}]
place_row $west $open_tracks [expr {$centre - [llength $west] * $step}] $step [expr {$pin_length / 2}]
place_row $east $open_tracks [expr {$centre + $step}] $step [expr {$pin_length / 2}]
puts [format "Inner edge: %d pins on %d of %d tracks clear of the macros, every %d-th" \
  [expr {[llength $west] + [llength $east] + 1}] [llength $open_tracks] [llength $tracks] $step]

# Every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place on the edges"
  }
}

# =============================================================================
# Rows and taps
# =============================================================================
# Taps within the kit's 30 um
set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

save_stage
report_stage
