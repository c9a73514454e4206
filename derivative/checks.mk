# Own checks of a later release

# Checks of the routed layout of release 1.1 or later: $(eval $(call derivative_layout_checks,NAME,PREFIX)). PREFIX is
# the build folder, PREFIX_MODE_SDC the constraints of each mode with % for the mode, PREFIX_DEF_SUM the sum of the
# released DEF and PREFIX_ROUTE_DRC_REPORT the router's violations. Where PREFIX_CLONE_LIST is set, the flow check
# also holds the cloning report to it. PREFIX_SOURCE names the patched copy, as for the flow.
define derivative_layout_checks

$(2)_CHECKS ?= $$($(2))/checks
$(2)_SOURCE ?= OVERRANGE
$(2)_PENDING ?= tb/pending

.PHONY: $(1)-check-flow $(1)-check-scan $(1)-check-cells $(1)-equiv $(1)-check-def

# Flow results and slack in both modes on the flow's parasitics
$(1)-check-flow: $$($(2))/6_final.odb $$($(2))/6_final.spef
	@mkdir -p $$($(2)_CHECKS)
	@for mode in func shift; do \
	  echo "$(1)-check-flow: $$$$mode"; \
	  env LAYOUT_DB=$$($(2))/6_final.odb FLOW_SPEF=$$($(2))/6_final.spef \
	    ROUTE_DRC_REPORT=$$($(2)_ROUTE_DRC_REPORT) CHECK_MODE=$$$$mode CHECK_SDC=$$(subst %,$$$$mode,$$($(2)_MODE_SDC)) \
	    SLOW_LIBS='$$(strip $$(call corner_libs,SS))' FAST_LIBS='$$(strip $$(call corner_libs,FF))' \
	    $$(call run_layout,flow/flow_checks.tcl,$$($(2)_CHECKS)/$$$$mode.log) || exit 1; \
	done
	$$(PYTHON) scripts/check_flow.py $$($(2)_CHECKS)/func.log $$($(2)_CHECKS)/shift.log --pending $$($(2)_PENDING)
	$$(if $$($(2)_CLONE_LIST),$$(PYTHON) scripts/clone_list.py $$($(2)_REPORTS)/3_clone.rpt $$($(2)_CLONE_LIST) --check)

$(1)-check-scan: $$($(2))/6_final.v
	$$(PYTHON) scripts/scan_shift_sim.py --netlist $$< --work $$($(2)_CHECKS)/scan

$(1)-check-cells: $$($(2))/final.def
	$$(PYTHON) scripts/check_cells.py --def $$<

# Equivalence of the synthesis, and of the routed layout with its scan chains held off, with the patched RTL
$(1)-equiv: $$($(2))/synth.v $$($(2))/6_final.v
	$$(let RTL,$$($$($(2)_SOURCE)_RTL),$$(call run_equivalence,$$($(2))/synth.v,$$($(2))/equiv/synth,\
	  --stages $$($(2))/reports/stages))
	$$(let RTL,$$($$($(2)_SOURCE)_RTL),$$(call run_equivalence,$$($(2))/6_final.v,$$($(2))/equiv/final,\
	  --stages $$($(2))/reports/stages --scan))

# Every rebuild must give the released DEF bit for bit
$(1)-check-def: $$($(2))/final.def
	@echo "$(1)-check-def: $$< against $$($(2)_DEF_SUM)"
	@md5sum --check --strict $$($(2)_DEF_SUM) || { echo "$(1)-check-def: FAIL: $$< is not the released layout"; exit 1; }
endef

# Checks and sign-off of a release laid out afresh from the patched copy: $(eval $(call derivative_checks,NAME,PREFIX)),
# after the layout checks above. PREFIX_KEPT_OUTLINE names the release whose outline is kept, and PREFIX_DESIGN_JSON
# the design description that sign-off reads. PREFIX_FOUR_STATE names the target of the copy's reset runs in four states,
# overrange-four-state unless set.
define derivative_checks

$(2)_SIGNOFF_CONFIG = signoff/$$(DESIGN)_$(1).toml
$(2)_FOUR_STATE ?= overrange-four-state
$(2)_SIGNOFF_RUN ?= build/signoff/$$(DESIGN)_$(1)

.PHONY: $(1)-early $(1)-check-floorplan $(1)-checks $(1)-function $(1)-signoff

# Placed layout as DEF, for the early sign-off and the floorplan check
$$($(2))/placed.def: $$($(2)_RESULTS)/3_place.odb flow/write_def.tcl
	@echo "write_def: $$@"
	@env LAYOUT_DB=$$< LAYOUT_DEF=$$@ $$(call run_layout,flow/write_def.tcl,$$($(2))/write_def.log)

