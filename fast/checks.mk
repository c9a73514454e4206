# Own checks and sign-off of release 1.3

FAST_CHECKS = $(FAST)/checks
FAST_SIGNOFF_CONFIG = signoff/$(DESIGN)_fast.toml
FAST_FUNC_SDC = constraints/$(DESIGN)_fast_func.sdc
FAST_SHIFT_SDC = constraints/$(DESIGN)_fast_shift.sdc

.PHONY: fast-early fast-check-floorplan fast-check-flow fast-check-scan fast-check-cells fast-equiv fast-checks \
  fast-function fast-signoff fast-power fast-clock-spread fast-clone-paths fast-budget fast-gating-keep

# Design description of the patched copy with the core clock at 645 ps and the flow of release 1.3
.PHONY: fast-design
fast-design: $(FAST)/design.json
$(FAST)/design.json: $(OVERRANGE)/design.json scripts/design_clock.py
	@mkdir -p $(FAST)
	$(PYTHON) scripts/design_clock.py $< $@ --clock clk=0.645 --config $(FAST_CONFIG) --sdc $(FAST_FUNC_SDC)

# Placed layout as DEF, for the early sign-off and the floorplan check
$(FAST)/placed.def: $(FAST_RESULTS)/3_place.odb flow/write_def.tcl
	@echo "write_def: $@"
	@env LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout,flow/write_def.tcl,$(FAST)/write_def.log)

fast-early: $(FAST)/placed.def $(FAST)/design.json
	signoff run $(FAST_SIGNOFF_CONFIG) --early $< --out build/signoff/fast_early

# Floorplan, pins and chains of the placed and routed layout. Release 1.3 keeps the outline of release 1.2, which
# kept that of 1.1, so utilization is reported against it and not judged, as for release 1.2.
fast-check-floorplan: $(FAST)/placed.def $(FAST)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(FAST)/placed.def --config flow/config.mk --kept-outline 1.2
	$(PYTHON) scripts/check_floorplan.py --def $(FAST)/final.def --config flow/config.mk --routed

# Flow results and slack in both modes on the flow's parasitics, and the list of cloned registers
fast-check-flow: $(FAST)/6_final.odb $(FAST)/6_final.spef
	@mkdir -p $(FAST_CHECKS)
	@for mode in func shift; do \
	  echo "fast-check-flow: $$mode"; \
	  sdc=$(FAST_SHIFT_SDC); \
	  if [ $$mode = func ]; then sdc=$(FAST_FUNC_SDC); fi; \
	  env LAYOUT_DB=$(FAST)/6_final.odb FLOW_SPEF=$(FAST)/6_final.spef \
	    ROUTE_DRC_REPORT=$(FAST_REPORTS)/5_route_drc.rpt CHECK_MODE=$$mode CHECK_SDC=$$sdc \
	    SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
	    $(call run_layout,flow/flow_checks.tcl,$(FAST_CHECKS)/$$mode.log) || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py $(FAST_CHECKS)/func.log $(FAST_CHECKS)/shift.log --pending tb/pending
	$(PYTHON) scripts/clone_list.py $(FAST_REPORTS)/3_clone.rpt $(FAST_CLONE_LIST) --check

fast-check-scan: $(FAST)/6_final.v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --work $(FAST_CHECKS)/scan

fast-check-cells: $(FAST)/final.def
	$(PYTHON) scripts/check_cells.py --def $<

# Equivalence of the synthesis, and of the routed layout with its scan chains held off, with the patched RTL
fast-equiv: $(FAST)/synth.v $(FAST)/6_final.v
	$(let RTL,$(OVERRANGE_RTL),$(call run_equivalence,$(FAST)/synth.v,$(FAST)/equiv/synth,\
	  --stages $(FAST)/reports/stages))
	$(let RTL,$(OVERRANGE_RTL),$(call run_equivalence,$(FAST)/6_final.v,$(FAST)/equiv/final,\
	  --stages $(FAST)/reports/stages --scan))

