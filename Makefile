# =============================================================================
# Makefile
# RTL to placed layout of the partition and the top
# =============================================================================

BUILD   ?= build
THREADS ?= 4
SEED    ?= 1

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow scripts' folder that holds the ASAP7 platform)
endif

export BUILD THREADS FLOW_HOME

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE

# =============================================================================
# Levels
# =============================================================================
LEVELS   := grf_slice galjoen_rf
HARDENED := grf_slice
CORNERS  := ss tt ff

grf_slice.rtl     := rtl/grf_slice.f
grf_slice.sdc     := constraints/grf_slice.func.sdc
grf_slice.macros  := fakeregfile_128x64

galjoen_rf.rtl    := rtl/galjoen_rf.f
galjoen_rf.sdc    := constraints/galjoen_rf.func.sdc
galjoen_rf.macros := grf_slice

# Views of the hardened blocks that a level instantiates
views_of = $(foreach block,$(filter $(HARDENED),$($(1).macros)), \
             $(BUILD)/$(block)/views/$(block).lef \
             $(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))

# Sources named in a file list, counted from the list's folder unless they
# are found as given
listed = $(foreach file,$(filter-out -% +%,$(shell sed 's:\#.*::; s://.*::' $(1))), \
           $(if $(wildcard $(file)),$(file),$(dir $(1))$(file)))

# Library scripts that every layout session sources
FLOW_LIB := flow/lib/stage.tcl flow/lib/asap7.tcl

# =============================================================================
# Content stamps
# =============================================================================
# A stamp holds the digests of a step's inputs and settings, and is written
# only when they change, so a step is redone for new content, not new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Layout sessions
# =============================================================================
# $(call layout_step,script,input,output)
layout_step = mkdir -p $(BUILD)/$*/logs && \
  LEVEL=$* BUILD_DIR=$(BUILD)/$* MACROS='$($*.macros)' SDC_FILE=$($*.sdc) \
  STAGE_IN=$(2) STAGE_OUT=$(3) $(call pnr_run,$(1),$(BUILD)/$*/logs/$(notdir $(3)).log)

# =============================================================================
# Targets
# =============================================================================
.PHONY: $(foreach stage,synth floorplan place clock early picture sim,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: $(addprefix views-,$(HARDENED))

# The partition through placement unless a target is named
.DEFAULT_GOAL := place-grf_slice

$(addprefix synth-,$(LEVELS)):     synth-%:     $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(addprefix place-,$(LEVELS)):     place-%:     $(BUILD)/%/3_3_place.odb
$(addprefix clock-,$(LEVELS)):     clock-%:     $(BUILD)/%/4_clock.odb
$(addprefix picture-,$(LEVELS)):   picture-%:   $(BUILD)/%/3_3_place_layout.png

# =============================================================================
# Synthesis
# =============================================================================
$(BUILD)/%/1_synth.stamp: $$(call views_of,$$*) FORCE
	$(call stamp,$($*.rtl) $(call listed,$($*.rtl)) $($*.sdc) tools/synth.tcl flow/lib/asap7.tcl \
	  $(call views_of,$*),$* $($*.macros) $(FLOW_HOME))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	mkdir -p $(@D)/logs
	DESIGN=$* RTL_LIST=$($*.rtl) SDC_FILE=$($*.sdc) MACROS='$($*.macros)' \
	SYNTH_NETLIST=$@ REPORTS_DIR=$(@D)/reports $(call synth_run,$(@D)/logs/1_synth.log)

# =============================================================================
# Floorplan
# =============================================================================
# Each layout stage reads the views of the hardened blocks in its level, so
# its stamp hashes them: a guard band that leaves the synthesized netlist as
# it was still redoes the layout.
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$< flow/$*/floorplan.tcl flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call layout_step,flow/$*/floorplan.tcl,$(BUILD)/$*/1_synth.v,$(BUILD)/$*/2_floorplan)

