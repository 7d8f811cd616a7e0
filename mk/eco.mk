# =============================================================================
# eco.mk
# Load-rate ECO on the routed levels of release 1.1
# =============================================================================

ECO_PATCH  := eco/load_rate.patch
ECO_SRC    := $(BUILD)/eco/src
ECO_BUILD  := $(BUILD)/load_rate
ECO_LEVELS := grf_slice galjoen_rf

.PHONY: eco-src eco $(addprefix eco-layout-,$(ECO_LEVELS)) eco-partition-views

eco-src: $(ECO_SRC)/rtl/galjoen_rf.f

# =============================================================================
# Patched sources
# =============================================================================
# The frozen RTL with the patch applied, in a copy whose file lists name the
# copy's sources
$(ECO_SRC)/stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(wildcard rtl/*),)

$(ECO_SRC)/rtl/galjoen_rf.f $(ECO_SRC)/rtl/grf_slice.f: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/patched
	mkdir -p $(ECO_SRC)/patched
	cp -r rtl $(ECO_SRC)/patched/
	patch -d $(ECO_SRC)/patched -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/patched/rtl/*.f
	mv $(ECO_SRC)/patched/rtl $(ECO_SRC)/rtl
	rmdir $(ECO_SRC)/patched
	touch $(ECO_SRC)/rtl/galjoen_rf.f $(ECO_SRC)/rtl/grf_slice.f

# =============================================================================
# Patched RTL synthesized whole
# =============================================================================
# With the frozen settings, as the reference of the sign-off's equivalence
# check. The top reads the partition's ECO views.
eco_views_of = $(if $(filter galjoen_rf,$(1)),$(ECO_BUILD)/grf_slice/views/grf_slice.lef \
  $(foreach corner,$(CORNERS),$(ECO_BUILD)/grf_slice/views/grf_slice_$(corner).lib))

$(ECO_BUILD)/%/1_synth.stamp: $(ECO_SRC)/rtl/galjoen_rf.f $$(call eco_views_of,$$*) FORCE
	$(call stamp,$(ECO_SRC)/rtl/$*.f $(call listed,$(ECO_SRC)/rtl/$*.f) $($*.sdc) tools/synth.tcl \
	  flow/lib/asap7.tcl $(call eco_views_of,$*),$* $($*.macros) $(FLOW_HOME))

$(ECO_BUILD)/%/1_synth.v: $(ECO_BUILD)/%/1_synth.stamp
	mkdir -p $(@D)/logs
	BUILD=$(ECO_BUILD) DESIGN=$* RTL_LIST=$(ECO_SRC)/rtl/$*.f SDC_FILE=$($*.sdc) MACROS='$($*.macros)' \
	SYNTH_NETLIST=$@ REPORTS_DIR=$(@D)/reports $(call synth_run,$(@D)/logs/1_synth.log)

# =============================================================================
# ECO logic
# =============================================================================
# The logic that the patch adds, cut at the routed netlist's registers and
# ports, synthesized alone with the frozen settings and read as a list.
$(ECO_BUILD)/%/eco_logic.stamp: FORCE
	$(call stamp,eco/$*_load_eco.sv eco/$*_load_eco.f eco/$*_load_eco.sdc rtl/galjoen_pkg.sv \
	  rtl/grf_clock_gate.sv tools/synth.tcl flow/lib/asap7.tcl,$(FLOW_HOME))

$(ECO_BUILD)/%/eco_logic.v: $(ECO_BUILD)/%/eco_logic.stamp
	mkdir -p $(@D)/logs
	DESIGN=$*_load_eco RTL_LIST=eco/$*_load_eco.f SDC_FILE=eco/$*_load_eco.sdc MACROS='' \
	SYNTH_NETLIST=$@ REPORTS_DIR=$(@D)/reports/eco_logic $(call synth_run,$(@D)/logs/eco_logic.log)

$(ECO_BUILD)/%/eco_logic.tcl: $(ECO_BUILD)/%/eco_logic.v scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $< --top $*_load_eco > $@

# =============================================================================
# Edit, timing repair, fill and final database
# =============================================================================
# Each stage of a level starts from the frozen level's final database and
# reads the hardened blocks' ECO views.
eco_step = mkdir -p $(ECO_BUILD)/$*/logs && \
  BUILD=$(ECO_BUILD) LEVEL=$* BUILD_DIR=$(ECO_BUILD)/$* MACROS='$($*.macros)' SDC_FILE=$($*.sdc) \
  ECO_LOGIC=$(ECO_BUILD)/$*/eco_logic.tcl STAGE_IN=$(2) STAGE_OUT=$(3) \
  $(call pnr_run,$(1),$(ECO_BUILD)/$*/logs/$(notdir $(3)).log)

ECO_LIB := flow/lib/stage.tcl flow/lib/asap7.tcl flow/lib/route.tcl

$(ECO_BUILD)/%/7_1_edit.stamp: $(BUILD)/%/6_final.odb $(ECO_BUILD)/%/eco_logic.tcl $$(call eco_views_of,$$*) FORCE
	$(call stamp,$< $(ECO_BUILD)/$*/eco_logic.tcl flow/$*/load_eco.tcl flow/lib/eco_edit.tcl $(ECO_LIB) \
	  flow/$*/setup.tcl $($*.sdc) $(call eco_views_of,$*),$(FLOW_HOME))

$(ECO_BUILD)/%/7_1_edit.odb: $(ECO_BUILD)/%/7_1_edit.stamp
	$(call eco_step,flow/$*/load_eco.tcl,$(BUILD)/$*/6_final.odb,$(ECO_BUILD)/$*/7_1_edit)

# The frozen timing ECO, or a level's own wrapper of it with the ECO's aims
eco_repair = $(or $(wildcard flow/$(1)/load_eco_repair.tcl),flow/lib/eco.tcl)

$(ECO_BUILD)/%/7_2_eco.stamp: $(ECO_BUILD)/%/7_1_edit.odb FORCE
	$(call stamp,$< flow/lib/eco.tcl $(call eco_repair,$*) flow/$*/eco.tcl $(ROUTE_HOOK) $(ECO_LIB) \
	  flow/$*/setup.tcl $($*.sdc) $(call eco_views_of,$*),$(FLOW_HOME))

$(ECO_BUILD)/%/7_2_eco.odb: $(ECO_BUILD)/%/7_2_eco.stamp
	$(call eco_step,$(call eco_repair,$*),$(ECO_BUILD)/$*/7_1_edit.odb,$(ECO_BUILD)/$*/7_2_eco)

$(ECO_BUILD)/%/7_3_fill.stamp: $(ECO_BUILD)/%/7_2_eco.odb FORCE
	$(call stamp,$< flow/lib/fill.tcl $(ECO_LIB) flow/$*/setup.tcl $($*.sdc) $(call eco_views_of,$*),$(FLOW_HOME))

$(ECO_BUILD)/%/7_3_fill.odb: $(ECO_BUILD)/%/7_3_fill.stamp
	$(call eco_step,flow/lib/fill.tcl,$(ECO_BUILD)/$*/7_2_eco.odb,$(ECO_BUILD)/$*/7_3_fill)

# The last stage takes the frozen flow's name, so that every own check runs
# on the ECO's build folder as it does on the frozen one.
$(ECO_BUILD)/%/6_final.stamp: $(ECO_BUILD)/%/7_3_fill.odb FORCE
	$(call stamp,$< flow/lib/final.tcl $(ECO_LIB) flow/$*/setup.tcl $($*.sdc) $(call eco_views_of,$*),$(FLOW_HOME))

$(ECO_BUILD)/%/6_final.odb: $(ECO_BUILD)/%/6_final.stamp
	$(call eco_step,flow/lib/final.tcl,$(ECO_BUILD)/$*/7_3_fill.odb,$(ECO_BUILD)/$*/6_final)

$(ECO_BUILD)/%/6_final.def $(ECO_BUILD)/%/6_final.v $(ECO_BUILD)/%/6_final.sdc $(ECO_BUILD)/%/6_final.spef: \
  $(ECO_BUILD)/%/6_final.odb ;

# =============================================================================
# GDS, pictures and views
# =============================================================================
eco_macro_gds = $(foreach macro,$(filter $(HARDENED),$($(1).macros)),$(ECO_BUILD)/$(macro)/6_final.gds)
eco_macro_lefs = $(foreach macro,$($(1).macros),$(if $(filter $(HARDENED),$(macro)), \
                   $(ECO_BUILD)/$(macro)/views/$(macro).lef,$(KIT)/lef/$(macro).lef))

$(ECO_BUILD)/%/6_final.gds.stamp: $(ECO_BUILD)/%/6_final.def $$(call eco_macro_gds,$$*) FORCE
	$(call stamp,$< flow/lib/gds.py $(call eco_macro_gds,$*) $(call eco_macro_lefs,$*),$(KIT) $(EMPTY_GDS))

$(ECO_BUILD)/%/6_final.gds: $(ECO_BUILD)/%/6_final.gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py --def $(ECO_BUILD)/$*/6_final.def --top $* \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEF) $(call eco_macro_lefs,$*) \
	  --gds $(KIT_GDS) $(call eco_macro_gds,$*) --allow-empty '$(EMPTY_GDS)' \
	  --out $@ > $(ECO_BUILD)/$*/logs/6_final_gds.log 2>&1

