# Release 1.2: the function of release 1.1 laid out afresh at its outline and pins

LOWPOWER = build/lowpower
LOWPOWER_STAMPS = $(LOWPOWER)/stamps
LOWPOWER_CONFIG = flow/lowpower.mk
# The pins come from the committed abstract of release 1.1, so that this flow needs no build of the earlier releases
LOWPOWER_RELEASE_LEF = views/overrange/coypu_rcb.lef

# Stock flow with the settings and hooks of release 1.2
LOWPOWER_WORK = $(CURDIR)/$(LOWPOWER)/orfs
LOWPOWER_RESULTS = $(LOWPOWER_WORK)/results/asap7/$(DESIGN)/base
LOWPOWER_LOGS = $(LOWPOWER_WORK)/logs/asap7/$(DESIGN)/base
LOWPOWER_REPORTS = $(LOWPOWER_WORK)/reports/asap7/$(DESIGN)/base
LOWPOWER_SETTINGS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_ROUTER_VARS)
LOWPOWER_ORFS = env RELEASE_LEF=$(CURDIR)/$(LOWPOWER_RELEASE_LEF) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LOWPOWER_CONFIG) WORK_HOME=$(LOWPOWER_WORK) FLOW_NETLIST=$(CURDIR)/$(LOWPOWER)/synth.v \
  $(LOWPOWER_SETTINGS)
LOWPOWER_STAMP = @env STAMP_CONFIG=$(LOWPOWER_CONFIG) $(PYTHON) flow/stamp.py

.PHONY: lowpower-synth lowpower-floorplan lowpower-place lowpower-cts lowpower-route lowpower-gds
lowpower-synth: $(LOWPOWER)/synth.v
lowpower-floorplan: $(LOWPOWER_RESULTS)/2_floorplan.odb
lowpower-place: $(LOWPOWER_RESULTS)/3_place.odb
lowpower-cts: $(LOWPOWER_RESULTS)/4_cts.odb
lowpower-route: $(LOWPOWER_RESULTS)/5_route.odb
lowpower-gds: $(LOWPOWER)/final.gds $(LOWPOWER)/final.def

# Stage stamps, which change only with the content of what each stage reads
$(LOWPOWER_STAMPS)/synth.hash: $(OVERRANGE)/design.json FORCE
	$(LOWPOWER_STAMP) none $@ $(OVERRANGE_RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC)
$(LOWPOWER_STAMPS)/floorplan.hash: $(LOWPOWER)/synth.v FORCE
	$(LOWPOWER_STAMP) floorplan $@ $< $(LOWPOWER_RELEASE_LEF) "=$(LOWPOWER_SETTINGS)" $(FLOW_SDC) flow/rc.tcl \
	  flow/lowpower/pins.tcl flow/lowpower/floorplan.tcl flow/lowpower/gating.tcl flow/lowpower/gating.txt \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
$(LOWPOWER_STAMPS)/place.hash: $(LOWPOWER_RESULTS)/2_floorplan.odb FORCE
	$(LOWPOWER_STAMP) place $@ $< "=$(LOWPOWER_SETTINGS)" flow/lowpower/place.tcl flow/clone.tcl flow/scan_chains.tcl
$(LOWPOWER_STAMPS)/cts.hash: $(LOWPOWER_RESULTS)/3_place.odb FORCE
	$(LOWPOWER_STAMP) cts $@ $< "=$(LOWPOWER_SETTINGS)" flow/lowpower/cts.tcl flow/cts.tcl flow/post_cts.tcl
$(LOWPOWER_STAMPS)/route.hash: $(LOWPOWER_RESULTS)/4_cts.odb FORCE
	$(LOWPOWER_STAMP) grt,route $@ $< "=$(LOWPOWER_SETTINGS)"

# Synthesis of the patched RTL, with the script of release 1.0
$(LOWPOWER)/synth.v: $(LOWPOWER_STAMPS)/synth.hash
	@test -n "$(OVERRANGE_RTL)" || { echo "lowpower: no RTL in $(OVERRANGE_SRC)/rtl"; exit 1; }
	@mkdir -p $(LOWPOWER)/reports
	@echo "lowpower: synthesis of $(words $(OVERRANGE_RTL)) RTL files"
	@$(call run_synthesis,$(DESIGN),$(OVERRANGE_RTL),$(FLOW_SDC),$@,$(LOWPOWER)/reports,$(LOWPOWER)/synth.log)
	@cat $(LOWPOWER)/reports/synth_units.txt

# Floorplan with the released pins
$(LOWPOWER_RESULTS)/2_floorplan.odb: $(LOWPOWER_STAMPS)/floorplan.hash
	@mkdir -p $(LOWPOWER_RESULTS)
	@$(UPDATE_COPY) $(LOWPOWER)/synth.v $(LOWPOWER_RESULTS)/1_2_yosys.v
	@$(UPDATE_COPY) $(FLOW_SDC) $(LOWPOWER_RESULTS)/1_2_yosys.sdc
	$(LOWPOWER_ORFS) do-1_synth do-floorplan

