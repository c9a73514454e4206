# COYPU-RCB build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
DESIGN = coypu_rcb
BUILD = build/$(DESIGN)
STAMPS = $(BUILD)/stamps
RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC = constraints/$(DESIGN)_flow.sdc
PYTHON ?= python3

# Stock flow, with the project's settings and hooks
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
LOGS = $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*
ORFS_SETTINGS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_NETLIST=$(CURDIR)/$(BUILD)/synth.v $(ORFS_SETTINGS)

.PHONY: all synth floorplan place cts route gds final early views pictures check-floorplan check-flow equiv model cases four-state \
  function ci signoff clone-list clean FORCE
all: gds
FORCE:

synth: $(BUILD)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds final: $(BUILD)/final.gds $(BUILD)/final.def

# Stage stamps, which change only with the content of what each stage reads
STAMP = @$(PYTHON) flow/stamp.py

# A copy is written only when its content changes, through a new file and a rename, so that a stage that reads it is
# not redone and a run that reads it never sees it rewritten: $(UPDATE_COPY) SOURCE TARGET, or
# $(call update_into,FILES,FOLDER)
UPDATE_COPY = $(PYTHON) flow/update_copy.py
update_into = for file in $(1); do $(UPDATE_COPY) $$file $(2)/$$(basename $$file) || exit 1; done
$(STAMPS)/synth.hash: FORCE
	$(STAMP) none $@ $(RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC)
$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(STAMP) floorplan $@ $< "=$(ORFS_SETTINGS)" $(FLOW_SDC) flow/rc.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/macros.tcl flow/pdn.tcl
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(STAMP) place $@ $< "=$(ORFS_SETTINGS)" flow/scan_stitch.tcl flow/scan_chains.tcl flow/clone.tcl flow/pins.tcl
$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(STAMP) cts $@ $< "=$(ORFS_SETTINGS)" flow/cts.tcl flow/post_cts.tcl
$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(STAMP) grt,route $@ $< "=$(ORFS_SETTINGS)"
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	$(STAMP) final $@ $< "=$(ORFS_SETTINGS)"

# Synthesis
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@echo "synth: $(words $(RTL)) RTL files"
	@$(call run_synthesis,$(DESIGN),$(RTL),$(FLOW_SDC),$@,$(BUILD)/reports,$(BUILD)/synth.log)
	@cat $(BUILD)/reports/synth_units.txt

# Floorplan: netlist into the flow, die, keep-out, scan flops, macros, taps and grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS)
	@$(UPDATE_COPY) $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	@$(UPDATE_COPY) $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: first placement, scan chains, pins, final placement and repair
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-place

# Clock tree and repair at both corners
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts

# Global and detailed routing
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-route

# Fill, final report and GDS
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-finish do-gds

$(BUILD)/final.gds: $(RESULTS)/6_final.gds
	@$(UPDATE_COPY) $< $@

$(BUILD)/final.def: $(RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(RESULTS)/6_final.def $@

# Placed layout as DEF, for the early sign-off and the floorplan check
$(BUILD)/placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	@echo "write_def: $@"
	@env LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout,flow/write_def.tcl,$(BUILD)/write_def.log)

early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/early

check-floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk
	@if [ -f $(BUILD)/final.def ]; then \
	  $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/final.def --config flow/config.mk --routed; fi

# Equivalence of the synthesized netlist, and of the routed one with its scan chains held off, with the RTL
equiv: $(BUILD)/synth.v $(BUILD)/final.gds
	$(call run_equivalence,$(BUILD)/synth.v,$(BUILD)/equiv/synth,--stages $(BUILD)/reports/stages)
	$(call run_equivalence,$(RESULTS)/6_final.v,$(BUILD)/equiv/final,--stages $(BUILD)/reports/stages --scan)

# Flow results: macros, placement, supplies, unrouted nets, router violations and slack in both modes
FLOW_CHECKS = $(BUILD)/flow_checks
check-flow: $(BUILD)/final.gds $(BUILD)/final.def
	@mkdir -p $(FLOW_CHECKS)
	@for mode in func shift; do \
	  echo "check-flow: $$mode"; \
	  env LAYOUT_DB=$(RESULTS)/6_final.odb FLOW_SPEF=$(RESULTS)/6_final.spef ROUTE_DRC_REPORT=$(REPORTS)/5_route_drc.rpt CHECK_MODE=$$mode \
	    CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
	    $(call run_layout,flow/flow_checks.tcl,$(FLOW_CHECKS)/$$mode.log) || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py $(FLOW_CHECKS)/func.log $(FLOW_CHECKS)/shift.log --pending tb/pending
	$(PYTHON) scripts/clone_list.py $(REPORTS)/3_clone.rpt $(CLONE_LIST) --check

# Registers cloned by the layout, which the sign-off RTL check must know
CLONE_LIST = signoff/$(DESIGN).clones.toml
clone-list: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/clone_list.py $(REPORTS)/3_clone.rpt $(CLONE_LIST)

# Reference model, generated cases and the four-state run
model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) tests/gen_cases.py --check

four-state:
	$(PYTHON) scripts/four_state_sim.py

# Sign-off of the RTL and testbench, with coverage and mutants
SIGNOFF_CORES ?= 8
function: model cases four-state
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Continuous integration, on release 1.5: its function with coverage and mutants, the testbench across the TAPS range,
# the unit bench of the gated SRAM wrappers, the full flow through routing, recovery and GDS, the early sign-off and
# every own check of the layout, the equivalence proofs among them. The rebuilds of releases 1.0 to 1.4 run in make
# signoff.
ci: handshake-function overrange-bench-range sram-gating-gate-bench handshake-gds handshake-checks

