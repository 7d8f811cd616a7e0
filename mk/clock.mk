# =============================================================================
# clock.mk
# Clock tree figures of each level against the targets
# =============================================================================

.PHONY: $(addprefix clock-report-,$(LEVELS))

# The top's tree reads the latency inside its blocks through this library.
$(BUILD)/%/4_clock.stamp: private FLOW_LIB += flow/lib/block_clock.tcl

# The top's clock stage holds its trunk to its layers through the hook.
$(BUILD)/galjoen_rf/4_clock.stamp: private FLOW_LIB += $(CLOCK_HOOK)

# The partition's clock stage puts its scan chains in clock order.
$(BUILD)/grf_slice/4_clock.stamp: private FLOW_LIB += flow/lib/scan_reorder.tcl

# The tree is judged on the clock stage's database, or on a later one that
# an ECO leaves (CLOCK_STAGE=6_final).
CLOCK_STAGE ?= 4_clock

# A hardened block's tree is timed from its pin as its views see it, without
# the driving cell that its own constraints put there.
grf_slice.clock_sdc  := $(BUILD)/grf_slice/views/grf_slice.sdc
galjoen_rf.clock_sdc := $(galjoen_rf.sdc)

# A level's figures count in those of the hardened blocks in it.
block_figures = $(foreach block,$(filter $(HARDENED),$($(1).macros)), \
                  $(foreach corner,$(CORNERS),$(BUILD)/$(block)/clock/$(corner).fig))

# =============================================================================
# Figures and targets
# =============================================================================
# One session a corner, each writing its figures; the check prints them all
# and fails on a missed target.
define clock_rules
clock-report-$(1): $(foreach corner,$(CORNERS),$(BUILD)/$(1)/clock/$(corner).fig)
	python3 scripts/clock_check.py $(1) --pending signoff/pending $$^

$(BUILD)/$(1)/clock/%.fig: $(BUILD)/$(1)/$(CLOCK_STAGE).odb $($(1).clock_sdc) scripts/clock_figures.tcl \
  flow/lib/block_clock.tcl $(FLOW_LIB) $(call views_of,$(1)) $(call block_figures,$(1))
	mkdir -p $(BUILD)/$(1)/logs && \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS='$($(1).macros)' SDC_FILE=$($(1).clock_sdc) \
	STAGE_IN=$(BUILD)/$(1)/$(CLOCK_STAGE).odb CORNER=$$* FIGURES=$$@ \
	$$(call pnr_run,scripts/clock_figures.tcl,$(BUILD)/$(1)/logs/clock_$$*.log) \
	  || { tail -n 3 $(BUILD)/$(1)/logs/clock_$$*.log; false; }
endef

$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

# =============================================================================
# Layers of the top's trunk and H-tree
# =============================================================================
# The trunk and H-tree of the routed top on M6 and M7, but for pin access, on
# the frozen build's layout, or on another given as CLOCK_LAYERS_DEF (or with
# BUILD=..., as the ECO's checks run). The pins are located by the
# partition's abstract of the layout's own build and the kit's cell LEFs; the
# kit's technology LEF names the layers of its vias. The report goes beside
# the layout, which is read as it stands: nothing is made from here.
.PHONY: clock-layers-galjoen_rf clock-layers-mutant

CLOCK_LAYERS_DEF ?= $(BUILD)/galjoen_rf/6_final.def
CLOCK_LAYERS_DIR  = $(dir $(CLOCK_LAYERS_DEF))clock
CLOCK_LAYERS_LEF  = $(dir $(CLOCK_LAYERS_DEF))../grf_slice/views/grf_slice.lef \
                    $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef)

clock_layers_run = python3 scripts/clock_layers.py $(1) --lef $(CLOCK_LAYERS_LEF)

clock-layers-galjoen_rf:
	@mkdir -p $(CLOCK_LAYERS_DIR)
	$(call clock_layers_run,$(CLOCK_LAYERS_DEF)) > $(CLOCK_LAYERS_DIR)/layers.txt; \
	  status=$$?; cat $(CLOCK_LAYERS_DIR)/layers.txt; exit $$status

# The layout with the first M6 run along the spine of at least 20 um in the
# root's net moved to M4 must fail the check, which names that wire.
clock-layers-mutant:
	mkdir -p $(CLOCK_LAYERS_DIR)/mutants
	rm -f $(CLOCK_LAYERS_DIR)/mutants/m4_fault.txt
	awk -v fault=$(CLOCK_LAYERS_DIR)/mutants/m4_fault.txt \
	  '$$1 == "UNITS" && $$3 == "MICRONS" {units = $$4} /^NETS/ {inside = 1} inside && $$1 == "-" {net = $$2} \
	  inside && !done && net == "clock_root_out" && (($$1 == "NEW" && $$2 == "M6") || ($$2 == "ROUTED" && $$3 == "M6")) \
	    && $$(NF - 3) == "(" && $$(NF - 1) == "*" && ($$(NF - 2) - $$(NF - 6)) ^ 2 >= (20 * units) ^ 2 { \
	    sub(/ M6 /, " M4 "); done = 1; \
	    printf "fault: %s M4 wire (%.3f, %.3f) to (%.3f, %.3f)\n", net, $$(NF - 6) / units, $$(NF - 5) / units, \
	      $$(NF - 2) / units, $$(NF - 5) / units > fault} {print}' \
	  $(CLOCK_LAYERS_DEF) > $(CLOCK_LAYERS_DIR)/mutants/m4.def
	! $(call clock_layers_run,$(CLOCK_LAYERS_DIR)/mutants/m4.def) > $(CLOCK_LAYERS_DIR)/mutants/m4.txt
	grep -q 'MISSED$$' $(CLOCK_LAYERS_DIR)/mutants/m4.txt
	grep -qF -f $(CLOCK_LAYERS_DIR)/mutants/m4_fault.txt $(CLOCK_LAYERS_DIR)/mutants/m4.txt
