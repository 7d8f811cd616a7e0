# =============================================================================
# setup.tcl
# Top-level settings shared by every stage
# =============================================================================

# =============================================================================
# Routing
# =============================================================================
# Signals up to M7
set signal_layers M2-M7
set clock_layers  M4-M7

# The trunk and H-tree, from the corner pin to the partition taps, keep to
# the two top layers, M7 north and M6 east, clear of the spine's M4 signal
# tracks and on the layers of lowest resistance.
set trunk_layers  M6-M7

# =============================================================================
# Scan
# =============================================================================
# Synchronizers stay off the chains. The ready flops and reset synchronizers
# have an asynchronous clear, so they have no scan version anyway.
set scan_exclude {*u_sync_*}

# Chains of each clock. Chains 4 to 35 pass through the partitions.
set scan_chains {
  clk      {0 1 2}
  apb_clk  {3}
}

# =============================================================================
# Power grid
# =============================================================================
# The spine's M6 straps stand at twice the partition's pitch, to leave its
# horizontal tracks to signals. Their offset puts one pair inside each
# 6.48 um lane strip, so that the strips' rails reach the grid.
#                    layer  width  spacing  pitch   offset
set spine_straps {
                     M5     0.120  0.120    6.480   1.080
                     M6     0.288  0.160    8.960   5.376
}
set top_straps {
                     M7     0.544  0.224    5.440   2.720
                     M8     1.600  1.000    10.800  5.400
                     M9     1.600  1.000    10.800  5.400
}
