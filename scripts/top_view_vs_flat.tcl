# =============================================================================
# top_view_vs_flat.tcl
# Top's Liberty views against flat timing in a harness
# =============================================================================

source flow/lib/asap7.tcl

set form  $::env(FORM)
set table $::env(TABLE)

# Data ports by class, with the clock of their interface
set input_classes {
  iss      clk     {iss_valid iss_instr}
  res_ctrl clk     {res_valid res_warp res_reg}
  res_data clk     {res_data}
  ld_ctrl  clk     {ld_valid ld_warp ld_reg ld_mask}
  ld_data  clk     {ld_data}
  apb_in   apb_clk {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
}
set output_classes {
  ready    clk     {iss_ready res_ready ld_ready}
  opd_ctrl clk     {opd_valid opd_tag}
  opd_src  clk     {opd_src0 opd_src1 opd_src2}
  apb_out  apb_clk {apb_prdata apb_pready apb_pslverr}
}

# Ports that the harness passes through. The resets are asynchronous, and the
# scan chain ports carry nothing in the functional mode, so none is timed.
set clock_ports   {clk apb_clk}
set held_ports    {scan_en test_mode}
set untimed_ports {rst_n apb_rst_n scan_in scan_out}

set harness_register DFFHQNx2_ASAP7_75t_R
set harness_top      top_view_harness
set block            u_block

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "missing design file $file"
    }
  }
}

# =============================================================================
# Harness
# =============================================================================
# Ports of the top's module as {name direction width}
proc block_ports {netlist top} {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  if {![regexp -indices "(?:^|\n)module\\s+$top\\M" $text found]} {
    error "$netlist has no module $top"
  }
  set start [lindex $found 0]
  set body [string range $text $start [string first endmodule $text $start]]
  set ports {}
  foreach {- direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $body] {
    if {$msb eq ""} {
      set width 0
    } elseif {$lsb == 0} {
      set width [expr {$msb + 1}]
    } else {
      error "port $name of $top counts from bit $lsb"
    }
    lappend ports [list $name $direction $width]
  }
  if {![llength $ports]} {
    error "module $top of $netlist declares no port"
  }
  return $ports
}

# Nets of a port's bits, each with the suffix of the registers on it
proc port_bits {name width} {
  if {!$width} {
    return [list $name ""]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]" _$bit
  }
  return $bits
}

