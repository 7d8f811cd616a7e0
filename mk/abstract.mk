# =============================================================================
# abstract.mk
# The top on the partition's views against flat timing
# =============================================================================

.PHONY: abstract-vs-flat abstract-vs-flat-mutant top-view-vs-flat top-view-vs-flat-mutant

# The routed levels and the partition's Liberty views. The files are hashed,
# not made, so that no layout or views step is started from here.
ABSTRACT_TOP       := galjoen_rf
ABSTRACT_PARTITION := grf_slice
ABSTRACT_TOP_FINAL := $(BUILD)/$(ABSTRACT_TOP)/6_final
ABSTRACT_FINAL     := $(BUILD)/$(ABSTRACT_PARTITION)/6_final
ABSTRACT_CORNERS   := ss ff
ABSTRACT_FORMS     := view flat
ABSTRACT_SDC       := constraints/$(ABSTRACT_TOP).func.sdc
ABSTRACT_DIR       ?= $(BUILD)/targets
ABSTRACT_TABLES    := $(foreach corner,$(ABSTRACT_CORNERS),$(foreach form,$(ABSTRACT_FORMS), \
                        $(ABSTRACT_DIR)/abstract_$(corner)_$(form).txt))

# The views as the top reads them, guard bands included
ABSTRACT_VIEW_SUFFIX ?=
abstract_view = $(BUILD)/$(ABSTRACT_PARTITION)/views/$(ABSTRACT_PARTITION)_$(1)$(ABSTRACT_VIEW_SUFFIX).lib

# Seconds after which a session is ended, and fails
ABSTRACT_LIMIT := 900

# $(call abstract_session,corner,form)
abstract_session = mkdir -p $(ABSTRACT_DIR)/logs && \
  CORNER=$(1) FORM=$(2) SDC_FILE=$(ABSTRACT_SDC) TOP=$(ABSTRACT_TOP) PARTITION=$(ABSTRACT_PARTITION) \
  MACROS='$($(ABSTRACT_PARTITION).macros)' PARTITION_VIEW=$(call abstract_view,$(1)) \
  PARTITION_NETLIST=$(ABSTRACT_FINAL).v PARTITION_SPEF=$(ABSTRACT_FINAL).spef \
  TOP_NETLIST=$(ABSTRACT_TOP_FINAL).v TOP_SPEF=$(ABSTRACT_TOP_FINAL).spef \
  TABLE=$(ABSTRACT_DIR)/abstract_$(1)_$(2).txt REPORT=$(ABSTRACT_DIR)/abstract_$(1)_$(2).rpt \
  timeout $(ABSTRACT_LIMIT) $(call timer_run,scripts/abstract_vs_flat.tcl,$(ABSTRACT_DIR)/logs/abstract_$(1)_$(2).log)

# =============================================================================
# Sessions and comparison
# =============================================================================
$(ABSTRACT_DIR)/abstract.stamp: FORCE
	$(call stamp,$(addprefix $(ABSTRACT_TOP_FINAL),.v .spef) $(addprefix $(ABSTRACT_FINAL),.v .spef) \
	  $(foreach corner,$(ABSTRACT_CORNERS),$(call abstract_view,$(corner))) $(ABSTRACT_SDC) \
	  scripts/abstract_vs_flat.tcl flow/lib/asap7.tcl,$(FLOW_HOME))

define abstract_rules
$(ABSTRACT_DIR)/abstract_$(1)_$(2).txt: $(ABSTRACT_DIR)/abstract.stamp
	$$(call abstract_session,$(1),$(2)) || { tail -n 3 $(ABSTRACT_DIR)/logs/abstract_$(1)_$(2).log; false; }
endef

$(foreach corner,$(ABSTRACT_CORNERS),$(foreach form,$(ABSTRACT_FORMS),$(eval $(call abstract_rules,$(corner),$(form)))))

$(ABSTRACT_DIR)/abstract_compare.txt: $(ABSTRACT_TABLES)
	FORM=compare TABLES='$^' TABLE=$@ $(call timer_run,scripts/abstract_vs_flat.tcl,$(ABSTRACT_DIR)/logs/abstract_compare.log) \
	  || { tail -n 3 $(ABSTRACT_DIR)/logs/abstract_compare.log; false; }

# A view that reads more slack than flat timing at any copy fails.
abstract-vs-flat: $(ABSTRACT_DIR)/abstract_compare.txt
	@cat $<
	python3 scripts/check_abstract.py $< --pending signoff/pending > $(ABSTRACT_DIR)/abstract_check.txt; \
	  status=$$?; cat $(ABSTRACT_DIR)/abstract_check.txt; exit $$status

# The views without their guard bands must fail it, on the operands' setup
# at SS at least, whose band is among the widest. The result inputs' hold at
# SS, under the widest band, reads 1.80 ps pessimistic unbanded on this top,
# so it is not the row checked.
abstract-vs-flat-mutant:
	! $(MAKE) --no-print-directory abstract-vs-flat ABSTRACT_VIEW_SUFFIX=_unguarded \
	  ABSTRACT_DIR=$(BUILD)/targets/mutants/abstract > /dev/null 2>&1
	grep -q '^FAIL SS opd_src setup' $(BUILD)/targets/mutants/abstract/abstract_check.txt

