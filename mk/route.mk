# =============================================================================
# route.mk
# Routing, fill, final databases, GDS and hand-off views
# =============================================================================

ROUTE_LIB := flow/lib/route.tcl

.PHONY: $(foreach stage,grt route eco fill final gds,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: views $(addprefix handoff-,$(LEVELS))

$(addprefix grt-,$(LEVELS)):   grt-%:   $(BUILD)/%/5_1_grt.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/5_2_route.odb
$(addprefix eco-,$(LEVELS)):   eco-%:   $(BUILD)/%/5_3_eco.odb
$(addprefix fill-,$(LEVELS)):  fill-%:  $(BUILD)/%/5_4_fill.odb
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final_layout.png
$(addprefix gds-,$(LEVELS)):   gds-%:   $(BUILD)/%/6_final.gds

# =============================================================================
# Global route
# =============================================================================
$(BUILD)/%/5_1_grt.stamp: $(BUILD)/%/4_clock.odb FORCE
	$(call stamp,$< flow/$*/global_route.tcl $(ROUTE_LIB) $(ROUTE_HOOK) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp
	$(call layout_step,flow/$*/global_route.tcl,$(BUILD)/$*/4_clock.odb,$(BUILD)/$*/5_1_grt)

$(BUILD)/%/5_1_grt.def: $(BUILD)/%/5_1_grt.odb ;

# =============================================================================
# Detailed route
# =============================================================================
# The step fails while the router or the antenna check leaves a violation.
$(BUILD)/%/5_2_route.stamp: $(BUILD)/%/5_1_grt.odb FORCE
	$(call stamp,$< flow/$*/route.tcl $(ROUTE_LIB) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.stamp
	$(call layout_step,flow/$*/route.tcl,$(BUILD)/$*/5_1_grt.odb,$(BUILD)/$*/5_2_route)

$(BUILD)/%/5_2_route.def: $(BUILD)/%/5_2_route.odb ;

# =============================================================================
# Timing ECO
# =============================================================================
# Setup and hold repair on the extracted wires, and the changed nets routed
# again; the step fails on any router or antenna violation.
$(BUILD)/%/5_3_eco.stamp: $(BUILD)/%/5_2_route.odb FORCE
	$(call stamp,$< flow/lib/eco.tcl flow/$*/eco.tcl $(ROUTE_LIB) $(ROUTE_HOOK) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco.stamp
	$(call layout_step,flow/lib/eco.tcl,$(BUILD)/$*/5_2_route.odb,$(BUILD)/$*/5_3_eco)

$(BUILD)/%/5_3_eco.def: $(BUILD)/%/5_3_eco.odb ;

# =============================================================================
# Fill
# =============================================================================
$(BUILD)/%/5_4_fill.stamp: $(BUILD)/%/5_3_eco.odb FORCE
	$(call stamp,$< flow/lib/fill.tcl $(ROUTE_LIB) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/5_4_fill.odb: $(BUILD)/%/5_4_fill.stamp
	$(call layout_step,flow/lib/fill.tcl,$(BUILD)/$*/5_3_eco.odb,$(BUILD)/$*/5_4_fill)

$(BUILD)/%/5_4_fill.def: $(BUILD)/%/5_4_fill.odb ;

# =============================================================================
# Final database
# =============================================================================
# Database and DEF, netlist, constraints as timed, and the extracted wires
$(BUILD)/%/6_final.stamp: $(BUILD)/%/5_4_fill.odb FORCE
	$(call stamp,$< flow/lib/final.tcl $(ROUTE_LIB) flow/$*/setup.tcl $(FLOW_LIB) $($*.sdc) $(call views_of,$*),$(FLOW_HOME))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call layout_step,flow/lib/final.tcl,$(BUILD)/$*/5_4_fill.odb,$(BUILD)/$*/6_final)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.sdc $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb ;

# Layout picture, drawn by OpenROAD's GUI off screen
$(BUILD)/%/6_final_layout.png: $(BUILD)/%/6_final.def flow/lib/picture.tcl $(FLOW_LIB)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* MACROS='$($*.macros)' STAGE_IN=$< STAGE_OUT=$(BUILD)/$*/6_final \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl \
	  > $(BUILD)/$*/logs/6_final_picture.log 2>&1

# =============================================================================
# GDS
# =============================================================================
# The kit's cells and each hardened block's own GDS. A fakeregfile has a LEF
# and no layout, so its cell stays empty.
KIT        := $(FLOW_HOME)/platforms/asap7
KIT_LEF    := $(KIT)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS    := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
EMPTY_GDS  := fakeregfile_.*
PYTHON_EXE ?= python3

macro_lefs = $(foreach macro,$($(1).macros),$(if $(filter $(HARDENED),$(macro)), \
               $(BUILD)/$(macro)/views/$(macro).lef,$(KIT)/lef/$(macro).lef))
macro_gds  = $(foreach macro,$(filter $(HARDENED),$($(1).macros)),$(BUILD)/$(macro)/6_final.gds)

$(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.def $$(call macro_gds,$$*) FORCE
	$(call stamp,$< flow/lib/gds.py $(call macro_gds,$*) $(call macro_lefs,$*),$(KIT) $(EMPTY_GDS))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/$*/6_final.def --top $* \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEF) $(call macro_lefs,$*) \
	  --gds $(KIT_GDS) $(call macro_gds,$*) --allow-empty '$(EMPTY_GDS)' \
	  --out $@ > $(BUILD)/$*/logs/6_final_gds.log 2>&1

# =============================================================================
# Hand-off views
# =============================================================================
# GDS, netlist, constraints and extracted wires of the final database, its
# abstract, and one Liberty view a corner, each from a session of its own. The views'
# constraints leave out the driving cell, which write_timing_model would
# otherwise count into every arc.
define handoff_rules
handoff-$(1): $(addprefix $(BUILD)/$(1)/handoff/$(1),.gds .v .lef $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
              $(foreach mode,$(MODES),$(BUILD)/$(1)/handoff/$(1).$(mode).sdc)

$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# Each mode's constraints, resolved on the final database, must neither
# source a file nor name a folder of this machine.
$(BUILD)/$(1)/handoff/$(1).%.sdc: constraints/$(1).%.sdc $(BUILD)/$(1)/6_final.odb flow/lib/handoff_sdc.tcl $(FLOW_LIB)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS='$($(1).macros)' SDC_FILE=$$< \
	  STAGE_IN=$(BUILD)/$(1)/6_final.odb STAGE_OUT=$$@.new \
	  $$(call pnr_run,flow/lib/handoff_sdc.tcl,$(BUILD)/$(1)/logs/handoff_$$*_sdc.log)
	python3 scripts/check_handoff_sdc.py $$@.new
	mv $$@.new $$@

# The kit's extraction rules hold one process corner, so one extraction
# serves every corner.
$(BUILD)/$(1)/handoff/$(1)_%.spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/handoff_work/views.sdc: $($(1).sdc)
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(BUILD)/$(1)/handoff/$(1).stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/handoff_work/views.sdc FORCE
	$$(call stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/handoff_work/views.sdc \
	  flow/lib/views.tcl flow/lib/view_guard.py $(wildcard flow/$(1)/views.guard) flow/$(1)/setup.tcl $(FLOW_LIB),$(FLOW_HOME))

$(BUILD)/$(1)/handoff/$(1).lef: $(BUILD)/$(1)/handoff/$(1).stamp
	$$(call handoff_step,$(1),abstract,$(BUILD)/$(1)/handoff/$(1))

$(BUILD)/$(1)/handoff/$(1)_%.lib: $(BUILD)/$(1)/handoff/$(1).stamp
	$$(call handoff_step,$(1),$$*,$(BUILD)/$(1)/handoff_work/$(1)_$$*_unguarded)
	$$(call view_guard,$(1),$$*,$(BUILD)/$(1)/handoff_work/$(1)_$$*_unguarded.lib,$$@,$(BUILD)/$(1)/logs/handoff_$$*_guard.log)
endef

MODES := func shift

handoff_step = mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS='$($(1).macros)' SDC_FILE=$(BUILD)/$(1)/handoff_work/views.sdc \
  VIEW_CORNER=$(2) VIEW_SPEF=$(BUILD)/$(1)/6_final.spef STAGE_IN=$(BUILD)/$(1)/6_final.odb STAGE_OUT=$(3) \
  $(call pnr_run,flow/lib/views.tcl,$(BUILD)/$(1)/logs/handoff_$(2).log)

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

views: $(addprefix handoff-,$(LEVELS))

# =============================================================================
# Pictures
# =============================================================================
# The README's pictures are the final layouts' overviews, copied from the
# build by this rule.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final_layout.png)
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/6_final_overview.png doc/images/$(level)_final.png;)
	$(foreach half,west east,cp $(BUILD)/galjoen_rf/6_final_spine_$(half).png doc/images/galjoen_rf_spine_$(half).png;)