$(ECO_BUILD)/%/6_final_layout.png: $(ECO_BUILD)/%/6_final.def flow/lib/picture.tcl $(FLOW_LIB)
	BUILD=$(ECO_BUILD) LEVEL=$* BUILD_DIR=$(ECO_BUILD)/$* MACROS='$($*.macros)' STAGE_IN=$< \
	STAGE_OUT=$(ECO_BUILD)/$*/6_final QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl > $(ECO_BUILD)/$*/logs/6_final_picture.log 2>&1

# The ECO's cells highlighted on the final layout
$(ECO_BUILD)/%/6_final_eco.png: $(ECO_BUILD)/%/6_final.def flow/lib/eco_picture.tcl $(FLOW_LIB)
	BUILD=$(ECO_BUILD) LEVEL=$* BUILD_DIR=$(ECO_BUILD)/$* MACROS='$($*.macros)' STAGE_IN=$< \
	STAGE_OUT=$(ECO_BUILD)/$*/6_final QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads $(THREADS) flow/lib/eco_picture.tcl > $(ECO_BUILD)/$*/logs/6_final_eco_picture.log 2>&1

# Pictures of both ECO'd levels into the documents
.PHONY: eco-pictures
eco-pictures: $(foreach level,$(ECO_LEVELS),$(ECO_BUILD)/$(level)/6_final_eco.png $(ECO_BUILD)/$(level)/6_final_layout.png)
	$(foreach level,$(ECO_LEVELS),cp $(ECO_BUILD)/$(level)/6_final_overview.png doc/images/$(level)_load_rate_final.png;)
	$(foreach level,$(ECO_LEVELS),cp $(ECO_BUILD)/$(level)/6_final_eco.png doc/images/$(level)_load_rate_eco.png;)

