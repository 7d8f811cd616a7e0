# =============================================================================
# abstract_vs_flat.tcl
# Partition paths timed on its views and flat
# =============================================================================
#
# FORM=view times the top netlist with the partition's Liberty view, FORM=flat
# both netlists as flat_timing.tcl reads them, on the same pins. Each writes
# TABLE. FORM=compare reads the TABLES of both forms and writes TABLE.

source flow/lib/asap7.tcl

set form  $::env(FORM)
set table $::env(TABLE)

# Partition inputs by class
set input_classes {
  dec        {dec_*}
  ld_data    {ld_data[*]}
  ld_capture {ld_capture}
  rst_n      {rst_n}
  res_data   {res_data[*]}
}

# Partition outputs and the top's ports they reach
set output_class opd_src
set output_pins  {opd_src0[*] opd_src1[*] opd_src2[*]}
set output_ports {opd_src0[*] opd_src1[*] opd_src2[*]}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "missing design file $file"
    }
  }
}

# =============================================================================
# Design
# =============================================================================
proc load_design {} {
  global form corner partition
  set top_files [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]
  set libraries [liberty_files $corner]

  if {$form eq "view"} {
    lappend libraries $::env(PARTITION_VIEW)
    require [concat $libraries $top_files]
    foreach file $libraries {
      read_liberty $file
    }
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(TOP_SPEF)
  } else {
    # Flat, as flat_timing.tcl reads it
    foreach macro $::env(MACROS) {
      lappend libraries [macro_liberty $macro $corner]
    }
    require [concat $libraries $top_files [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]]
    foreach file $libraries {
      read_liberty $file
    }
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(TOP_SPEF)
    foreach copy [get_cells -quiet -filter "ref_name == $partition" *] {
      read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # The register file macro's derate, which the partition's constraints carry
  if {$form eq "flat"} {
    foreach macro $::env(MACROS) {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
      set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    }
  }

  if {![get_property [get_clocks clk] is_propagated]} {
    error "clk is not propagated"
  }
}

# =============================================================================
# Paths
# =============================================================================
# The worst path of the query over every path group, as slack, arrival,
# required, startpoint and endpoint
proc worst {side spec what} {
  set best ""
  foreach end [find_timing_paths {*}$spec -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $end]
    }
  }
  if {$best eq ""} {
    error "no timed $side path $what"
  }
  set end [lindex $best 1]
  list [get_property $end slack] [get_property $end arrival] [get_property $end required] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc pins_of {copy patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $copy/$pattern]
  }
  if {![llength $pins]} {
    error "$copy has no pin $patterns"
  }
  return $pins
}

# A view's input pin ends its paths. Flat, the paths run through it.
proc input_spec {pins} {
  global form
  if {$form eq "view"} {
    return [list -to $pins]
  }
  return [list -through $pins]
}

