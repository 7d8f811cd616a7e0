# =============================================================================
# equiv.mk
# Equivalence of each level's netlists with its RTL
# =============================================================================

.PHONY: $(foreach check,equiv equiv-final equiv-mutant,$(addprefix $(check)-,$(LEVELS)))

# The last netlist of the flow
EQUIV_FINAL ?= 6_final.v

# =============================================================================
# Settings of each level
# =============================================================================
# Every clock of the level
equiv_clocks.grf_slice  := clk
equiv_clocks.galjoen_rf := clk apb_clk

# The chains are stitched after placement, and the RTL ties scan_out to 0, so
# the functional mode is compared with scan_en at 0 and the stitched chain
# outputs left out. At the top these are the spine's chains 0 to 3 alone.
# The partitions' chains stay compared at the block pins and scan_out[35:4].
EQUIV_HOLD              := scan_en=0
equiv_cuts.grf_slice    := scan_out
equiv_cuts.galjoen_rf   := scan_out[3:0]

# =============================================================================
# Reference
# =============================================================================
# Kit libraries, rewritten only when the list changes
$(BUILD)/%/equiv/libraries.txt: FORCE
	@mkdir -p $(@D)
	@tclsh scripts/kit_libraries.tcl $($*.macros) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The level's RTL, with its hardened blocks as black boxes
$(BUILD)/%/equiv/reference.v: $$($$*.rtl) $$(call listed,$$($$*.rtl)) $(BUILD)/%/equiv/libraries.txt
	$(call equiv_reference,$*,$(BUILD)/$*/equiv/libraries.txt,$(filter $(HARDENED),$($*.macros)), \
	  $(call listed,$($*.rtl)),$@) || { tail -n 20 $@.log; false; }

# =============================================================================
# Checks
# =============================================================================
# $(call equiv_setup,level,folder,netlist,options): the job of one netlist,
# with the inner stages of the level's synthesis as hints
equiv_setup = $(call equiv_job,$(BUILD)/$(1)/equiv/$(2),$(1),$(BUILD)/$(1)/equiv/reference.v,$(3), \
  $(BUILD)/$(1)/equiv/libraries.txt,$(BUILD)/$(1)/1_synth_stages, \
  $(addprefix --clock ,$(equiv_clocks.$(1))) $(addprefix --hold ,$(EQUIV_HOLD)) \
  $(foreach cut,$(equiv_cuts.$(1)),--cut '$(cut)') $(4))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/equiv/reference.v $(BUILD)/%/1_synth.v
	$(call equiv_setup,$*,synth,$(BUILD)/$*/1_synth.v)
	$(call equiv_run,$(BUILD)/$*/equiv/synth,$* synthesized netlist)

$(addprefix equiv-final-,$(LEVELS)): equiv-final-%: $(BUILD)/%/equiv/reference.v $(BUILD)/%/1_synth.v \
  $(BUILD)/%/$(EQUIV_FINAL)
	$(call equiv_setup,$*,final,$(BUILD)/$*/$(EQUIV_FINAL))
	$(call equiv_run,$(BUILD)/$*/equiv/final,$* $(basename $(EQUIV_FINAL)))

# =============================================================================
# Mutant
# =============================================================================
# The last netlist with its first AND2 turned into an OR2 must be proved
# different.
$(addprefix equiv-mutant-,$(LEVELS)): equiv-mutant-%: $(BUILD)/%/equiv/reference.v $(BUILD)/%/1_synth.v \
  $(BUILD)/%/$(EQUIV_FINAL)
	$(call equiv_setup,$*,mutant,$(BUILD)/$*/$(EQUIV_FINAL),--change-gate)
	$(call equiv_differs,$(BUILD)/$*/equiv/mutant,$* $(basename $(EQUIV_FINAL)) with one gate changed)
