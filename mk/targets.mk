# =============================================================================
# targets.mk
# Flat timing, cell mix and static drop against the targets
# =============================================================================

.PHONY: targets targets-mutants flat-timing check-flat-timing check-cells check-ir
.PHONY: check-flat-timing-mutant check-flat-timing-tight check-cells-mutant check-cells-mend-mutant check-cells-round-mutant check-cells-name-mutant check-pending-mutant check-ir-mutant check-ir-missing

TARGETS_DIR := $(BUILD)/targets

# Final views of each level, and the sign-off command's run of each
PARTITION         := grf_slice
TOP               := galjoen_rf
PARTITION_FINAL   ?= $(BUILD)/$(PARTITION)/6_final
TOP_FINAL         ?= $(BUILD)/$(TOP)/6_final
PARTITION_SIGNOFF ?= $(BUILD)/signoff/$(PARTITION)
TOP_SIGNOFF       ?= $(BUILD)/signoff/$(TOP)

# =============================================================================
# Flat timing
# =============================================================================
# One session a corner and mode. The final views are hashed, not made, so
# that no layout step is started from here. The reports go beside the top's
# hand-off views.
FLAT_DIR      := $(BUILD)/$(TOP)/handoff/flat_timing
FLAT_CORNERS  := ss ff
FLAT_MODES    := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_FIGURES  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/flat_$(session).fig)

flat_inputs = $(addprefix $(1),.v .spef) $(addprefix $(2),.v .spef)

# $(call flat_session,corner,mode,partition views,top views,folder)
flat_session = mkdir -p $(5)/logs && \
  CORNER=$(1) SDC_FILE=constraints/$(TOP).$(2).sdc TOP=$(TOP) PARTITION=$(PARTITION) \
  MACROS='$($(PARTITION).macros)' PARTITION_NETLIST=$(3).v PARTITION_SPEF=$(3).spef \
  TOP_NETLIST=$(4).v TOP_SPEF=$(4).spef FIGURES=$(5)/flat_$(1)_$(2).fig REPORT=$(5)/flat_$(1)_$(2).rpt \
  $(call timer_run,scripts/flat_timing.tcl,$(5)/logs/flat_$(1)_$(2).log)

$(FLAT_DIR)/flat.stamp: FORCE
	$(call stamp,$(call flat_inputs,$(PARTITION_FINAL),$(TOP_FINAL)) scripts/flat_timing.tcl flow/lib/asap7.tcl \
	  $(foreach mode,$(FLAT_MODES),constraints/$(TOP).$(mode).sdc),$(FLOW_HOME))

define flat_rules
$(FLAT_DIR)/flat_$(1)_$(2).fig: $(FLAT_DIR)/flat.stamp
	$$(call flat_session,$(1),$(2),$(PARTITION_FINAL),$(TOP_FINAL),$(FLAT_DIR)) \
	  || { tail -n 3 $(FLAT_DIR)/logs/flat_$(1)_$(2).log; false; }
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

flat-timing: $(FLAT_FIGURES)

check-flat-timing: $(FLAT_FIGURES)
	python3 scripts/check_flat_timing.py $^ > $(FLAT_DIR)/flat_timing.txt; \
	  status=$$?; cat $(FLAT_DIR)/flat_timing.txt; exit $$status

