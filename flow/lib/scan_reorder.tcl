# =============================================================================
# scan_reorder.tcl
# Scan chains put in clock order once the tree stands
# =============================================================================

# Each chain keeps its flops and its ports; only the order within it changes,
# which scan_order.py finds: short steps, and few that capture on a later
# clock edge than they launch on, since those need hold buffers. Stitched by
# location alone, such steps took 2,900 hold buffers of a partition's 3,650
# (run release-1.0-2); of the steps whose capture came 1 to 2 ps after their
# launch at the fast corner, a fifth had one, and of those 3 ps after, half.
#
# The level sets scan_chains (setup.tcl); the timer must hold the built tree
# with propagated clocks and placement parasitics.

# A step whose capture comes more than scan_window picoseconds after its
# launch, at the fast corner, costs scan_detour microns of wire more.
set scan_window 1.5
set scan_detour 50

set block [ord::get_db_block]

# =============================================================================
# Chains as stitched
# =============================================================================
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm SI] ne "NULL"}
}

# The flop or port that drives a scan input, back through the buffer and
# inverter pairs that repair put on the way; as {object inversions}
proc scan_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan input [[$iterm getInst] getName] is not connected"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [lindex $bterms 0] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] at [[$iterm getInst] getName]/SI has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list $inst $inversions]
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      error "scan input of [[$iterm getInst] getName] is driven by $master [$inst getName]"
    }
  }
}

set successor [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] source inversions
  if {$inversions % 2} {
    error "scan input of [$inst getName] sees its source inverted"
  }
  set key [expr {[string match *dbBTerm* $source] ? "port:[$source getName]" : [$source getName]}]
  if {[dict exists $successor $key]} {
    error "$key drives two scan inputs"
  }
  dict set successor $key $inst
}

# Flops of each chain from its input port, and the net at the chain's start
set chain_flops [dict create]
set chain_head  [dict create]
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set key "port:scan_in\[$chain\]"
    if {![dict exists $successor $key]} {
      error "scan_in\[$chain\] drives no scan input"
    }
    set flop [dict get $successor $key]
    dict set chain_head $chain [[$flop findITerm SI] getNet]
    set flops {}
    while {1} {
      lappend flops $flop
      if {![dict exists $successor [$flop getName]]} {
        break
      }
      set flop [dict get $successor [$flop getName]]
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne [[[lindex $flops end] getFirstOutput] getNet]} {
      error "chain $chain does not end on scan_out_buffer_$chain"
    }
    dict set chain_flops $chain $flops
  }
}

# =============================================================================
# New order
# =============================================================================
proc centre_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc chain_length {flops} {
  set total 0.0
  set last ""
  foreach flop $flops {
    set here [centre_um [$flop getBBox]]
    if {$last ne ""} {
      set total [expr {$total + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return $total
}

set channel [open $reports/scan_flops.txt w]
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    puts $channel "port $chain [centre_um [[lindex [$input getBPins] 0] getBBox]]\
      [centre_um [[lindex [$output getBPins] 0] getBBox]]"
    foreach flop [dict get $chain_flops $chain] {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
      puts $channel [format "flop %s %s %s %.3f" $chain [$flop getName] [centre_um [$flop getBBox]] $arrival]
    }
  }
}
close $channel
exec python3 flow/lib/scan_order.py $reports/scan_flops.txt $reports/scan_flops_order.txt \
  --window $scan_window --detour $scan_detour

set ordered_flops [dict create]
set channel [open $reports/scan_flops_order.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] chain name
  dict lappend ordered_flops $chain [$block findInst $name]
}
close $channel

set lines {}
set order {}
set before_total 0.0
set after_total  0.0
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set flops   [dict get $chain_flops $chain]
    set ordered [dict get $ordered_flops $chain]
    if {[llength $ordered] != [llength $flops] || "NULL" in $ordered} {
      error "chain $chain: the new order does not hold its flops"
    }
    set before_total [expr {$before_total + [chain_length $flops]}]
    set after_total  [expr {$after_total + [chain_length $ordered]}]

    # Stitch: the head net to the first flop, each flop's output to the next
    foreach flop $ordered {
      [$flop findITerm SI] disconnect
    }
    set net [dict get $chain_head $chain]
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop getFirstOutput] getNet]
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED

    lappend lines [format "%-7s %-8s %s %s" $chain [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    foreach flop $ordered {
      lappend order "$chain [$flop getName]"
    }
  }
}

# =============================================================================
# Buffers and inverters left driving nothing
# =============================================================================
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    if {[string match clock_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

# =============================================================================
# Reports
# =============================================================================
set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-7s %-8s %s" "# chain" length "first last"]
puts $channel [join $lines \n]
close $channel

set channel [open $reports/scan_order.txt w]
puts $channel [join $order \n]
close $channel

puts [format "Scan order: %d chains in clock order, %d buffers and inverters left without a load removed" \
  [llength $lines] $removed]
puts [format "Scan order: chain wire by the flops' centres %.0f um before, %.0f um after" \
  $before_total $after_total]
