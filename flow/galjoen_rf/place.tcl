# =============================================================================
# place.tcl
# Top placement, repair and legalization
# =============================================================================

source flow/lib/stage.tcl
source flow/galjoen_rf/setup.tcl

open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Regions
# =============================================================================
# Only registers keep their names through synthesis, so a region takes its
# registers and then every gate whose inputs all come from its own cells or
# ports. Gates between the regions and the repeaters stay free.
proc driven_from {net members ports} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [dict exists $members [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers and their gates
proc gather {registers ports} {
  set members [dict create]
  foreach inst $registers {
    dict set members $inst 1
  }

  set insts [[ord::get_db_block] getInsts]
  set added 1
  while {$added} {
    set added 0
    foreach inst $insts {
      if {[dict exists $members $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        if {![driven_from [$iterm getNet] $members $ports]} {
          set inside 0
          break
        }
      }
      if {$inputs && $inside} {
        dict set members $inst 1
        incr added
      }
    }
  }
  dict keys $members
}

# Fences over the spine's rows
set region_density 0.50

# The spine's rows lie between the two rows of partitions, away from the lane
# strips at the die edges.
set middle      [expr {[[$block getDieArea] yMax] / 2}]
set spine_south 0
set spine_north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    }
  }
}
set spine_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $spine_south && [[$row getBBox] yMax] <= $spine_north} {
    lappend spine_rows $row
  }
}
set rows_south [tcl::mathfunc::min {*}[lmap row $spine_rows {[$row getBBox] yMin}]]
set rows_north [tcl::mathfunc::max {*}[lmap row $spine_rows {[$row getBBox] yMax}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die_width  [[$block getDieArea] xMax]

proc fence {name insts west} {
  global block region_density rows_south rows_north site_width die_width dbu
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set sites [expr {int(ceil($area / $region_density / ($rows_north - $rows_south) / $site_width))}]
  set width [expr {$sites * $site_width}]
  set x0    [expr {$west ? 0 : $die_width - $width}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $rows_south [expr {$x0 + $width}] $rows_north
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.3f um wide from x = %.3f um" \
    $name [llength $insts] [expr {double($width) / $dbu}] [expr {double($x0) / $dbu}]]
}

# Load buffer east, the rest west
set east_registers {}
set west_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[regexp {^u_load\.(u_)?(head|tail|ld_ready|ld_capture|held|arrival|ev_ld_stall)} [$inst getName]]} {
    lappend east_registers $inst
  } else {
    lappend west_registers $inst
  }
}

fence load_buffer [gather $east_registers {ld_*}] 0
fence spine_west  [gather $west_registers {iss_* res_* apb_* rst_n scan_* test_mode}] 1

# =============================================================================
# Global placement
# =============================================================================
set density 0.60

global_placement -timing_driven -routability_driven -density $density

# The regions only steer global placement. Repair buffers join no group, and
# legalization would carry those that land in a region far out of it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Scan chains by location
source flow/lib/scan_stitch.tcl

# =============================================================================
# Repair
# =============================================================================
# Every port that switches has a buffer of its own, the lane ports theirs in
# the lane strips.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Repeaters on the buses
estimate_parasitics -placement

repair_design
repair_timing -setup

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage
report_stage
