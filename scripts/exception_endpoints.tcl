# =============================================================================
# exception_endpoints.tcl
# Endpoints and startpoints under each timing exception
# =============================================================================

source flow/lib/asap7.tcl

set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)
set sdc    $::env(SDC_FILE)
set table  $::env(TABLE)
set report $::env(REPORT)

set datapath_clock clk

# A query that returns this many paths in one group, or to one endpoint, may
# have left paths out, and the session then fails.
set group_cap    [expr {[info exists ::env(GROUP_CAP)] ? $::env(GROUP_CAP) : 1000000}]
set endpoint_cap [expr {[info exists ::env(ENDPOINT_CAP)] ? $::env(ENDPOINT_CAP) : 200}]

# =============================================================================
# Design
# =============================================================================
set libraries [liberty_files $corner]
foreach macro $::env(MACROS) {
  lappend libraries [macro_liberty $macro $corner]
}
foreach file [concat $libraries [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $sdc]] {
  if {![file readable $file]} {
    error "missing design file $file"
  }
}

foreach file $libraries {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

foreach macro $::env(MACROS) {
  if {![llength [get_cells -quiet -filter "ref_name == $macro" *]]} {
    error "the top holds no instance of $macro"
  }
}
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $sdc

if {![llength [get_clocks -quiet $datapath_clock]]} {
  error "the constraints create no clock $datapath_clock"
}
set period [get_property [get_clocks $datapath_clock] period]

# =============================================================================
# Exceptions as written
# =============================================================================
# The SDC is split into whole commands. An exception inside a block or a
# sourced file would be missed, so either one stops the session.
set path_kinds {set_false_path set_max_delay set_min_delay set_multicycle_path}
set case_kinds {set_case_analysis}
set other_kinds {set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_data_check}
set all_kinds [concat $path_kinds $case_kinds $other_kinds]
set kind_pattern "\\m([join $all_kinds |])\\M"

proc sdc_commands {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set commands {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      set first $number
    }
    append text $line \n
    if {[info complete $text] && ![regexp {\\\n$} $text]} {
      lappend commands [list $first [string trim $text]]
      set text ""
    }
  }
  if {$text ne ""} {
    error "$file ends inside a command started at line $first"
  }
  return $commands
}

proc exception_arguments {args} {
  return $args
}

set exceptions {}
foreach command [sdc_commands $sdc] {
  lassign $command line text
  regexp -indices {^\S+} $text span
  set word [string range $text 0 [lindex $span 1]]
  set rest [string range $text [expr {[lindex $span 1] + 1}] end]

  if {$word eq "source"} {
    set sourced [lindex $rest 0]
    if {[regexp {[$\[]} $sourced] || ![file readable $sourced]} {
      error "[file tail $sdc]:$line sources $sourced, which cannot be read"
    }
    set channel [open $sourced]
    set body [read $channel]
    close $channel
    if {[regexp $kind_pattern $body]} {
      error "[file tail $sdc]:$line sources $sourced, which sets exceptions that are not analysed"
    }
    continue
  }
  if {$word in $other_kinds} {
    error "[file tail $sdc]:$line: $word is not analysed here"
  }
  if {$word ni $path_kinds && $word ni $case_kinds} {
    if {[regexp $kind_pattern $text]} {
      error "[file tail $sdc]:$line holds an exception inside a block"
    }
    continue
  }

  # Arguments as the timer read them, with their objects found again
  set arguments [uplevel #0 "::exception_arguments $rest"]
  lappend exceptions [dict create index [expr {[llength $exceptions] + 1}] line $line kind $word \
    arguments $arguments text [regsub -all {\s+} [string map {\\\n " "} $text] " "]]
}
if {![llength $exceptions]} {
  puts "The constraints set no exception."
}

# Options of a path exception: the paths it names and the checks it sets
proc parse_path_exception {kind arguments} {
  set spec {}
  set flags {}
  set value ""
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
      -through - -rise_through - -fall_through {
        lappend spec $word [lindex $arguments [incr position]]
      }
      -comment {
        incr position
      }
      -setup - -hold - -rise - -fall - -ignore_clock_latency - -reset_path - -start - -end {
        lappend flags $word
      }
      default {
        if {$value ne "" || [string match -* $word]} {
          error "$kind: cannot read option $word"
        }
        set value $word
      }
    }
  }
  switch -- $kind {
    set_max_delay {
      set sides max
    }
    set_min_delay {
      set sides min
    }
    set_multicycle_path {
      set sides [expr {"-hold" in $flags ? "min" : "max min"}]
    }
    set_false_path {
      if {"-setup" in $flags && "-hold" ni $flags} {
        set sides max
      } elseif {"-hold" in $flags && "-setup" ni $flags} {
        set sides min
      } else {
        set sides {max min}
      }
    }
  }
  return [dict create spec $spec flags $flags sides $sides]
}

