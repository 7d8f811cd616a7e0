# =============================================================================
# load_eco_repair.tcl
# Partition timing repair of the load-rate ECO
# =============================================================================

# The frozen timing ECO runs unchanged, then one hold round follows.
source flow/lib/eco.tcl

# =============================================================================
# Hold round in sign-off's order
# =============================================================================
# The port budgets count from the register that the constraints' helper finds
# nearest the clock's mean arrival when they are read. The frozen ECO reads
# them before the wires, so the ld_ inputs count from a register whose clock
# arrives 2.2 ps later than that of sign-off's register, and the repaired
# partition read 3.1 ps of hold at FF where sign-off read 0.5 ps. Read again
# on the extracted wires, the constraints pick the register as sign-off does.
# The aim is the 3 ps floor, the 1.95 ps by which the flow's extraction still
# reads the ends under 10 ps more optimistic, and the 1.6 ps that the first
# round lost when its hold cells were routed (runs/2026-12-26-partition-hold.rst).
set eco_hold_aim 6.6
read_sdc $::env(SDC_FILE)
puts "ECO round 3 start: [slack_summary]"

# One delay cell at the data pin of each end under the aim: the first of the
# candidates that reaches the aim and keeps the setup margin, else the one
# that gains the most within that margin, else none. An end that shares its
# port buffer with load register 0 gets no cell ahead of the split, where
# register 0's setup is short.
proc mend_hold_to_aim {round aim} {
  global hold_delay_cells eco_setup_margin
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $aim] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set ends [lsort -unique $ends]
  set count 0
  set mended 0
  foreach end $ends {
    set pin [get_pins $end]
    set best {}
    set best_hold [get_property $pin slack_min]
    foreach cell $hold_delay_cells {
      set name hold_aim_${round}_[incr count]
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name $name -net_name ${name}_net]]
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      remove_buffers $buffer
      if {$setup < $eco_setup_margin} {
        continue
      }
      if {$hold >= $aim} {
        set best $cell
        break
      }
      if {$hold > $best_hold} {
        set best      $cell
        set best_hold $hold
      }
    }
    if {$best ne {}} {
      set name hold_aim_${round}_[incr count]
      insert_buffer -buffer_cell $best -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr mended
    }
  }
  puts [format "Hold aim %.1f ps: %d ends under it, %d given a delay cell, worst hold now %.2f ps" \
    $aim [llength $ends] $mended [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

mend_hold_to_aim 3 $eco_hold_aim
mend_hold_to_aim 3b $eco_hold_aim
route_changes 3
read_extracted $::env(STAGE_OUT)_round3.spef
puts "ECO round 3: [slack_summary]"

save_stage
