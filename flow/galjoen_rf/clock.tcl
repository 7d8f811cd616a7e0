# =============================================================================
# clock.tcl
# Top clock H-tree, spine trees and repair
# =============================================================================

source flow/lib/stage.tcl
source flow/galjoen_rf/setup.tcl
source flow/lib/block_clock.tcl

# Slow and fast corners
open_stage {SS FF}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Tree cells
# =============================================================================
#                  cell
set trunk_cell     BUFx16f_ASAP7_75t_L
set tap_cell       BUFx12f_ASAP7_75t_L
set delay_cell     BUFx4f_ASAP7_75t_L
set gate_cell      ICGx8DC_ASAP7_75t_L
set spine_buffers  {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Longest unbuffered run of the trunk, in microns
set repeater_pitch 100

# =============================================================================
# Procedures
# =============================================================================
proc um {length} {
  expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A tree buffer on the free row site nearest to a point, held there
proc place_buffer {name cell x y} {
  global db block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $row
      set best_distance $distance
    }
  }
  set row_box [$best getBBox]
  set site    [[$best getSite] getWidth]
  set master  [$db findMaster $cell]
  set width   [$master getWidth]

  # Fixed cells in the row: taps, end caps and the tree so far
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && [$box yMin] == [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }

  # Sites outward from the point, alternately either side
  set start [expr {[$row_box xMin] + ($x - $width / 2 - [$row_box xMin]) / $site * $site}]
  for {set step 0} {$step < 1000} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$row_box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# A new clock net from a buffer's output to the given pins
proc drive {driver name loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Geometry
# =============================================================================
# Partitions by column, north row first, with their clock pins
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend columns [list $x [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}] $pin]
  }
}
set columns [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $columns]]
set column_x {}
foreach {north south} $columns {
  lappend column_x [lindex $north 0]
}
if {[llength $column_x] != 4} {
  error "expected four columns of partitions, found [llength $column_x]"
}

# The spine lies between the rows of partitions.
set spine_south 0
set spine_north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    }
  }
}
set spine_y [expr {($spine_south + $spine_north) / 2}]

# Rows nearest each edge of the spine, leaving out the lane strips
set row_bottom $spine_north
set row_top    $spine_south
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $spine_south && $y < $spine_north} {
    set row_bottom [expr {min($row_bottom, $y)}]
    set row_top    [expr {max($row_top, $y)}]
  }
}

# The tree is symmetric about the die's centre line.
lassign $column_x column0 column1 column2 column3
set root_x  [expr {($column0 + $column3) / 2}]
set halves  [list [expr {($column0 + $column1) / 2}] [expr {($column2 + $column3) / 2}]]

set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

puts [format "Spine: %.3f to %.3f um, centre line %.3f um" [um $spine_south] [um $spine_north] [um $spine_y]]
puts [format "Columns: %s um, root at %.3f um" [join [lmap x $column_x {format %.3f [um $x]}] " "] [um $root_x]]

