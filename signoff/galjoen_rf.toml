# =============================================================================
# galjoen_rf.toml
# Sign-off configuration of the top level
# =============================================================================

include = "signoff/galjoen_rf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/galjoen_rf/1_synth.v"
def   = "build/galjoen_rf/6_final.def"
gds   = "build/galjoen_rf/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/galjoen_rf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galjoen_rf.shift.sdc"]

# =============================================================================
# Hardened partition and macros
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "grf_slice"
lef  = "build/grf_slice/views/grf_slice.lef"
gds  = "build/grf_slice/6_final.gds"
lib  = { slow = "build/grf_slice/views/grf_slice_ss.lib", typical = "build/grf_slice/views/grf_slice_tt.lib", fast = "build/grf_slice/views/grf_slice_ff.lib" }

# =============================================================================
# Port budgets
# =============================================================================
# The interface budgets are the specification's; these cover the rest
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Shift mode: every port at a fifth of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves the chain inputs open and ties the outputs to 0"