# =============================================================================
# Paths and their classes
# =============================================================================
set capped {}

proc paths {side spec {unconstrained 0}} {
  global group_cap endpoint_cap capped
  set options [list -path_delay $side -group_path_count $group_cap -endpoint_path_count $endpoint_cap \
    -unique_paths_to_endpoint]
  if {$unconstrained} {
    lappend options -unconstrained
  }
  set found [find_timing_paths {*}$options {*}$spec]
  set groups [dict create]
  set ends [dict create]
  foreach end $found {
    dict incr groups [$end path_group_name]
    dict incr ends [get_full_name [get_property $end endpoint]]
  }
  dict for {group count} $groups {
    if {$count >= $group_cap} {
      lappend capped "$count paths in group $group"
    }
  }
  dict for {name count} $ends {
    if {$count >= $endpoint_cap} {
      lappend capped "$count paths to $name"
    }
  }
  return $found
}

proc clock_names {clocks} {
  lsort -unique [lmap clock $clocks {get_name $clock}]
}

# A register's clock when the path end has none, as for an unconstrained path
proc pin_clock {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      set clocks [concat $clocks [get_property $other clocks]]
    }
  }
  join [clock_names $clocks] +
}

proc start_clock {end} {
  set clock [get_property $end startpoint_clock]
  if {$clock ne ""} {
    return [get_name $clock]
  }
  pin_clock [get_property $end startpoint]
}

proc end_clock {end} {
  set clock [get_property $end endpoint_clock]
  if {$clock ne ""} {
    return [get_name $clock]
  }
  pin_clock [get_property $end endpoint]
}

proc start_class {end} {
  set pin [get_property $end startpoint]
  set clock [start_clock $end]
  if {[$pin is_top_level_port]} {
    if {$clock eq ""} {
      return "port [get_full_name $pin]"
    }
    return "ports of $clock"
  }
  set kind registers
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
    set kind partitions
  }
  if {$clock eq ""} {
    return "$kind without clock"
  }
  return "$kind of $clock"
}

# One entry a startpoint, endpoint and check side
proc classify {found side entries} {
  global datapath_clock
  foreach end $found {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set key [list $start $finish $side]
    if {[dict exists $entries $key]} {
      continue
    }
    set launch [start_clock $end]
    set capture [end_clock $end]
    set class [start_class $end]
    set inside [expr {$launch eq $datapath_clock && $capture eq $datapath_clock && ![string match "port *" $class]}]
    dict set entries $key [dict create class $class capture $capture inside $inside pin [get_property $end endpoint]]
  }
  return $entries
}

# Instance names without bit indices and cell suffixes
proc group_name {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$[^/]*} $name {} name
  return $name
}