# Whole sign-off from a clean checkout, of release 1.0, the release 1.1 ECO and releases 1.2 to 1.5, each after its
# views and own checks
SIGNOFF_FLAGS ?=
signoff: gds check-floorplan check-flow check-scan check-cells four-state equiv bench-range overrange-views overrange-checks \
  lowpower-views lowpower-checks fast-views fast-checks fast-design sram_gating-views sram_gating-checks sram-gating-design \
  sram-gating-gate-bench sram-gating-gate-bench-fault handshake-views handshake-checks handshake-design
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(OVERRANGE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(SRAM_GATING_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(HANDSHAKE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Layout pictures by unit, small for the README and large for the floorplan document
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
picture_run = env PICTURE_DEF=$< PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_FILE=$@ PICTURE_WIDTH=$(1) \
  $(PYTHON_KLAYOUT) flow/picture.py
pictures: doc/layout.png doc/floorplan_units.png
doc/layout.png: $(BUILD)/final.def flow/picture.py
	$(call picture_run,600)
doc/floorplan_units.png: $(BUILD)/final.def flow/picture.py
	$(call picture_run,1400)

# Hand-off views: layout, abstract, Liberty at SS and FF each from a session of its own, netlist, parasitics, and the
# constraints of each mode with their clock references resolved on the routed layout
VIEWS = $(BUILD)/views
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(name).lib)
FINAL_DB = $(RESULTS)/6_final.odb
ARRIVAL_SCRIPT = /opt/signoff/sdc.tcl
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
COMMITTED_VIEWS = $(addprefix views/$(DESIGN),.lef _ss.lib _ff.lib)

# Run one view: $(call view_run,VIEW,FILE,CORNER,SDC)
view_run = echo "views: $(1) $(notdir $(2))" && env VIEW=$(1) VIEW_FILE=$(2) VIEW_DESIGN=$(DESIGN) VIEW_SDC=$(4) \
  VIEW_LIBS='$(strip $(call corner_libs,$(3)))' VIEW_FAST_LIBS='$(strip $(call corner_libs,FF))' \
  VIEW_LIBRARY=$(basename $(notdir $(2))) VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_SPEF=$(VIEWS)/$(DESIGN).spef \
  VIEW_ARRIVAL_SCRIPT=$(ARRIVAL_SCRIPT) LAYOUT_DB=$(FINAL_DB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(call run_layout,flow/views.tcl,$(2).$(1).log)

.PHONY: views-update port-timing
views: $(VIEW_FILES)

# Build the views ahead of sign-off, which compares them with the committed copies
signoff: views

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	@$(UPDATE_COPY) $< $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.gds flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call view_run,lef,$@,SS)

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.gds flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call view_run,netlist,$@,SS)

$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.gds flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call view_run,spef,$@,SS)

# Resolve the clock references of a mode, then read the result alone with the netlist and parasitics. A warning or
# error while the check reads it, such as a name that matches nothing, fails the view.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef flow/views.tcl
	@rm -f $@
	@$(call view_run,sdc,$@,SS,$<)
	@$(call view_run,check,$@,SS) || { rm -f $@; exit 1; }
	@awk '/^views: reading /{reading = 1} /^views: read /{reading = 0} reading && /WARNING|ERROR/{print; bad = 1} \
	  END {exit bad}' $@.check.log || { echo "views: $(notdir $@) does not read cleanly"; rm -f $@; exit 1; }
	@grep -h "^views: " $@.sdc.log $@.check.log

# Leave out the input drivers, which write_timing_model would count into every arc
$(VIEWS)/view.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	grep -v "^set_driving_cell" $< > $@

$(VIEWS)/$(DESIGN)_ss.lib: $(BUILD)/final.gds $(VIEWS)/view.sdc flow/views.tcl
	@$(call view_run,liberty,$@,SS,$(VIEWS)/view.sdc)
	@grep -h "^views: " $@.liberty.log

$(VIEWS)/$(DESIGN)_ff.lib: $(BUILD)/final.gds $(VIEWS)/view.sdc flow/views.tcl
	@$(call view_run,liberty,$@,FF,$(VIEWS)/view.sdc)
	@grep -h "^views: " $@.liberty.log

# Print the port timing of the views against the last sign-off run, for the integration notes
SIGNOFF_TIMING ?= build/signoff/$(DESIGN)/timing
port-timing: $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_func.sdc
	$(PYTHON) scripts/port_timing.py --views $(VIEWS) --signoff $(SIGNOFF_TIMING)

# Copy the abstract and timing views into views/, which is committed
views-update: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	@mkdir -p views
	@$(call update_into,$^,views)
	@head -qn 1 $(COMMITTED_VIEWS)

clean:
	rm -rf $(BUILD)

# Own checks of the layout, and the testbench across the TAPS range
include checks.mk

# Rules shared by the later releases, which each release fills in with its own settings
include derivative/flow.mk derivative/views.mk derivative/checks.mk

# Release 1.1 ECO on the routed 1.0 layout, its views, further checks and sign-off
include eco/eco.mk eco/views.mk eco/checks.mk

# Releases 1.2 and 1.3, laid out afresh
include lowpower/flow.mk lowpower/views.mk lowpower/checks.mk
include fast/flow.mk fast/views.mk fast/checks.mk

# Release 1.4, the 1.55 GHz grade with gated SRAM clocks
include sram_gating/flow.mk sram_gating/views.mk sram_gating/checks.mk

# Release 1.5, release 1.4 with the four-phase core reset indication
include handshake/flow.mk handshake/views.mk handshake/checks.mk
