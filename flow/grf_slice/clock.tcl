# =============================================================================
# clock.tcl
# Partition clock tree and hold repair
# =============================================================================

source flow/lib/stage.tcl
source flow/grf_slice/setup.tcl

# Slow and fast corners
open_stage {SS FF}

# =============================================================================
# Tree
# =============================================================================
# Strong LVT buffers
set root_buffer BUFx12f_ASAP7_75t_L
set buffers     {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# =============================================================================
# Repair
# =============================================================================
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold

detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage
report_stage