$(1)-early: $$($(2))/placed.def $$($(2)_DESIGN_JSON)
	signoff run $$($(2)_SIGNOFF_CONFIG) --early $$< --out build/signoff/$(1)_early

# Floorplan, pins and chains of the placed and of the routed layout, against the settings of release 1.0. The outline
# is that of an earlier release, so utilization is reported and not judged.
$(1)-check-floorplan: $$($(2))/placed.def $$($(2))/final.def
	$$(PYTHON) scripts/check_floorplan.py --def $$($(2))/placed.def --config flow/config.mk --kept-outline $$($(2)_KEPT_OUTLINE)
	$$(PYTHON) scripts/check_floorplan.py --def $$($(2))/final.def --config flow/config.mk --routed

$(1)-checks: $(1)-early $(1)-check-floorplan $(1)-check-flow $(1)-check-scan $(1)-check-cells $(1)-equiv $(1)-check-def

# Model, cases and reset runs of the patched copy, and sign-off of its RTL and testbench with coverage and mutants
$(1)-function: $$($(2)_DESIGN_JSON) $$($(2)_FOUR_STATE)
	cd $$($$($(2)_SOURCE)_SRC) && $$(PYTHON) model/check_model.py
	cd $$($$($(2)_SOURCE)_SRC) && $$(PYTHON) tests/gen_cases.py --check
	signoff run $$($(2)_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(1)_function \
	  -j $$(SIGNOFF_CORES)

# Whole sign-off of the release, after its views and own checks
$(1)-signoff: $(1)-views $(1)-checks $$($(2)_DESIGN_JSON)
	signoff run $$($(2)_SIGNOFF_CONFIG) -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)

# Power by group and kind, clock arrival over the taps and port registers, and the worst setup and hold paths through
# the cloned registers and their clones, all in the func mode
.PHONY: $(1)-power $(1)-clock-spread $(1)-clone-paths
$(1)-power: $$($(2))/6_final.odb
	@$$(call power_report_run,$$($(2)_SIGNOFF_RUN),$$($(2))/power,$$<,$$($(2)_FUNC_SDC))

$(1)-clock-spread: $$($(2))/6_final.odb $$($(2))/6_final.spef
	@$$(call clock_spread_run,$$($(2))/6_final.odb,$$($(2))/6_final.spef,$$($(2))/clocks/spread.txt,$$($(2)_FUNC_SDC))

$(1)-clone-paths: $$($(2))/6_final.odb $$($(2))/6_final.spef
	@mkdir -p $$($(2))/clones
	env LAYOUT_DB=$$($(2))/6_final.odb CLONE_SPEF=$$($(2))/6_final.spef CLONE_SDC=$$($(2)_FUNC_SDC) \
	  CLONE_LIBS='$$(strip $$(call corner_libs,SS))' \
	  $$(call run_layout,flow/lowpower/clone_paths.tcl,$$($(2))/clones/paths.log) && \
	  grep -h "^clone_paths: " $$($(2))/clones/paths.log
endef

# Power by group and kind from the flow's power report, on the routed database with a sign-off run's typical
# parasitics and workload activity, set beside that run's figures, with the func mode at 678 ps unless SDC names
# another: $(call power_report_run,SIGNOFF_RUN,OUT,DATABASE[,SDC])
power_report_run = mkdir -p $(2) && env LAYOUT_DB=$(3) POWER_SPEF=$(1)/parasitics/TT.spef \
  POWER_SDC=$(or $(4),constraints/$(DESIGN)_func.sdc) POWER_ACTIVITY=$(1)/activity/activity.tcl POWER_REPORT=$(2)/power.rpt \
  POWER_LIBS='$(strip $(call corner_libs,TT))' $(call run_layout,flow/power_report.tcl,$(2)/power.log) && \
  $(PYTHON) scripts/power_breakdown.py $(2)/power.tsv --signoff $(1)/report.json --limits signoff/$(DESIGN).limits.toml

# Clock arrival over the flops of each equalizer tap and over the port registers, at SS on the flow's parasitics:
# $(call clock_spread_run,DATABASE,SPEF,OUT[,SDC])
clock_spread_run = mkdir -p $(dir $(3)) && env LAYOUT_DB=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(or $(4),constraints/$(DESIGN)_func.sdc) \
  CLOCK_REPORT=$(3) CLOCK_LIBS='$(strip $(call corner_libs,SS))' $(call run_layout,flow/clock_spread.tcl,$(3).log) && \
  $(PYTHON) scripts/clock_spread.py $(3)