# Every rebuild must give the routed DEF of the release bit for bit
FAST_DEF_SUM ?= eco/release_1.3.md5
.PHONY: fast-check-def
fast-check-def: $(FAST)/final.def
	@echo "fast-check-def: $< against $(FAST_DEF_SUM)"
	@md5sum --check --strict $(FAST_DEF_SUM) || { echo "fast-check-def: FAIL: $< is not the released layout"; exit 1; }

fast-checks: fast-early fast-check-floorplan fast-check-flow fast-check-scan fast-check-cells fast-equiv fast-check-def

# Model, cases and reset runs of the patched copy, and sign-off of its RTL and testbench with coverage and mutants
fast-function: $(FAST)/design.json overrange-four-state
	cd $(OVERRANGE_SRC) && $(PYTHON) model/check_model.py
	cd $(OVERRANGE_SRC) && $(PYTHON) tests/gen_cases.py --check
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/fast_function \
	  -j $(SIGNOFF_CORES)

# Whole sign-off of release 1.3, after its views and own checks
fast-signoff: fast-views fast-checks $(FAST)/design.json
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Power by group and kind, and clock arrival over the taps and port registers, at 645 ps
FAST_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_fast
fast-power: $(FAST)/6_final.odb
	@$(call power_report_run,$(FAST_SIGNOFF_RUN),$(FAST)/power,$<,$(FAST_FUNC_SDC))

fast-clock-spread: $(FAST)/6_final.odb $(FAST)/6_final.spef
	@$(call clock_spread_run,$(FAST)/6_final.odb,$(FAST)/6_final.spef,$(FAST)/clocks/spread.txt,$(FAST_FUNC_SDC))

# Worst setup and hold paths through the cloned registers and their clones
fast-clone-paths: $(FAST)/6_final.odb $(FAST)/6_final.spef
	@mkdir -p $(FAST)/clones
	env LAYOUT_DB=$(FAST)/6_final.odb CLONE_SPEF=$(FAST)/6_final.spef CLONE_SDC=$(FAST_FUNC_SDC) \
	  CLONE_LIBS='$(strip $(call corner_libs,SS))' \
	  $(call run_layout,flow/lowpower/clone_paths.tcl,$(FAST)/clones/paths.log) && \
	  grep -h "^clone_paths: " $(FAST)/clones/paths.log

# Setup budget at 645 ps: the endpoints of a routed layout under the hand-off's 10 ps, by unit and path class, with
# no new layout. BUDGET_LAYOUT names the release whose layout is timed, 1.2 by default.
BUDGET_LAYOUT ?= $(LOWPOWER)
BUDGET_BAR = 10
fast-budget: $(BUDGET_LAYOUT)/6_final.odb $(BUDGET_LAYOUT)/6_final.spef
	@mkdir -p $(BUDGET_LAYOUT)/budget
	env LAYOUT_DB=$(BUDGET_LAYOUT)/6_final.odb BUDGET_SPEF=$(BUDGET_LAYOUT)/6_final.spef BUDGET_SDC=$(FAST_FUNC_SDC) \
	  BUDGET_BAR=$(BUDGET_BAR) BUDGET_REPORT=$(BUDGET_LAYOUT)/budget/setup_645.rpt \
	  BUDGET_LIBS='$(strip $(call corner_libs,SS))' $(call run_layout,flow/fast/budget.tcl,$(BUDGET_LAYOUT)/budget/budget.log)
	@grep -h "^budget: \|^worst slack\|^tns" $(BUDGET_LAYOUT)/budget/budget.log
	$(PYTHON) scripts/setup_budget.py $(BUDGET_LAYOUT)/budget/setup_645.rpt | tee $(BUDGET_LAYOUT)/budget/classes.txt

# The data clock gates of release 1.2 that keep the bar at 645 ps, from the budget of the 1.2 layout. Made once and
# committed, since the budget times the routed 1.2 layout and not the new one.
fast-gating-keep: $(LOWPOWER)/budget/setup_645.rpt
	$(PYTHON) scripts/gating_keep.py flow/lowpower/gating.txt $< flow/fast/gating.txt \
	  --source "the budget of the routed 1.2 layout at 645 ps (make fast-budget)"
