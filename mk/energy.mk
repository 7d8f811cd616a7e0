# =============================================================================
# energy.mk
# Operand power and energy per issued instruction
# =============================================================================

.PHONY: energy energy-mutant

ENERGY_PARTITION ?= $(BUILD)/signoff/grf_slice
ENERGY_TOP       ?= $(BUILD)/signoff/galjoen_rf
ENERGY_CONFIG    ?= signoff/grf_slice.toml
ENERGY_TABLE     := $(BUILD)/targets/energy.txt
ENERGY_MUTANTS   := $(BUILD)/targets/mutants/energy

energy_run = python3 scripts/energy.py --config $(1) $(2) $(3)

energy:
	@mkdir -p $(dir $(ENERGY_TABLE))
	$(call energy_run,$(ENERGY_CONFIG),$(ENERGY_PARTITION),$(ENERGY_TOP)) -o $(ENERGY_TABLE)

# =============================================================================
# Bad inputs
# =============================================================================
# Each mutant folder links the run's files, all but the one that it replaces,
# so a replacement never writes through a link into the run. The untouched
# folders must pass first, so that each failure below comes from its own fault.
ENERGY_FILES := report.json power/instances.tsv power/clocks.log activity/run.log activity/run.log.cmd

# $(call energy_link,run folder,mutant folder,file left out)
energy_link = rm -rf $(2) && mkdir -p $(2)/power $(2)/activity && \
  $(foreach file,$(filter-out $(3),$(ENERGY_FILES)),ln -s $(abspath $(1))/$(file) $(2)/$(file) &&) true

# $(call energy_expect,name,config,partition,top,message)
energy_expect = ! $(call energy_run,$(2),$(3),$(4)) > $(ENERGY_MUTANTS)/$(1).txt 2>&1 && \
  grep -q '$(5)' $(ENERGY_MUTANTS)/$(1).txt

energy-mutant:
	rm -rf $(ENERGY_MUTANTS)
	mkdir -p $(ENERGY_MUTANTS)
	$(call energy_link,$(ENERGY_PARTITION),$(ENERGY_MUTANTS)/partition)
	$(call energy_link,$(ENERGY_TOP),$(ENERGY_MUTANTS)/top)
	$(call energy_run,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/partition,$(ENERGY_MUTANTS)/top) > $(ENERGY_MUTANTS)/untouched.txt

	$(call energy_link,$(ENERGY_PARTITION),$(ENERGY_MUTANTS)/no_leakage,power/instances.tsv)
	cut -f 1-4,6 $(ENERGY_PARTITION)/power/instances.tsv > $(ENERGY_MUTANTS)/no_leakage/power/instances.tsv
	$(call energy_expect,no_leakage,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/no_leakage,$(ENERGY_MUTANTS)/top,no column leakage_w)

	$(call energy_link,$(ENERGY_TOP),$(ENERGY_MUTANTS)/no_energy,report.json)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["workload_energy_nj"]; print(json.dumps(report))' \
	  $(ENERGY_TOP)/report.json > $(ENERGY_MUTANTS)/no_energy/report.json
	$(call energy_expect,no_energy,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/partition,$(ENERGY_MUTANTS)/no_energy,no figure workload_energy_nj)

	$(call energy_link,$(ENERGY_PARTITION),$(ENERGY_MUTANTS)/bad_line,power/instances.tsv)
	sed '3s/\t[^\t]*$$/\tn\/a/' $(ENERGY_PARTITION)/power/instances.tsv > $(ENERGY_MUTANTS)/bad_line/power/instances.tsv
	$(call energy_expect,bad_line,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/bad_line,$(ENERGY_MUTANTS)/top,cannot read line 3)

	$(call energy_link,$(ENERGY_PARTITION),$(ENERGY_MUTANTS)/missing_row,power/instances.tsv)
	grep -v -P '^u_mrf_b3_h1\.u_macro\t' $(ENERGY_PARTITION)/power/instances.tsv > $(ENERGY_MUTANTS)/missing_row/power/instances.tsv
	$(call energy_expect,missing_row,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/missing_row,$(ENERGY_MUTANTS)/top,u_mrf_b3_h1.u_macro is not in instances.tsv)

	$(call energy_link,$(ENERGY_PARTITION),$(ENERGY_MUTANTS)/idle_macro,power/instances.tsv)
	awk -F '\t' -v OFS='\t' '$$1 == "u_mrf_b3_h1.u_macro" {$$3 = $$4 = $$5 = $$6 = 0} {print}' \
	  $(ENERGY_PARTITION)/power/instances.tsv > $(ENERGY_MUTANTS)/idle_macro/power/instances.tsv
	$(call energy_expect,idle_macro,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/idle_macro,$(ENERGY_MUTANTS)/top,the parts sum to)

	sed 's/^macro_mw\.fakeregfile_128x64 *= *3\.5$$/macro_mw.fakeregfile_128x64 = 3.0/' signoff/grf_slice.limits.toml \
	  > $(ENERGY_MUTANTS)/limits.toml
	grep -q '= 3.0$$' $(ENERGY_MUTANTS)/limits.toml
	sed 's:^include *=.*:include = "$(ENERGY_MUTANTS)/limits.toml":' $(ENERGY_CONFIG) > $(ENERGY_MUTANTS)/config.toml
	$(call energy_expect,macro_mw,$(ENERGY_MUTANTS)/config.toml,$(ENERGY_MUTANTS)/partition,$(ENERGY_MUTANTS)/top,the parts sum to)

	$(call energy_link,$(ENERGY_TOP),$(ENERGY_MUTANTS)/no_groups,power/clocks.log)
	$(call energy_expect,no_groups,$(ENERGY_CONFIG),$(ENERGY_MUTANTS)/partition,$(ENERGY_MUTANTS)/no_groups,missing file)
	@echo "energy-mutant: every bad input failed as expected"
