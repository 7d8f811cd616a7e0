# =============================================================================
# load_eco.tcl
# Second load register on the routed partition
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco_edit.tcl

set ::clock_tree_built 1
open_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# Fill is laid again once the new cells stand
remove_fillers
global_route -start_incremental

# Cells, nets and port bits of the synthesized ECO logic
source $::env(ECO_LOGIC)

# =============================================================================
# Inputs of the ECO logic
# =============================================================================
set gate        {u_load_gate.u_icg}
set load_write  {dec_ld_wr_q$_SDFF_PP0_}
set reset_q     {reset_q$_DFF_P_}

# Register 0 bit by bit, data first, then the lane mask
proc first_register {bit} {
  if {$bit < 128} {
    return "load_data_q\[$bit\]\$_DFF_P_"
  }
  return "load_mask_q\[[expr {$bit - 128}]\]\$_DFF_P_"
}

set inputs [dict create]
dict set inputs gate_clk     [eco_pin_net $gate CLK]
dict set inputs pointer_clk  [eco_pin_net $load_write CLK]
dict set inputs test_mode    [eco_pin_net $gate SE]
dict set inputs ld_capture   [eco_pin_net $gate ENA]
dict set inputs reset_q_n    [eco_qn_net $reset_q]
dict set inputs load_write_n [eco_qn_net $load_write]
for {set bit 0} {$bit < 132} {incr bit} {
  dict set inputs incoming\[$bit\] [eco_pin_net [first_register $bit] D]
  dict set inputs first_n\[$bit\]  [eco_qn_net [first_register $bit]]
}

# =============================================================================
# Cells
# =============================================================================
# Registers and the gate take the patched RTL's names under u_load_second.
proc eco_name {name master} {
  if {[string match DFF* $master] || [string match ICG* $master]} {
    return u_load_second.$name
  }
  return eco_load_$name
}

set nets [eco_make_cells $eco_cells $eco_ports $inputs eco_name eco_load]

# =============================================================================
# Outputs
# =============================================================================
# Register 0's gate opens on the first capture, and the macro write paths
# read the selected register where they read register 0. Register 0's output
# keeps its scan successor and the ECO logic's own input.
eco_move [[eco_inst $gate] findITerm ENA] [dict get $nets first_capture]

proc functional_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [eco_is_new [$iterm getInst]] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      set ports  [$output getBTerms]
      if {[llength $ports] && [string match scan_out* [[lindex $ports 0] getName]]} {
        continue
      }
      if {[llength [eco_scan_loads $output]]} {
        if {[llength [functional_loads $output]]} {
          error "ECO: [[$iterm getInst] getName] feeds both a chain and logic"
        }
        continue
      }
    }
    lappend found $iterm
  }
  return $found
}

set moved 0
for {set bit 0} {$bit < 132} {incr bit} {
  foreach iterm [functional_loads [eco_qn_net [first_register $bit]]] {
    eco_move $iterm [dict get $nets write_n\[$bit\]]
    incr moved
  }
}
puts "ECO: $moved loads of register 0 moved to the write select"

# =============================================================================
# Scan chains
# =============================================================================
# Each register of the second bank follows its twin of register 0, and the
# pointers follow the load write register.
proc twin_of {name} {
  global load_write
  set name [string map {\\ {}} $name]
  if {[regexp {^u_load_second\.second_data_q(\[\d+\])} $name -> index]} {
    return "load_data_q$index\$_DFF_P_"
  }
  if {[regexp {^u_load_second\.second_mask_q(\[\d+\])} $name -> index]} {
    return "load_mask_q$index\$_DFF_P_"
  }
  if {[string match {u_load_second.*pointer*} $name]} {
    return $load_write
  }
  if {$name eq {u_load_second.u_second_gate.u_icg}} {
    return {u_load_gate.u_icg}
  }
  if {[string match {eco_leaf_*} $name]} {
    return [string range $name 9 end]
  }
  return ""
}

set stitched 0
foreach new $eco_created {
  if {[$new findITerm SI] ne "NULL"} {
    eco_stitch_after $new [eco_inst [twin_of [$new getName]]]
    incr stitched
  }
}
puts "ECO: $stitched registers stitched into the chains"

eco_sweep $reports/7_1_edit_removed.txt

# =============================================================================
# Clock
# =============================================================================
# The second gate is register 0's gate cell, and it drives a leaf of its own
# beside each of register 0's leaves, over the twins of that leaf's registers.
set second_gate [eco_inst {u_load_second.u_second_gate.u_icg}]
$second_gate swapMaster [[eco_inst $gate] getMaster]
set second_clock [[$second_gate findITerm GCLK] getNet]
$second_clock setSigType CLOCK

set leaves 0
foreach iterm [[eco_pin_net $gate GCLK] getITerms] {
  set leaf [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set twins {}
  foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend twins [string map {\\ {}} [[$sink getInst] getName]]
    }
  }
  set name   eco_leaf_[$leaf getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  lappend eco_created $buffer
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  eco_attach [$buffer findITerm A] $second_clock
  eco_attach [$buffer findITerm Y] $output
  foreach new $eco_created {
    if {[twin_of [$new getName]] in $twins && [$new findITerm CLK] ne "NULL"} {
      eco_move [$new findITerm CLK] $output
    }
  }
  incr leaves
}
foreach sink [$second_clock getITerms] {
  if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
    error "ECO: [[$sink getInst] getName] is left on the second gate without a leaf"
  }
}
puts "ECO: $leaves leaves under the second gate"

# =============================================================================
# Placement and routing
# =============================================================================
eco_place twin_of {60 20}
eco_route 7_1_edit

save_stage