# =============================================================================
# Cells and hold buffers
# =============================================================================
CELL_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    := $(foreach flavour,R L SL,$(CELL_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach macro,$($(PARTITION).macros),$(CELL_LEF_DIR)/$(macro).lef)

cells_run = python3 scripts/check_cells.py --partition $(1) --top $(2) --lef $(CELL_LEFS)

check-cells:
	@mkdir -p $(TARGETS_DIR)
	$(call cells_run,$(PARTITION_FINAL).def,$(TOP_FINAL).def) --pending signoff/pending > $(TARGETS_DIR)/cells.txt; \
	  status=$$?; cat $(TARGETS_DIR)/cells.txt; exit $$status

# =============================================================================
# Static drop
# =============================================================================
check-ir:
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/check_ir.py --partition-def $(PARTITION_FINAL).def --top-def $(TOP_FINAL).def \
	  $(PARTITION_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json > $(TARGETS_DIR)/ir.txt; \
	  status=$$?; cat $(TARGETS_DIR)/ir.txt; exit $$status

# =============================================================================
# All targets
# =============================================================================
# Every check runs, and the target fails if any of them does.
TARGET_CHECKS := check-flat-timing check-cells check-ir

targets:
	@failed=; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Targets missed or not measured:$$failed"; exit 1; fi; \
	echo "Targets met"

# =============================================================================
# Checks on bad inputs
# =============================================================================
# Each passes only when its check fails on the bad input, for the reason given.
MUTANT_DIR := $(TARGETS_DIR)/mutants

# A partition netlist cut short must stop the flat session, and the judge must
# then find no figures.
check-flat-timing-mutant:
	mkdir -p $(MUTANT_DIR)/flat
	rm -f $(MUTANT_DIR)/flat/flat_ss_func.fig
	sed '/^endmodule/,$$d' $(PARTITION_FINAL).v > $(MUTANT_DIR)/flat/broken.v
	ln -sf $(abspath $(PARTITION_FINAL)).spef $(MUTANT_DIR)/flat/broken.spef
	! { $(call flat_session,ss,func,$(MUTANT_DIR)/flat/broken,$(TOP_FINAL),$(MUTANT_DIR)/flat); }
	! python3 scripts/check_flat_timing.py $(MUTANT_DIR)/flat/flat_ss_func.fig > $(MUTANT_DIR)/flat/judge.txt
	grep -q 'cannot read' $(MUTANT_DIR)/flat/judge.txt

# The figures of the build against a tighter insertion delay
check-flat-timing-tight: $(FLAT_FIGURES)
	@mkdir -p $(MUTANT_DIR)
	! python3 scripts/check_flat_timing.py --limit insertion_max=100 $^ > $(MUTANT_DIR)/flat_tight.txt
	grep -q 'MISSED insertion_max' $(MUTANT_DIR)/flat_tight.txt

# The partition with every RVT and LVT cell turned to SLVT
check-cells-mutant:
	mkdir -p $(MUTANT_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)(R|L) /\1SL /' $(PARTITION_FINAL).def > $(MUTANT_DIR)/slvt.def
	! $(call cells_run,$(MUTANT_DIR)/slvt.def,$(TOP_FINAL).def) > $(MUTANT_DIR)/cells.txt
	grep -q 'MISSED slvt_share' $(MUTANT_DIR)/cells.txt

# A pending row that names no miss must fail the check that owns it.
check-pending-mutant:
	mkdir -p $(MUTANT_DIR)
	{ cat signoff/pending 2>/dev/null; echo 'targets:galjoen_rf:cells_slvt_share  a row with no miss behind it'; } \
	  > $(MUTANT_DIR)/pending
	! $(call cells_run,$(PARTITION_FINAL).def,$(TOP_FINAL).def) --pending $(MUTANT_DIR)/pending > $(MUTANT_DIR)/cells_pending.txt
	grep -q 'FAIL row targets:galjoen_rf:cells_slvt_share of .* names no miss' $(MUTANT_DIR)/cells_pending.txt

# The partition with its setup repair buffers named as the ECO's hold delay
# cells
check-cells-mend-mutant:
	mkdir -p $(MUTANT_DIR)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 ~ /^rebuffer[0-9]+$$/ {$$2 = "hold_mend_9_" ++count} {print}' \
	  $(PARTITION_FINAL).def > $(MUTANT_DIR)/mend.def
	! $(call cells_run,$(MUTANT_DIR)/mend.def,$(TOP_FINAL).def) > $(MUTANT_DIR)/cells_mend.txt
	grep -q 'MISSED hold_share' $(MUTANT_DIR)/cells_mend.txt

# The partition with its setup repair buffers named as the cells of a later
# hold round whose name holds a letter, as the partition ECO's round 3b does
check-cells-round-mutant:
	mkdir -p $(MUTANT_DIR)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 ~ /^rebuffer[0-9]+$$/ {$$2 = "hold_aim_4b_" ++count} {print}' \
	  $(PARTITION_FINAL).def > $(MUTANT_DIR)/round.def
	! $(call cells_run,$(MUTANT_DIR)/round.def,$(TOP_FINAL).def) > $(MUTANT_DIR)/cells_round.txt
	grep -q 'MISSED hold_share' $(MUTANT_DIR)/cells_round.txt

# The same buffers named against the hold cells' rule
check-cells-name-mutant:
	mkdir -p $(MUTANT_DIR)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 ~ /^rebuffer[0-9]+$$/ {$$2 = "eco_hold_4_" ++count} {print}' \
	  $(PARTITION_FINAL).def > $(MUTANT_DIR)/name.def
	! $(call cells_run,$(MUTANT_DIR)/name.def,$(TOP_FINAL).def) > $(MUTANT_DIR)/cells_name.txt
	grep -q 'named outside the hold cells. rule' $(MUTANT_DIR)/cells_name.txt

# Reports whose drops sum to more than the target, and a folder with no report
fake_ir = printf '{"checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
  '{"name": "drop/VDD", "status": "pass", "text": "$(1) % (at most 5), $(2) mV at fake (0, 0)"}' \
  '{"name": "drop/VSS", "status": "pass", "text": "$(1) % (at most 5), $(2) mV at fake (0, 0)"}'

check-ir-mutant:
	mkdir -p $(MUTANT_DIR)/ir
	$(call fake_ir,0.95,6.65) > $(MUTANT_DIR)/ir/partition.json
	$(call fake_ir,2.30,16.1) > $(MUTANT_DIR)/ir/top.json
	! python3 scripts/check_ir.py $(MUTANT_DIR)/ir/partition.json $(MUTANT_DIR)/ir/top.json > $(MUTANT_DIR)/ir/judge.txt
	grep -q 'VDD summed: 3.250% over 3.00%' $(MUTANT_DIR)/ir/judge.txt

check-ir-missing:
	mkdir -p $(MUTANT_DIR)/ir
	rm -f $(MUTANT_DIR)/ir/none.json
	! python3 scripts/check_ir.py $(PARTITION_SIGNOFF)/report.json $(MUTANT_DIR)/ir/none.json \
	  > $(MUTANT_DIR)/ir/missing.txt
	grep -q 'top: no report at' $(MUTANT_DIR)/ir/missing.txt

targets-mutants: check-flat-timing-mutant check-flat-timing-tight check-cells-mutant check-cells-mend-mutant check-cells-round-mutant check-cells-name-mutant check-pending-mutant check-ir-mutant check-ir-missing