# The top as u_block, a launching register on every timed input and a
# capturing register on every timed output, each clocked by the harness port
# harness_CLOCK, so that none of them loads the block's clock net. Writes
# FILE.v and FILE.spef, and returns {class net pin} of every register's data
# pin.
#
# The top's parasitics, read one level down, start each port net at the
# block's pin, and the timer counts that wire only where a net of the harness
# joins it. The harness parasitics therefore give every net between the
# harness and the block a wire of 1 mOhm and no capacitance, in both forms,
# without which the clock's 1.23 kOhm wire from the corner pin is dropped in
# the flat form.
proc write_harness {file ports} {
  global input_classes output_classes clock_ports held_ports untimed_ports harness_register harness_top block
  set classes [dict create]
  foreach {class clock names} $input_classes {
    foreach name $names {
      dict set classes $name [list $class $clock input]
    }
  }
  foreach {class clock names} $output_classes {
    foreach name $names {
      dict set classes $name [list $class $clock output]
    }
  }

  set header [concat [lmap clock $clock_ports {set clock harness_$clock}] harness_data]
  set lines [concat [lmap clock $clock_ports {set clock "  input harness_$clock;"}] [list "  input harness_data;"]]
  set cells {}
  set connections {}
  set registers {}
  set wires {}
  foreach port $ports {
    lassign $port name direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend connections ".$name\($name\)"

    # Passed through
    if {$name in [concat $clock_ports $held_ports $untimed_ports]} {
      lappend header $name
      lappend lines "  $direction $range$name;"
      foreach {net suffix} [port_bits $name $width] {
        if {$direction eq "input"} {
          lappend wires $net [list P $net I] [list I $block:$net I]
        } else {
          lappend wires $net [list I $block:$net O] [list P $net O]
        }
      }
      continue
    }

    # Registered
    if {![dict exists $classes $name]} {
      error "port $name of the top is in no class"
    }
    lassign [dict get $classes $name] class clock wanted
    if {$direction ne $wanted} {
      error "port $name is an $direction, and class $class holds ${wanted}s"
    }
    lappend lines "  wire $range$name;"
    foreach {net suffix} [port_bits $name $width] {
      if {$direction eq "input"} {
        set cell launch_$name$suffix
        lappend cells "  $harness_register $cell (.CLK(harness_$clock), .D(harness_data), .QN($net));"
        lappend registers [list $class $net $cell/QN]
        lappend wires $net [list I $cell:QN O] [list I $block:$net I]
      } else {
        set cell capture_$name$suffix
        lappend cells "  $harness_register $cell (.CLK(harness_$clock), .D($net));"
        lappend registers [list $class $net $cell/D]
        lappend wires $net [list I $block:$net O] [list I $cell:D I]
      }
    }
  }

  set channel [open $file.v w]
  puts $channel "// Harness of the top's timing comparison, written by top_view_vs_flat.tcl"
  puts $channel "module $harness_top ([join $header {, }]);"
  puts $channel [join $lines \n]
  puts $channel [join $cells \n]
  puts $channel "  $::env(TOP) $block ([join $connections {, }]);"
  puts $channel endmodule
  close $channel

  set channel [open $file.spef w]
  puts $channel [join [list {*SPEF "ieee 1481-1999"} "*DESIGN \"$harness_top\"" {*DATE ""} {*VENDOR ""} \
    {*PROGRAM "top_view_vs_flat.tcl"} {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} \
    {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} ""] \n]
  foreach {net from to} $wires {
    lassign $from from_kind from_node from_direction
    lassign $to to_kind to_node to_direction
    puts $channel "*D_NET $net 0\n*CONN\n*$from_kind $from_node $from_direction\n*$to_kind $to_node $to_direction"
    puts $channel "*CAP\n1 $from_node 0\n2 $to_node 0\n*RES\n1 $from_node $to_node 0.001\n*END\n"
  }
  close $channel
  return $registers
}

