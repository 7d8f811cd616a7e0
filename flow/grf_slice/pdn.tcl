# =============================================================================
# pdn.tcl
# Partition power grid
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

open_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps 0.216 um wide, since at 0.120 um the cells between the macro
# pairs, which M6 cannot reach over the macros, dropped 1.08% against the
# partition's 1%. Twice the straps at 0.120 um also passed (0.34%), but the
# crowded M5 took 700 more hold buffers.
set m5_width   0.216
set m5_spacing 0.120
set m5_pitch   6.480
set m5_offset  1.080
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.160 -pitch 4.480 -offset 1.088 -snap_to_grid

# =============================================================================
# Straps over the rows between the macros
# =============================================================================
# The rows between two macros are about 5.5 um long, and only the core M5
# straps that cross them feed their rails. Where those straps stand at one
# end of the rows, the far end draws its current along 5 um of M1 and M2 rail:
# a clock trunk buffer there dropped the supply by 1.03% against the
# partition's 1% share. So every point of such a row must lie within
# rail_reach of a strap pair, and where one does not, one more pair of the
# core's straps is added over the rows, where it brings the farthest point
# nearest.
set rail_reach 2.5
set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set track   [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $track 0]
set track_step   [expr {[lindex $track 1] - [lindex $track 0]}]
set strap_width  [expr {round($m5_width * $dbu)}]
set to_second    [expr {round(($m5_width + $m5_spacing) * $dbu)}]
set strap_gap    [expr {round(0.5 * $dbu)}]
set reach        [expr {round($rail_reach * $dbu)}]

proc on_track {x} {
  global track_origin track_step
  return [expr {$track_origin + round(double($x - $track_origin) / $track_step) * $track_step}]
}
# The farthest point of a row from the nearest of the straps centred at xs
# that cross it
proc farthest {low high xs} {
  set xs [lsort -integer [lmap x $xs {if {$x >= $low && $x <= $high} {set x} else continue}]]
  if {![llength $xs]} { return [expr {$high - $low}] }
  set worst [expr {max([lindex $xs 0] - $low, $high - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set worst [expr {max($worst, ($b - $a) / 2)}]
  }
  return $worst
}
# The worse rail of a row, with the first strap of each pair at xs and the
# second to_second to the right
proc worse_rail {low high xs} {
  global to_second
  return [expr {max([farthest $low $high $xs], [farthest $low $high [lmap x $xs {expr {$x + $to_second}}]])}]
}
proc mm {x} {
  global dbu
  return [format %.3f [expr {double($x) / $dbu}]]
}

# Centres of the first straps of the core pairs, as pdngen places them
set core_pairs {}
for {set x [on_track [expr {$core_x0 + round($m5_offset * $dbu)}]]} {$x < $core_x1} {incr x [expr {round($m5_pitch * $dbu)}]} {
  lappend core_pairs $x
}
# Row spans that end at a macro on either side
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $core_x0 && [$box xMax] < $core_x1} {
    set span [list [$box xMin] [$box xMax]]
    if {[lsearch -exact $spans $span] < 0} { lappend spans $span }
  }
}
if {![llength $spans]} {
  error "no rows between the macros"
}
# Up to two pairs a span, each where it brings the worse rail's farthest
# point nearest, half a micron or more from any other strap
set added_pairs {}
foreach span [lsort -index 0 -integer $spans] {
  lassign $span low high
  set pairs $core_pairs
  set before [worse_rail $low $high $pairs]
  set now $before
  set added {}
  while {$now > $reach && [llength $added] < 2} {
    set best {}
    for {set x [on_track [expr {$low + $strap_width / 2}]]} {$x + $to_second + $strap_width / 2 <= $high} {incr x $track_step} {
      if {$x - $strap_width / 2 < $low} continue
      set clear 1
      foreach other $pairs {
        if {$x < $other + $to_second + $strap_width + $strap_gap && $other < $x + $to_second + $strap_width + $strap_gap} { set clear 0 }
      }
      if {!$clear} continue
      set after [worse_rail $low $high [concat $pairs $x]]
      if {$best eq "" || $after < [lindex $best 1]} { set best [list $x $after] }
    }
    if {$best eq "" || [lindex $best 1] >= $now} break
    lassign $best x now
    lappend pairs $x
    lappend added $x
  }
  if {$now > $reach} {
    error "rows [mm $low] to [mm $high] um: a rail point stays [mm $now] um from a strap, over $rail_reach um"
  }
  foreach x $added {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [mm [expr {$x - $core_x0}]] -number_of_straps 1 -snap_to_grid
    lappend added_pairs $x
  }
  puts "Rows [mm $low] to [mm $high] um: farthest rail point [mm $before] um from a strap,\
    [mm $now] um with [llength $added] pairs added at [join [lmap x $added {mm $x}] {, }] um"
}

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Macro grid
# =============================================================================
# Denser M5 straps cross each macro's M4 supply pins. The grid's halo stays
# inside the 2 um that the rows keep from the macro, so the rails beside it
# still meet the core straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.120 -pitch 2.592 -offset 0.648 -snap_to_grid

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every row between the macros now lies within rail_reach of a strap of
# each supply that pdngen drew.
set drawn {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == $strap_width} {
        dict lappend drawn $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
foreach x $added_pairs {
  set first  [expr {[lsearch -exact [dict get $drawn VDD] $x] >= 0 || [lsearch -exact [dict get $drawn VSS] $x] >= 0}]
  set second [expr {[lsearch -exact [dict get $drawn VDD] [expr {$x + $to_second}]] >= 0 || [lsearch -exact [dict get $drawn VSS] [expr {$x + $to_second}]] >= 0}]
  if {!$first || !$second} {
    error "the strap pair added at [mm $x] um was not drawn"
  }
}
foreach span $spans {
  lassign $span low high
  foreach name {VDD VSS} {
    if {[set worst [farthest $low $high [dict get $drawn $name]]] > $reach} {
      error "rows [mm $low] to [mm $high] um: a $name rail point lies [mm $worst] um from a drawn strap"
    }
  }
}
puts "Strap pairs over the rows between the macros: [llength $added_pairs] added; every rail point within $rail_reach um of a strap"

# Vias onto the macro's pins with M4 plates that keep the kit's rule M4.W.3
# without the macro's pins under them (see fit_via_plates)
if {[fit_via_plates M4 V4] == 0} {
  error "the macro grid has no M4 to M5 via to fit"
}

save_stage
