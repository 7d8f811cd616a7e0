# =============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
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

# The command that holds the top's clock trunk to its layers, which the top's
# clock script sources after building the tree
export CLOCK_HOOK := tools/clock_hook.tcl

# =============================================================================
# Equivalence
# =============================================================================
EQUIV := eqcheck

# Seconds of search that a job allows, and after which its run is ended
EQUIV_BUDGET := 900
EQUIV_LIMIT  := 960

# Exit code of a proved difference
EQUIV_DIFFERENT := 1

# $(call equiv_reference,top,libraries,boxes,sources,output): the RTL as one
# flat module, with the ports of the black boxes in output.boxes
equiv_reference = $(SYNTH) ref --top $(1) $$(sed 's/^/--lib /' $(2)) $(addprefix --blackbox ,$(3)) \
  --ignore-assertions --findings $(5).findings -o $(5) $(4) > $(5).log 2>&1

# $(call equiv_job,folder,top,reference,netlist,libraries,stages,options):
# the inputs are copied into folder/in, beside the job file
equiv_job = python3 tools/equiv_job.py --work $(1) --top $(2) --reference $(3) --netlist $(4) \
  --libraries $(5) --stages $(6) --budget $(EQUIV_BUDGET) --threads $(THREADS) $(7)

# $(call equiv_search,folder,title): runs the job in its real folder, prints
# the verdict and the time, and leaves the exit code in $$status. A run that
# is ended gives no verdict and a code of 124.
equiv_search = status=125 && cd $$(readlink -f $(1)) && start=$$(date +%s.%N) && \
  { timeout $(EQUIV_LIMIT) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") && \
  verdict=$$(sed -n 's/^.*Verdict: //p' eqcheck.out | tail -n 1) && \
  echo "$(2): $${verdict:-no verdict, exit $$status}; $$seconds s" | tee result.txt

# $(call equiv_run,folder,title): exit 0 only when the netlist is proved equal
equiv_run = $(call equiv_search,$(1),$(2)); exit $$status

# $(call equiv_differs,folder,title): exit 0 only when a difference is proved
equiv_differs = $(call equiv_search,$(1),$(2)); test $$status -eq $(EQUIV_DIFFERENT)

# =============================================================================
# Flat timing
# =============================================================================
# $(call timer_run,script,log): a timing session on OpenSTA's Tcl, run by the
# layout tool, which reads the flat design several times faster than sta
TIMER := $(PNR)
timer_run = $(TIMER) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
