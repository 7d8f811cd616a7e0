# =============================================================================
# route.tcl
# Partition detailed route and antenna repair
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
open_stage {SS FF}

# =============================================================================
# Detailed route
# =============================================================================
set drc_report $reports/5_2_route_drc.rpt

detailed_route -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# =============================================================================
# Antennas
# =============================================================================
set antennas [cure_antennas 5_2_route]

# =============================================================================
# Results
# =============================================================================
save_stage

set violations [route_violations $drc_report]
puts "Route: $violations violations, $antennas antenna violations"
report_wire_length -summary -detailed_route

if {$violations || $antennas} {
  error "the route ends with $violations violations and $antennas antenna violations"
}
