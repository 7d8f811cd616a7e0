# =============================================================================
# synth.tcl
# gatesyn script for either level
# =============================================================================

source flow/lib/asap7.tcl

set design  $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================
# Standard cells come first because the first Liberty file sets the units.
read_liberty -dont_use $dont_use_cells {*}[liberty_files SS]
foreach macro $::env(MACROS) {
  read_liberty [macro_liberty $macro SS]
}

read_lef $tech_lef {*}[cell_lefs]
set_platform_rc

# Tie cells
set_tie_cells -per_port -high $tie_high -low $tie_low

# =============================================================================
# Design
# =============================================================================
# File list entries count from the list's folder unless they exist as given.
set list   $::env(RTL_LIST)
set source {}
foreach line [split [read [set channel [open $list]]] \n] {
  set entry [string trim $line]
  if {$entry eq "" || [string match {#*} $entry] || [string match {//*} $entry]} {
    continue
  }
  if {![file exists $entry]} {
    set entry [file join [file dirname $list] $entry]
  }
  lappend source $entry
}
close $channel

# Hardened blocks as black boxes
set options {}
foreach macro $::env(MACROS) {
  if {![is_kit_macro $macro]} {
    lappend options -blackbox $macro
  }
}

read_rtl -top $design -ignore_assertions {*}$options {*}$source

# Registers stay one to one with the RTL, each holding its own polarity, so
# that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No port buffers in layout
set_layout_estimate -no_port_buffers

# Constraints with sign-off's procedures
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# =============================================================================
# Build and reports
# =============================================================================
# Inner stages beside the netlist, as eqcheck's hints
synthesize -stages [file rootname $netlist]_stages

write_netlist $netlist

# Reports
report_results    > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_estimate   > $reports/synth_estimate.rpt

# =============================================================================
# Threshold share
# =============================================================================
# At most 35% of the cells may be SLVT
set slvt_limit 0.35

set cells 0
set slvt  0
foreach line [split [read [set channel [open $reports/synth_cells.rpt]]] \n] {
  if {[regexp {^\s*([0-9]+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
    incr cells $count
    if {$flavour eq "SL"} {
      incr slvt $count
    }
  }
}
close $channel

set share [expr {$cells ? double($slvt) / $cells : 0.0}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of the netlist, over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
