# =============================================================================
# grf_slice.toml
# Sign-off configuration of the partition
# =============================================================================

include = "signoff/grf_slice.limits.toml"
design  = "designs/grf_slice.json"

[files]
synth = "build/grf_slice/1_synth.v"
def   = "build/grf_slice/6_final.def"
gds   = "build/grf_slice/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/grf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grf_slice.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# =============================================================================
# Port budgets
# =============================================================================
# Shares of the period derived in the specification (section 11)
# The clock pin is driven by the top's BUFx12f tap, taken at the strongest
# drive allowed; every other input by a small buffer of the spine.
[[timing.port]]
name      = "clk"
driver    = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.01, 0.65]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.01, 0.65]

[[timing.port]]
name      = "ld_capture"
modes     = ["func"]
input_ns  = [0.01, 0.50]

[[timing.port]]
name      = "ld_*"
modes     = ["func"]
input_ns  = [0.01, 0.65]

[[timing.port]]
name      = "res_data*"
modes     = ["func"]
input_ns  = [-0.025, 0.40]

[[timing.port]]
name      = "opd_*"
modes     = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Shift mode: every port at a fifth of the 10 ns shift period, the inputs
# changing no sooner than in the functional mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.01, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "res_data*"
modes     = ["shift"]
input_ns  = [-0.025, 2.0]

[[timing.port]]
name      = "scan_*"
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
