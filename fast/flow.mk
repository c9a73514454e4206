# Release 1.3: the function of release 1.1 at 645 ps, laid out afresh at the outline and pins of release 1.2

FAST ?= build/fast
FAST_STAMPS = $(FAST)/stamps
FAST_CONFIG = flow/fast.mk
# The pins come from the committed abstract of release 1.2, so that this flow needs no build of the earlier releases
FAST_RELEASE_LEF = views/lowpower/coypu_rcb.lef
FAST_FLOW_SDC = constraints/$(DESIGN)_fast_flow.sdc
# Synthesis keeps the constraints of release 1.2 at 678 ps. At 645 ps it takes the clock as out of reach and trades
# every path for area (70,076 cells against 74,180), and that netlist routed 14 ps worse at 645 ps (r23).
FAST_SYNTH_SDC ?= $(FLOW_SDC)

# Stock flow with the settings and hooks of release 1.3
FAST_WORK = $(CURDIR)/$(FAST)/orfs
FAST_RESULTS = $(FAST_WORK)/results/asap7/$(DESIGN)/base
FAST_LOGS = $(FAST_WORK)/logs/asap7/$(DESIGN)/base
FAST_REPORTS = $(FAST_WORK)/reports/asap7/$(DESIGN)/base
FAST_SETTINGS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_ROUTER_VARS)
FAST_ORFS = env RELEASE_LEF=$(CURDIR)/$(FAST_RELEASE_LEF) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) WORK_HOME=$(FAST_WORK) FLOW_NETLIST=$(CURDIR)/$(FAST)/synth.v \
  $(FAST_SETTINGS)
FAST_STAMP = @env STAMP_CONFIG=$(FAST_CONFIG) $(PYTHON) flow/stamp.py

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-gds
fast-synth: $(FAST)/synth.v
fast-floorplan: $(FAST_RESULTS)/2_floorplan.odb
fast-place: $(FAST_RESULTS)/3_place.odb
fast-cts: $(FAST_RESULTS)/4_cts.odb
fast-route: $(FAST_RESULTS)/5_route.odb
fast-gds: $(FAST)/final.gds $(FAST)/final.def

# Stage stamps, which change only with the content of what each stage reads
$(FAST_STAMPS)/synth.hash: $(OVERRANGE)/design.json FORCE
	$(FAST_STAMP) none $@ $(OVERRANGE_RTL) tools/synth.tcl tools/tools.mk $(FAST_SYNTH_SDC)
$(FAST_STAMPS)/floorplan.hash: $(FAST)/synth.v FORCE
	$(FAST_STAMP) floorplan $@ $< $(FAST_RELEASE_LEF) "=$(FAST_SETTINGS)" $(FAST_FLOW_SDC) flow/rc.tcl \
	  flow/lowpower/pins.tcl flow/lowpower/floorplan.tcl flow/lowpower/gating.tcl flow/fast/gating.txt \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
$(FAST_STAMPS)/place.hash: $(FAST_RESULTS)/2_floorplan.odb FORCE
	$(FAST_STAMP) place $@ $< "=$(FAST_SETTINGS)" flow/lowpower/place.tcl flow/clone.tcl flow/scan_chains.tcl
$(FAST_STAMPS)/cts.hash: $(FAST_RESULTS)/3_place.odb FORCE
	$(FAST_STAMP) cts $@ $< "=$(FAST_SETTINGS)" flow/lowpower/cts.tcl flow/cts.tcl flow/post_cts.tcl
$(FAST_STAMPS)/route.hash: $(FAST_RESULTS)/4_cts.odb FORCE
	$(FAST_STAMP) grt,route $@ $< "=$(FAST_SETTINGS)"

# Synthesis of the patched RTL at 645 ps, with the script of release 1.0
$(FAST)/synth.v: $(FAST_STAMPS)/synth.hash
	@test -n "$(OVERRANGE_RTL)" || { echo "fast: no RTL in $(OVERRANGE_SRC)/rtl"; exit 1; }
	@mkdir -p $(FAST)/reports
	@echo "fast: synthesis of $(words $(OVERRANGE_RTL)) RTL files"
	@$(call run_synthesis,$(DESIGN),$(OVERRANGE_RTL),$(FAST_SYNTH_SDC),$@,$(FAST)/reports,$(FAST)/synth.log)
	@cat $(FAST)/reports/synth_units.txt

# Floorplan with the released pins
$(FAST_RESULTS)/2_floorplan.odb: $(FAST_STAMPS)/floorplan.hash
	@mkdir -p $(FAST_RESULTS)
	@$(UPDATE_COPY) $(FAST)/synth.v $(FAST_RESULTS)/1_2_yosys.v
	@$(UPDATE_COPY) $(FAST_FLOW_SDC) $(FAST_RESULTS)/1_2_yosys.sdc
	$(FAST_ORFS) do-1_synth do-floorplan