# =============================================================================
# Clock
# =============================================================================
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# The one cell output on the pin's net
proc tap_of {pin} {
  set drivers {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# The view's clock tree arcs, {min|max {index values}} of their rise tables
proc view_tree_tables {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\(\"([^\"]*)\"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set tables [dict create]
  set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\(\"([^\"]*)\"\)}
  foreach {- side template values} [regexp -all -inline $pattern $text] {
    if {[dict exists $tables $side] || ![dict exists $templates $template]} {
      error "cannot read the $side clock tree arc of $file"
    }
    dict set tables $side [list [dict get $templates $template] [split $values ,]]
  }
  foreach side {min max} {
    if {![dict exists $tables $side]} {
      error "$file has no ${side}_clock_tree_path arc"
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

# The latency that report_clock_latency gives at its extreme pins
proc reported_latencies {} {
  with_output_to_variable text {report_clock_latency -clocks [get_clocks clk] -include_internal_latency -digits 4}
  set found {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^rise -> rise} $line]} {
      set inside 1
    } elseif {[regexp {^fall -> fall} $line]} {
      set inside 0
    } elseif {$inside && [regexp {(-?[0-9.]+)\s{2,}network latency (\S+)} $line -> value pin]} {
      lappend found min $pin $value
    } elseif {$inside && [regexp {(-?[0-9.]+) network latency (\S+)} $line -> value pin]} {
      lappend found max $pin $value
    }
  }
  return $found
}

# =============================================================================
# Measurement
# =============================================================================
proc measure {} {
  global form corner partition input_classes output_class output_pins output_ports table
  set seconds [clock seconds]
  load_design

  set copies [lsort -dictionary [lmap copy [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $copy}]]
  if {![llength $copies]} {
    error "the top holds no instance of $partition"
  }

  set mode -
  regexp {\.(\w+)\.sdc$} $::env(SDC_FILE) -> mode
  set lines {}
  lappend lines [format "%-10s %s %s %s %s %s" session $form $corner $mode $::env(SDC_FILE) $::env(TOP_NETLIST)]

  # Port budgets' reference register
  if {[info commands at_mean_arrival] eq "" || [info commands mean_clock_arrival] eq ""} {
    error "the constraints define no mean clock arrival"
  }
  set words [at_mean_arrival clk]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "the port budgets have no reference register"
  }
  set reference [lindex $words $at+1]
  lappend lines [format "%-10s %-48s %9.2f %9.2f %9.2f" reference [get_full_name $reference] \
    [arrival $reference min] [arrival $reference max] [mean_clock_arrival clk]]

  # Inputs
  set header [format "%-10s %-9s %-10s %5s %-5s %9s %9s %9s  %s -> %s" \
    "#" copy class pins side slack arrival required startpoint endpoint]
  lappend lines $header
  set worst_specs {}
  foreach {class patterns} $input_classes {
    set all {}
    foreach copy $copies {
      set pins [pins_of $copy $patterns]
      lappend all {*}$pins
      foreach side {max min} {
        lassign [worst $side [input_spec $pins] "into $copy/$patterns"] slack in out start end
        lappend lines [format "%-10s %-9s %-10s %5d %-5s %9.2f %9.2f %9.2f  %s -> %s" input $copy $class \
          [llength $pins] [expr {$side eq "max" ? "setup" : "hold"}] $slack $in $out $start $end]
      }
    }
    lappend worst_specs $class [input_spec $all]
  }

  # Outputs
  set ports [get_ports $output_ports]
  set all {}
  foreach copy $copies {
    set pins [pins_of $copy $output_pins]
    lappend all {*}$pins
    foreach side {max min} {
      lassign [worst $side [list -through $pins -to $ports] "from $copy/$output_pins to the ports"] \
        slack in out start end
      lappend lines [format "%-10s %-9s %-10s %5d %-5s %9.2f %9.2f %9.2f  %s -> %s" output $copy $output_class \
        [llength $pins] [expr {$side eq "max" ? "setup" : "hold"}] $slack $in $out $start $end]
    }
  }
  lappend worst_specs $output_class [list -through $all -to $ports]

  # Clock
  if {$form eq "view"} {
    set tables [view_tree_tables $::env(PARTITION_VIEW)]
  } else {
    set sinks [dict create]
    foreach pin [all_registers -rise_clock clk -clock_pins] {
      dict set sinks [get_full_name $pin] [list flop $pin]
    }
    foreach macro $::env(MACROS) {
      foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_clock] && [get_clocks clk] in [get_property $pin clocks]} {
            dict set sinks [get_full_name $pin] [list macro $pin]
          }
        }
      }
    }
  }
  # Tree columns count from the tap. Flat, the pin columns are the first
  # cells inside, and the mean is that of the copy's flops.
  lappend lines [format "%-10s %-9s %-22s %8s %8s %8s %8s %7s %7s %8s %8s %8s %8s %8s %8s %8s" "#" copy tap \
    tap_min tap_max pin_min pin_max slew_mn slew_mx tree_min tree_max earliest latest flop_min flop_max mean]
  set modelled {}
  foreach copy $copies {
    set clk [get_pins $copy/clk]
    set tap [tap_of $clk]
    set flop_min -
    set flop_max -
    set mean -
    if {$form eq "view"} {
      set pin_min  [arrival $clk min]
      set pin_max  [arrival $clk max]
      set slew_min [get_property $clk slew_min_rise]
      set slew_max [get_property $clk slew_max_rise]
      set earliest [expr {$pin_min + [lookup [dict get $tables min] $slew_min]}]
      set latest   [expr {$pin_max + [lookup [dict get $tables max] $slew_max]}]
      dict set modelled $copy/clk [list $earliest $latest]
    } else {
      # The pin is hierarchical, so the first cells inside stand for it
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        error "$copy/clk drives no cell inside"
      }
      set pin_min  [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin min}]]
      set pin_max  [tcl::mathfunc::max {*}[lmap pin $loads {arrival $pin max}]]
      set slew_min [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slew_min_rise}]]
      set slew_max [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
      set early(flop) {}
      set late(flop) {}
      set early(macro) {}
      set late(macro) {}
      dict for {name entry} $sinks {
        if {[string match $copy/* $name]} {
          lassign $entry kind pin
          lappend early($kind) [arrival $pin min]
          lappend late($kind) [arrival $pin max]
        }
      }
      if {![llength $early(flop)]} {
        error "clk reaches no register in $copy"
      }
      set flop_min [format %.2f [tcl::mathfunc::min {*}$early(flop)]]
      set flop_max [format %.2f [tcl::mathfunc::max {*}$late(flop)]]
      set mean [format %.2f [expr {([tcl::mathop::+ {*}$early(flop)] + [tcl::mathop::+ {*}$late(flop)]) \
        / (2.0 * [llength $early(flop)])}]]
      set earliest [tcl::mathfunc::min {*}$early(flop) {*}$early(macro)]
      set latest   [tcl::mathfunc::max {*}$late(flop) {*}$late(macro)]
    }
    set tap_min [arrival $tap min]
    set tap_max [arrival $tap max]
    lappend lines [format "%-10s %-9s %-22s %8.2f %8.2f %8.2f %8.2f %7.2f %7.2f %8.2f %8.2f %8.2f %8.2f %8s %8s %8s" \
      clock $copy [get_full_name $tap] $tap_min $tap_max $pin_min $pin_max $slew_min $slew_max \
      [expr {$earliest - $tap_min}] [expr {$latest - $tap_max}] $earliest $latest $flop_min $flop_max $mean]
  }

  # The view's tree, read here from its tables, against the timer's own sum
  if {$form eq "view"} {
    set checked 0
    foreach {side pin value} [reported_latencies] {
      if {[dict exists $modelled $pin]} {
        set mine [lindex [dict get $modelled $pin] [expr {$side eq "min" ? 0 : 1}]]
        if {abs($mine - $value) > 0.05} {
          error "the view's $side clock tree at $pin reads $mine here and $value in report_clock_latency"
        }
        incr checked
      }
    }
    lappend lines [format "%-10s %d" tree_checked $checked]
  }

  lappend lines [format "%-10s %d" end [expr {[clock seconds] - $seconds}]]
  set channel [open $table w]
  puts $channel [join $lines \n]
  close $channel

  # Worst path of each class over every copy
  set text ""
  foreach {class spec} $worst_specs {
    foreach side {max min} {
      with_output_to_variable output [list report_checks {*}$spec -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 2]
      append text "=== $class, [expr {$side eq "max" ? "setup" : "hold"}], worst of every copy\n$output\n"
    }
  }
  set channel [open $::env(REPORT) w]
  puts -nonewline $channel $text
  close $channel

  puts "Abstract vs flat: $form $corner, [llength $copies] copies, [expr {[clock seconds] - $seconds}] s"
}

# =============================================================================
# Comparison
# =============================================================================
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
  return [list [lindex $head 1] [lindex $head 2] [lmap row $rows {regexp -inline -all {\S+} $row}]]
}

proc direction {delta} {
  if {abs($delta) < 0.005} {
    return equal
  }
  expr {$delta > 0 ? "optimistic" : "pessimistic"}
}

proc spread {values} {
  format "%.2f..%.2f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc compare_tables {} {
  global table
  set data [dict create]
  foreach file $::env(TABLES) {
    lassign [read_table $file] form corner rows
    foreach row $rows {
      switch -- [lindex $row 0] {
        input - output {
          lassign $row kind copy class pins side slack
          dict set data $corner $form path $class $side $copy $slack
        }
        clock {
          lassign $row - copy tap tap_min tap_max - - - - tree_min tree_max earliest latest - - mean
          foreach name {tap_min tap_max tree_min tree_max earliest latest mean} {
            dict set data $corner $form clock $name $copy [set $name]
          }
        }
        reference {
          dict set data $corner $form reference [lrange $row 1 end]
        }
      }
    }
  }

  set lines {}
  lappend lines "Top netlist on the partition's Liberty view (view) against flat timing (flat)."
  lappend lines "Difference: the view's slack less the flat slack, optimistic where the view shows more."
  lappend lines "Per copy: the smallest and largest difference over u_slice0..7."
  foreach corner [lsort [dict keys $data]] {
    foreach form {view flat} {
      if {![dict exists $data $corner $form]} {
        error "no $form table at $corner"
      }
    }
    lappend lines ""
    lappend lines "=== [string toupper $corner]"
    lappend lines [format "%-11s %-5s %9s %9s %10s %17s  %s" class side view flat difference "per copy" direction]
    set view [dict get $data $corner view path]
    set flat [dict get $data $corner flat path]
    foreach class [dict keys $view] {
      foreach side {setup hold} {
        set copies [lsort [dict keys [dict get $view $class $side]]]
        if {![dict exists $flat $class $side] || [lsort [dict keys [dict get $flat $class $side]]] ne $copies} {
          error "the forms time different copies for $class $side at $corner"
        }
        set deltas [lmap copy $copies {expr {[dict get $view $class $side $copy] - [dict get $flat $class $side $copy]}}]
        set view_worst [tcl::mathfunc::min {*}[dict values [dict get $view $class $side]]]
        set flat_worst [tcl::mathfunc::min {*}[dict values [dict get $flat $class $side]]]
        set delta [expr {$view_worst - $flat_worst}]
        lappend lines [format "%-11s %-5s %9.2f %9.2f %+10.2f %+8.2f..%+7.2f  %s" $class $side $view_worst $flat_worst \
          $delta [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] [direction $delta]]
      }
    }

    # Clock at the copies, each figure over the eight
    lappend lines ""
    lappend lines [format "%-24s %15s %15s %15s" "clock (ps)" view flat "view less flat"]
    set view [dict get $data $corner view clock]
    set flat [dict get $data $corner flat clock]
    foreach {title name} {"tap, early" tap_min "tap, late" tap_max "tree from tap, early" tree_min
                          "tree from tap, late" tree_max "earliest sink" earliest "latest sink" latest} {
      set copies [lsort [dict keys [dict get $view $name]]]
      set deltas [lmap copy $copies {expr {[dict get $view $name $copy] - [dict get $flat $name $copy]}}]
      lappend lines [format "%-24s %15s %15s %15s" $title [spread [dict values [dict get $view $name]]] \
        [spread [dict values [dict get $flat $name]]] [spread $deltas]]
    }

    # Reference register of the port budgets, and the copies' own mean
    lappend lines ""
    foreach form {view flat} {
      lassign [dict get $data $corner $form reference] pin early late mean
      lappend lines [format "reference, %-4s %-40s early %7.2f late %7.2f mean %7.2f" $form $pin $early $late $mean]
    }
    set shift [lmap index {1 2 3} {expr {[lindex [dict get $data $corner view reference] $index] \
      - [lindex [dict get $data $corner flat reference] $index]}}]
    lappend lines [format "reference, view less flat %-30s early %+7.2f late %+7.2f mean %+7.2f" "" {*}$shift]
    set block [lindex [dict get $data $corner flat reference] 3]
    lappend lines [format "flat mean of each copy's flops %s, %s from the block's mean" \
      [spread [dict values [dict get $flat mean]]] [spread [lmap value [dict values [dict get $flat mean]] {expr {$value - $block}}]]]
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
