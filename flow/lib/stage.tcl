# =============================================================================
# stage.tcl
# Opening, saving and reporting of layout stages
# =============================================================================

source [file join [file dirname [info script]] asap7.tcl]

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# =============================================================================
# Views
# =============================================================================
proc read_views {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $::env(MACROS) {
    read_lef [macro_lef $macro]
  }
}

# Named corners when there are several
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [liberty_files $corner] {
      read_liberty {*}$option $file
    }
    foreach macro $::env(MACROS) {
      read_liberty {*}$option [macro_liberty $macro $corner]
    }
  }
}

# Constraints, wires and cells
proc apply_settings {} {
  global dont_use_cells
  read_sdc $::env(SDC_FILE)
  set_platform_rc
  set_dont_use $dont_use_cells
}

# =============================================================================
# Geometry
# =============================================================================
# Common multiple of pitches
proc common_pitch {args} {
  set step 1
  foreach pitch $args {
    set a $step
    set b $pitch
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set step [expr {$step / $a * $pitch}]
  }
  return $step
}

# Microns up to whole steps
proc round_up {length step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {int(ceil($length * $dbu / $step - 1e-9)) * $step}
}

# Place down to the grid
proc snap_down {place step} {
  expr {$place / $step * $step}
}

# Ports of a bus, lowest bit first
proc bus_bits {bus} {
  set bits {}
  foreach port [get_ports -quiet $bus\[*\]] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# =============================================================================
# Stages
# =============================================================================
proc open_stage {{corners SS}} {
  global signal_layers clock_layers
  read_libraries $corners
  read_db $::env(STAGE_IN)
  apply_settings
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# Area and slack of the stage
proc report_stage {} {
  global reports
  set report $reports/[file tail $::env(STAGE_OUT)].rpt
  file delete $report
  foreach command {
    {report_design_area}
    {report_wns}
    {report_tns}
    {report_worst_slack -min}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay max}
  } {
    tee -quiet -append -file $report $command
  }
}
