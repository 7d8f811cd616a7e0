# =============================================================================
# setup.tcl
# Partition settings shared by every stage
# =============================================================================

# The partition owns M1 to M6, and the top routes over it from M7.
set signal_layers M2-M6
set clock_layers  M4-M6

# Flops kept off the chains
set scan_exclude {}

# Chains of each clock
set scan_chains {
  clk      {0 1 2 3}
}