# Placement: global placement with the pins, clones, scan chains, repair and legalization
$(LOWPOWER_RESULTS)/3_place.odb: $(LOWPOWER_STAMPS)/place.hash
	$(LOWPOWER_ORFS) do-place

# Clock tree and repair at both corners
$(LOWPOWER_RESULTS)/4_cts.odb: $(LOWPOWER_STAMPS)/cts.hash
	$(LOWPOWER_ORFS) do-cts

# Global and detailed routing
$(LOWPOWER_RESULTS)/5_route.odb: $(LOWPOWER_STAMPS)/route.hash
	$(LOWPOWER_ORFS) do-route

# Threshold recovery on the routed layout. Cells with setup slack to spare move to a higher threshold in place,
# which needs no new wires, as long as every path through them keeps the margins below at SS and FF on the routed
# wires. The margins are the hand-off's, 10 ps of setup at SS and 8 ps of hold at FF in sign-off, with 5 and 2 ps
# more: the flow's extraction read 1.3 ps more setup and hold slack than sign-off on the layouts of r17 and r18, and
# 2.8 ps more setup on the first layout with the data clock gates (r20), whose worst path sign-off read at +10.2 ps
# against the flow's +13.0 with a margin of 13.
LOWPOWER_SETUP_MARGIN = 15
LOWPOWER_HOLD_MARGIN = 10
LOWPOWER_SLEW_CEILING = 200
# The functional mode binds setup, and the router's timer reads some cells' arcs slower under its case analysis than
# with scan_en free as in the flow's own constraints, so the recovery times that mode
LOWPOWER_POWER_SDC = constraints/$(DESIGN)_func.sdc
lowpower_power = env POWER_INPUT=$(1) POWER_OUTPUT=$(2) POWER_REPORT=$(LOWPOWER)/reports/power_recovery.rpt \
  POWER_SDC=$(LOWPOWER_POWER_SDC) POWER_RC=flow/rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_SETUP_MARGIN=$(LOWPOWER_SETUP_MARGIN) \
  POWER_HOLD_MARGIN=$(LOWPOWER_HOLD_MARGIN) POWER_SLEW_CEILING=$(LOWPOWER_SLEW_CEILING) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
  $(call run_layout,flow/lowpower/power.tcl,$(LOWPOWER)/power.log) && grep -h "^power: " $(LOWPOWER)/power.log

$(LOWPOWER_STAMPS)/power.hash: $(LOWPOWER_RESULTS)/5_route.odb FORCE
	$(LOWPOWER_STAMP) none $@ $< flow/lowpower/power.tcl flow/lowpower/recover.tcl flow/rc.tcl $(LOWPOWER_POWER_SDC) \
	  "=$(LOWPOWER_SETUP_MARGIN) $(LOWPOWER_HOLD_MARGIN) $(LOWPOWER_SLEW_CEILING)"

$(LOWPOWER_RESULTS)/6_1_fill.odb: $(LOWPOWER_STAMPS)/power.hash
	@mkdir -p $(LOWPOWER)/reports
	@$(call lowpower_power,$(LOWPOWER_RESULTS)/5_route.odb,$@)
	@$(UPDATE_COPY) $(LOWPOWER_RESULTS)/5_route.sdc $(LOWPOWER_RESULTS)/6_1_fill.sdc
	@$(UPDATE_COPY) $(LOWPOWER_RESULTS)/5_route.sdc $(LOWPOWER_RESULTS)/6_final.sdc

# Final report and GDS of the recovered layout
$(LOWPOWER_STAMPS)/final.hash: $(LOWPOWER_RESULTS)/6_1_fill.odb FORCE
	$(LOWPOWER_STAMP) final $@ $< "=$(LOWPOWER_SETTINGS)"

$(LOWPOWER_RESULTS)/6_final.gds: $(LOWPOWER_STAMPS)/final.hash
	$(LOWPOWER_ORFS) do-6_report do-gds

$(LOWPOWER)/final.gds: $(LOWPOWER_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $< $@

$(LOWPOWER)/final.def: $(LOWPOWER_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(LOWPOWER_RESULTS)/6_final.def $@

# Registers that the layout cloned, which the sign-off RTL check must know
LOWPOWER_CLONE_LIST = signoff/$(DESIGN)_lowpower.clones.toml
.PHONY: lowpower-clone-list
lowpower-clone-list: $(LOWPOWER_RESULTS)/3_place.odb
	$(PYTHON) scripts/clone_list.py $(LOWPOWER_REPORTS)/3_clone.rpt $(LOWPOWER_CLONE_LIST)
