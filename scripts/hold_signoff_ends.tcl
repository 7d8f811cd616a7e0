# =============================================================================
# hold_signoff_ends.tcl
# Sign-off path reports of the listed hold ends
# =============================================================================

set channel [open $::env(ENDS)]
set ends [split [string trim [read $channel]] \n]
close $channel

file delete ends.rpt
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports $end]
  }
  report_checks -path_delay min -to $pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> ends.rpt
}