$(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.odb ;

# =============================================================================
# Placement
# =============================================================================
# Scan flop swap, power grid, then global and detailed placement, each with
# its own database. A level whose floorplan lays the grid has no pdn.tcl.
$(BUILD)/%/3_1_scan.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< flow/lib/scan_swap.tcl flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/3_1_scan.odb: $(BUILD)/%/3_1_scan.stamp
	$(call layout_step,flow/lib/scan_swap.tcl,$(BUILD)/$*/2_floorplan.odb,$(BUILD)/$*/3_1_scan)

$(BUILD)/%/3_1_scan.def: $(BUILD)/%/3_1_scan.odb ;

$(BUILD)/%/3_2_grid.stamp: $(BUILD)/%/3_1_scan.odb FORCE
	$(call stamp,$< $(wildcard flow/$*/pdn.tcl) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/3_2_grid.odb: $(BUILD)/%/3_2_grid.stamp
	$(if $(wildcard flow/$*/pdn.tcl), \
	  $(call layout_step,flow/$*/pdn.tcl,$(BUILD)/$*/3_1_scan.odb,$(BUILD)/$*/3_2_grid), \
	  cp $(BUILD)/$*/3_1_scan.odb $(BUILD)/$*/3_2_grid.odb && cp $(BUILD)/$*/3_1_scan.def $(BUILD)/$*/3_2_grid.def)

$(BUILD)/%/3_2_grid.def: $(BUILD)/%/3_2_grid.odb ;

$(BUILD)/%/3_3_place.stamp: $(BUILD)/%/3_2_grid.odb FORCE
	$(call stamp,$< flow/$*/place.tcl flow/lib/scan_stitch.tcl flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/3_3_place.odb: $(BUILD)/%/3_3_place.stamp
	$(call layout_step,flow/$*/place.tcl,$(BUILD)/$*/3_2_grid.odb,$(BUILD)/$*/3_3_place)

$(BUILD)/%/3_3_place.def: $(BUILD)/%/3_3_place.odb ;

# =============================================================================
# Clock tree
# =============================================================================
$(BUILD)/%/4_clock.stamp: $(BUILD)/%/3_3_place.odb FORCE
	$(call stamp,$< flow/$*/clock.tcl flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/4_clock.odb: $(BUILD)/%/4_clock.stamp
	$(call layout_step,flow/$*/clock.tcl,$(BUILD)/$*/3_3_place.odb,$(BUILD)/$*/4_clock)

$(BUILD)/%/4_clock.def: $(BUILD)/%/4_clock.odb ;

# =============================================================================
# Pictures
# =============================================================================
# Layout and congestion pictures, drawn by OpenROAD's GUI off screen
$(BUILD)/%/3_3_place_layout.png: $(BUILD)/%/3_3_place.def flow/lib/picture.tcl $(FLOW_LIB)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* MACROS='$($*.macros)' STAGE_IN=$< STAGE_OUT=$(BUILD)/$*/3_3_place \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl \
	  > $(BUILD)/$*/logs/3_3_place_picture.log 2>&1

# =============================================================================
# Views of hardened blocks
# =============================================================================
# Abstract and one Liberty view a corner of the routed block, each from a
# session of its own.
# The views' constraints leave out the driving cell, which write_timing_model
# would otherwise count into every arc.
define views_rules
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/views/$(1).sdc: $($(1).sdc)
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(BUILD)/$(1)/views/$(1).stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/views/$(1).sdc FORCE
	$$(call stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/views/$(1).sdc flow/lib/views.tcl \
	  flow/lib/view_guard.py $(wildcard flow/$(1)/views.guard) flow/$(1)/setup.tcl $(FLOW_LIB),$(FLOW_HOME))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1).stamp
	$$(call views_step,$(1),abstract,$(BUILD)/$(1)/views/$(1))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/$(1).stamp
	$$(call views_step,$(1),$$*,$(BUILD)/$(1)/views/$(1)_$$*_unguarded)
	$$(call view_guard,$(1),$$*,$(BUILD)/$(1)/views/$(1)_$$*_unguarded.lib,$$@,$(BUILD)/$(1)/logs/views_$$*_guard.log)
endef

# The guard bands that keep a view from reading more slack than flat timing
view_guard = $(if $(wildcard flow/$(1)/views.guard), \
  python3 flow/lib/view_guard.py flow/$(1)/views.guard $(2) $(3) $(4) > $(5) || { cat $(5); false; }, cp $(3) $(4))

views_step = mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS='$($(1).macros)' SDC_FILE=$(BUILD)/$(1)/views/$(1).sdc \
  VIEW_CORNER=$(2) STAGE_IN=$(BUILD)/$(1)/6_final.odb VIEW_SPEF=$(BUILD)/$(1)/6_final.spef STAGE_OUT=$(3) \
  $(call pnr_run,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_$(2).log)

$(foreach block,$(HARDENED),$(eval $(call views_rules,$(block))))

# =============================================================================
# Checks
# =============================================================================
# Constraints and taps of the placed layout, judged by the sign-off command
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/3_3_place.def signoff/%.toml
	signoff run signoff/$*.toml --early $< --out $(BUILD)/$*/early -j $(THREADS)

# The level's testbench in the simulator, on the RTL and the cell models
MODELS := $(wildcard tb/models/*.sv)

$(addprefix sim-,$(LEVELS)): sim-%: $$($$*.rtl) tb/%_tb.f
	@mkdir -p $(BUILD)/$*/logs
	$(call sim_run,-f $($*.rtl) $(MODELS) -f tb/$*_tb.f,$*_tb,$(SEED),$(BUILD)/$*/logs/sim_$(SEED).log)

# =============================================================================
# Later stages and checks
# =============================================================================
-include $(sort $(wildcard mk/*.mk))

# =============================================================================
# Models
# =============================================================================
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing" >&2
	@false
endif
