# =============================================================================
# clock.tcl
# Partition clock tree, hold and setup repair
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

# Slow and fast corners
open_stage {SS FF}

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Tree cells
# =============================================================================
# Each level groups its loads by halving them along the longer side until a
# group has at most the fanout and fits within the span.
#                   cell                         fanout                   span (um)
set leaf_cell       BUFx12f_ASAP7_75t_L;  set leaf_fanout       16;  set leaf_span   60
set free_leaf_cell  BUFx6f_ASAP7_75t_L
set gate_cell       ICGx8DC_ASAP7_75t_L
set drive_cell      BUFx6f_ASAP7_75t_L;   set drive_fanout       8;  set drive_span  40
set trunk_cell      BUFx12f_ASAP7_75t_L;  set trunk_fanout       8;  set trunk_span  40
set root_cell       BUFx24_ASAP7_75t_L;   set root_fanout        9;  set root_span  150

# =============================================================================
# Procedures
# =============================================================================
# Pins as {x y iterm}, at their instance's centre
proc pin_places {iterms} {
  lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }
}

# Middle of the box around a group of pins
proc centre_of {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Groups of at most fanout pins within span
proc split_groups {places fanout span} {
  set xs     [lmap place $places {lindex $place 0}]
  set ys     [lmap place $places {lindex $place 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $places]
  set limit  [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$count <= 1 || ($count <= $fanout && max($width, $height) <= $limit)} {
    return [list $places]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $places]
  set half   [expr {$count / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
         [split_groups [lrange $sorted $half end] $fanout $span]
}

# A buffer fed from net at the centre of the pins it drives; returns its input
proc drive_group {net places cell name} {
  global db block
  set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
  $buffer setLocation {*}[centre_of $places]
  $buffer setPlacementStatus PLACED

  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach place $places {
    set iterm [lindex $place 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [$buffer findITerm A]
}

# One level of buffers over some pins of a net
proc buffer_level {net iterms cell fanout span prefix} {
  global buffer_count
  set inputs {}
  foreach group [split_groups [pin_places $iterms] $fanout $span] {
    lappend inputs [drive_group $net $group $cell ${prefix}_[incr buffer_count($prefix)]]
  }
  return $inputs
}

# =============================================================================
# Sinks
# =============================================================================
set clock_net [[$block findBTerm clk] getNet]

set gates   {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
puts [format "Sinks: %d clock gates, %d registers on the pin" [llength $gates] [llength $ungated]]

# =============================================================================
# Gates and leaves
# =============================================================================
# A gate drives one level of leaves, and stands at their centre, because the
# registers of a cache entry are spread over all four lanes. The macro gates
# drive their macro's clock pin alone and keep their place.
set gate_inputs {}
foreach gate $gates {
  set cell   $leaf_cell
  set fanout $leaf_fanout
  $gate swapMaster [$db findMaster $gate_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    set leaves [buffer_level $gated_net $registers $cell $fanout $leaf_span clock_leaf]
    $gate setLocation {*}[centre_of [pin_places $leaves]]
  }
  lappend gate_inputs [$gate findITerm CLK]
}

# Registers on the pin get a buffer level in place of the gates, so that they
# sit as deep in the tree as the gated ones. Their leaves switch in every
# cycle, so they take the smaller leaf cell: with the strong one they led the
# gated registers by about 35 ps at SS and drew half the tree's power.
set leaves [buffer_level $clock_net $ungated $free_leaf_cell $leaf_fanout $leaf_span clock_leaf]
set drives [buffer_level $clock_net $leaves $drive_cell $drive_fanout $drive_span clock_drive]

# =============================================================================
# Trunk and roots
# =============================================================================
# The roots stand among the gates in the middle of the partition, so the pin
# sees one wire and two buffers, whatever drives it from the top.
set trunks [buffer_level $clock_net [concat $gate_inputs $drives] $trunk_cell $trunk_fanout $trunk_span clock_trunk]
set roots  [buffer_level $clock_net $trunks $root_cell $root_fanout $root_span clock_root]

puts [format "Tree: %d root, %d trunk, %d gates, %d drive and %d leaf buffers" [llength $roots] \
  $buffer_count(clock_trunk) [llength $gates] $buffer_count(clock_drive) $buffer_count(clock_leaf)]

# =============================================================================
# Legalization and wires
# =============================================================================
detailed_placement
check_placement -verbose

# The tree and its gates stay as built through the repairs
set tree_cells [concat [get_cells clock_*] [get_cells -filter "ref_name =~ ICG*" *]]
set tree_nets  [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]
set_dont_touch $tree_cells
set_dont_touch $tree_nets

# Double width and spacing above the leaves
create_ndr -name clock_double -width *2 -spacing *2
foreach net [concat [get_nets clk] $tree_nets] {
  if {![string match clock_leaf* [get_full_name $net]]} {
    assign_ndr -ndr clock_double -net [get_full_name $net]
  }
}

# =============================================================================
# Clock timing
# =============================================================================
# Port budgets count from the mean clock arrival once the tree stands.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement

report_clock_skew
report_wns
report_tns
report_worst_slack -min

# =============================================================================
# Scan order
# =============================================================================
source flow/lib/scan_reorder.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
# Hold at both corners at once, a few picoseconds over, for the flat timing
# at the top
set hold_margin 5

repair_timing -hold -hold_margin $hold_margin
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage
report_stage
