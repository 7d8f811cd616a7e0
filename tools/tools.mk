# =============================================================================
# tools.mk
# Command lines of synthesis, layout and simulation
# =============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy

# =============================================================================
# Synthesis
# =============================================================================
# $(call synth_run,log): the run record beside the log ends with the exit code
synth_run = $(SYNTH) --run-record $(basename $(1)).json tools/synth.tcl > $(1) 2>&1

# =============================================================================
# Layout
# =============================================================================
# $(call pnr_run,script,log)
pnr_run = $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# =============================================================================
# Simulation
# =============================================================================
# $(call sim_run,sources,top,seed,log): exits 1 on an $error
sim_run = $(SIM) sim $(1) --top $(2) --seed $(3) > $(4) 2>&1

# =============================================================================
# Gate-level simulation
# =============================================================================
# $(call netlist_sim_run,sources,top,seed,log): cell models without their
# timing, so the netlist runs at zero delay
netlist_sim_run = $(SIM) sim -nospecify $(1) --top $(2) --seed $(3) > $(4) 2>&1

# =============================================================================
# Routing
# =============================================================================
# Settings of the router's own that the routing scripts source after reading
# the database
export ROUTE_HOOK := tools/route_hook.tcl