# =============================================================================
# The top's own views against flat timing
# =============================================================================
# A harness of registers around the top, once on its hand-off view and once
# on both routed netlists, in the functional mode. The inputs are hashed, not
# made, like those above.
TOPVIEW_DIR      ?= $(BUILD)/targets/topview
TOPVIEW_VIEWS    ?= $(BUILD)/$(ABSTRACT_TOP)/handoff
TOPVIEW_SDC      := $(BUILD)/$(ABSTRACT_TOP)/handoff/$(ABSTRACT_TOP).func.sdc
TOPVIEW_PENDING  ?= signoff/pending
TOPVIEW_CORNERS  := ss ff
TOPVIEW_TABLES   := $(foreach corner,$(TOPVIEW_CORNERS),$(foreach form,$(ABSTRACT_FORMS), \
                      $(TOPVIEW_DIR)/top_view_$(corner)_$(form).txt))

topview_view = $(TOPVIEW_VIEWS)/$(ABSTRACT_TOP)_$(1).lib

# $(call topview_session,corner,form)
topview_session = mkdir -p $(TOPVIEW_DIR)/logs && \
  CORNER=$(1) FORM=$(2) SDC_FILE=$(TOPVIEW_SDC) TOP=$(ABSTRACT_TOP) PARTITION=$(ABSTRACT_PARTITION) \
  MACROS='$($(ABSTRACT_PARTITION).macros)' TOP_VIEW=$(call topview_view,$(1)) \
  PARTITION_NETLIST=$(ABSTRACT_FINAL).v PARTITION_SPEF=$(ABSTRACT_FINAL).spef \
  TOP_NETLIST=$(ABSTRACT_TOP_FINAL).v TOP_SPEF=$(ABSTRACT_TOP_FINAL).spef \
  HARNESS=$(TOPVIEW_DIR)/harness_$(1)_$(2) TABLE=$(TOPVIEW_DIR)/top_view_$(1)_$(2).txt \
  REPORT=$(TOPVIEW_DIR)/top_view_$(1)_$(2).rpt \
  timeout $(ABSTRACT_LIMIT) $(call timer_run,scripts/top_view_vs_flat.tcl,$(TOPVIEW_DIR)/logs/top_view_$(1)_$(2).log)

$(TOPVIEW_DIR)/top_view.stamp: FORCE
	$(call stamp,$(addprefix $(ABSTRACT_TOP_FINAL),.v .spef) $(addprefix $(ABSTRACT_FINAL),.v .spef) \
	  $(foreach corner,$(TOPVIEW_CORNERS),$(call topview_view,$(corner))) $(TOPVIEW_SDC) \
	  scripts/top_view_vs_flat.tcl flow/lib/asap7.tcl,$(FLOW_HOME))

define topview_rules
$(TOPVIEW_DIR)/top_view_$(1)_$(2).txt: $(TOPVIEW_DIR)/top_view.stamp
	$$(call topview_session,$(1),$(2)) || { tail -n 3 $(TOPVIEW_DIR)/logs/top_view_$(1)_$(2).log; false; }
endef

$(foreach corner,$(TOPVIEW_CORNERS),$(foreach form,$(ABSTRACT_FORMS),$(eval $(call topview_rules,$(corner),$(form)))))

$(TOPVIEW_DIR)/top_view_compare.txt: $(TOPVIEW_TABLES)
	FORM=compare TABLES='$^' TABLE=$@ $(call timer_run,scripts/top_view_vs_flat.tcl,$(TOPVIEW_DIR)/logs/top_view_compare.log) \
	  || { tail -n 3 $(TOPVIEW_DIR)/logs/top_view_compare.log; false; }

# A view that reads more slack than flat timing on any class or port fails.
top-view-vs-flat: $(TOPVIEW_DIR)/top_view_compare.txt
	@cat $<
	python3 scripts/check_top_view.py $< $(if $(TOPVIEW_PENDING),--pending $(TOPVIEW_PENDING)) \
	  > $(TOPVIEW_DIR)/top_view_check.txt; status=$$?; cat $(TOPVIEW_DIR)/top_view_check.txt; exit $$status

# The views with the result control inputs' setup tables 20 ps lower, which
# read 20 ps more setup slack there, must fail the check on that class at
# both corners. The run reads no pending list.
TOPVIEW_MUTANT := $(TOPVIEW_DIR)/mutant

top-view-vs-flat-mutant:
	@mkdir -p $(TOPVIEW_MUTANT)/views
	rm -f $(TOPVIEW_MUTANT)/top_view_check.txt
	printf '%s\n' '* res_valid setup_rising any -20.0 1.00' '* res_warp* setup_rising any -20.0 1.00' \
	  '* res_reg* setup_rising any -20.0 1.00' > $(TOPVIEW_MUTANT)/views/shift.guard
	$(foreach corner,$(TOPVIEW_CORNERS),python3 flow/lib/view_guard.py $(TOPVIEW_MUTANT)/views/shift.guard $(corner) \
	  $(call topview_view,$(corner)) $(TOPVIEW_MUTANT)/views/$(ABSTRACT_TOP)_$(corner).lib \
	  > $(TOPVIEW_MUTANT)/views/shift_$(corner).txt || { cat $(TOPVIEW_MUTANT)/views/shift_$(corner).txt; false; };)
	! $(MAKE) --no-print-directory top-view-vs-flat TOPVIEW_VIEWS=$(TOPVIEW_MUTANT)/views \
	  TOPVIEW_DIR=$(TOPVIEW_MUTANT) TOPVIEW_PENDING= > $(TOPVIEW_MUTANT)/make.log 2>&1
	grep -q '^FAIL SS res_ctrl setup' $(TOPVIEW_MUTANT)/top_view_check.txt
	grep -q '^FAIL FF res_ctrl setup' $(TOPVIEW_MUTANT)/top_view_check.txt
