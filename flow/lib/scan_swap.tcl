# =============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan versions
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl

open_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# A scan flop has two more pins than the plain one, so each flop is made
# anew under its own name with its connections carried over. The scan inputs
# stay open until the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  # Flops kept off the chains
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # Swap with the same connections
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept kept off the chains"

save_stage