# =============================================================================
# Sinks
# =============================================================================
set clock_net [$clock_port getNet]
# The spine's clock gates (a lane of a load buffer entry, or an event
# counter) drive their registers with no buffer below them, so they take the
# strongest gate, and a tap of their own that is balanced like the
# registers' taps.
set spine_registers {}
set spine_gates     {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    [$iterm getInst] swapMaster [$db findMaster $gate_cell]
    lappend spine_gates $iterm
  } elseif {![$master isBlock]} {
    lappend spine_registers $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
puts [format "Sinks: %d partitions, %d spine registers, %d spine clock gates" \
  [llength $columns] [llength $spine_registers] [llength $spine_gates]]

# Each gate moves to the centre of its registers, which it drives with no
# buffer. The placer leaves a gate near its enable logic, up to 24 um from
# its registers, which put 62 ps of slew on their clock pins at TT.
set moved 0.0
foreach iterm $spine_gates {
  set gate  [$iterm getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  set box [$gate getBBox]
  set x   [expr {$sum_x / $count - [$box getDX] / 2}]
  set y   [expr {$sum_y / $count - [$box getDY] / 2}]
  set moved [expr {max($moved, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
  $gate setLocation $x $y
}
puts [format "Gates: at the centres of their registers, moved %.2f um at most" [um $moved]]

# =============================================================================
# Trunk
# =============================================================================
# From the corner pin up the west edge, over the partitions, to the first row
# of the spine, then along the spine's centre line to the root. The run over
# the partitions has no buffer, since no cell can stand there.
set entry  [place_buffer clock_entry $trunk_cell $pin_x $row_bottom]
[$entry findITerm A] connect $clock_net

set length   [expr {($spine_y - $row_bottom) + ($root_x - $pin_x)}]
set segments [expr {int(ceil(double($length) / ($repeater_pitch * $dbu)))}]
set driver   $entry
for {set index 1} {$index < $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $spine_y - $row_bottom} {
    set point [list $pin_x [expr {$row_bottom + $along}]]
  } else {
    set point [list [expr {$pin_x + $along - ($spine_y - $row_bottom)}] $spine_y]
  }
  set repeater [place_buffer clock_trunk_$index $trunk_cell {*}$point]
  drive $driver clock_trunk_${index}_in [list [$repeater findITerm A]]
  set driver $repeater
}

set root [place_buffer clock_root $trunk_cell $root_x $spine_y]
drive $driver clock_root_in [list [$root findITerm A]]

# =============================================================================
# H-tree
# =============================================================================
# Root to the centres of the halves, then to the four column centres
set half_buffers {}
foreach x $halves side {west east} {
  lappend half_buffers [place_buffer clock_half_$side $trunk_cell $x $spine_y]
}
drive $root clock_root_out [lmap buffer $half_buffers {$buffer findITerm A}]

set column_buffers {}
foreach x $column_x index {0 1 2 3} {
  lappend column_buffers [place_buffer clock_column_$index $trunk_cell $x $spine_y]
}
foreach half $half_buffers side {west east} pair {{0 1} {2 3}} {
  drive $half clock_half_${side}_out [lmap index $pair {[lindex $column_buffers $index] findITerm A}]
}

# Spine registers and clock gates by nearest column
proc nearest_column {iterm} {
  global column_x
  set box     [[$iterm getInst] getBBox]
  set x       [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach centre $column_x index {0 1 2 3} {
    if {abs($x - $centre) < abs($x - [lindex $column_x $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

set tap_loads  {}
set gate_loads {}
foreach iterm $spine_registers {
  dict lappend tap_loads [nearest_column $iterm] $iterm
}
foreach iterm $spine_gates {
  dict lappend gate_loads [nearest_column $iterm] $iterm
}

# Each column centre feeds a tap at each partition's pin, and one beside it
# for the spine's registers of that column if it has any.
set spine_taps {}
foreach {north south} $columns buffer $column_buffers index {0 1 2 3} {
  set x         [lindex $north 0]
  set north_tap [place_buffer clock_tap_${index}_north $tap_cell $x $row_top]
  set south_tap [place_buffer clock_tap_${index}_south $tap_cell $x $row_bottom]
  drive $north_tap clock_tap_${index}_north_out [list [lindex $north 2]]
  drive $south_tap clock_tap_${index}_south_out [list [lindex $south 2]]
  set loads [list [$north_tap findITerm A] [$south_tap findITerm A]]

  if {[dict exists $tap_loads $index]} {
    set spine_tap [place_buffer clock_tap_${index}_spine $tap_cell [expr {$x + 2 * $dbu}] $spine_y]
    drive $spine_tap clock_tap_${index}_spine_out [dict get $tap_loads $index]
    lappend loads [$spine_tap findITerm A]
    dict set spine_taps $index $spine_tap
  }
  if {[dict exists $gate_loads $index]} {
    set gate_tap [place_buffer clock_tap_${index}_gates $tap_cell [expr {$x - 2 * $dbu}] $spine_y]
    drive $gate_tap clock_tap_${index}_gates_out [dict get $gate_loads $index]
    lappend loads [$gate_tap findITerm A]
    dict set spine_taps ${index}_gates $gate_tap
  }
  drive $buffer clock_column_${index}_out $loads
}
dict for {index loads} $tap_loads {
  puts [format "Spine tap %d: %d registers" $index [llength $loads]]
}
dict for {index loads} $gate_loads {
  puts [format "Spine tap %d: %d clock gates" $index [llength $loads]]
}

# Double width and spacing from the corner to the taps, on the trunk's layers
set trunk_nets [list [$clock_net getName]]
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && ![string match clock_tap_*_spine_out [$net getName]]
      && ![string match clock_tap_*_gates_out [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
create_ndr -name clock_double -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_double -net $net
}

source $::env(CLOCK_HOOK)
hold_net_layers $trunk_layers $trunk_nets
puts [format "Trunk: %d nets on %s" [llength $trunk_nets] $trunk_layers]

detailed_placement

# =============================================================================
# Spine trees
# =============================================================================
# The tree builder works on the spine taps and the APB clock alone, so the
# H-tree above stays as placed.
set apb_net [[$block findBTerm apb_clk] getNet]
set tap_nets [lmap tap [dict values $spine_taps] {[[$tap findITerm Y] getNet] getName}]
clock_tree_synthesis -clk_nets [concat $tap_nets [$apb_net getName]] \
  -buf_list $spine_buffers -root_buf [lindex $spine_buffers end]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================
# Latest arrival at the register clock pins behind a net
proc latest_behind {net_name} {
  set latest 0.0
  foreach pin [get_fanout -from [get_nets $net_name] -endpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# The partitions' latest register: the pin plus the tree inside, which the
# slow view gives at the pin's slew
set target 0.0
foreach column $columns {
  set inst   [[lindex $column 2] getInst]
  set pin    [get_pins [$inst getName]/clk]
  set inside [block_latency [[$inst getMaster] getName] SS max_clock_tree_path [get_property $pin slew_max]]
  set target [expr {max($target, [get_property $pin arrival_max_rise] + $inside)}]
}
puts [format "Balance: partitions' latest register at %.1f ps" $target]

# The spine's registers see the edge spine_lead ahead of the partitions'
# latest, which keeps the port-path registers within the window about the
# block's mean clock arrival: balanced to the latest itself, they stood up
# to 46 ps from it at SS (run release-1.0-2), against 42.5 ps.
set spine_lead 7.0
set target [expr {$target - $spine_lead}]
puts [format "Balance: spine registers at %.1f ps" $target]

# Delay buffers go ahead of a spine tap until its latest register sees the
# edge with the partitions' latest.
dict for {index tap} $spine_taps {
  set input  [$tap findITerm A]
  set feed   [$input getNet]
  set added  0
  set output [[[$tap findITerm Y] getNet] getName]
  set latest [latest_behind $output]
  set step   0.0
  while {$target - $latest > $step / 2} {
    set before $latest
    set delay  [place_buffer clock_delay_${index}_[incr added] $delay_cell \
                  [lindex [$tap getLocation] 0] [lindex [$tap getLocation] 1]]
    [$delay findITerm A] connect $feed
    set feed   [drive $delay clock_delay_${index}_${added}_out [list $input]]
    estimate_parasitics -placement
    set latest [latest_behind $output]
    set step   [expr {$latest - $before}]
  }
  puts [format "Balance: spine tap %s latest at %.1f ps after %d delay buffers" $index $latest $added]
}

detailed_placement
check_placement -verbose

# The whole clock network stays as built through the repairs.
set tree_cells {}
foreach clock_port {clk apb_clk} {
  foreach cell [get_fanout -from [get_ports $clock_port] -only_cells] {
    if {[get_full_name $cell] ne "" && ![get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend tree_cells $cell
    }
  }
}
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]

# =============================================================================
# Clock timing
# =============================================================================
# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement

report_clock_skew
report_wns
report_tns
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================
# Hold at both corners at once
repair_timing -hold
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage
report_stage
