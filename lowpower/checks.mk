# Own checks and sign-off of release 1.2

LOWPOWER_CHECKS = $(LOWPOWER)/checks
LOWPOWER_SIGNOFF_CONFIG = signoff/$(DESIGN)_lowpower.toml

.PHONY: lowpower-early lowpower-check-floorplan lowpower-check-flow lowpower-check-scan lowpower-check-cells lowpower-equiv \
  lowpower-checks lowpower-function lowpower-signoff

# Placed layout as DEF, for the early sign-off and the floorplan check
$(LOWPOWER)/placed.def: $(LOWPOWER_RESULTS)/3_place.odb flow/write_def.tcl
	@echo "write_def: $@"
	@env LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout,flow/write_def.tcl,$(LOWPOWER)/write_def.log)

lowpower-early: $(LOWPOWER)/placed.def
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $< --out build/signoff/lowpower_early

# Floorplan, pins and chains of the placed and of the routed layout, against the settings of release 1.2
lowpower-check-floorplan: $(LOWPOWER)/placed.def $(LOWPOWER)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(LOWPOWER)/placed.def --config $(LOWPOWER_CONFIG)
	$(PYTHON) scripts/check_floorplan.py --def $(LOWPOWER)/final.def --config $(LOWPOWER_CONFIG) --routed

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

lowpower-checks: lowpower-early lowpower-check-floorplan lowpower-check-flow lowpower-check-scan lowpower-check-cells \
  lowpower-equiv

# Sign-off of the RTL and testbench under the release 1.2 configuration
lowpower-function: $(OVERRANGE)/design.json
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/lowpower_function -j $(SIGNOFF_CORES)

# Whole sign-off of release 1.2, after its views and own checks
lowpower-signoff: lowpower-views lowpower-checks
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