# Placement: global placement with the pins, clones, scan chains, repair and legalization
$(FAST_RESULTS)/3_place.odb: $(FAST_STAMPS)/place.hash
	$(FAST_ORFS) do-place

# Clock tree and repair at both corners
$(FAST_RESULTS)/4_cts.odb: $(FAST_STAMPS)/cts.hash
	$(FAST_ORFS) do-cts

# Global and detailed routing
$(FAST_RESULTS)/5_route.odb: $(FAST_STAMPS)/route.hash
	$(FAST_ORFS) do-route

# Threshold recovery on the routed layout. Cells with setup slack to spare move to a higher threshold in place,
# which needs no new wires, as long as every path through them keeps the margins below at SS and FF on the routed
# wires. The margins are the hand-off's, 10 ps of setup at SS and 8 ps of hold at FF in sign-off, with 5 and 2 ps
# more: the flow's extraction read 1.3 ps more setup and hold slack than sign-off on the layouts of r17 and r18, and
# 2.8 ps more setup on the first layout with the data clock gates (r20), whose worst path sign-off read at +10.2 ps
# against the flow's +13.0 with a margin of 13.
FAST_SETUP_MARGIN = 15
FAST_HOLD_MARGIN = 10
FAST_SLEW_CEILING = 200
FAST_QUICKEN_ENDPOINTS = 1
FAST_CLOCK_SKEW = 1
# The functional mode binds setup, and the router's timer reads some cells' arcs slower under its case analysis than
# with scan_en free as in the flow's own constraints, so the recovery times that mode
FAST_POWER_SDC = constraints/$(DESIGN)_fast_func.sdc
fast_power = env POWER_INPUT=$(1) POWER_OUTPUT=$(2) POWER_REPORT=$(FAST)/reports/power_recovery.rpt \
  POWER_SDC=$(FAST_POWER_SDC) POWER_RC=flow/rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_SETUP_MARGIN=$(FAST_SETUP_MARGIN) \
  POWER_HOLD_MARGIN=$(FAST_HOLD_MARGIN) POWER_SLEW_CEILING=$(FAST_SLEW_CEILING) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  POWER_QUICKEN_ENDPOINTS=$(FAST_QUICKEN_ENDPOINTS) POWER_CLOCK_SKEW=$(FAST_CLOCK_SKEW) \
  SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
  $(call run_layout,flow/lowpower/power.tcl,$(FAST)/power.log) && grep -h "^power: " $(FAST)/power.log

$(FAST_STAMPS)/power.hash: $(FAST_RESULTS)/5_route.odb FORCE
	$(FAST_STAMP) none $@ $< flow/lowpower/power.tcl flow/lowpower/recover.tcl flow/lowpower/skew.tcl flow/rc.tcl $(FAST_POWER_SDC) \
	  "=$(FAST_SETUP_MARGIN) $(FAST_HOLD_MARGIN) $(FAST_SLEW_CEILING) $(FAST_QUICKEN_ENDPOINTS) $(FAST_CLOCK_SKEW)"

$(FAST_RESULTS)/6_1_fill.odb: $(FAST_STAMPS)/power.hash
	@mkdir -p $(FAST)/reports
	@$(call fast_power,$(FAST_RESULTS)/5_route.odb,$@)
	@$(UPDATE_COPY) $(FAST_RESULTS)/5_route.sdc $(FAST_RESULTS)/6_1_fill.sdc
	@$(UPDATE_COPY) $(FAST_RESULTS)/5_route.sdc $(FAST_RESULTS)/6_final.sdc

# Final report and GDS of the recovered layout
$(FAST_STAMPS)/final.hash: $(FAST_RESULTS)/6_1_fill.odb FORCE
	$(FAST_STAMP) final $@ $< "=$(FAST_SETTINGS)"

$(FAST_RESULTS)/6_final.gds: $(FAST_STAMPS)/final.hash
	$(FAST_ORFS) do-6_report do-gds

$(FAST)/final.gds: $(FAST_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $< $@

$(FAST)/final.def: $(FAST_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(FAST_RESULTS)/6_final.def $@

# Registers that the layout cloned, which the sign-off RTL check must know
FAST_CLONE_LIST = signoff/$(DESIGN)_fast.clones.toml
.PHONY: fast-clone-list
fast-clone-list: $(FAST_RESULTS)/3_place.odb
	$(PYTHON) scripts/clone_list.py $(FAST_REPORTS)/3_clone.rpt $(FAST_CLONE_LIST)
