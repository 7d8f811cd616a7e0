# =============================================================================
# block_clock.tcl
# Clock tree latency inside a hardened block
# =============================================================================

# Latency of the tree inside a hardened block at one corner, from the
# min_clock_tree_path or max_clock_tree_path arc on its clk pin in the block's
# view, at the slew that reaches the pin
proc block_latency {macro corner arc slew} {
  set file [open [macro_liberty $macro $corner]]
  set text [read $file]
  close $file

  set pin [string first {pin("clk")} $text]
  set at  [string first "timing_type : $arc;" $text $pin]
  if {$pin < 0 || $at < 0} {
    error "the view of $macro at $corner has no $arc on clk"
  }
  regexp -start $at {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set delays [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $delays 0]
  }

  # Linear between the table's slews, held at its ends
  regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index
  set slews [split $index ,]
  set slew  [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  for {set upper 1} {$upper < [llength $slews] - 1 && [lindex $slews $upper] < $slew} {incr upper} {}
  lassign [lrange $slews  [expr {$upper - 1}] $upper] slew0 slew1
  lassign [lrange $delays [expr {$upper - 1}] $upper] delay0 delay1
  expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}
}
