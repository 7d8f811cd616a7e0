# =============================================================================
# load_rate.mk
# Load-rate testbenches on the patched and frozen RTL
# =============================================================================

LOAD_RATE_LOGS := $(BUILD)/eco/sim

# Top level and partition: file list, bench list, top module and runs
load_rate.top.rtl     := $(ECO_SRC)/rtl/galjoen_rf.f
load_rate.top.bench   := tb/load_rate/galjoen_rf_load_rate_tb.f
load_rate.top.module  := galjoen_rf_load_rate_tb
load_rate.top.tests   := load_stream back_to_back second_register win_after_capture full_buffer \
                         loads_under_results masks core_reset apb_reset apb_reset_waits random_loads model_cases \
                         test_mode_resets

load_rate.slice.rtl    := $(ECO_SRC)/rtl/grf_slice.f
load_rate.slice.bench  := tb/load_rate/grf_slice_load_rate_tb.f
load_rate.slice.module := grf_slice_load_rate_tb
load_rate.slice.tests  := alternate stream random reset

# Cycles of the 32-load stream above which the load path is the slow one
LOAD_RATE_LIMIT := 34

LOAD_RATE_RUNS := $(foreach test,$(load_rate.top.tests),top-$(test)) \
                  $(foreach test,$(load_rate.slice.tests),slice-$(test))

.PHONY: load-rate-sim load-rate-sim-frozen $(addprefix load-rate-sim-,$(LOAD_RATE_RUNS))

# $(call load_rate_sim,bench,file list,test,log)
load_rate_sim = $(call sim_run,-f $(2) $(MODELS) -f $(load_rate.$(1).bench) +test=$(3),$(load_rate.$(1).module),$(SEED),$(4))

# =============================================================================
# Patched RTL
# =============================================================================
# Every run of both benches, each with its own log. A run passes when the
# simulator exits 0 and the log ends with the pass line. A failing run that
# stands in signoff/pending as load_rate_BENCH_NAME is a listed miss, and the
# target fails on any other failure and on a listed run that passes.
load-rate-sim: $(ECO_SRC)/rtl/galjoen_rf.f
	@mkdir -p $(LOAD_RATE_LOGS)
	@failed=0; \
	for run in $(LOAD_RATE_RUNS); do \
	  bench=$${run%%-*}; test=$${run#*-}; \
	  log=$(LOAD_RATE_LOGS)/load_rate_$${bench}_$$test.log; \
	  start=$$(date +%s.%N); \
	  if [ $$bench = top ]; then \
	    $(call load_rate_sim,top,$(load_rate.top.rtl),$$test,$$log); \
	  else \
	    $(call load_rate_sim,slice,$(load_rate.slice.rtl),$$test,$$log); \
	  fi; \
	  status=$$?; \
	  listed=$$(grep -c "^load_rate_$${bench}_$$test[[:space:]]" signoff/pending); \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    if [ $$listed -gt 0 ]; then verdict=LISTED-PASS; failed=1; else verdict=pass; fi; \
	  elif [ $$listed -gt 0 ]; then verdict=listed; else verdict=FAIL; failed=1; fi; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  printf '%-26s %-11s %5s s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	test $$failed -eq 0 || { echo "load-rate runs failed, logs in $(LOAD_RATE_LOGS)" >&2; exit 1; }

# One run, as load-rate-sim-top-NAME or load-rate-sim-slice-NAME
$(addprefix load-rate-sim-,$(LOAD_RATE_RUNS)): load-rate-sim-%: $(ECO_SRC)/rtl/galjoen_rf.f
	@mkdir -p $(LOAD_RATE_LOGS)
	$(call load_rate_sim,$(firstword $(subst -, ,$*)),$(load_rate.$(firstword $(subst -, ,$*)).rtl),$(patsubst top-%,%,$(patsubst slice-%,%,$*)),$(LOAD_RATE_LOGS)/load_rate_$(subst -,_,$*).log) \
	  || { tail -n 20 $(LOAD_RATE_LOGS)/load_rate_$(subst -,_,$*).log; exit 1; }
	@tail -n 1 $(LOAD_RATE_LOGS)/load_rate_$(subst -,_,$*).log | grep -x 'BENCH PASS'

# =============================================================================
# Frozen RTL
# =============================================================================
# The load stream on release 1.1's RTL must fail on its figure alone, which
# shows that the check sees the slow load path.
LOAD_RATE_FROZEN_LOG := $(LOAD_RATE_LOGS)/load_rate_frozen_load_stream.log

load-rate-sim-frozen: $(galjoen_rf.rtl)
	@mkdir -p $(LOAD_RATE_LOGS)
	! $(call load_rate_sim,top,$<,load_stream,$(LOAD_RATE_FROZEN_LOG))
	@figure=$$(sed -n 's/^FIGURE load_stream_cycles //p' $(LOAD_RATE_FROZEN_LOG)); \
	  test -n "$$figure" && test $$figure -gt $(LOAD_RATE_LIMIT) \
	  && grep -q '^BENCH FAIL: 1 checks failed' $(LOAD_RATE_FROZEN_LOG) \
	  || { tail -n 20 $(LOAD_RATE_FROZEN_LOG); echo "the frozen RTL did not fail on the load-stream figure alone" >&2; exit 1; }
	@grep -h '^FIGURE' $(LOAD_RATE_FROZEN_LOG)
