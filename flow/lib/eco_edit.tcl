# =============================================================================
# eco_edit.tcl
# Netlist edits of a functional ECO on a routed level
# =============================================================================

# =============================================================================
# Lookups
# =============================================================================
proc eco_inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $found
}

proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  return $net
}

# Output net of a register, which drives its inverted value
proc eco_qn_net {name} {
  eco_pin_net $name QN
}

proc eco_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "ECO: no port $name"
  }
  $port getNet
}

# The logic output behind a pin, through the buffers and hold cells that the
# repairs put in front of it
proc eco_logic_net {name pin} {
  set net [eco_pin_net $name $pin]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# =============================================================================
# Connections
# =============================================================================
# Clock nets are kept from changes, so their guard is lifted for the edit.
# Every net whose pins change is noted, to be routed again.
set eco_touched [dict create]

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

proc eco_detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    eco_touch $net
    set inst          [$iterm getInst]
    set guarded       [$net isDoNotTouch]
    set inst_guarded  [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $guarded
    $inst setDoNotTouch $inst_guarded
  }
}

proc eco_attach {iterm net} {
  set inst         [$iterm getInst]
  set guarded      [$net isDoNotTouch]
  set inst_guarded [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $guarded
  $inst setDoNotTouch $inst_guarded
  eco_touch $net
}

proc eco_move {iterm net} {
  eco_detach $iterm
  eco_attach $iterm $net
}

# =============================================================================
# ECO logic
# =============================================================================
# The synthesized ECO logic's cells are made under the names that name_proc
# gives, its registers as the scan flops that the layout uses. Input bits
# connect to the nets in the inputs dictionary, and each output bit gets a
# net of its own. Returns the output nets by bit, and appends the new cells
# to eco_created.
set eco_created {}

# Brackets inside a name are escaped, as in the names that the netlist
# reader gives, so that written netlists and parasitics name the same object.
proc eco_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_make_cells {cells ports inputs name_proc prefix} {
  global eco_created
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set nets  [dict create]
  foreach port $ports {
    lassign $port bit direction
    if {$direction eq "output"} {
      dict set nets $bit [odb::dbNet_create $block [eco_escaped ${prefix}_$bit]]
    } elseif {[dict exists $inputs $bit]} {
      dict set nets $bit [dict get $inputs $bit]
    } else {
      error "ECO: input $bit of the ECO logic has no net"
    }
  }
  foreach cell $cells {
    lassign $cell name master pins
    set name [$name_proc $name $master]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set new [odb::dbInst_create $block [$db findMaster $master] [eco_escaped $name]]
    if {$new eq "NULL"} {
      error "ECO: cannot make $name ($master)"
    }
    lappend eco_created $new
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block [eco_escaped ${prefix}_net$net_name]]
      }
      eco_attach [$new findITerm $pin] [dict get $nets $net_name]
    }
  }
  puts [format "ECO: %d cells made" [llength $cells]]
  return $nets
}

proc eco_is_new {inst} {
  global eco_created
  expr {[lsearch -exact $eco_created $inst] >= 0}
}

# =============================================================================
# Scan chains
# =============================================================================
# The pins that a register's output feeds on its chain, through buffers,
# hold cells and the inverter pairs of the repairs: the next register's scan
# input, or, at a chain's end, the buffer that drives the scan output port.
proc eco_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set ports [$output getBTerms]
      if {[llength $ports] && [string match scan_out* [[lindex $ports 0] getName]]} {
        lappend found $iterm
      } else {
        lappend found {*}[eco_scan_loads $output]
      }
    }
  }
  return $found
}

# A new register goes on the chain right after its twin, on its scan enable
proc eco_stitch_after {new twin} {
  set twin_out   [eco_qn_net [$twin getName]]
  set successors [eco_scan_loads $twin_out]
  if {[llength $successors] != 1} {
    error "ECO: [$twin getName] has [llength $successors] chain successors"
  }
  eco_attach [$new findITerm SE] [[$twin findITerm SE] getNet]
  eco_attach [$new findITerm SI] $twin_out
  eco_move [lindex $successors 0] [[$new findITerm QN] getNet]
}

# A register leaves its chain, its successor taking its scan input's net
proc eco_unstitch {old} {
  set predecessor [[$old findITerm SI] getNet]
  foreach successor [eco_scan_loads [eco_qn_net [$old getName]]] {
    eco_move $successor $predecessor
  }
}

proc eco_remove {old} {
  foreach iterm [$old getITerms] {
    eco_detach $iterm
  }
  $old setDoNotTouch 0
  odb::dbInst_destroy $old
}

