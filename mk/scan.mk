# =============================================================================
# scan.mk
# Scan shift and four-state reset simulations
# =============================================================================

.PHONY: $(foreach check,scan-sim xcheck,$(addprefix $(check)-,$(LEVELS)))
.PHONY: $(foreach check,scan-sim xcheck,$(addprefix $(check)-mutant-,$(LEVELS)))

# =============================================================================
# Placed netlists
# =============================================================================
$(BUILD)/%/3_3_place_netlist.stamp: $(BUILD)/%/3_3_place.odb FORCE
	$(call stamp,$< scripts/write_netlist.tcl $(FLOW_LIB),$(FLOW_HOME))

$(BUILD)/%/3_3_place_netlist.v: $(BUILD)/%/3_3_place_netlist.stamp
	$(call layout_step,scripts/write_netlist.tcl,$(BUILD)/$*/3_3_place.odb,$(BUILD)/$*/3_3_place_netlist)

# =============================================================================
# Cell models
# =============================================================================
# The kit models its RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are copies under the flavour's names.
CELL_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS := $(notdir $(basename $(wildcard $(CELL_KIT)/asap7sc7p5t_*.v)))
CELL_MODELS := $(addprefix $(CELL_KIT)/,$(addsuffix .v,$(CELL_GROUPS))) \
               $(foreach flavour,L SL,$(foreach group,$(CELL_GROUPS),$(BUILD)/cell_models/$(group)_$(flavour).v))

$(BUILD)/cell_models/%_L.v: $(CELL_KIT)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BUILD)/cell_models/%_SL.v: $(CELL_KIT)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# =============================================================================
# Scan shift
# =============================================================================
# Every chain of the final netlists at the 10 ns shift period. The
# top runs on the partitions' netlists, so its chains 4 to 35 are shifted
# too. SCAN_NETLIST takes the place of the level's own netlist, and SCAN_LOG
# that of its log.
SCAN_NETLIST ?=
SCAN_LOG     ?=

scan_netlists.grf_slice  := $(BUILD)/grf_slice/6_final.v
scan_netlists.galjoen_rf := $(BUILD)/galjoen_rf/6_final.v $(BUILD)/grf_slice/6_final.v

scan_reports.grf_slice   := +chains=$(BUILD)/grf_slice/reports/scan_chains.txt
scan_reports.galjoen_rf  := +chains=$(BUILD)/galjoen_rf/reports/scan_chains.txt \
                            +block_chains=$(BUILD)/grf_slice/reports/scan_chains.txt

scan_chains.grf_slice    := 4
scan_chains.galjoen_rf   := 36

SCAN_BENCH := tb/checks/scan_shift_check.sv

# Seconds, after which a run fails
SIM_LIMIT  := 1200

scan_sources = $(or $(SCAN_NETLIST),$(firstword $(scan_netlists.$(1)))) $(wordlist 2,9,$(scan_netlists.$(1))) \
  $(CELL_MODELS) tb/models/fakeregfile_128x64.sv $(SCAN_BENCH) tb/checks/$(1)_scan_tb.sv $(scan_reports.$(1))

# $(call scan_shift,level,log)
define scan_shift
	@mkdir -p $(dir $(2))
	timeout $(SIM_LIMIT) $(call netlist_sim_run,$(call scan_sources,$(1)),$(1)_scan_tb,$(SEED),$(2)) \
	  || { tail -n 20 $(2); exit 1; }
	@grep -q '^scan shift: $(scan_chains.$(1)) passed, 0 failed' $(2) \
	  || { tail -n 20 $(2); echo "scan shift of $(1) did not pass every chain" >&2; exit 1; }
	@grep '^scan shift:' $(2)
endef

$(addprefix scan-sim-,$(LEVELS)): scan-sim-%: $$(scan_netlists.$$*) $(CELL_MODELS) $(SCAN_BENCH) tb/checks/%_scan_tb.sv
	$(call scan_shift,$*,$(or $(SCAN_LOG),$(BUILD)/$*/logs/scan_sim.log))

# =============================================================================
# Four-state reset
# =============================================================================
# The level's RTL from the shortest reset, every input unknown before it.
# XCHECK_RTL takes the place of the level's file list, and XCHECK_LOG that
# of its log.
XCHECK_RTL   ?=
XCHECK_LOG   ?=
XCHECK_BENCH := tb/checks/xcheck_pkg.sv tb/checks/clock_enable_check.sv

