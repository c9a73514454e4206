# Own checks and sign-off of release 1.2

LOWPOWER_CHECKS = $(LOWPOWER)/checks
LOWPOWER_SIGNOFF_CONFIG = signoff/$(DESIGN)_lowpower.toml

.PHONY: lowpower-early lowpower-check-floorplan lowpower-check-flow lowpower-check-scan lowpower-check-cells lowpower-equiv \
  lowpower-check-def lowpower-checks lowpower-function lowpower-signoff

# Placed layout as DEF, for the early sign-off and the floorplan check
$(LOWPOWER)/placed.def: $(LOWPOWER_RESULTS)/3_place.odb flow/write_def.tcl
	@echo "write_def: $@"
	@env LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout,flow/write_def.tcl,$(LOWPOWER)/write_def.log)

lowpower-early: $(LOWPOWER)/placed.def
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $< --out build/signoff/lowpower_early

# Floorplan, pins and chains of the placed and of the routed layout, against the outline, routing layers and pin
# layers of release 1.0, which release 1.2 keeps. The outline was sized for 62% utilization from the placed cells of
# release 1.0 and is kept as a drop-in replacement; the clock gates on the registers' own data add about 680 um2,
# so release 1.2 places at about 66%. Its utilization is reported and not judged, and that miss of the target is
# written down in doc/floorplan.rst.
lowpower-check-floorplan: $(LOWPOWER)/placed.def $(LOWPOWER)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(LOWPOWER)/placed.def --config flow/config.mk --kept-outline 1.1
	$(PYTHON) scripts/check_floorplan.py --def $(LOWPOWER)/final.def --config flow/config.mk --routed

# Flow results and slack in both modes on the flow's parasitics, and the list of cloned registers
lowpower-check-flow: $(LOWPOWER)/6_final.odb $(LOWPOWER)/6_final.spef
	@mkdir -p $(LOWPOWER_CHECKS)
	@for mode in func shift; do \
	  echo "lowpower-check-flow: $$mode"; \
	  env LAYOUT_DB=$(LOWPOWER)/6_final.odb FLOW_SPEF=$(LOWPOWER)/6_final.spef \
	    ROUTE_DRC_REPORT=$(LOWPOWER_REPORTS)/5_route_drc.rpt CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
	    $(call run_layout,flow/flow_checks.tcl,$(LOWPOWER_CHECKS)/$$mode.log) || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py $(LOWPOWER_CHECKS)/func.log $(LOWPOWER_CHECKS)/shift.log --pending tb/pending
	$(PYTHON) scripts/clone_list.py $(LOWPOWER_REPORTS)/3_clone.rpt $(LOWPOWER_CLONE_LIST) --check

lowpower-check-scan: $(LOWPOWER)/6_final.v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --work $(LOWPOWER_CHECKS)/scan

lowpower-check-cells: $(LOWPOWER)/final.def
	$(PYTHON) scripts/check_cells.py --def $<

# Equivalence of the synthesis, and of the routed layout with its scan chains held off, with the patched RTL
lowpower-equiv: $(LOWPOWER)/synth.v $(LOWPOWER)/6_final.v
	$(let RTL,$(OVERRANGE_RTL),$(call run_equivalence,$(LOWPOWER)/synth.v,$(LOWPOWER)/equiv/synth,\
	  --stages $(LOWPOWER)/reports/stages))
	$(let RTL,$(OVERRANGE_RTL),$(call run_equivalence,$(LOWPOWER)/6_final.v,$(LOWPOWER)/equiv/final,\
	  --stages $(LOWPOWER)/reports/stages --scan))

# Release 1.2 is kept as 1.0 and 1.1 are: every rebuild must give its released DEF bit for bit
LOWPOWER_DEF_SUM ?= eco/release_1.2.md5
lowpower-check-def: $(LOWPOWER)/final.def
	@echo "lowpower-check-def: $< against $(LOWPOWER_DEF_SUM)"
	@md5sum --check --strict $(LOWPOWER_DEF_SUM) || { echo "lowpower-check-def: FAIL: $< is not the released layout"; exit 1; }

lowpower-checks: lowpower-early lowpower-check-floorplan lowpower-check-flow lowpower-check-scan lowpower-check-cells \
  lowpower-equiv lowpower-check-def

# Model, cases and reset runs of the patched copy, and sign-off of its RTL and testbench with coverage and mutants
lowpower-function: $(OVERRANGE)/design.json overrange-four-state
	cd $(OVERRANGE_SRC) && $(PYTHON) model/check_model.py
	cd $(OVERRANGE_SRC) && $(PYTHON) tests/gen_cases.py --check
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lowpower_function \
	  -j $(SIGNOFF_CORES)

# Whole sign-off of release 1.2, after its views and own checks
lowpower-signoff: lowpower-views lowpower-checks
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Power by group and kind from the flow's power report, on the routed database with a sign-off run's typical
# parasitics and workload activity, set beside that run's figures, with the func mode at 678 ps unless SDC names
# another: $(call power_report_run,SIGNOFF_RUN,OUT,DATABASE[,SDC])
power_report_run = mkdir -p $(2) && env LAYOUT_DB=$(3) POWER_SPEF=$(1)/parasitics/TT.spef \
  POWER_SDC=$(or $(4),constraints/$(DESIGN)_func.sdc) POWER_ACTIVITY=$(1)/activity/activity.tcl POWER_REPORT=$(2)/power.rpt \
  POWER_LIBS='$(strip $(call corner_libs,TT))' $(call run_layout,flow/power_report.tcl,$(2)/power.log) && \
  $(PYTHON) scripts/power_breakdown.py $(2)/power.tsv --signoff $(1)/report.json --limits signoff/$(DESIGN).limits.toml