# =============================================================================
# Design
# =============================================================================
proc load_design {} {
  global form corner partition harness_top block
  set libraries [liberty_files $corner]
  set netlists {}
  if {$form eq "view"} {
    lappend libraries $::env(TOP_VIEW)
  } else {
    foreach macro $::env(MACROS) {
      lappend libraries [macro_liberty $macro $corner]
    }
    lappend netlists $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)
    require [list $::env(PARTITION_SPEF) $::env(TOP_SPEF)]
  }
  require [concat $libraries $netlists]
  foreach file $libraries {
    read_liberty $file
  }
  foreach file [concat $netlists [list $::env(HARNESS).v]] {
    read_verilog $file
  }
  link_design $harness_top
  read_spef $::env(HARNESS).spef

  # Flat, as flat_timing.tcl reads it, one level down
  if {$form eq "flat"} {
    set copies [get_cells -quiet -filter "ref_name == $partition" $block/*]
    if {![llength $copies]} {
      error "the top holds no instance of $partition"
    }
    read_spef -path $block $::env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
  }
}

# =============================================================================
# Constraints
# =============================================================================
# The top's clocks, uncertainty, derates and case analysis, read from its
# resolved constraints, with each clock on its harness port as well. Port
# budgets, exceptions, drive and load are left out, since the harness
# registers stand for the chip around the block.
proc apply_constraints {} {
  global clock_ports held_ports form
  set channel [open $::env(SDC_FILE) r]
  set lines [split [read $channel] \n]
  close $channel

  set counts [dict create]
  set held [dict create]
  foreach line $lines {
    if {[regexp {^create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]\s*$} $line -> name period port]} {
      if {$name ne $port || $port ni $clock_ports} {
        error "unexpected clock in $::env(SDC_FILE): $line"
      }
      create_clock -name $name -period $period [get_ports [list $port harness_$port]]
      dict lappend counts create_clock $name
    } elseif {[regexp {^create_clock} $line]} {
      error "cannot read the clock of $::env(SDC_FILE): $line"
    } elseif {[regexp {^(set_clock_uncertainty|set_timing_derate|set_propagated_clock|set_case_analysis)\s} $line -> command]} {
      eval $line
      dict lappend counts $command $line
      if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]} $line -> value port]} {
        dict set held $port $value
      }
    }
  }
  foreach {command least} {create_clock 2 set_clock_uncertainty 4 set_timing_derate 2 set_propagated_clock 2} {
    if {![dict exists $counts $command] || [llength [dict get $counts $command]] < $least} {
      error "$::env(SDC_FILE) holds fewer than $least $command lines"
    }
  }
  foreach port $held_ports {
    if {![dict exists $held $port] || [dict get $held $port] ne "0"} {
      error "$::env(SDC_FILE) does not hold $port at 0"
    }
  }

  # Crossings between the two clocks are not compared.
  set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks apb_clk]

  # The register file macro's derate, which the partition's constraints carry
  if {$form eq "flat"} {
    foreach macro $::env(MACROS) {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
      set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    }
  }
}

# =============================================================================
# Clock
# =============================================================================
# The view's clock tree arcs of a pin, {min|max {index values}} of their rise
# tables
proc view_tree_tables {file pin} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\(\"([^\"]*)\"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start $end]
  set tables [dict create]
  set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\(\"([^\"]*)\"\)}
  foreach {- side template values} [regexp -all -inline $pattern $group] {
    if {[dict exists $tables $side] || ![dict exists $templates $template]} {
      error "cannot read the $side clock tree arc of $pin in $file"
    }
    dict set tables $side [list [dict get $templates $template] [split $values ,]]
  }
  foreach side {min max} {
    if {![dict exists $tables $side]} {
      error "$file has no ${side}_clock_tree_path arc on $pin"
    }
  }
  return $tables
}

# Linear in the input slew, and on past the table's ends, as Liberty reads it
proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $slew > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# Earliest and latest clock arrival at the block's registers and macros
proc block_insertion {clock} {
  global block
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match $block/* [get_full_name $pin]]} {
      lappend early [arrival $pin min]
      lappend late [arrival $pin max]
    }
  }
  foreach macro $::env(MACROS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_clocks $clock] in [get_property $pin clocks]} {
          lappend early [arrival $pin min]
          lappend late [arrival $pin max]
        }
      }
    }
  }
  if {![llength $early]} {
    error "$clock reaches no register in the block"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]
}

# =============================================================================
# Measurement
# =============================================================================
# Worst slack through the pin, or - where no path is timed
proc slack_at {pin side} {
  set value [get_property [get_pins $pin] slack_$side]
  if {$value eq "INF"} {
    return -
  }
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "cannot read the $side slack at $pin: $value"
  }
  return [format %.3f $value]
}

proc measure {} {
  global form corner block clock_ports
  set seconds [clock seconds]
  set ports [block_ports $::env(TOP_NETLIST) $::env(TOP)]
  set registers [write_harness $::env(HARNESS) $ports]
  load_design

  # The block links as the form asks, with a pin for every bit of its ports
  set leaf [expr {![get_property [get_cells $block] is_hierarchical]}]
  if {$leaf != ($form eq "view")} {
    error "$block is [expr {$leaf ? "a library cell" : "a netlist"}] in the $form form"
  }
  set bits 0
  foreach port $ports {
    lassign $port name direction width
    foreach {net suffix} [port_bits $name $width] {
      if {![llength [get_pins -quiet $block/$net]]} {
        error "$block has no pin $net"
      }
      incr bits
    }
  }
  if {[llength [get_pins $block/*]] != $bits} {
    error "$block has [llength [get_pins $block/*]] pins, and the top's module $bits port bits"
  }

  apply_constraints

  set lines {}
  set source [expr {$form eq "view" ? $::env(TOP_VIEW) : $::env(TOP_NETLIST)}]
  lappend lines [format "%-10s %s %s %s %s" session $form $corner $::env(SDC_FILE) $source]
  lappend lines [format "%-10s %d registers, %d port bits" harness [llength $registers] $bits]
  lappend lines [format "%-10s %-9s %-16s %10s %10s" "#" class port setup hold]
  set specs [dict create]
  foreach entry $registers {
    lassign $entry class net pin
    lappend lines [format "%-10s %-9s %-16s %10s %10s" port $class $net [slack_at $pin max] [slack_at $pin min]]
    dict lappend specs $class $pin
  }

  # The view's clock tree arcs, flat the block's earliest and latest sink
  lappend lines [format "%-10s %-8s %9s %9s %6s" "#" clock earliest latest sinks]
  foreach clock $clock_ports {
    if {$form eq "view"} {
      set pin [get_pins $block/$clock]
      set tables [view_tree_tables $::env(TOP_VIEW) $clock]
      set earliest [expr {[arrival $pin min] + [lookup [dict get $tables min] [get_property $pin slew_min_rise]]}]
      set latest   [expr {[arrival $pin max] + [lookup [dict get $tables max] [get_property $pin slew_max_rise]]}]
      set count -
    } else {
      lassign [block_insertion $clock] earliest latest count
    }
    lappend lines [format "%-10s %-8s %9.2f %9.2f %6s" clock $clock $earliest $latest $count]
  }

  lappend lines [format "%-10s %d" end [expr {[clock seconds] - $seconds}]]
  set channel [open $::env(TABLE) w]
  puts $channel [join $lines \n]
  close $channel

  # Worst path of each class
  set text ""
  dict for {class pins} $specs {
    set spec [expr {[string match launch_* [lindex $pins 0]] ? "-through" : "-to"}]
    foreach side {max min} {
      with_output_to_variable output [list report_checks $spec [get_pins $pins] -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 2]
      append text "=== $class, [expr {$side eq "max" ? "setup" : "hold"}]\n$output\n"
    }
  }
  set channel [open $::env(REPORT) w]
  puts -nonewline $channel $text
  close $channel

  puts "Top view vs flat: $form $corner, [llength $registers] harness registers, [expr {[clock seconds] - $seconds}] s"
}

# =============================================================================
# Comparison
# =============================================================================
# {form corner {port {class setup hold}} {clock {earliest latest}}} of a table
proc read_table {file} {
  if {![file readable $file]} {
    error "missing table $file"
  }
  set channel [open $file r]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  set head [regexp -inline -all {\S+} [lindex $rows 0]]
  if {[lindex $head 0] ne "session" || [lindex [regexp -inline -all {\S+} [lindex $rows end]] 0] ne "end"} {
    error "$file is no finished table"
  }
  set ports [dict create]
  set clocks [dict create]
  foreach row $rows {
    set words [regexp -inline -all {\S+} $row]
    switch -- [lindex $words 0] {
      port {
        lassign $words - class port setup hold
        dict set ports $port [list $class $setup $hold]
      }
      clock {
        lassign $words - clock earliest latest
        dict set clocks $clock [list $earliest $latest]
      }
    }
  }
  if {![dict size $ports]} {
    error "$file holds no port"
  }
  return [list [lindex $head 1] [lindex $head 2] $ports $clocks]
}

proc direction {delta} {
  if {abs($delta) < 0.005} {
    return equal
  }
  expr {$delta > 0 ? "optimistic" : "pessimistic"}
}

proc compare_tables {} {
  global table input_classes output_classes
  set data [dict create]
  set corners {}
  foreach file $::env(TABLES) {
    lassign [read_table $file] form corner ports clocks
    dict set data $corner $form ports $ports
    dict set data $corner $form clocks $clocks
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }

  set lines {}
  lappend lines "The top's Liberty view (view) against both routed netlists (flat), each timed in one harness"
  lappend lines "of registers on ideal clocks. Difference: the view's slack less the flat slack, optimistic"
  lappend lines "where the view shows more. Per port: the smallest and largest difference over the class's"
  lappend lines "ports, and the port of the largest. Untimed: ports that neither form times."
  foreach corner $corners {
    foreach form {view flat} {
      if {![dict exists $data $corner $form]} {
        error "no $form table at $corner"
      }
    }
    set view [dict get $data $corner view ports]
    set flat [dict get $data $corner flat ports]
    if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
      error "the forms hold different ports at $corner"
    }

    lappend lines ""
    lappend lines "=== [string toupper $corner]"
    lappend lines [format "%-9s %-5s %9s %9s %10s %17s  %-11s %5s %7s  %s" class side view flat difference \
      "per port" direction timed untimed "largest at"]
    set one_sided {}
    foreach {class clock names} [concat $input_classes $output_classes] {
      foreach side {setup hold} index {1 2} {
        set deltas {}
        set view_slacks {}
        set flat_slacks {}
        set untimed 0
        set largest ""
        dict for {port entry} $view {
          if {[lindex $entry 0] ne $class} {
            continue
          }
          set view_slack [lindex $entry $index]
          set flat_slack [lindex [dict get $flat $port] $index]
          if {$view_slack eq "-" && $flat_slack eq "-"} {
            incr untimed
          } elseif {$view_slack eq "-" || $flat_slack eq "-"} {
            lappend one_sided [format "one-sided %-9s %-5s %-16s view %s flat %s" $class $side $port $view_slack $flat_slack]
          } else {
            set delta [expr {$view_slack - $flat_slack}]
            if {$largest eq "" || $delta > [lindex $largest 0]} {
              set largest [list $delta $port]
            }
            lappend deltas $delta
            lappend view_slacks $view_slack
            lappend flat_slacks $flat_slack
          }
        }
        if {![llength $deltas]} {
          error "no port of $class has a timed $side path in both forms at $corner"
        }
        set view_worst [tcl::mathfunc::min {*}$view_slacks]
        set flat_worst [tcl::mathfunc::min {*}$flat_slacks]
        set delta [expr {$view_worst - $flat_worst}]
        lappend lines [format "%-9s %-5s %9.2f %9.2f %+10.2f %+8.2f..%+7.2f  %-11s %5d %7d  %s" $class $side \
          $view_worst $flat_worst $delta [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] \
          [direction [expr {max($delta, [lindex $largest 0])}]] [llength $deltas] $untimed [lindex $largest 1]]
      }
    }
    lappend lines {*}$one_sided

    # Clock tree arcs of the view, nominal, against the block's sinks flat, derated
    lappend lines ""
    lappend lines [format "%-20s %9s %9s %15s" "clock (ps)" view flat "view less flat"]
    foreach clock [dict keys [dict get $data $corner flat clocks]] {
      foreach title {earliest latest} index {0 1} {
        set view_time [lindex [dict get $data $corner view clocks $clock] $index]
        set flat_time [lindex [dict get $data $corner flat clocks $clock] $index]
        lappend lines [format "%-20s %9.2f %9.2f %+15.2f" "$clock, $title sink" $view_time $flat_time \
          [expr {$view_time - $flat_time}]]
      }
    }
  }
  set channel [open $table w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# =============================================================================
# Run
# =============================================================================
switch -- $form {
  view - flat {
    set corner    [string toupper $::env(CORNER)]
    set partition $::env(PARTITION)
    measure
  }
  compare {
    compare_tables
  }
  default {
    error "FORM is view, flat or compare, not $form"
  }
}
