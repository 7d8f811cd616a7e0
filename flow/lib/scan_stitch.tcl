# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# =============================================================================

# The level's setup.tcl gives the chains of each clock in scan_chains.

set block [ord::get_db_block]

# =============================================================================
# Flops by clock
# =============================================================================
# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every flop with a scan input. A chain must never end on a synchronizer's
# first stage, so a flop kept off the chains that has one stops the stitch.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      error "[$inst getName] is kept off the chains but has a scan input"
    }
  }
  lappend domain([clock_port [$inst findITerm CLK]]) $inst
}

foreach clock [array names domain] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $domain($clock)] scan flops on $clock, which has no chains"
  }
}

# =============================================================================
# Order
# =============================================================================
proc centre {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Serpentine over strips that run across the longer side. The strip width
# sqrt(3A/N) balances the runs along the strips against the steps within
# them.
proc serpentine {flops} {
  set points {}
  foreach flop $flops {
    lappend points [concat [centre $flop] [list $flop]]
  }
  set x_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set width  [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set strip  [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]

  set keys {}
  foreach point $points {
    lassign $point x y flop
    if {$width >= $height} {
      lassign [list [expr {$x - $x_min}] [expr {$y - $y_min}] $height] across along length
    } else {
      lassign [list [expr {$y - $y_min}] [expr {$x - $x_min}] $width] across along length
    }
    set band [expr {$across / $strip}]
    set step [expr {$band % 2 ? $length - $along : $along}]
    lappend keys [list $band $step $flop]
  }
  set keys [lsort -integer -index 1 $keys]
  lmap key [lsort -integer -index 0 $keys] {lindex $key 2}
}

# =============================================================================
# Stitching
# =============================================================================
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lines {}
set order {}
foreach {clock chains} $scan_chains {
  if {![info exists domain($clock)]} {
    error "no scan flops on $clock for chains $chains"
  }
  set flops [serpentine $domain($clock)]
  set total [llength $flops]
  set count [llength $chains]

  # Consecutive runs of the order, balanced to one flop
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    incr index

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Start at the end nearer the chain's input
    set ahead    [expr {[distance $scan_in [lindex $members 0]] + [distance $scan_out [lindex $members end]]}]
    set reversed [expr {[distance $scan_in [lindex $members end]] + [distance $scan_out [lindex $members 0]]}]
    if {$reversed < $ahead} {
      set members [lreverse $members]
    }

    # Input port to the first flop
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Each flop's output to the next scan input
    set link 0
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop getFirstOutput]
      set net    [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_${chain}_$link]
        $output connect $net
      }
      incr link
    }

    # The last flop drives the output port in place of its tie cell.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      $scan_out disconnect
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
      }
    }
    # The port is driven through a buffer of its own beside the last flop,
    # so that the port's wire never loads the flop's functional net: where a
    # chain ended on an operand output flop, the repair buffered that flop's
    # output for the port's wire and slowed the operand output by 55 ps.
    set last   [lindex $members end]
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $scan_out connect $net

    lappend lines [format "%-7s %-8s %s %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    foreach flop $members {
      lappend order "$chain [$flop getName]"
    }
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

puts "Scan: [llength $lines] chains stitched"
foreach {clock chains} $scan_chains {
  puts "Scan: chains $chains on $clock"
}
puts [join $lines \n]
