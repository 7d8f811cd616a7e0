# =============================================================================
# place.tcl
# Partition placement, repair and legalization
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

open_stage

# =============================================================================
# Global placement
# =============================================================================
# The density is just above the cells' share of the free rows, so that the
# logic spreads a little and leaves the pin channels room for hold buffers.
set density 0.65

global_placement -timing_driven -routability_driven -density $density

# Scan chains by location
source flow/lib/scan_stitch.tcl

# =============================================================================
# Repair
# =============================================================================
# Every input that switches meets a buffer first, ahead of the repairs that
# time the port paths.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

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