.PHONY: overrange-power lowpower-power
OVERRANGE_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_overrange
LOWPOWER_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_lowpower
overrange-power: $(OVERRANGE)/6_final.odb
	@$(call power_report_run,$(OVERRANGE_SIGNOFF_RUN),$(OVERRANGE)/power,$<)

lowpower-power: $(LOWPOWER)/6_final.odb
	@$(call power_report_run,$(LOWPOWER_SIGNOFF_RUN),$(LOWPOWER)/power,$<)

# Clock arrival over the flops of each equalizer tap and over the port registers, at SS on the flow's parasitics:
# $(call clock_spread_run,DATABASE,SPEF,OUT[,SDC])
clock_spread_run = mkdir -p $(dir $(3)) && env LAYOUT_DB=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(or $(4),constraints/$(DESIGN)_func.sdc) \
  CLOCK_REPORT=$(3) CLOCK_LIBS='$(strip $(call corner_libs,SS))' $(call run_layout,flow/clock_spread.tcl,$(3).log) && \
  $(PYTHON) scripts/clock_spread.py $(3)

.PHONY: overrange-clock-spread lowpower-clock-spread overrange-power-levers
overrange-clock-spread: $(OVERRANGE)/6_final.odb $(OVERRANGE)/6_final.spef
	@$(call clock_spread_run,$(OVERRANGE)/6_final.odb,$(OVERRANGE)/6_final.spef,$(OVERRANGE)/clocks/spread.txt)

lowpower-clock-spread: $(LOWPOWER)/6_final.odb $(LOWPOWER)/6_final.spef
	@$(call clock_spread_run,$(LOWPOWER)/6_final.odb,$(LOWPOWER)/6_final.spef,$(LOWPOWER)/clocks/spread.txt)

# What each layout lever could give on release 1.1, from the flow's timing and the power table of overrange-power
overrange-power-levers: $(OVERRANGE)/6_final.odb $(OVERRANGE)/6_final.spef
	@mkdir -p $(OVERRANGE)/levers
	env LAYOUT_DB=$(OVERRANGE)/6_final.odb LEVER_SPEF=$(OVERRANGE)/6_final.spef LEVER_SDC=constraints/$(DESIGN)_func.sdc \
	  POWER_TABLE=$(OVERRANGE)/power/power.tsv LEVER_REPORT=$(OVERRANGE)/levers/levers.rpt \
	  LEVER_SLOW_LIBS='$(strip $(call corner_libs,SS))' LEVER_FAST_LIBS='$(strip $(call corner_libs,FF))' \
	  $(call run_layout,flow/power_levers.tcl,$(OVERRANGE)/levers/levers.log)

# Registers of the routed 1.2 layout by setup slack, clock, clock gate and port paths, for the choice of registers
# that a gate of their own data can stop (scripts/gating_list.py)
.PHONY: lowpower-gating-survey
lowpower-gating-survey: $(LOWPOWER)/6_final.odb $(LOWPOWER)/6_final.spef
	@mkdir -p $(LOWPOWER)/gating
	env LAYOUT_DB=$(LOWPOWER)/6_final.odb SURVEY_SPEF=$(LOWPOWER)/6_final.spef SURVEY_SDC=constraints/$(DESIGN)_func.sdc \
	  SURVEY_REPORT=$(LOWPOWER)/gating/survey.txt SURVEY_LIBS='$(strip $(call corner_libs,SS))' \
	  $(call run_layout,flow/lowpower/gating_survey.tcl,$(LOWPOWER)/gating/survey.log) && \
	  grep -h "^gating_survey: " $(LOWPOWER)/gating/survey.log

# The list of registers gated by their own data, from the survey of the routed layout of r19 and the activity and
# power tables of its sign-off run (build/signoff/coypu_rcb_lowpower as r19 left it). On a layout that already has
# these gates the survey reads them as gates, so the list is made once and committed.
GATING_SOURCE = build/signoff/$(DESIGN)_lowpower
GATING_OPTIONS = --min-slack 100 --max-toggle 0.05 --max-bits 32 --pool-bits 8 --min-saving 2.0
.PHONY: lowpower-gating-list
lowpower-gating-list:
	$(PYTHON) scripts/gating_list.py $(LOWPOWER)/gating/survey.txt $(GATING_SOURCE)/activity/activity.tcl \
	  $(GATING_SOURCE)/power/instances.tsv flow/lowpower/gating.txt $(LOWPOWER)/gating/list.rpt $(GATING_OPTIONS) \
	  --source "the routed layout and sign-off run r19"

# Worst setup and hold paths through the cloned registers and their clones, at SS on the flow's parasitics, for the
# run records
.PHONY: lowpower-clone-paths
lowpower-clone-paths: $(LOWPOWER)/6_final.odb $(LOWPOWER)/6_final.spef
	@mkdir -p $(LOWPOWER)/clones
	env LAYOUT_DB=$(LOWPOWER)/6_final.odb CLONE_SPEF=$(LOWPOWER)/6_final.spef CLONE_SDC=constraints/$(DESIGN)_func.sdc \
	  CLONE_LIBS='$(strip $(call corner_libs,SS))' \
	  $(call run_layout,flow/lowpower/clone_paths.tcl,$(LOWPOWER)/clones/paths.log) && \
	  grep -h "^clone_paths: " $(LOWPOWER)/clones/paths.log
