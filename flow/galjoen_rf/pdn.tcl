# =============================================================================
# pdn.tcl
# Top power grid over the spine and partitions
# =============================================================================

source flow/lib/stage.tcl
source flow/galjoen_rf/setup.tcl

open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# The M9 straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Spine straps, out to the die edge so that they reach the outer rails of
# the lane strips
foreach {layer width spacing pitch offset} $spine_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -snap_to_grid -extend_to_boundary
}

# Straps from edge to edge
foreach {layer width spacing pitch offset} $top_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -snap_to_grid -extend_to_boundary
}

# The kit's rule deck finds pdngen's own cut pitch too tight on V6 and V8,
# so those via arrays get a wider one
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================
# M7 onto partition M6
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells grf_slice

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage
