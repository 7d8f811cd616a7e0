# =============================================================================
# load_eco.tcl
# Load capture and ready on the routed top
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
# Registers by their RTL names. Synthesis appends the kind of flop that it
# mapped (such as $_DFF_P_ or $_SDFF_PP0_), which follows the reset's
# structure, so the suffix is looked up. The database gives bus indices
# escaped, and takes them plain.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
    dict set registers $base $name
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "ECO: no register $name"
  }
  dict get $registers $name
}

set held       [register u_load.register_held]
set capture    [register u_load.ld_capture]
set ready      [register u_load.ld_ready]
set load_write [register u_tag.dec_ld_wr]

set inputs [dict create]
dict set inputs parity_clk      [eco_pin_net $held CLK]
dict set inputs spine_rst_n     [eco_pin_net u_rst_sync.u_test_bypass.u_and_or Y]
dict set inputs ready_en        [eco_pin_net u_ready_bypass.u_and_or Y]
dict set inputs ld_valid        [eco_port_net ld_valid]
dict set inputs ld_ready_n      [eco_qn_net $ready]
dict set inputs ld_capture_n    [eco_qn_net $capture]
dict set inputs register_held_n [eco_qn_net $held]
dict set inputs won_n           [eco_qn_net $load_write]
dict set inputs head_valid_n    [eco_qn_net [register u_load.head_valid]]
dict set inputs tail_valid_n    [eco_qn_net [register u_load.tail_valid]]
dict set inputs arrival_n       [eco_qn_net [register u_load.arrival]]
dict set inputs res_t_valid_n   [eco_qn_net [register u_result.res_t_valid]]
dict set inputs issue_valid_n   [eco_qn_net [register u_issue.head_valid]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs entry_valid_n\[$bit\] [eco_qn_net [register "u_load.entry_valid\[$bit\]"]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set inputs cand_warp_n\[$bit\]  [eco_qn_net [register "u_load.entry_warp\[$bit\]"]]
  dict set inputs res_t_warp_n\[$bit\] [eco_qn_net [register "u_result.res_t_warp\[$bit\]"]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set inputs cand_reg_n\[$bit\]  [eco_qn_net [register "u_load.entry_reg\[$bit\]"]]
  dict set inputs res_t_reg_n\[$bit\] [eco_qn_net [register "u_result.res_t_reg\[$bit\]"]]
}
for {set bit 0} {$bit < 25} {incr bit} {
  dict set inputs head_instr_n\[$bit\] [eco_qn_net [register "u_issue.head_instr\[$bit\]"]]
}

# The win and the capture under the spine's reset, where the routed netlist
# makes them ahead of their registers' buffers
dict set inputs win_d     [eco_logic_net $load_write D]
dict set inputs capture_d [eco_logic_net $capture D]

# =============================================================================
# Cells and outputs
# =============================================================================
# Registers take the patched RTL's names under u_load.
proc eco_name {name master} {
  if {[string match DFF* $master]} {
    return u_load.$name
  }
  return eco_load_$name
}

set nets [eco_make_cells $eco_cells $eco_ports $inputs eco_name eco_load]

eco_move [[eco_inst $held] findITerm D] [dict get $nets register_held_d]
eco_move [[eco_inst $ready] findITerm D] [dict get $nets ld_ready_d]

# =============================================================================
# Scan chains
# =============================================================================
# The parity registers follow the held register on its chain.
proc twin_of {name} {
  global held room_cone pending_record
  if {[string match {u_load.*parity*} $name]} {
    return $held
  }
  if {$name in $room_cone} {
    return $pending_record
  }
  return ""
}

foreach new $eco_created {
  if {[$new findITerm SI] ne "NULL"} {
    eco_stitch_after $new [eco_inst $held]
  }
}

eco_sweep $reports/7_1_edit_removed.txt

# =============================================================================
# Placement and routing
# =============================================================================
# The room for a load comes from the tag stage's registers at the west end
# and the ready register stands at the east end, so the room bits are the
# paths' long wires. Every cell of the room bits' cone stands at the pending
# record beside the tag stage, where its inputs come from: placed at the
# middle of its drivers, a cell with one input from the east end put the
# wire twice across the spine on a path to the ready register.
set room_nets {}
foreach name {eco_load_netroom_0 eco_load_netroom_1 eco_load_netroom_2} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  lappend room_nets $net
}
set room_cone      [lmap cell [eco_source_cone $room_nets] {$cell getName}]
set pending_record [register "u_load.entry_valid\[0\]"]
eco_place twin_of {60 20} $room_nets

# A repeater halves each room bit's wire, whose slew at the east end came
# within 5 ps over the limit at sign-off with the repair's buffers alone
set repeaters {}
foreach net $room_nets {
  lappend repeaters [eco_repeat $net BUFx6f_ASAP7_75t_R [$net getName]_repeater]
}
eco_legalize $repeaters {60 20}
eco_route 7_1_edit

save_stage
