# =============================================================================
# flat_timing.tcl
# Flat timing of both routed levels at one corner
# =============================================================================

source flow/lib/asap7.tcl

set corner    [string toupper $::env(CORNER)]
set partition $::env(PARTITION)
set figures   $::env(FIGURES)
set report    $::env(REPORT)

# =============================================================================
# Design
# =============================================================================
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach macro $::env(MACROS) {
  read_liberty [macro_liberty $macro $corner]
}

# The partition is read as its netlist, so the top links through it.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $copies]} {
  error "the top holds no instance of $partition"
}

read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

# =============================================================================
# Constraints
# =============================================================================
# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The partition's constraints derate the register file macro by 10% each way
# and the top's do not, since the top sees the macro only inside the
# partition's views. Flat, the derate is applied here again.
foreach macro $::env(MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  error "clk is not propagated"
}

# =============================================================================
# Output
# =============================================================================
set results {}
proc figure {name value} {
  global results
  lappend results [format "%-24s %.2f" $name $value]
  puts [format "Figure: %-24s %10.2f" $name $value]
}

set text {}
proc record {title command} {
  global text
  with_output_to_variable output $command
  append text "=== $title\n$output\n"
}

# =============================================================================
# Slack
# =============================================================================
figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns  [worst_slack -min]
figure hold_tns  [total_negative_slack -min]

# Register to register across both levels, without the port paths
proc register_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                  -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path from register to register"
  }
  return $worst
}
figure register_setup_wns [register_slack max]
figure register_hold_wns  [register_slack min]

record "Setup endpoints" {report_checks -path_delay max -group_path_count 20 -format end -digits 2}
record "Worst setup path" {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2}
record "Hold endpoints" {report_checks -path_delay min -group_path_count 20 -format end -digits 2}
record "Worst hold path" {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2}
record "Worst hold path between registers" {report_checks -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -path_delay min -format full_clock_expanded -digits 2}

# =============================================================================
# Unconstrained endpoints
# =============================================================================
# An input port that drives nothing is listed too. Those are counted apart.
with_output_to_variable check {check_setup -verbose -unconstrained_endpoints}
append text "=== Unconstrained endpoints\n$check\n"
set listed 0
regexp {There are ([0-9]+) unconstrained endpoints} $check -> listed
set unloaded 0
set found 0
foreach line [split $check \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr found
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      incr unloaded
    }
  }
}
if {$found != $listed} {
  error "check_setup gave $listed unconstrained endpoints and listed $found"
}
figure unconstrained   [expr {$listed - $unloaded}]
figure unloaded_inputs $unloaded

# =============================================================================
# Clock sinks
# =============================================================================
# Register clock pins of clk, and every clock pin of the macros, which have
# write clocks that the timer counts as no register's
set sinks [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set flops [dict size $sinks]
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && $clock in [get_property $pin clocks]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
if {!$flops} {
  error "clk reaches no register"
}

# Late rising arrival, counted from the clk port
proc late {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "no arrival at [get_full_name $pin]"
  }
  return $arrival
}

set latencies {}
set register_latencies {}
set macro_pins 0
set ranked {}
dict for {name pin} $sinks {
  set latency [late $pin]
  lappend latencies $latency
  lappend ranked [list $latency $name]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
    incr macro_pins
  } else {
    lappend register_latencies $latency
  }
}
set latest   [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]

set ranked [lsort -real -index 0 $ranked]
append text "=== Clock sinks of clk, late arrival from the clk port\n"
foreach {title entries} [list earliest [lrange $ranked 0 4] latest [lrange $ranked end-4 end]] {
  foreach entry $entries {
    append text [format "%-9s %10.2f  %s\n" $title {*}$entry]
  }
}
append text \n

# Skew is the latest less the earliest late arrival, over every sink and over
# the flops alone.
figure registers        [llength $register_latencies]
figure macro_clock_pins $macro_pins
figure insertion_max    $latest
figure insertion_min    $earliest
figure skew             [expr {$latest - $earliest}]
figure register_skew    [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]

# =============================================================================
# Partition taps and trees
# =============================================================================
# A partition's clk pin is a hierarchical pin, which has no arrival of its
# own, so the tap that drives it stands for it. The tree inside then counts
# the wire from the tap on.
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

set taps   {}
set trees  {}
set minima {}
set lines [format "%-12s %-28s %10s %10s %10s %8s\n" partition driver tap tree_min tree_max sinks]
foreach copy $copies {
  set name [get_full_name $copy]
  set driver [tap_of [get_pins $name/clk]]
  set tap [late $driver]
  set own {}
  dict for {sink pin} $sinks {
    if {[string match $name/* $sink]} {
      lappend own [expr {[late $pin] - $tap}]
    }
  }
  if {![llength $own]} {
    error "clk reaches no register in $name"
  }
  lappend taps $tap
  lappend trees [tcl::mathfunc::max {*}$own]
  lappend minima [tcl::mathfunc::min {*}$own]
  append lines [format "%-12s %-28s %10.2f %10.2f %10.2f %8d\n" $name [get_full_name $driver] $tap \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [llength $own]]
}
append text "=== Partition taps and trees\n$lines\n"

figure tap_min            [tcl::mathfunc::min {*}$taps]
figure tap_max            [tcl::mathfunc::max {*}$taps]
figure tap_spread         [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
figure partition_tree_min [tcl::mathfunc::min {*}$minima]
figure partition_tree_max [tcl::mathfunc::max {*}$trees]

# =============================================================================
# Files
# =============================================================================
set file [open $report w]
puts -nonewline $file $text
close $file

set file [open $figures w]
puts $file [join $results \n]
close $file
