# =============================================================================
# eco.tcl
# Timing repair on a routed level
# =============================================================================

source flow/lib/stage.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
source flow/lib/route.tcl

# Hold is judged at the typical corner as well, where the clock and data
# scale apart from the other two.
set ::clock_tree_built 1
open_stage {SS TT FF}

# Options of the tool's own for hold repair, which the hook may give
set hold_repair_options {}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# =============================================================================
# Procedures
# =============================================================================
# Both corners read the one extraction, since the kit has one set of rules.
proc read_extracted {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# An end whose setup and hold windows both come close to its path, such as a
# load register bit behind its port, gets one delay cell at its data pin: the
# first of the candidates that leaves both checks met, or none.
proc mend_hold {round} {
  global hold_delay_cells
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max -0.0001] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach end [lsort -unique $ends] {
    set pin [get_pins $end]
    foreach cell $hold_delay_cells {
      set name hold_mend_${round}_[incr count]
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name $name -net_name ${name}_net]]
      if {[get_property $pin slack_min] >= 0 && [get_property $pin slack_max] >= 0} {
        puts "Hold mend: $end behind $cell"
        break
      }
      remove_buffers $buffer
    }
  }
  puts [format "Hold leftovers: %d ends, worst hold now %.2f ps" [llength [lsort -unique $ends]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The repairs took the wires off every net that they changed, and the router
# keeps the sound wires as they are.
proc route_changes {round} {
  global reports bottom_layer top_layer
  if {[catch {check_placement -verbose}]} {
    detailed_placement
    check_placement -verbose
  }
  set drc_report $reports/5_3_eco_${round}_drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set antennas   [cure_antennas 5_3_eco_$round]
  set violations [route_violations $drc_report]
  puts "ECO route $round: $violations violations, $antennas antenna violations"
  if {$violations || $antennas} {
    error "the ECO route ends with $violations violations and $antennas antenna violations"
  }
}

proc slack_summary {} {
  format "setup %.2f ps, hold %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

read_extracted $::env(STAGE_OUT)_routed.spef
puts "ECO routed: [slack_summary]"

# =============================================================================
# Port buffers
# =============================================================================
# Every input that switches meets a buffer first. The repairs can leave a
# port on logic, and a buffer in its place is cheaper than the slack.
set held {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend held [get_full_name $source]
  }
}
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set net    [get_nets -of_objects $port]
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {[get_full_name $port] in $held || $db_net eq "NULL" || [$db_net isDoNotTouch]} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    set name [get_full_name $port]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
      -buffer_name port_buffer_$base -net_name port_buffer_${base}_net
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers inserted"

# =============================================================================
# First round
# =============================================================================
# Slew and load first, then setup, keeping the port buffers. Slew is held
# to 280 ps with a fifth in hand and load keeps a tenth, since the final
# extraction read slews up to 15% over the round's own, and sign-off's a few
# percent over that (320 ps is the limit). The scan enable is freed for the
# repair, since its case analysis hides the slew of its buffer tree, which
# sign-off reads in both modes. Hold is aimed a
# few picoseconds over, since flat timing across the levels reads hold inside
# a block slightly worse than the block alone, and a second hold pass without
# the margin takes the ends that cannot have it all.
set_max_transition 280 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# A level that names ends whose long wires sign-off reads slower than the
# flow's extraction gets more setup margin there alone, as setup uncertainty
# on their clock pins through the later repairs of the session. It comes
# after the first repair, which would otherwise set such an end apart as too
# far behind the others to repair.
if {[info exists eco_setup_ends]} {
  set_clock_uncertainty -setup [expr {25 + $eco_setup_end_margin}] [get_pins $eco_setup_ends]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}

# A level that names the ports whose registers need the hold margin gets it
# there alone, as hold uncertainty on their clock pins during the repair. Its
# other ends are repaired to its floor and no repair keeps more in hand. The
# hold cells behind those ports take setup slack, so setup is repaired to its
# margin again.
set hold_options {}
set setup_margin 0
if {[info exists eco_hold_ports]} {
  set margin_pins {}
  foreach end [get_fanout -from [get_ports $eco_hold_ports] -endpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend margin_pins $pin
      }
    }
  }
  set margin_pins  [lsort -unique $margin_pins]
  set hold_options [concat -hold_margin $eco_hold_floor $hold_repair_options]
  set setup_margin $eco_setup_margin
  set_clock_uncertainty -hold $eco_hold_uncertainty $margin_pins
  repair_timing -hold {*}$hold_options
  unset_clock_uncertainty -hold $margin_pins
} else {
  repair_timing -hold -hold_margin $eco_hold_margin
}
repair_timing -hold {*}$hold_options
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
mend_hold 1
route_changes 1

# =============================================================================
# Second round
# =============================================================================
# The new wires move the slack by a few picoseconds, so the ends that miss on
# the extracted route get one more pass.
read_extracted $::env(STAGE_OUT)_round1.spef
puts "ECO round 1: [slack_summary]"

# Slew on the routed wires is held to the same fifth in hand.
unset_case_analysis [get_ports scan_en]
set slew_room [sta::max_slew_check_slack_limit]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO round 1: slew room %.1f%% of the limit" [expr {100 * $slew_room}]]

if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0 || $slew_room < 0.2} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold {*}$hold_options
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  mend_hold 2
  route_changes 2
  read_extracted $::env(STAGE_OUT)_round2.spef
  puts "ECO round 2: [slack_summary]"
}

save_stage
