# =============================================================================
# asap7.tcl
# ASAP7 views, corners and wire values
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# =============================================================================
# Cells
# =============================================================================
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site     asap7sc7p5t

# Threshold flavours by suffix
set flavours {
  R   RVT
  L   LVT
  SL  SLVT
}

# Liberty groups and their release tags
set liberty_groups {
  AO      211120  .lib.gz
  INVBUF  220122  .lib.gz
  OA      211120  .lib.gz
  SIMPLE  211120  .lib.gz
  SEQ     220123  .lib
}

# Taps and ties
set tap_cell  TAPCELL_ASAP7_75t_R
set tie_high  {TIEHIx1_ASAP7_75t_R H}
set tie_low   {TIELOx1_ASAP7_75t_R L}

# Tiny cells crowd the pins, and DFFHQx4 has no scan twin.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
}

proc cell_lefs {} {
  global platform_dir flavours
  set files {}
  foreach {suffix name} $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  global platform_dir flavours liberty_groups
  set files {}
  foreach {suffix name} $flavours {
    foreach {group tag extension} $liberty_groups {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${tag}${extension}
    }
  }
  return $files
}

# =============================================================================
# Macros and hardened blocks
# =============================================================================
# A kit macro has one Liberty view for every corner. A hardened block of this
# project has a view for each corner under its own build folder.
proc is_kit_macro {name} {
  global platform_dir
  file exists $platform_dir/lef/$name.lef
}

proc macro_lef {name} {
  global platform_dir build_root
  if {[is_kit_macro $name]} {
    return $platform_dir/lef/$name.lef
  }
  return $build_root/$name/views/$name.lef
}

proc macro_liberty {name corner} {
  global platform_dir build_root
  if {[is_kit_macro $name]} {
    return $platform_dir/lib/NLDM/$name.lib
  }
  return $build_root/$name/views/${name}_[string tolower $corner].lib
}

# =============================================================================
# Wires
# =============================================================================
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average. M8 and M9 get the extraction rules' resistance so that
# drop analysis of a grid up there can run.
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# =============================================================================
# Scan
# =============================================================================
# The scan version of a plain rising-edge flop keeps its drive and flavour
# (DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L). Anything else has none.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# =============================================================================
# Supply via plates
# =============================================================================
# Rule M4.W.3 of the kit's deck forbids an M4 height that is an even multiple
# of the layer's minimum width. The grid's M4 to M5 vias onto a macro's M4
# supply pins take the pin's whole 0.096 um height as their M4 plate, which
# keeps the rule only where it merges with the macro's own pin. A level that
# holds this one as a block has no such pin to merge with, since the macro
# has no layout. Each via with such a plate is replaced by one whose plate
# spans the height of its cuts, as in the kit's own VIA45 and the core
# grid's M4 vias, so that the level's own metal keeps the rule alone.
proc fit_via_plates {routing cut} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $routing]
  set step  [expr {2 * [$layer getWidth]}]
  set fitted [dict create]
  foreach via [$block getVias] {
    set plates {}
    set cuts {}
    foreach box [$via getBoxes] {
      switch -- [[$box getTechLayer] getName] \
        $routing { lappend plates $box } \
        $cut     { lappend cuts $box }
    }
    if {[llength $plates] != 1 || ![llength $cuts]} continue
    set plate [lindex $plates 0]
    if {[$plate dy] % $step != 0} continue
    set low  [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]
    set twin [odb::dbVia_create $block "[$via getName]_fit"]
    foreach box [$via getBoxes] {
      if {$box eq $plate} {
        odb::dbBox_create $twin $layer [$box xMin] $low [$box xMax] $high
      } else {
        odb::dbBox_create $twin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set fitted [$via getName] $twin
  }
  # The old vias stay in the database unused; the GDS merge drops them.
  set places 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
        if {![dict exists $fitted [$via getName]]} continue
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire [dict get $fitted [$via getName]] $x $y $type
        incr places
      }
    }
  }
  puts "fit_via_plates: [dict size $fitted] vias with $routing plates of an even multiple of the width, replaced at $places places"
  return $places
}
