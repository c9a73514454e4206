# Own checks and sign-off of release 1.3

FAST_DEF_SUM ?= eco/release_1.3.md5
FAST_KEPT_OUTLINE = 1.2
FAST_DESIGN_JSON = $(FAST)/design.json

$(eval $(call derivative_layout_checks,fast,FAST))
$(eval $(call derivative_checks,fast,FAST))

# Design description of the patched copy with the core clock at 645 ps and the flow of release 1.3
.PHONY: fast-design
fast-design: $(FAST)/design.json
$(FAST)/design.json: $(OVERRANGE)/design.json scripts/design_clock.py
	@mkdir -p $(FAST)
	$(PYTHON) scripts/design_clock.py $< $@ --clock clk=0.645 --config $(FAST_CONFIG) --sdc $(FAST_FUNC_SDC)

# Setup budget at 645 ps: the endpoints of a routed layout under the hand-off's 10 ps, by unit and path class, with
# no new layout. BUDGET_LAYOUT names the release whose layout is timed, 1.2 by default.
.PHONY: fast-budget fast-gating-keep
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

# The three ring-timed runs of the patched testbench across core periods, with the ring clock started at other
# offsets at 645 ps. Outside CI: the sweep takes about ten minutes on eight threads.
PERIODS_JOBS ?= 8
FAST_PERIODS = $(CURDIR)/$(FAST)/periods
.PHONY: fast-bench-periods
fast-bench-periods: $(OVERRANGE)/design.json
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/bench_periods.py --tests capture_phase overrange_reset overrange_meeting \
	  --periods 600:720:4,640:650:1,645.2,670 --jobs $(PERIODS_JOBS) --out $(FAST_PERIODS)/sweep \
	  --table $(FAST_PERIODS)/sweep.txt
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/bench_periods.py --tests capture_phase overrange_reset overrange_meeting \
	  --periods 645 --offsets 0.25,3.7,6.131,9.5 --jobs $(PERIODS_JOBS) --out $(FAST_PERIODS)/offsets \
	  --table $(FAST_PERIODS)/offsets.txt
