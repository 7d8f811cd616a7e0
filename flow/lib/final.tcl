# =============================================================================
# final.tcl
# Final database, netlist and timing on extracted wires
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
open_stage {SS FF}

# =============================================================================
# Final views
# =============================================================================
# The database is written ahead of extraction, which drops the router's
# patches.
save_stage
write_sdc $::env(STAGE_OUT).sdc

# Fillers and taps carry no signal, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

# =============================================================================
# Timing
# =============================================================================
report_extracted $::env(STAGE_OUT).spef $reports/6_final.rpt
