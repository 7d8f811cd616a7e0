# =============================================================================
# grf_slice_load_rate_function.toml
# Function checks of the partition's load-rate ECO
# =============================================================================

include = "signoff/grf_slice.limits.toml"
design  = "designs/grf_slice_load_rate_function.json"

# Run with --only design,bench,coverage,mutants. The design file keeps the
# locked testbench's runs but directed and retention, which leave captures
# unwritten on the patched RTL, so every run passes with no mutant on. The
# layout's files, modes and port budgets stay in grf_slice_load_rate.toml,
# since no function check reads them. The RTL's scan_en drives no clock
# gate's test pin, so the mutant proofs need no [[inserted]] entry either.

# =============================================================================
# Load-rate testbench
# =============================================================================
# The partition's own runs of the new function, with two captures ahead of
# the first write
[[extra_bench]]
top      = "grf_slice_load_rate_tb"
files    = ["tb/load_rate/grf_slice_load_rate_tb.sv"]
plusargs = ["+test=alternate", "+test=stream", "+test=random", "+test=reset"]

# The locked testbench with every clock gate's enable checked against its
# condition, which catches power-only mutants such as a gate held open
[[extra_bench]]
top      = "grf_slice_tb"
files    = ["tb/grf_slice_tb.sv", "tb/checks/grf_slice_gate_check.sv"]
plusargs = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
