# =============================================================================
# route.tcl
# Routing steps shared by both levels
# =============================================================================

# Lowest and highest signal layers
lassign [split $signal_layers -] bottom_layer top_layer

# Filler cells of every flavour, since the placer matches the implant of
# the cells beside a gap
set filler_cells {
  FILLER_ASAP7_75t_R    FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
}

# =============================================================================
# Detailed route
# =============================================================================
# Violations that the router leaves in its report
proc route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report at $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Antenna repair and re-route, until the checker finds nothing or a round
# gains nothing
proc cure_antennas {stage} {
  global reports bottom_layer top_layer
  set left [check_antennas -report_file $reports/${stage}_antenna.rpt]
  set round 0
  while {$left > 0 && $round < 3} {
    incr round
    repair_antennas
    detailed_route -output_drc $reports/${stage}_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set before $left
    set left [check_antennas -report_file $reports/${stage}_antenna.rpt]
    puts "Antennas: round $round left $left of $before"
    if {$left >= $before} {
      break
    }
  }
  return $left
}

# =============================================================================
# Timing on extracted wires
# =============================================================================
# One SPEF serves both corners, since the kit has one set of extraction
# rules. The summary gives each corner's worst and total slack in ps.
proc report_extracted {spef report} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }

  set summary [format "%-8s %10s %10s %10s %10s\n" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    append summary [format "%-8s %10.2f %10.2f %10.2f %10.2f\n" [$scene name] {*}$values]
  }
  puts -nonewline $summary

  set channel [open $report w]
  puts $channel $summary
  close $channel
  foreach command {
    {report_design_area}
    {report_clock_skew}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay min -group_path_count 10 -format end}
    {report_checks -path_delay max}
    {report_checks -path_delay min}
  } {
    tee -quiet -append -file $report $command
  }
}