# Abstract and one Liberty view a corner of the partition, each from a
# session of its own, as for the frozen partition
$(ECO_BUILD)/grf_slice/views/grf_slice.sdc: $(grf_slice.sdc)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

ECO_GUARD := flow/grf_slice/load_eco_views.guard

$(ECO_BUILD)/grf_slice/views/grf_slice.stamp: $(ECO_BUILD)/grf_slice/6_final.odb $(ECO_BUILD)/grf_slice/views/grf_slice.sdc FORCE
	$(call stamp,$< $(ECO_BUILD)/grf_slice/6_final.spef $(ECO_BUILD)/grf_slice/views/grf_slice.sdc flow/lib/views.tcl \
	  flow/lib/view_guard.py $(ECO_GUARD) flow/grf_slice/setup.tcl $(FLOW_LIB),$(FLOW_HOME))

eco_views_step = mkdir -p $(ECO_BUILD)/grf_slice/logs && \
  BUILD=$(ECO_BUILD) LEVEL=grf_slice BUILD_DIR=$(ECO_BUILD)/grf_slice MACROS='$(grf_slice.macros)' \
  SDC_FILE=$(ECO_BUILD)/grf_slice/views/grf_slice.sdc VIEW_CORNER=$(1) STAGE_IN=$(ECO_BUILD)/grf_slice/6_final.odb \
  VIEW_SPEF=$(ECO_BUILD)/grf_slice/6_final.spef STAGE_OUT=$(2) \
  $(call pnr_run,flow/lib/views.tcl,$(ECO_BUILD)/grf_slice/logs/views_$(1).log)

$(ECO_BUILD)/grf_slice/views/grf_slice.lef: $(ECO_BUILD)/grf_slice/views/grf_slice.stamp
	$(call eco_views_step,abstract,$(ECO_BUILD)/grf_slice/views/grf_slice)

$(ECO_BUILD)/grf_slice/views/grf_slice_%.lib: $(ECO_BUILD)/grf_slice/views/grf_slice.stamp
	$(call eco_views_step,$*,$(ECO_BUILD)/grf_slice/views/grf_slice_$*_unguarded)
	python3 flow/lib/view_guard.py $(ECO_GUARD) $* $(ECO_BUILD)/grf_slice/views/grf_slice_$*_unguarded.lib $@ \
	  > $(ECO_BUILD)/grf_slice/logs/views_$*_guard.log || { cat $(ECO_BUILD)/grf_slice/logs/views_$*_guard.log; false; }

eco-partition-views: $(ECO_BUILD)/grf_slice/views/grf_slice.lef \
  $(foreach corner,$(CORNERS),$(ECO_BUILD)/grf_slice/views/grf_slice_$(corner).lib)