# $(call reset_check,level,file list,log)
define reset_check
	@mkdir -p $(dir $(3))
	timeout $(SIM_LIMIT) $(call sim_run,-f $(2) $(MODELS) $(XCHECK_BENCH) tb/checks/$(1)_xcheck_tb.sv,$(1)_xcheck_tb,$(SEED),$(3)) \
	  || { tail -n 20 $(3); exit 1; }
	@grep -q '^reset check: .* 0 unknown control values' $(3) \
	  || { tail -n 20 $(3); echo "reset check of $(1) found unknown control values" >&2; exit 1; }
	@grep '^reset check:' $(3)
endef

$(addprefix xcheck-,$(LEVELS)): xcheck-%: $$($$*.rtl) $$(call listed,$$($$*.rtl)) $(XCHECK_BENCH) tb/checks/%_xcheck_tb.sv
	$(call reset_check,$*,$(or $(XCHECK_RTL),$($*.rtl)),$(or $(XCHECK_LOG),$(BUILD)/$*/logs/xcheck.log))

# =============================================================================
# Mutants
# =============================================================================
# Each check is run once more on a broken copy of its input, and these
# targets pass only when that run fails with the check's own verdict: a
# chain that skips one flop in its middle, and a control register whose
# reset is taken out.
scan_mutant_chain.grf_slice  := 2
scan_mutant_chain.galjoen_rf := 1

reset_mutant.grf_slice  := rtl/grf_slice.sv dec_rd_en_q
reset_mutant.galjoen_rf := rtl/galjoen_rf.sv opd_valid

$(addprefix scan-sim-mutant-,$(LEVELS)): scan-sim-mutant-%: $$(scan_netlists.$$*) $(CELL_MODELS) $(SCAN_BENCH) tb/checks/%_scan_tb.sv
	@mkdir -p $(BUILD)/$*/mutant
	python3 scripts/break_scan_chain.py $(firstword $(scan_netlists.$*)) $(BUILD)/$*/reports/scan_order.txt \
	  $(scan_mutant_chain.$*) $(BUILD)/$*/mutant/scan_netlist.v
	! $(MAKE) --no-print-directory scan-sim-$* SCAN_NETLIST=$(BUILD)/$*/mutant/scan_netlist.v \
	  SCAN_LOG=$(BUILD)/$*/mutant/scan_sim.log > $(BUILD)/$*/mutant/scan_sim.make.log 2>&1
	grep -q '^scan shift: $(shell expr $(scan_chains.$*) - 1) passed, 1 failed' $(BUILD)/$*/mutant/scan_sim.log
	@grep '^scan shift:\|^chain [0-9]*:' $(BUILD)/$*/mutant/scan_sim.log

$(addprefix xcheck-mutant-,$(LEVELS)): xcheck-mutant-%: $$($$*.rtl) $$(call listed,$$($$*.rtl)) $(XCHECK_BENCH) tb/checks/%_xcheck_tb.sv
	@mkdir -p $(BUILD)/$*/mutant
	sed -E "s/^( *)$(word 2,$(reset_mutant.$*)) *<= *('0|1'b0);/\1\/\/ reset taken out/" \
	  $(firstword $(reset_mutant.$*)) > $(BUILD)/$*/mutant/$(notdir $(firstword $(reset_mutant.$*)))
	! cmp -s $(firstword $(reset_mutant.$*)) $(BUILD)/$*/mutant/$(notdir $(firstword $(reset_mutant.$*)))
	sed 's:^$(firstword $(reset_mutant.$*))$$:$(BUILD)/$*/mutant/$(notdir $(firstword $(reset_mutant.$*))):' \
	  $($*.rtl) > $(BUILD)/$*/mutant/rtl.f
	! $(MAKE) --no-print-directory xcheck-$* XCHECK_RTL=$(BUILD)/$*/mutant/rtl.f \
	  XCHECK_LOG=$(BUILD)/$*/mutant/xcheck.log > $(BUILD)/$*/mutant/xcheck.make.log 2>&1
	grep -q '^reset check: .* [1-9][0-9]* unknown control values' $(BUILD)/$*/mutant/xcheck.log
	@grep '^reset check:\|is unknown' $(BUILD)/$*/mutant/xcheck.log
