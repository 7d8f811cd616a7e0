# =============================================================================
# checks.mk
# Floorplan checks and the integration run
# =============================================================================

.PHONY: ci signoff check-floorplan-mutant check-floorplan-aspect-mutant check-handoff-sdc-mutant $(addprefix check-floorplan-,$(LEVELS))

# =============================================================================
# Floorplan and scan targets
# =============================================================================
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

floorplan_lefs.grf_slice  := $(wildcard $(KIT_LEF)/asap7_tech_1x_*.lef $(KIT_LEF)/asap7sc7p5t_28_*_1x_*.lef) \
                             $(KIT_LEF)/asap7sc7p5t_DFFHQNV2X.lef $(KIT_LEF)/fakeregfile_128x64.lef
floorplan_lefs.galjoen_rf := $(floorplan_lefs.grf_slice) $(BUILD)/grf_slice/views/grf_slice.lef

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/3_3_place.def
	python3 scripts/check_floorplan.py $* $< $(floorplan_lefs.$*) --setup flow/$*/setup.tcl \
	  > $(BUILD)/$*/reports/check_floorplan.txt; status=$$?; \
	  grep -v '^PASS' $(BUILD)/$*/reports/check_floorplan.txt; exit $$status

# A placed partition with one macro of a facing pair turned the wrong way
# must fail the check.
check-floorplan-mutant: $(BUILD)/grf_slice/3_3_place.def
	sed -E 's/(u_mrf_b1_h0\.u_macro fakeregfile_128x64 \+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)) N /\1 FN /' $< \
	  > $(BUILD)/grf_slice/3_3_place_bad_orient.def
	! python3 scripts/check_floorplan.py grf_slice $(BUILD)/grf_slice/3_3_place_bad_orient.def \
	  $(floorplan_lefs.grf_slice) --setup flow/grf_slice/setup.tcl > $(BUILD)/grf_slice/reports/check_floorplan_bad.txt
	grep -q 'FAIL pair' $(BUILD)/grf_slice/reports/check_floorplan_bad.txt

# A top die of the first outline, 528.768 x 257.040 um (2.06:1), must fail the
# aspect check.
check-floorplan-aspect-mutant: $(BUILD)/galjoen_rf/3_3_place.def
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 528768 257040 ) ;/' $< > $(BUILD)/galjoen_rf/3_3_place_bad_aspect.def
	! python3 scripts/check_floorplan.py galjoen_rf $(BUILD)/galjoen_rf/3_3_place_bad_aspect.def \
	  $(floorplan_lefs.galjoen_rf) --setup flow/galjoen_rf/setup.tcl > $(BUILD)/galjoen_rf/reports/check_floorplan_bad_aspect.txt
	grep -q 'FAIL die aspect 2.057' $(BUILD)/galjoen_rf/reports/check_floorplan_bad_aspect.txt

# The working constraints, which source the sign-off helper, must fail the
# hand-off constraints check.
check-handoff-sdc-mutant:
	! python3 scripts/check_handoff_sdc.py constraints/grf_slice.func.sdc > $(BUILD)/handoff_sdc_bad.txt
	grep -q 'reads a file: source' $(BUILD)/handoff_sdc_bad.txt

# =============================================================================
# Integration
# =============================================================================
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci.sh

# =============================================================================
# Sign-off
# =============================================================================
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. RECORD= leaves the run out of runs/signoff.csv.
signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/signoff.sh