# =============================================================================
# Levels
# =============================================================================
$(addprefix eco-layout-,$(ECO_LEVELS)): eco-layout-%: $(ECO_BUILD)/%/6_final.gds $(ECO_BUILD)/%/1_synth.v \
  $(ECO_BUILD)/%/6_final_layout.png

eco: eco-layout-grf_slice eco-partition-views eco-layout-galjoen_rf

# =============================================================================
# Own checks on the ECO
# =============================================================================
# The project's checks run on the ECO's build folder, which holds the final
# databases and views under the frozen flow's names, with the patched RTL
# and the ECO's sign-off runs in place of the frozen ones. The ECO's files
# are taken as made, so that no frozen stage starts there.
ECO_MADE := $(foreach level,$(ECO_LEVELS),$(addprefix $(ECO_BUILD)/$(level)/,1_synth.v 6_final.odb 6_final.def \
              6_final.v 6_final.sdc 6_final.spef 6_final.gds)) \
            $(ECO_BUILD)/grf_slice/views/grf_slice.lef \
            $(foreach corner,$(CORNERS),$(ECO_BUILD)/grf_slice/views/grf_slice_$(corner).lib)

eco_check = $(MAKE) $(1) BUILD=$(ECO_BUILD) THREADS=$(THREADS) CLOCK_STAGE=6_final \
  grf_slice.rtl=$(ECO_SRC)/rtl/grf_slice.f galjoen_rf.rtl=$(ECO_SRC)/rtl/galjoen_rf.f \
  PARTITION_SIGNOFF=$(BUILD)/signoff/grf_slice_load_rate TOP_SIGNOFF=$(BUILD)/signoff/galjoen_rf_load_rate \
  ENERGY_PARTITION=$(BUILD)/signoff/grf_slice_load_rate ENERGY_TOP=$(BUILD)/signoff/galjoen_rf_load_rate \
  ENERGY_CONFIG=signoff/grf_slice_load_rate.toml ECO_TAKEN='$(ECO_MADE)'

# In such a check the ECO's files have a rule of their own with nothing to
# do, which keeps the frozen stages' rules off them.
ifdef ECO_TAKEN
$(ECO_TAKEN): ;
endif

ECO_CHECKS := $(addprefix equiv-final-,$(ECO_LEVELS)) $(addprefix clock-report-,$(ECO_LEVELS)) clock-layers-galjoen_rf \
              $(addprefix scan-sim-,$(ECO_LEVELS)) $(addprefix xcheck-,$(ECO_LEVELS)) \
              views targets exceptions abstract-vs-flat top-view-vs-flat energy

.PHONY: $(addprefix eco-,$(ECO_CHECKS))

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_SRC)/rtl/galjoen_rf.f
	$(call eco_check,$*)

# The scan shift reads the chains' lengths, which the ECO's new registers
# change, from the final database
$(foreach level,$(ECO_LEVELS),$(eval eco-scan-sim-$(level): $(ECO_BUILD)/$(level)/reports/scan_chains.txt))

$(ECO_BUILD)/%/reports/scan_chains.txt: $(ECO_BUILD)/%/6_final.odb flow/lib/scan_report.tcl flow/lib/eco_edit.tcl
	mkdir -p $(@D) $(ECO_BUILD)/$*/logs
	BUILD=$(ECO_BUILD) LEVEL=$* BUILD_DIR=$(ECO_BUILD)/$* MACROS='$($*.macros)' SDC_FILE=$($*.sdc) \
	STAGE_IN=$< REPORT=$@ $(call pnr_run,flow/lib/scan_report.tcl,$(ECO_BUILD)/$*/logs/scan_report.log)

# =============================================================================
# Top hold, flow against sign-off
# =============================================================================
# The flow's hold estimate at FF against a sign-off run's, end by end, on the
# frozen top (HOLD_RELEASE: the top's sign-off folder of the run to compare),
# or in each mode on the ECO'd partition
.PHONY: hold-estimate $(foreach mode,func shift,hold-estimate-grf_slice-$(mode))
hold-estimate:
	PNR=$(PNR) THREADS=$(THREADS) HOLD=$(abspath $(BUILD))/hold_estimate \
	RELEASE=$(or $(HOLD_RELEASE),$(BUILD)/signoff/galjoen_rf) sh scripts/hold_estimate.sh

$(foreach mode,func shift,hold-estimate-grf_slice-$(mode)): hold-estimate-grf_slice-%:
	PNR=$(PNR) THREADS=$(THREADS) HOLD=$(abspath $(BUILD))/hold_estimate/grf_slice_$* \
	LEVEL=grf_slice MODE=$* \
	RELEASE=$(or $(HOLD_RELEASE),$(BUILD)/signoff/grf_slice_load_rate) sh scripts/hold_estimate.sh
