# Further checks and sign-off of the release 1.1 ECO

OVERRANGE ?= build/overrange
OVERRANGE_SRC ?= $(OVERRANGE)/src
OVERRANGE_CHECKS ?= $(OVERRANGE)/checks
OVERRANGE_CONFIG = signoff/$(DESIGN)_overrange.toml

.PHONY: check-release-def overrange-check-floorplan overrange-four-state overrange-checks overrange-bench-range \
  overrange-function overrange-signoff

# The ECO starts from the routed release 1.0 layout, so its rebuild must give the released DEF bit for bit
RELEASE_DEF_SUM ?= eco/release_1.0.md5
check-release-def: $(BUILD)/final.def
	@echo "check-release-def: $< against $(RELEASE_DEF_SUM)"
	@md5sum --check --strict $(RELEASE_DEF_SUM) || { echo "check-release-def: FAIL: $< is not the released layout"; exit 1; }

# Floorplan of the patched layout, against the settings of release 1.0
overrange-check-floorplan: $(OVERRANGE)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --routed

# Reset runs of the patched testbench in four states, by the copy's own script with the copy's cases
overrange-four-state: $(OVERRANGE)/design.json
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/four_state_sim.py --out $(CURDIR)/$(OVERRANGE_CHECKS)/four_state

# Add the floorplan, equivalence, four-state runs and the rebuilt DEFs of 1.0 and 1.1 (kept so that a later ECO can
# start from 1.1) to the ECO's own checks
overrange-checks: check-release-def overrange-check-def overrange-check-floorplan overrange-equiv overrange-four-state

# Patched testbench at both ends of the TAPS range, run by the copy's own script
overrange-bench-range: $(OVERRANGE)/design.json
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/bench_range.py --jobs $(RANGE_JOBS) --out $(CURDIR)/$(OVERRANGE)/range

# Sign-off of the patched RTL and testbench, with coverage and mutants
overrange-function: $(OVERRANGE)/design.json
	signoff run $(OVERRANGE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/overrange_function \
	  -j $(SIGNOFF_CORES)

# Whole sign-off of the ECO, after its views and own checks
overrange-signoff: overrange-views overrange-checks
	signoff run $(OVERRANGE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Power by group and kind with the activity of the ECO's last sign-off run, and clock arrival over the taps and port
# registers
.PHONY: overrange-power overrange-clock-spread overrange-power-levers
OVERRANGE_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_overrange
overrange-power: $(OVERRANGE)/6_final.odb
	@$(call power_report_run,$(OVERRANGE_SIGNOFF_RUN),$(OVERRANGE)/power,$<)

overrange-clock-spread: $(OVERRANGE)/6_final.odb $(OVERRANGE)/6_final.spef
	@$(call clock_spread_run,$(OVERRANGE)/6_final.odb,$(OVERRANGE)/6_final.spef,$(OVERRANGE)/clocks/spread.txt)

# What each layout lever could give on release 1.1, from the flow's timing and the power table of overrange-power
overrange-power-levers: $(OVERRANGE)/6_final.odb $(OVERRANGE)/6_final.spef
	@mkdir -p $(OVERRANGE)/levers
	env LAYOUT_DB=$(OVERRANGE)/6_final.odb LEVER_SPEF=$(OVERRANGE)/6_final.spef LEVER_SDC=constraints/$(DESIGN)_func.sdc \
	  POWER_TABLE=$(OVERRANGE)/power/power.tsv LEVER_REPORT=$(OVERRANGE)/levers/levers.rpt \
	  LEVER_SLOW_LIBS='$(strip $(call corner_libs,SS))' LEVER_FAST_LIBS='$(strip $(call corner_libs,FF))' \
	  $(call run_layout,flow/power_levers.tcl,$(OVERRANGE)/levers/levers.log)