# A startpoint's instance group, or the port itself
proc start_group {name} {
  if {![string match */* $name]} {
    return $name
  }
  group_name [file dirname $name]
}

# =============================================================================
# Path exceptions
# =============================================================================
# A false path hides the paths it names, so it is taken off while they are
# found and every path exception is then set again in the order written.
proc reapply_path_exceptions {} {
  global exceptions path_kinds
  foreach exception $exceptions {
    if {[dict get $exception kind] in $path_kinds} {
      uplevel #0 [list [dict get $exception kind] {*}[dict get $exception arguments]]
    }
  }
}

proc path_exception_entries {exception} {
  set kind [dict get $exception kind]
  set parsed [parse_path_exception $kind [dict get $exception arguments]]
  set spec [dict get $parsed spec]
  set entries [dict create]

  if {$kind eq "set_false_path"} {
    set removal {}
    foreach flag {-setup -hold -rise -fall} {
      if {$flag in [dict get $parsed flags]} {
        lappend removal $flag
      }
    }
    unset_path_exceptions {*}$removal {*}$spec
    foreach side [dict get $parsed sides] {
      set entries [classify [paths $side $spec 1] $side $entries]
    }
    reapply_path_exceptions
    foreach side [dict get $parsed sides] {
      if {[llength [paths $side $spec]]} {
        error "[dict get $exception text] still leaves $side paths timed once set again"
      }
    }
    return $entries
  }

  # A delay or multicycle path keeps its paths timed, and only those that it
  # sets are counted.
  foreach side [dict get $parsed sides] {
    set governed {}
    foreach end [paths $side $spec] {
      set delay [$end is_path_delay]
      if {($kind eq "set_multicycle_path") != $delay} {
        lappend governed $end
      }
    }
    set entries [classify $governed $side $entries]
  }
  return $entries
}

# =============================================================================
# Case analysis
# =============================================================================
# The edges that a constant disables are those that report_disabled_edges
# lists with it and not without it. A cell arc or check is cut only when no
# path runs through it with the constant set, since the timer can disable
# some conditional arcs of a pin pair and keep others.
proc disabled_edges {} {
  with_output_to_variable text {report_disabled_edges}
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  lsort -unique $lines
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "disabled edge names $name, which is no single pin"
  }
  return $pin
}

proc any_path {spec} {
  llength [find_timing_paths -path_delay min_max -unconstrained -group_path_count 1 -endpoint_path_count 1 {*}$spec]
}

proc case_entries {exception} {
  set arguments [dict get $exception arguments]
  if {[llength $arguments] != 2} {
    error "[dict get $exception text]: cannot read the value and pins"
  }
  lassign $arguments value pins

  set with [disabled_edges]
  unset_case_analysis $pins
  set without [disabled_edges]
  set_case_analysis $value $pins

  set known [dict create]
  foreach line $without {
    dict set known $line 1
  }

  # Checks, cell arcs and constant loads that the constant cuts
  set checks [dict create]
  set arcs [dict create]
  set loads [dict create]
  foreach line $with {
    if {[dict exists $known $line]} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] first second third
    set instance [llength [get_cells -quiet $first]]
    if {[string match */* $second] || ([llength [get_ports -quiet $second]] && !$instance)} {
      dict set loads $second [pin_object $second]
    } elseif {$instance && $third ne "" && ![string match */* $third]} {
      set from [pin_object $first/$second]
      set to [pin_object $first/$third]
      if {[get_property $to direction] eq "input"} {
        dict set checks $first/$third $to
      } else {
        dict set arcs $first/$third/$second [list $from $to]
      }
    } else {
      error "cannot read disabled edge: $line"
    }
  }

  set cut_checks {}
  dict for {name pin} $checks {
    if {![any_path [list -to $pin]]} {
      lappend cut_checks $pin
    }
  }
  set cut_arcs [dict create]
  dict for {name pair} $arcs {
    lassign $pair from to
    if {![any_path [list -through $from -through $to]]} {
      dict lappend cut_arcs [get_full_name $to] $from
    }
  }
  set cut_loads {}
  dict for {name pin} $loads {
    if {![any_path [list -through $pin]]} {
      lappend cut_loads $pin
    }
  }

  # Every path through a cut edge is lost when the constant is set.
  unset_case_analysis $pins
  set entries [dict create]
  foreach side {max min} {
    if {[llength $cut_checks]} {
      set entries [classify [paths $side [list -to $cut_checks] 1] $side $entries]
    }
    dict for {to froms} $cut_arcs {
      set entries [classify [paths $side [list -through $froms -through [pin_object $to]] 1] $side $entries]
    }
    if {[llength $cut_loads]} {
      set entries [classify [paths $side [list -through $cut_loads] 1] $side $entries]
    }
  }
  set_case_analysis $value $pins
  return $entries
}

# =============================================================================
# Datapath endpoints still timed
# =============================================================================
# The worst datapath-clock path into each covered endpoint of that clock must
# be an ordinary check one period long. Where none is timed, the endpoint's
# fan-in must hold no register of the clock.
proc period_status {pins} {
  global datapath_clock group_cap
  set status [dict create]
  foreach pin $pins {
    dict set status [get_full_name $pin] [list none -]
  }
  if {![llength $pins]} {
    return $status
  }
  foreach end [find_timing_paths -path_delay max -from [get_clocks $datapath_clock] -to $pins \
                 -endpoint_path_count 1 -group_path_count $group_cap] {
    set name [get_full_name [get_property $end endpoint]]
    set result [expr {[one_period $end] ? "period" : "other"}]
    if {[lindex [dict get $status $name] 0] ne "period"} {
      dict set status $name [list $result [format %.2f [get_property $end slack]]]
    }
  }
  return $status
}

# An ordinary check whose capture edge is one period after the launch. The
# design has rising-edge registers only, so the launch is at 0.
proc one_period {end} {
  global period
  if {[$end is_path_delay] || [$end is_unconstrained]} {
    return 0
  }
  expr {abs([sta::time_sta_ui [$end target_clk_time]] - $period) < 0.01}
}

proc fanin_holds_clock {pin} {
  global datapath_clock
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} {
      continue
    }
    if {$datapath_clock in [clock_names [get_property $start clocks]]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Measurement
# =============================================================================
# Slack to compare once every exception has been taken off and set again
proc fingerprint {} {
  format "%.3f %.3f %.3f" [worst_slack -max] [worst_slack -min] [total_negative_slack -max]
}
set initial [fingerprint]

# Timed endpoints
proc timed_endpoints {side} {
  global group_cap capped
  set names [dict create]
  set found [find_timing_paths -path_delay $side -group_path_count $group_cap -endpoint_path_count 1]
  foreach end $found {
    dict set names [get_full_name [get_property $end endpoint]] 1
  }
  if {[llength $found] >= $group_cap} {
    lappend capped "[llength $found] $side paths over all endpoints"
  }
  return $names
}
set timed_max [timed_endpoints max]
set timed_min [timed_endpoints min]
set timed_all [dict merge $timed_max $timed_min]

set rows {}
set covered_all [dict create]
set endpoint_rows {}
set details ""
set seconds [clock seconds]

# Exceptions one by one
foreach exception $exceptions {
  set kind [dict get $exception kind]
  if {$kind in $::case_kinds} {
    set entries [case_entries $exception]
  } else {
    set entries [path_exception_entries $exception]
  }

  set endpoints [dict create]
  set capture_of [dict create]
  set clock_ends [dict create]
  set classes [dict create]
  set pairs [dict create]
  set inside [dict create]
  set inside_ends [dict create]
  set groups [dict create]
  set starts [dict create]
  set inside_starts [dict create]
  # Counts and groups
  dict for {key entry} $entries {
    lassign $key start finish
    set origin [start_group $start]
    dict set starts $origin $start 1
    dict set endpoints $finish [dict get $entry pin]
    dict set capture_of $finish [expr {[dict get $entry capture] eq "" ? "-" : [dict get $entry capture]}]
    dict set pairs [list $start $finish] 1
    dict set classes [dict get $entry class] [list $start $finish] 1
    if {[dict get $entry inside]} {
      dict set inside [list $start $finish] 1
      dict set inside_ends $finish 1
      dict set inside_starts $origin $start 1
    }
    if {[dict get $entry capture] eq $datapath_clock} {
      dict set clock_ends $finish [dict get $entry pin]
    }
    dict set groups [group_name $finish] $finish 1
  }
  foreach finish [dict keys $endpoints] {
    dict set covered_all $finish 1
  }

  # Datapath endpoints
  set clock_pins [dict values $clock_ends]
  set at_period 0
  set other 0
  set untimed_fanin 0
  set problems {}
  set worst ""
  set statuses [period_status $clock_pins]
  dict for {name result} $statuses {
    lassign $result status slack
    if {$status eq "period" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $name]
    }
    switch -- $status {
      period {
        incr at_period
      }
      other {
        incr other
        lappend problems "not one period: $name"
      }
      none {
        if {[fanin_holds_clock [dict get $clock_ends $name]]} {
          incr untimed_fanin
          lappend problems "no timed path from $datapath_clock registers in its fan-in: $name"
        }
      }
    }
  }

  # Table row and details
  set class_text [join [lsort [dict keys $classes]] ", "]
  if {$class_text eq ""} {
    set class_text none
  }
  set location "[file tail $sdc]:[dict get $exception line]"
  lappend rows [list exception [dict get $exception index] $location $kind [dict size $endpoints] \
    [llength $clock_pins] [dict size $pairs] $class_text [dict size $inside] $at_period $other $untimed_fanin \
    [dict get $exception text]]

  append details "=== $location [dict get $exception text]\n"
  append details [format "%-30s %d\n" "endpoints" [dict size $endpoints]]
  append details [format "%-30s %d\n" "endpoints of $datapath_clock" [llength $clock_pins]]
  append details [format "%-30s %d\n" "startpoint and endpoint pairs" [dict size $pairs]]
  dict for {class members} $classes {
    append details [format "%-30s %d pairs\n" "from $class" [dict size $members]]
  }
  append details [format "%-30s %d pairs\n" "$datapath_clock to $datapath_clock inside" [dict size $inside]]
  append details [format "%-30s %d\n" "$datapath_clock endpoints at the period" $at_period]
  if {$worst ne ""} {
    append details [format "%-30s %.2f ps into %s\n" "worst of their setup slack" {*}$worst]
  }
  foreach problem $problems {
    append details "$problem\n"
  }
  append details "Startpoint groups:\n"
  foreach group [lsort [dict keys $starts]] {
    append details [format "  %6d  %s\n" [dict size [dict get $starts $group]] $group]
  }
  if {[dict size $inside_starts]} {
    append details "Startpoint groups of the $datapath_clock to $datapath_clock pairs inside:\n"
    foreach group [lsort [dict keys $inside_starts]] {
      append details [format "  %6d  %s\n" [dict size [dict get $inside_starts $group]] $group]
    }
  }
  append details "Endpoint groups:\n"
  foreach group [lsort [dict keys $groups]] {
    append details [format "  %6d  %s\n" [dict size [dict get $groups $group]] $group]
  }
  append details \n

  # Endpoints, each with its clock and worst datapath path
  foreach finish [lsort [dict keys $endpoints]] {
    set result [list - -]
    if {[dict exists $statuses $finish]} {
      set result [dict get $statuses $finish]
    }
    lappend endpoint_rows [list covered [dict get $exception index] $finish [dict get $capture_of $finish] {*}$result]
  }
  foreach finish [lsort [dict keys $inside_ends]] {
    lappend endpoint_rows [list inside [dict get $exception index] $finish]
  }
}

# =============================================================================
# Clock domain crossings
# =============================================================================
# Paths between two clocks, grouped by register, with the endpoints that no
# delay exception holds and those whose hold is still timed
set crossing_rows {}
set clock_list [clock_names [all_clocks]]
foreach launch $clock_list {
  foreach capture $clock_list {
    if {$launch eq $capture} {
      continue
    }
    set spec [list -from [get_clocks $launch] -to [get_clocks $capture]]
    set ends [dict create]
    set counts [dict create]
    set open [dict create]
    foreach end [paths max $spec] {
      set finish [get_full_name [get_property $end endpoint]]
      set start [get_full_name [get_property $end startpoint]]
      set key [list [start_group $start] [group_name $finish]]
      dict set ends $key $finish 1
      dict incr counts $key
      if {![$end is_path_delay]} {
        dict set open $key $finish 1
      }
    }
    set hold_timed [dict create]
    foreach end [paths min $spec] {
      dict set hold_timed [get_full_name [get_property $end endpoint]] 1
    }
    dict for {key finishes} $ends {
      set unbounded [expr {[dict exists $open $key] ? [dict size [dict get $open $key]] : 0}]
      set held 0
      foreach finish [dict keys $finishes] {
        if {[dict exists $hold_timed $finish]} {
          incr held
        }
      }
      lappend crossing_rows [list crossing $launch $capture {*}$key [dict size $finishes] \
        [dict get $counts $key] $unbounded $held]
    }
  }
}

# =============================================================================
# Datapath endpoints of the mode
# =============================================================================
# Every endpoint of the datapath clock whose worst path from that clock is
# an ordinary check one period long, for modes that are compared with this one
set ordinary {}
foreach end [find_timing_paths -path_delay max -from [get_clocks $datapath_clock] -to [get_clocks $datapath_clock] \
               -endpoint_path_count 1 -group_path_count $group_cap] {
  if {[one_period $end]} {
    lappend ordinary [get_full_name [get_property $end endpoint]]
  }
}
set ordinary [lsort -unique $ordinary]

# =============================================================================
# Slack and unconstrained endpoints
# =============================================================================
# For comparing constraints, such as a narrowed exception against the one it
# replaces. An input port that drives nothing is counted apart.
set slack [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

with_output_to_variable check {check_setup -verbose -unconstrained_endpoints}
set listed 0
if {[string trim $check] ne "" && ![regexp {There are ([0-9]+) unconstrained endpoints} $check -> listed]} {
  error "cannot read check_setup: [string range $check 0 200]"
}
set found 0
set unloaded 0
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

set final [fingerprint]
if {$final ne $initial} {
  error "the constraints differ after the exceptions were set again: slack $initial before, $final after"
}

# =============================================================================
# Files
# =============================================================================
set lines {}
lappend lines [join [list mode $mode $corner $sdc $::env(TOP_NETLIST)] \t]
lappend lines [join [list period $datapath_clock $period] \t]
lappend lines [join [list timed [dict size $timed_max] [dict size $timed_min] [dict size $timed_all]] \t]
lappend lines [join [list excepted [dict size $covered_all]] \t]
lappend lines [join [concat slack [lmap value $slack {format %.2f $value}]] \t]
lappend lines [join [list unconstrained [expr {$listed - $unloaded}] $unloaded] \t]
foreach row $rows {
  lappend lines [join $row \t]
}
foreach row $crossing_rows {
  lappend lines [join $row \t]
}
foreach row $endpoint_rows {
  lappend lines [join $row \t]
}
foreach name $ordinary {
  lappend lines [join [list ordinary $name] \t]
}
foreach cap [lsort -unique $capped] {
  lappend lines [join [list capped $cap] \t]
}
lappend lines [join [list end [expr {[clock seconds] - $seconds}]] \t]

set channel [open $table w]
puts $channel [join $lines \n]
close $channel

set text ""
append text [format "%-30s %s\n" mode $mode]
append text [format "%-30s %s\n" corner $corner]
append text [format "%-30s %s\n" constraints $sdc]
append text [format "%-30s %d\n" "timed endpoints, setup" [dict size $timed_max]]
append text [format "%-30s %d\n" "timed endpoints, hold" [dict size $timed_min]]
append text [format "%-30s %d\n" "timed endpoints, either" [dict size $timed_all]]
append text [format "%-30s %d\n" "endpoints under an exception" [dict size $covered_all]]
append text [format "%-30s %d\n" "$datapath_clock endpoints at the period" [llength $ordinary]]
append text [format "%-30s %.2f\n" "setup slack" [lindex $slack 0]]
append text [format "%-30s %.2f\n" "setup total negative slack" [lindex $slack 1]]
append text [format "%-30s %.2f\n" "hold slack" [lindex $slack 2]]
append text [format "%-30s %d\n" "unconstrained endpoints" [expr {$listed - $unloaded}]]
append text [format "%-30s %d\n" "input ports driving nothing" $unloaded]
append text \n
append text $details
append text "=== Crossings\n"
append text [format "%-8s %-8s %-36s %-40s %6s %6s %6s %6s\n" from to "start group" "end group" ends paths open hold]
foreach row $crossing_rows {
  append text [format "%-8s %-8s %-36s %-40s %6d %6d %6d %6d\n" {*}[lrange $row 1 end]]
}
foreach cap [lsort -unique $capped] {
  append text "CAPPED $cap\n"
}

set channel [open $report w]
puts -nonewline $channel $text
close $channel

puts "Exceptions: [llength $rows] in mode $mode, [dict size $covered_all] endpoints covered"
