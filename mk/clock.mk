# =============================================================================
# clock.mk
# Clock tree figures of each level against the targets
# =============================================================================

.PHONY: $(addprefix clock-report-,$(LEVELS))

# The top's tree reads the latency inside its blocks through this library.
$(BUILD)/%/4_clock.stamp: private FLOW_LIB += flow/lib/block_clock.tcl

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
