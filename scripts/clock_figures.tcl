# =============================================================================
# clock_figures.tcl
# Clock tree figures of a layout at one corner
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/lib/block_clock.tcl

set corner  [string toupper $::env(CORNER)]
set figures $::env(FIGURES)

# The constraints count the port budgets from the built tree.
set ::clock_tree_built 1
open_stage $corner
estimate_parasitics -placement

set block [ord::get_db_block]
set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  error "clk is not propagated: the layout has no clock tree"
}

# =============================================================================
# Procedures
# =============================================================================
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late arrival of the rising edge, and the midpoint of early and late
proc late {pin} {
  get_property $pin arrival_max_rise
}
proc middle {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Figures of a hardened block's own report at this corner
proc block_figures {macro} {
  set name $::build_root/$macro/clock/[string tolower $::corner].fig
  set file [open $name]
  set found {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set found {*}$line
    }
  }
  close $file
  return $found
}

set results {}
proc figure {name value} {
  global results
  lappend results [format "%-20s %.2f" $name $value]
  puts [format "Figure: %-20s %9.2f" $name $value]
}

# =============================================================================
# Sinks
# =============================================================================
# Register and macro clock pins of clk, and the clock pins of hardened blocks
set partitions {}
set sinks      {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] && ![is_kit_macro [[$inst getMaster] getName]]} {
    lappend partitions $pin
  } else {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  error "clk reaches no register"
}

# Flops alone, without macros and clock gates
set flops {}
foreach pin $sinks {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    lappend flops $pin
  }
}

# Registers of clk on port paths
set clock_pins [dict create]
foreach pin $flops {
  dict set clock_pins [get_full_name $pin] $pin
}
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    if {[dict exists $clock_pins [get_full_name $clock_pin]]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[dict exists $clock_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name $pin] $pin
  }
}

# =============================================================================
# Latency and skew
# =============================================================================
set latencies [lmap pin $sinks {late $pin}]
set earliest  [tcl::mathfunc::min {*}$latencies]
set latest    [tcl::mathfunc::max {*}$latencies]

figure period [get_property $clock period]
figure registers [llength $flops]
figure register_mean [mean [lmap pin $flops {middle $pin}]]

if {[llength $partitions]} {
  # Each hardened block adds the tree inside it, from its view.
  set taps {}
  set counts 0
  set weighted 0.0
  foreach pin $partitions {
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    set slew  [get_property $pin slew_max]
    set own   [block_figures $macro]
    lappend taps [late $pin]
    set earliest [expr {min($earliest, [late $pin] + [block_latency $macro $corner min_clock_tree_path $slew])}]
    set latest   [expr {max($latest, [late $pin] + [block_latency $macro $corner max_clock_tree_path $slew])}]
    set counts   [expr {$counts + [dict get $own registers]}]
    set weighted [expr {$weighted + [dict get $own registers] * ([middle $pin] + [dict get $own register_mean])}]
  }
  figure spine_latency_min  [tcl::mathfunc::min {*}$latencies]
  figure spine_latency_mean [mean $latencies]
  figure spine_latency_max  [tcl::mathfunc::max {*}$latencies]
  figure tap_min            [tcl::mathfunc::min {*}$taps]
  figure tap_max            [tcl::mathfunc::max {*}$taps]
  figure tap_spread         [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  figure insertion          $latest

  # The mean over all registers, the blocks' own counted from their reports
  set register_mean [expr {($weighted + [tcl::mathop::+ {*}[lmap pin $flops {middle $pin}]]) / ($counts + [llength $flops])}]
  figure flat_register_mean $register_mean
} else {
  figure latency_min  $earliest
  figure latency_mean [mean $latencies]
  figure latency_max  $latest
  set register_mean [mean [lmap pin $flops {middle $pin}]]
}
figure skew [expr {$latest - $earliest}]

# Registers on port paths against the mean of all registers
set offset 0.0
dict for {name pin} $port_registers {
  set offset [expr {max($offset, abs([middle $pin] - $register_mean))}]
}
figure port_registers [dict size $port_registers]
figure port_offset $offset

# =============================================================================
# Clock pin slew
# =============================================================================
set worst_slew 0.0
set worst_pin  ""
foreach pin [concat $sinks $partitions] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $pin
  }
}
with_output_to_variable check {
  report_check_types -max_slew -verbose -net [get_nets -of_objects $worst_pin]
}
if {![regexp {max slew +([0-9.]+)} $check -> limit]} {
  error "no slew limit found at [get_full_name $worst_pin]"
}
figure clock_slew $worst_slew
figure clock_slew_limit $limit
puts "Worst clock pin slew at [get_full_name $worst_pin]"

# =============================================================================
# Hold buffers
# =============================================================================
# Buffers that hold repair inserted, against all standard cells, in this
# level and with the hardened blocks in it
set cell_area  0.0
set hold_area  0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
figure hold_buffers $hold_count
figure level_hold_share [expr {100 * $hold_area / $cell_area}]

set all_cells $cell_area
set all_holds $hold_area
foreach pin $partitions {
  set own [block_figures [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
  set all_cells [expr {$all_cells + [dict get $own cell_area]}]
  set all_holds [expr {$all_holds + [dict get $own hold_area]}]
}
figure cell_area  $all_cells
figure hold_area  $all_holds
figure hold_share [expr {100 * $all_holds / $all_cells}]

# =============================================================================
# Output
# =============================================================================
file mkdir [file dirname $figures]
set file [open $figures w]
puts $file [join $results \n]
close $file
