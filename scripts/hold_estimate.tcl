# =============================================================================
# hold_estimate.tcl
# Hold slack of listed ends as the routed ECO reads it
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

set corners   $::env(CORNERS)
set parasitic $::env(PARASITICS)
set order     [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "flow"}]
set ends_file $::env(ENDS)
set table     $::env(TABLE)
set report    $::env(REPORT)
set fields    [expr {[info exists ::env(FIELDS)] ? $::env(FIELDS) : {slew cap fanout}}]

# The flow extracts the database and reads the one file into every corner.
proc read_wires {} {
  global parasitic build_dir platform_dir
  if {$parasitic eq "extract"} {
    set parasitic $build_dir/extracted.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $parasitic
  }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $parasitic
  }
}

# =============================================================================
# Design
# =============================================================================
# The flow reads the constraints before the wires, so the port budgets'
# reference register is chosen on unwired clock nets. Order wires_first
# chooses it on the extracted ones, as sign-off does, and order reread reads
# the constraints again once the wires are in, as the partition ECO's hold
# round does.
set ::clock_tree_built 1
if {$order eq "flow"} {
  open_stage $corners
  read_wires
} elseif {$order eq "reread"} {
  open_stage $corners
  read_wires
  read_sdc $::env(SDC_FILE)
} else {
  read_libraries $corners
  read_db $::env(STAGE_IN)
  read_wires
  apply_settings
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# =============================================================================
# Corners
# =============================================================================
set scene [lindex [sta::scenes] end]
foreach candidate [sta::scenes] {
  if {[$candidate name] eq "FF"} {
    set scene $candidate
  }
}
set scene_name [$scene name]
puts "Scenes: [lmap candidate [sta::scenes] {$candidate name}], FF read from $scene_name"

foreach candidate [sta::scenes] {
  puts [format "Worst hold %-8s %8.2f ps" [$candidate name] \
    [sta::time_sta_ui [sta::worst_slack_scene $candidate min]]]
}

# =============================================================================
# Ends
# =============================================================================
set channel [open $ends_file]
set ends [split [string trim [read $channel]] \n]
close $channel

file delete $report
set output [open $table w]
puts $output [join {end slack start} \t]
foreach end $ends {
  set paths {}
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports -quiet $end]
  }
  if {[llength $pin]} {
    set paths [find_timing_paths -path_delay min -to $pin -scenes $scene_name \
      -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    puts $output [join [list $end - -] \t]
    continue
  }
  set path [lindex $paths 0]
  puts $output [join [list $end [format %.3f [expr {[$path slack] * 1e12}]] \
    [get_full_name [get_property $path startpoint]]] \t]
  report_checks -path_delay min -to $pin -scenes $scene_name -format full_clock_expanded \
    -fields $fields -digits 4 >> $report
}
close $output

# =============================================================================
# Every end under 100 ps
# =============================================================================
set output [open $::env(ALL_TABLE) w]
puts $output [join {end slack start} \t]
foreach path [find_timing_paths -path_delay min -scenes $scene_name -slack_max 100 \
  -group_path_count 1000000 -endpoint_path_count 1] {
  set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  puts $output [join [list $end [format %.3f [expr {[$path slack] * 1e12}]] $start] \t]
}
close $output

# =============================================================================
# Partition view at each corner
# =============================================================================
# One partition output's clock-to-output arc at every corner, to show which
# view each corner's delay comes from.
set view_pin [get_pins -quiet u_slice3/opd_src2\[60\]]
if {[llength $view_pin]} {
  foreach candidate [sta::scenes] {
    set name [$candidate name]
    report_checks -path_delay min -through $view_pin -scenes $name -format full \
      -digits 4 > $build_dir/view_$name.rpt
  }
}
