# =============================================================================
# grf_slice_load_rate.toml
# Sign-off configuration of the partition's load-rate ECO
# =============================================================================

include = "signoff/grf_slice.limits.toml"
design  = "designs/grf_slice_load_rate.json"

# The patched RTL synthesized whole is the equivalence reference, and the
# ECO's routed database the layout.
[files]
synth = "build/load_rate/grf_slice/1_synth.v"
def   = "build/load_rate/grf_slice/6_final.def"
gds   = "build/load_rate/grf_slice/6_final.gds"

# =============================================================================
# Frozen design
# =============================================================================
# Release 1.1's routed partition: the ECO keeps its ports, pins and outline,
# and moves none of its cells.
[frozen]
start  = "build/grf_slice/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "hold5376", "hold5387", "hold5389", "hold5391", "hold5392", "hold5401",
  "hold5409", "hold5694", "hold5722", "input4810", "input4866", "input4877",
  "input4899", "input4910", "input4919", "input4921", "input4922", "input4973",
  "input4976", "input4979", "input4988", "input4990", "rebuffer4574", "rebuffer6796",
]
reason = "hold5376 was left without a load once register 0's loads moved to the write select, and was removed; the other 23 are port and hold buffers on the load register's and macro write paths that the ECO's timing repair resized, and that the legalization then moved by at most 1.6 um"

# =============================================================================
# ECO goals
# =============================================================================
# Cells added, by the rule of both ECO'd levels: the ECO logic as
# synthesized, the clock-tree leaves that its gates need, the hold cells of
# each repair round, the other repair buffers, and a tenth of the last two
# for the repairs' spread from run to run. A round that runs as in release
# 1.2 counts release 1.2's cells. A new round counts two delay cells for each
# end that it aims to mend, as read on release 1.2's layout.
#
#   ECO logic                      276   second register's 132 flops and
#                                        selects, a clock gate, two pointers
#   clock-tree leaves               12   the second gate's, beside register 0's
#   hold cells, first round        632   release 1.2's repair, unchanged
#   hold cells, sign-off order      74   37 ends under the 6.6 ps aim, two
#                                        passes
#   other repair buffers            31   21 setup, 10 slew
#   spread                          74   a tenth of 737, rounded up
#   bound                         1099
[[goal]]
figure = "cells_added"
max    = 1099

# =============================================================================
# Load-rate testbench
# =============================================================================
# The partition's own runs of the new function, with two captures ahead of
# the first write, for the mutants and coverage of the patched RTL
[[extra_bench]]
top      = "grf_slice_load_rate_tb"
files    = ["tb/load_rate/grf_slice_load_rate_tb.sv"]
plusargs = ["+test=alternate", "+test=stream", "+test=random", "+test=reset"]

# The locked testbench with every clock gate's enable checked against its
# condition, which catches power-only mutants such as a gate held open. Its
# directed and retention runs fail on the listed load cause, so the four
# other runs carry the check.
[[extra_bench]]
top      = "grf_slice_tb"
files    = ["tb/grf_slice_tb.sv", "tb/checks/grf_slice_gate_check.sv"]
plusargs = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]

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
