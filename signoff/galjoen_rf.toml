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
# Benches
# =============================================================================
# The load-rate testbench's test-mode run: each reset's bypass passes the
# release at the first edge, which the locked testbench never drives
[[extra_bench]]
top      = "galjoen_rf_load_rate_tb"
files    = ["model/galjoen_model_pkg.sv", "tb/load_rate/galjoen_rf_load_rate_tb.sv"]
plusargs = ["+test=test_mode_resets"]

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
