# =============================================================================
# galjoen_rf_load_rate.toml
# Sign-off configuration of the top level's load-rate ECO
# =============================================================================

include = "signoff/galjoen_rf.limits.toml"
design  = "designs/galjoen_rf_load_rate.json"
patience = 4

# The patched RTL synthesized whole is the equivalence reference, and the
# ECO's routed database the layout.
[files]
synth = "build/load_rate/galjoen_rf/1_synth.v"
def   = "build/load_rate/galjoen_rf/6_final.def"
gds   = "build/load_rate/galjoen_rf/6_final.gds"

# =============================================================================
# Frozen design
# =============================================================================
# Release 1.1's routed top: the ECO keeps its ports, pins and outline, and
# moves none of its cells.
[frozen]
start  = "build/galjoen_rf/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_18695_", "_18696_", "_18697_", "hold17979", "hold17980", "load_slew16536",
  "load_slew16576", "load_slew16577", "max_length16538", "max_length16539", "max_length16589", "rebuffer10088",
  "rebuffer10089", "rebuffer10214", "rebuffer10215", "rebuffer17328", "hold21415", "hold24379",
  "hold24635", "hold25122", "hold25124", "hold25136", "input12188", "input12193",
  "input12205", "input12224", "input12225", "input12226", "input12227", "input12232",
  "input12272", "input12309", "input12480", "input12568", "input12757", "input12761",
  "input12773", "input12793", "input12794", "input12795", "input12801", "input12840",
  "input12842", "input12877", "input13049", "input13136",
]
reason = "the first 16 made the held register's and the ready register's next states of the frozen top (an OA331, a NOR2, an inverter, and 13 repair and hold buffers left with no load once they went), which the ECO logic replaces; the other 30 are port buffers on result inputs at the partitions' outer edges and hold buffers by the load ports, that the ECO's timing repair resized for the partition's new views, and that the legalization then moved by at most 6.4 um"

# =============================================================================
# ECO goals
# =============================================================================
# One load a cycle in the locked testbench's load-stream run (release 1.1:
# 52 cycles for 32 loads)
[[goal]]
figure = "bench_load_stream_cycles"
max    = 34

# Cells added, by the rule of both ECO'd levels: the ECO logic as
# synthesized, the clock-tree leaves that its gates need, the hold cells of
# each repair round, the other repair buffers, and a tenth of the last two
# for the repairs' spread from run to run. A round that runs as in release
# 1.2 counts release 1.2's cells.
#
#   ECO logic                       72   70 cells and the two parity
#                                        registers that the edit makes
#   clock-tree leaves                0   the registers join existing leaves
#   hold cells                     221   release 1.2's repair at the 6.5 ps
#                                        aim, on the partition's new views
#   other repair buffers            33   31 slew, 2 port buffers
#   spread                          26   a tenth of 254, rounded up
#   bound                          352
[[goal]]
figure = "cells_added"
max    = 352

# =============================================================================
# Load-rate testbench
# =============================================================================
# The new function's own runs, for the mutants and coverage of the patched
# RTL, and the wait cycles of the first access after an APB reset. The APB
# reset run is a listed miss of make load-rate-sim (it checks the one wait
# cycle that release 1.2's specification gave, where the interface document,
# section 8.4, now gives two for a setup at the first edge), so it is left
# out here, where every run must pass without a mutant.
[[extra_bench]]
top      = "galjoen_rf_load_rate_tb"
files    = ["model/galjoen_model_pkg.sv", "tb/load_rate/galjoen_rf_load_rate_tb.sv"]
plusargs = ["+test=load_stream", "+test=back_to_back", "+test=second_register", "+test=win_after_capture",
            "+test=full_buffer", "+test=loads_under_results", "+test=masks", "+test=core_reset",
            "+test=random_loads", "+test=model_cases", "+test=apb_reset_waits", "+test=test_mode_resets"]

# The locked testbench with the partitions' ORF fill gates checked against
# the way order after a reset (specification, section 5.3)
[[extra_bench]]
top      = "galjoen_rf_tb"
files    = ["model/galjoen_model_pkg.sv", "tb/galjoen_rf_tb.sv", "tb/checks/galjoen_rf_gate_check.sv"]
plusargs = ["+test=core_reset", "+test=reset_min", "+test=pipeline,slots", "+test=random +seed=1"]

# The locked testbench with the counter snapshot held to the read handshake
# (specification, section 14.4): it loads only while the core sees a request
# that it has not acknowledged. The mutant check's flattened design keeps no
# grf_counters instance, so the check binds there to nothing, and it guards
# the RTL runs alone.
[[extra_bench]]
top      = "galjoen_rf_tb"
files    = ["model/galjoen_model_pkg.sv", "tb/galjoen_rf_tb.sv", "tb/checks/galjoen_rf_counter_check.sv"]
plusargs = ["+test=apb,apb_reset", "+test=reset_crossing"]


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
name   = "grf_slice"
lef    = "build/load_rate/grf_slice/views/grf_slice.lef"
gds    = "build/load_rate/grf_slice/6_final.gds"
lib    = { slow = "build/load_rate/grf_slice/views/grf_slice_ss.lib", typical = "build/load_rate/grf_slice/views/grf_slice_tt.lib", fast = "build/load_rate/grf_slice/views/grf_slice_ff.lib" }
report = "build/signoff/grf_slice_load_rate/report.json"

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
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cfg_req", "u_apb.cnt_req", "u_counters.cfg_ack", "u_counters.cnt_ack"]
reason = "request and acknowledge of the CTRL transfer and of the counter read, each into a two-stage synchronizer (the specification, section 7)"

[[crossing]]
scheme = "reset"
from   = ["ready_en_q"]
reason = "core-ready status, the last stage of the core's reset release, into a two-stage synchronizer in apb_clk for STATUS"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_data"]
to     = ["u_counters.cfg_count_en", "u_counters.cfg_orf_alloc"]
reason = "CTRL value held in apb_clk while the request is up, loaded in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cnt_index"]
to     = ["u_counters.cnt_snapshot"]
reason = "counter index held in apb_clk while the read request is up, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.cnt_snapshot"]
to     = ["u_apb.apb_prdata"]
reason = "counter snapshot held in clk while the acknowledge is up, loaded in apb_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_rst_sync.sync_q"]
modes  = ["func"]
reason = "APB reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_apb.apb_pready"]
modes  = ["func"]
reason = "asynchronously cleared ready flop, whose D input stays 0 until the synchronized reset ends, so the release cannot change it (the specification, section 8.2)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.sync_q"]
modes  = ["func"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["slice_rst_q", "ready_en_q", "u_issue.iss_ready", "u_load.ld_ready", "u_result.res_ready"]
modes  = ["func"]
reason = "asynchronously cleared release stages behind the reset synchronizer, and the ready flops; each D input stays 0 until the synchronized reset has ended, so the release cannot change them (the specification, section 8.2)"

# =============================================================================
# Structure
# =============================================================================
# Unread APB write data (the specification, section 7)
[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "CTRL, the only writable APB register, holds write data bits 1 and 0; bits 31 to 2 have no register behind them"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves the chain inputs open and ties the outputs to 0"
