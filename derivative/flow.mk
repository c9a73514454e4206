# Flow of a derivative release

# Stages of a release that lays out the patched copy afresh: $(eval $(call derivative_flow,NAME,PREFIX)). NAME begins
# the release's targets (NAME-gds) and messages, and PREFIX names its settings: the build folder PREFIX and
# PREFIX_CONFIG, PREFIX_RELEASE_LEF, PREFIX_SYNTH_SDC, PREFIX_FLOW_SDC, PREFIX_GATING_LIST, PREFIX_MODE_SDC (the
# constraints of each mode, with % for the mode), PREFIX_SETUP_MARGIN, PREFIX_HOLD_MARGIN and PREFIX_SLEW_CEILING.
# PREFIX_QUICKEN_ENDPOINTS, PREFIX_CLOCK_SKEW and PREFIX_SLEW_REPAIR are passed to the recovery only where a release
# sets them.
# PREFIX_SOURCE names the patched copy of the sources that the release builds from, OVERRANGE unless set.
define derivative_flow

$(2)_SOURCE ?= OVERRANGE

# Stock flow with the release's settings and hooks
$(2)_STAMPS = $$($(2))/stamps
$(2)_WORK = $$(CURDIR)/$$($(2))/orfs
$(2)_RESULTS = $$($(2)_WORK)/results/asap7/$$(DESIGN)/base
$(2)_LOGS = $$($(2)_WORK)/logs/asap7/$$(DESIGN)/base
$(2)_REPORTS = $$($(2)_WORK)/reports/asap7/$$(DESIGN)/base
$(2)_SETTINGS = DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' $$(ORFS_ROUTER_VARS)
$(2)_ORFS = env RELEASE_LEF=$$(CURDIR)/$$($(2)_RELEASE_LEF) $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/$$($(2)_CONFIG) WORK_HOME=$$($(2)_WORK) FLOW_NETLIST=$$(CURDIR)/$$($(2))/synth.v \
  $$($(2)_SETTINGS)
$(2)_ROUTE_DRC_REPORT = $$($(2)_REPORTS)/5_route_drc.rpt
$(2)_STAMP = @env STAMP_CONFIG=$$($(2)_CONFIG) $$(PYTHON) flow/stamp.py

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-gds
$(1)-synth: $$($(2))/synth.v
$(1)-floorplan: $$($(2)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(2)_RESULTS)/3_place.odb
$(1)-cts: $$($(2)_RESULTS)/4_cts.odb
$(1)-route: $$($(2)_RESULTS)/5_route.odb
$(1)-gds: $$($(2))/final.gds $$($(2))/final.def

# Stage stamps
$$($(2)_STAMPS)/synth.hash: $$($$($(2)_SOURCE))/design.json FORCE
	$$($(2)_STAMP) none $$@ $$($$($(2)_SOURCE)_RTL) tools/synth.tcl tools/tools.mk $$($(2)_SYNTH_SDC)
$$($(2)_STAMPS)/floorplan.hash: $$($(2))/synth.v FORCE
	$$($(2)_STAMP) floorplan $$@ $$< $$($(2)_RELEASE_LEF) "=$$($(2)_SETTINGS)" $$($(2)_FLOW_SDC) flow/rc.tcl \
	  flow/lowpower/pins.tcl flow/lowpower/floorplan.tcl flow/lowpower/gating.tcl $$($(2)_GATING_LIST) \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
$$($(2)_STAMPS)/place.hash: $$($(2)_RESULTS)/2_floorplan.odb FORCE
	$$($(2)_STAMP) place $$@ $$< "=$$($(2)_SETTINGS)" flow/lowpower/place.tcl flow/clone.tcl flow/scan_chains.tcl
$$($(2)_STAMPS)/cts.hash: $$($(2)_RESULTS)/3_place.odb FORCE
	$$($(2)_STAMP) cts $$@ $$< "=$$($(2)_SETTINGS)" flow/lowpower/cts.tcl flow/cts.tcl flow/post_cts.tcl
$$($(2)_STAMPS)/route.hash: $$($(2)_RESULTS)/4_cts.odb FORCE
	$$($(2)_STAMP) grt,route $$@ $$< "=$$($(2)_SETTINGS)"

# Synthesis of the patched RTL, with the script of release 1.0
$$($(2))/synth.v: $$($(2)_STAMPS)/synth.hash
	@test -n "$$($$($(2)_SOURCE)_RTL)" || { echo "$(1): no RTL in $$($$($(2)_SOURCE)_SRC)/rtl"; exit 1; }
	@mkdir -p $$($(2))/reports
	@echo "$(1): synthesis of $$(words $$($$($(2)_SOURCE)_RTL)) RTL files"
	@$$(call run_synthesis,$$(DESIGN),$$($$($(2)_SOURCE)_RTL),$$($(2)_SYNTH_SDC),$$@,$$($(2))/reports,$$($(2))/synth.log)
	@cat $$($(2))/reports/synth_units.txt

# Floorplan with the released pins
$$($(2)_RESULTS)/2_floorplan.odb: $$($(2)_STAMPS)/floorplan.hash
	@mkdir -p $$($(2)_RESULTS)
	@$$(UPDATE_COPY) $$($(2))/synth.v $$($(2)_RESULTS)/1_2_yosys.v
	@$$(UPDATE_COPY) $$($(2)_FLOW_SDC) $$($(2)_RESULTS)/1_2_yosys.sdc
	$$($(2)_ORFS) do-1_synth do-floorplan

