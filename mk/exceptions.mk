# =============================================================================
# exceptions.mk
# Endpoints under the top's timing exceptions
# =============================================================================

.PHONY: exceptions exceptions-mutant

# The routed top with the partition's views at the slow corner. The files are
# hashed, not made, so that no layout step is started from here.
EXCEPTION_LEVEL  := galjoen_rf
EXCEPTION_FINAL  := $(BUILD)/$(EXCEPTION_LEVEL)/6_final
EXCEPTION_CORNER := ss
EXCEPTION_MODES  := func shift
EXCEPTION_VIEWS  := $(foreach block,$(filter $(HARDENED),$($(EXCEPTION_LEVEL).macros)), \
                      $(BUILD)/$(block)/views/$(block)_$(EXCEPTION_CORNER).lib)
EXCEPTION_DIR    := $(BUILD)/targets
EXCEPTION_TABLES := $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_DIR)/exceptions_$(mode).tsv)

# Seconds after which a session is ended, and fails
EXCEPTION_LIMIT := 900

# $(call exception_session,mode,constraints,folder)
exception_session = mkdir -p $(3)/logs && \
  CORNER=$(EXCEPTION_CORNER) MODE=$(1) SDC_FILE=$(2) TOP=$(EXCEPTION_LEVEL) MACROS='$($(EXCEPTION_LEVEL).macros)' \
  TOP_NETLIST=$(EXCEPTION_FINAL).v TOP_SPEF=$(EXCEPTION_FINAL).spef \
  TABLE=$(3)/exceptions_$(1).tsv REPORT=$(3)/exceptions_$(1).rpt \
  timeout $(EXCEPTION_LIMIT) $(call timer_run,scripts/exception_endpoints.tcl,$(3)/logs/exceptions_$(1).log)

# =============================================================================
# Sessions and judge
# =============================================================================
$(EXCEPTION_DIR)/exceptions.stamp: FORCE
	$(call stamp,$(EXCEPTION_FINAL).v $(EXCEPTION_FINAL).spef $(EXCEPTION_VIEWS) scripts/exception_endpoints.tcl \
	  flow/lib/asap7.tcl $(foreach mode,$(EXCEPTION_MODES),constraints/$(EXCEPTION_LEVEL).$(mode).sdc),$(FLOW_HOME))

$(EXCEPTION_DIR)/exceptions_%.tsv: $(EXCEPTION_DIR)/exceptions.stamp
	$(call exception_session,$*,constraints/$(EXCEPTION_LEVEL).$*.sdc,$(EXCEPTION_DIR)) \
	  || { tail -n 3 $(EXCEPTION_DIR)/logs/exceptions_$*.log; false; }

exceptions: $(EXCEPTION_TABLES)
	python3 scripts/check_exceptions.py $^ > $(EXCEPTION_DIR)/exceptions.txt; \
	  status=$$?; cat $(EXCEPTION_DIR)/exceptions.txt; exit $$status

# =============================================================================
# Check on a bad input
# =============================================================================
# The functional constraints with a false path between two clk registers, into
# the counters' issue event register. The session must run and the judge must
# fail for that path.
EXCEPTION_MUTANT := $(EXCEPTION_DIR)/mutants/exceptions

exceptions-mutant:
	mkdir -p $(EXCEPTION_MUTANT)
	rm -f $(EXCEPTION_MUTANT)/exceptions_func.tsv
	{ cat constraints/$(EXCEPTION_LEVEL).func.sdc; \
	  echo 'set_false_path -from [get_clocks clk] -to [get_clocks clk] -through [get_pins {u_counters.issued_q*/D}]'; \
	} > $(EXCEPTION_MUTANT)/$(EXCEPTION_LEVEL).func.sdc
	$(call exception_session,func,$(EXCEPTION_MUTANT)/$(EXCEPTION_LEVEL).func.sdc,$(EXCEPTION_MUTANT)) \
	  || { tail -n 3 $(EXCEPTION_MUTANT)/logs/exceptions_func.log; false; }
	! python3 scripts/check_exceptions.py $(EXCEPTION_MUTANT)/exceptions_func.tsv > $(EXCEPTION_MUTANT)/judge.txt
	cat $(EXCEPTION_MUTANT)/judge.txt
	grep -q '^FAIL clk-to-clk paths inside: [1-9][0-9]* pairs under .*set_false_path -from \[get_clocks clk\]' \
	  $(EXCEPTION_MUTANT)/judge.txt