# =============================================================================
# Cleanup
# =============================================================================
# Cells whose outputs drive nothing are removed until none is left, and their
# names written to a file. Registers, clock gates and blocks stay.
proc eco_sweep {report} {
  set block   [ord::get_db_block]
  set removed {}
  set sweeping 1
  while {$sweeping} {
    set sweeping 0
    foreach candidate [$block getInsts] {
      set master [$candidate getMaster]
      if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match ICG* [$master getName]]} {
        continue
      }
      set outputs 0
      set loaded  0
      foreach iterm [$candidate getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set loaded 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {$outputs && !$loaded} {
        lappend removed [$candidate getName]
        eco_remove $candidate
        set sweeping 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
      global eco_touched
      dict unset eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set channel [open $report w]
  puts $channel [join [lsort $removed] \n]
  close $channel
  puts [format "ECO: %d cells without loads removed" [llength $removed]]
}

# =============================================================================
# Placement
# =============================================================================
# A new cell with a twin starts on it, any other at the middle of the placed
# pins that it meets. Legalization then moves only the new cells, within the
# given distance in microns.
proc eco_middle {cell {largest 40}} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $largest} {
      continue
    }
    if {$largest <= 40 && [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $cell && [$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# A cell that drives a register of the frozen netlist stands at it, so that
# the long wire of a path lies ahead of the cell and can be buffered. Any
# other cell stands at the middle of the placed cells that drive its inputs.
proc eco_anchor {cell} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[$load isInputSignal] && ![eco_is_new $sink] && [string match {*DF*} [[$sink getMaster] getName]]} {
        return [$sink getLocation]
      }
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [$source isPlaced]} {
        set box [$source getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# The register of the frozen netlist that a new cell's output reaches through
# other new cells, nearest first
proc eco_sink_register {cell} {
  set queue [list $cell]
  set seen  [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {![eco_is_new $sink]} {
          if {[string match {*DF*} [[$sink getMaster] getName]]} {
            return $sink
          }
        } elseif {[lsearch -exact $seen $sink] < 0} {
          lappend seen $sink
          lappend queue $sink
        }
      }
    }
  }
  return {}
}

# The new cells that drive the given nets, through other new cells
proc eco_source_cone {nets} {
  set cone  {}
  set queue {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [eco_is_new [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[lsearch -exact $cone $current] >= 0} {
      continue
    }
    lappend cone $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [eco_is_new [$driver getInst]]} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  return $cone
}

# With source nets given, the new cells behind them stand at their drivers
# and every other new cell at the register that it reaches, so that each
# source net is the one long wire of its paths.
proc eco_place {twin_proc displacement {source_nets {}}} {
  global eco_created
  set block    [ord::get_db_block]
  set statuses [dict create]
  foreach existing [$block getInsts] {
    if {![eco_is_new $existing]} {
      dict set statuses [$existing getName] [$existing getPlacementStatus]
      if {[$existing isPlaced]} {
        $existing setPlacementStatus LOCKED
      }
    }
  }

  set cone    [eco_source_cone $source_nets]
  set pending {}
  foreach new $eco_created {
    set twin [$twin_proc [$new getName]]
    set sink {}
    if {[llength $source_nets] && [lsearch -exact $cone $new] < 0} {
      set sink [eco_sink_register $new]
    }
    if {$twin ne ""} {
      $new setLocation {*}[[eco_inst $twin] getLocation]
      $new setPlacementStatus PLACED
    } elseif {$sink ne {}} {
      $new setLocation {*}[$sink getLocation]
      $new setPlacementStatus PLACED
    } else {
      lappend pending $new
    }
  }
  # A cell with no anchor takes the middle of every pin it meets in the last
  # round
  for {set round 0} {$round < 7 && [llength $pending]} {incr round} {
    set later {}
    foreach new $pending {
      if {$round == 6} {
        set place [eco_middle $new 1000000]
      } elseif {[llength $source_nets]} {
        set place [eco_anchor $new]
      } else {
        set place [eco_middle $new]
      }
      if {$place eq {}} {
        lappend later $new
      } else {
        $new setLocation {*}$place
        $new setPlacementStatus PLACED
      }
    }
    set pending $later
  }
  if {[llength $pending]} {
    error "ECO: [llength $pending] new cells have no placed neighbour"
  }

  detailed_placement -max_displacement $displacement
  check_placement -verbose

  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Legalization of some new cells alone, every other cell held in place
proc eco_legalize {cells displacement} {
  set block    [ord::get_db_block]
  set statuses [dict create]
  foreach existing [$block getInsts] {
    if {[lsearch -exact $cells $existing] < 0} {
      dict set statuses [$existing getName] [$existing getPlacementStatus]
      if {[$existing isPlaced]} {
        $existing setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement -max_displacement $displacement
  check_placement -verbose
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# A repeater at the middle of a net's wire, between its driver and the middle
# of its loads
proc eco_repeat {net cell name} {
  global eco_created
  set block  [ord::get_db_block]
  set driver {}
  set xs {}
  set ys {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend xs $x
      lappend ys $y
      lappend loads $iterm
    }
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lappend eco_created $repeater
  $repeater setLocation [expr {([lindex $driver 0] + $load_x) / 2}] [expr {([lindex $driver 1] + $load_y) / 2}]
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    eco_move $iterm $output
  }
  eco_attach [$repeater findITerm A] $net
  eco_attach [$repeater findITerm Y] $output
  return $repeater
}

# =============================================================================
# Routing
# =============================================================================
# Every net whose pins changed loses its wires, and the router lays them
# again around the wires that stand. The stage fails on any violation.
proc eco_route {stage} {
  global eco_touched reports bottom_layer top_layer
  set block [ord::get_db_block]
  set rewired 0
  dict for {name value} $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO: $rewired nets to route again, [dict size $eco_touched] touched"
  set channel [open $reports/${stage}_touched.txt w]
  puts $channel [join [lsort [dict keys $eco_touched]] \n]
  close $channel

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  global_route -end_incremental

  set drc_report $reports/${stage}_drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # The nets that a violation names lose their wires and are routed again,
  # twice at most
  set violations [route_violations $drc_report]
  for {set round 1} {$violations && $round <= 2} {incr round} {
    set channel [open $drc_report]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      lappend names $name
    }
    close $channel
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [route_violations $drc_report]
    puts "ECO route again $round: $violations violations"
  }
  set antennas   [cure_antennas $stage]
  set violations [route_violations $drc_report]
  puts "ECO route: $violations violations, $antennas antenna violations"
  if {$violations || $antennas} {
    error "the ECO's route ends with $violations violations and $antennas antenna violations"
  }
}
