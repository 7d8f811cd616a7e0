# =============================================================================
# scan_report.tcl
# Scan chain lengths of a routed database
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/lib/eco_edit.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Each chain is followed from its scan input port through the registers'
# scan inputs and outputs to the buffer of its scan output port. The level's
# own chains come first, and the list ends at the first chain that enters a
# hardened block.
set lines [list "# chain length   first last"]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set first ""
  set last  ""
  if {![llength [eco_scan_loads $net]]} {
    break
  }
  while 1 {
    set loads [eco_scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] successors after [expr {$last eq {} ? {its port} : $last}]"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "SI"} {
      break
    }
    set last [[$load getInst] getName]
    if {$first eq ""} {
      set first $last
    }
    incr count
    set net [[[$load getInst] findITerm QN] getNet]
  }
  lappend lines [format "%-7d %-8d %s %s" $chain $count $first $last]
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
