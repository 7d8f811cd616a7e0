# =============================================================================
# pdn.tcl
# Partition power grid
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

open_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps 0.216 um wide, since at 0.120 um the cells between the macro
# pairs, which M6 cannot reach over the macros, dropped 1.08% against the
# partition's 1%. Twice the straps at 0.120 um also passed (0.34%), but the
# crowded M5 took 700 more hold buffers.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.120 -pitch 6.480 -offset 1.080 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.160 -pitch 4.480 -offset 1.088 -snap_to_grid

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Macro grid
# =============================================================================
# Denser M5 straps cross each macro's M4 supply pins. The grid's halo stays
# inside the 2 um that the rows keep from the macro, so the rails beside it
# still meet the core straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.120 -pitch 2.592 -offset 0.648 -snap_to_grid

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Vias onto the macro's pins with M4 plates that keep the kit's rule M4.W.3
# without the macro's pins under them (see fit_via_plates)
if {[fit_via_plates M4 V4] == 0} {
  error "the macro grid has no M4 to M5 via to fit"
}

save_stage