# Placement: global placement with the pins, clones, scan chains, repair and legalization
$$($(2)_RESULTS)/3_place.odb: $$($(2)_STAMPS)/place.hash
	$$($(2)_ORFS) do-place

# Clock tree and repair at both corners
$$($(2)_RESULTS)/4_cts.odb: $$($(2)_STAMPS)/cts.hash
	$$($(2)_ORFS) do-cts

# Global and detailed routing
$$($(2)_RESULTS)/5_route.odb: $$($(2)_STAMPS)/route.hash
	$$($(2)_ORFS) do-route

# Threshold recovery on the routed layout. The functional mode binds setup, and the router's timer reads some cells'
# arcs slower under its case analysis than with scan_en free as in the flow's own constraints, so the recovery times
# that mode.
$(2)_FUNC_SDC = $$(subst %,func,$$($(2)_MODE_SDC))
$(2)_POWER_SCRIPTS = flow/lowpower/power.tcl flow/lowpower/recover.tcl $$(if $$($(2)_CLOCK_SKEW),flow/lowpower/skew.tcl) \
  $$(if $$($(2)_SLEW_REPAIR),flow/lowpower/slew.tcl)
$(2)_POWER_KNOBS = $$(strip $$($(2)_SETUP_MARGIN) $$($(2)_HOLD_MARGIN) $$($(2)_SLEW_CEILING) \
  $$($(2)_QUICKEN_ENDPOINTS) $$($(2)_CLOCK_SKEW) $$($(2)_SLEW_REPAIR))
$(1)_power = env POWER_INPUT=$$(1) POWER_OUTPUT=$$(2) POWER_REPORT=$$($(2))/reports/power_recovery.rpt \
  POWER_SDC=$$($(2)_FUNC_SDC) POWER_RC=flow/rc.tcl PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 \
  RCX_RULES=$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_SETUP_MARGIN=$$($(2)_SETUP_MARGIN) \
  POWER_HOLD_MARGIN=$$($(2)_HOLD_MARGIN) POWER_SLEW_CEILING=$$($(2)_SLEW_CEILING) DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' \
  $$(if $$($(2)_QUICKEN_ENDPOINTS),POWER_QUICKEN_ENDPOINTS=$$($(2)_QUICKEN_ENDPOINTS)) \
  $$(if $$($(2)_CLOCK_SKEW),POWER_CLOCK_SKEW=$$($(2)_CLOCK_SKEW)) \
  $$(if $$($(2)_SLEW_REPAIR),POWER_SLEW_REPAIR=$$($(2)_SLEW_REPAIR)) \
  SLOW_LIBS='$$(strip $$(call corner_libs,SS))' FAST_LIBS='$$(strip $$(call corner_libs,FF))' \
  $$(call run_layout,flow/lowpower/power.tcl,$$($(2))/power.log) && grep -h "^power: " $$($(2))/power.log

$$($(2)_STAMPS)/power.hash: $$($(2)_RESULTS)/5_route.odb FORCE
	$$($(2)_STAMP) none $$@ $$< $$($(2)_POWER_SCRIPTS) flow/rc.tcl $$($(2)_FUNC_SDC) "=$$($(2)_POWER_KNOBS)"

$$($(2)_RESULTS)/6_1_fill.odb: $$($(2)_STAMPS)/power.hash
	@mkdir -p $$($(2))/reports
	@$$(call $(1)_power,$$($(2)_RESULTS)/5_route.odb,$$@)
	@$$(UPDATE_COPY) $$($(2)_RESULTS)/5_route.sdc $$($(2)_RESULTS)/6_1_fill.sdc
	@$$(UPDATE_COPY) $$($(2)_RESULTS)/5_route.sdc $$($(2)_RESULTS)/6_final.sdc

# Final report and GDS of the recovered layout
$$($(2)_STAMPS)/final.hash: $$($(2)_RESULTS)/6_1_fill.odb FORCE
	$$($(2)_STAMP) final $$@ $$< "=$$($(2)_SETTINGS)"

$$($(2)_RESULTS)/6_final.gds: $$($(2)_STAMPS)/final.hash
	$$($(2)_ORFS) do-6_report do-gds

$$($(2))/final.gds: $$($(2)_RESULTS)/6_final.gds
	@$$(UPDATE_COPY) $$< $$@

$$($(2))/final.def: $$($(2)_RESULTS)/6_final.gds
	@$$(UPDATE_COPY) $$($(2)_RESULTS)/6_final.def $$@

$$($(2))/6_final.%: $$($(2)_RESULTS)/6_final.gds
	@$$(UPDATE_COPY) $$($(2)_RESULTS)/$$(notdir $$@) $$@

# Registers that the layout cloned, which the sign-off RTL check must know
$(2)_CLONE_LIST = signoff/$$(DESIGN)_$(1).clones.toml
.PHONY: $(1)-clone-list
$(1)-clone-list: $$($(2)_RESULTS)/3_place.odb
	$$(PYTHON) scripts/clone_list.py $$($(2)_REPORTS)/3_clone.rpt $$($(2)_CLONE_LIST)
endef
