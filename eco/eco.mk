# Release 1.1 overrange flags, as an ECO on the routed 1.0 layout

OVERRANGE = build/overrange
OVERRANGE_PATCH ?= eco/overrange.patch

# Sources that the patch may change, the documents, constraints and settings that design.json names, and the
# configuration and tool files that the copy's own scripts read
OVERRANGE_COPIED = rtl model tb tests scripts doc constraints flow signoff tools
OVERRANGE_INPUTS = $(sort design.json $(shell find $(OVERRANGE_COPIED) -type f -not -path '*/__pycache__/*'))

.PHONY: overrange-synth
overrange-synth: $(OVERRANGE)/synth.v

# Patched copy of the sources: $(eval $(call patched_source,NAME,PREFIX)), with the patches in PREFIX_PATCHES, applied
# in order. The copy keeps its own design.json for its scripts, and sign-off reads a second one whose paths lead into the
# copy from the project root.
define patched_source

$(2)_SRC ?= $$($(2))/src
$(2)_STAMPS ?= $$($(2))/stamps
$(2)_RTL = $$(sort $$(shell ls $$($(2)_SRC)/rtl/*.sv 2>/dev/null))

.PHONY: $(1)-src
$(1)-src: $$($(2))/design.json

$$($(2)_STAMPS)/src.hash: FORCE
	$$(STAMP) none $$@ $$($(2)_PATCHES) eco/design_paths.py $$(OVERRANGE_INPUTS)

# Patch a scratch copy, then write into the copy only the files whose content changed and delete those that are gone.
# A sign-off or bench run that reads the copy then never has its files rewritten or removed under it.
$(1)_copy = echo "$(1): patching a copy of the sources" && rm -rf $$($(2))/src.new && mkdir -p $$($(2))/src.new && \
  cp -r $$(OVERRANGE_COPIED) design.json $$($(2))/src.new/ && \
  for patch in $$($(2)_PATCHES); do patch -p1 --no-backup-if-mismatch -d $$($(2))/src.new < $$$$patch || exit 1; done && \
  $$(UPDATE_COPY) $$($(2))/src.new $$($(2)_SRC) && rm -rf $$($(2))/src.new && \
  $$(PYTHON) eco/design_paths.py --copy $$($(2)_SRC) --out $$($(2))/design.new.json && \
  $$(UPDATE_COPY) $$($(2))/design.new.json $$($(2))/design.json && rm -f $$($(2))/design.new.json

# The marker is touched on every update, and design.json only when its content changes
$$($(2)_STAMPS)/src.copied: $$($(2)_STAMPS)/src.hash
	@for patch in $$($(2)_PATCHES); do test -f $$$$patch || { echo "$(1): $$$$patch is missing"; exit 1; }; done
	@$$($(1)_copy)
	@touch $$@

$$($(2))/design.json: $$($(2)_STAMPS)/src.copied
	@test -f $$@ || { $$($(1)_copy); }
endef

OVERRANGE_PATCHES = $(OVERRANGE_PATCH)
$(eval $(call patched_source,overrange,OVERRANGE))

# Synthesis of the patched RTL, with the script and settings of release 1.0
$(OVERRANGE_STAMPS)/synth.hash: $(OVERRANGE)/design.json FORCE
	$(STAMP) none $@ $(OVERRANGE_RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC)

$(OVERRANGE)/synth.v: $(OVERRANGE_STAMPS)/synth.hash
	@test -n "$(OVERRANGE_RTL)" || { echo "overrange: no RTL in $(OVERRANGE_SRC)/rtl"; exit 1; }
	@mkdir -p $(OVERRANGE)/reports
	@echo "overrange: synthesis of $(words $(OVERRANGE_RTL)) RTL files"
	@$(call run_synthesis,$(DESIGN),$(OVERRANGE_RTL),$(FLOW_SDC),$@,$(OVERRANGE)/reports,$(OVERRANGE)/synth.log)
	@cat $(OVERRANGE)/reports/synth_units.txt

# ECO on the routed 1.0 layout, one database a step, so that a failed step restarts from the last good one
OVERRANGE_ECO = $(OVERRANGE)/eco
OVERRANGE_START = $(RESULTS)/6_final.odb
OVERRANGE_ORFS_WORK = $(CURDIR)/$(OVERRANGE)/orfs
OVERRANGE_RESULTS = $(OVERRANGE_ORFS_WORK)/results/asap7/$(DESIGN)/overrange
OVERRANGE_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))

# Repair margins of the flow, and a setup margin for the new paths. The ECO repairs setup on global routes to 20 ps,
# the hand-off's 10 ps at SS in sign-off plus room for what detailed routing changes.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
OVERRANGE_SETUP_MARGIN = 20

# Run one step of the ECO script: $(call eco_run,STEP,INPUT,OUTPUT)
eco_run = echo "overrange: ECO step $(1)" && env ECO_STEP=$(1) ECO_WORK=$(OVERRANGE_ECO) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
  ECO_NETLIST=$(OVERRANGE)/synth.v ECO_TOP=$(DESIGN) ECO_SDC=$(FLOW_SDC) ECO_RC=flow/rc.tcl \
  ECO_REPORT=$(OVERRANGE)/reports/eco.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLEW_MARGIN=$(call flow_setting,SLEW_MARGIN) CAP_MARGIN=$(call flow_setting,CAP_MARGIN) \
  HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=$(OVERRANGE_SETUP_MARGIN) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' FILL_CELLS='$(strip $(OVERRANGE_FILL_CELLS))' \
  SLOW_LIBS='$(strip $(call corner_libs,SS))' FAST_LIBS='$(strip $(call corner_libs,FF))' \
  $(call run_layout,eco/overrange.tcl,$(OVERRANGE_ECO)/$(1).log) && grep -h "^eco: " $(OVERRANGE_ECO)/$(1).log

.PHONY: overrange-eco
overrange-eco: $(OVERRANGE_RESULTS)/6_1_fill.odb

$(OVERRANGE_STAMPS)/netlist.hash: $(OVERRANGE)/synth.v FORCE
	$(STAMP) none $@ $< eco/overrange.tcl

$(OVERRANGE_ECO)/cells.tcl: $(OVERRANGE_STAMPS)/netlist.hash
	@mkdir -p $(OVERRANGE_ECO)
	@$(call eco_run,netlist,,)

$(OVERRANGE_STAMPS)/edit.hash: $(OVERRANGE_ECO)/cells.tcl $(BUILD)/final.gds FORCE
	$(STAMP) none $@ $< $(OVERRANGE_START) eco/overrange.tcl $(FLOW_SDC) flow/rc.tcl "=$(LAYOUT_DONT_USE)"

$(OVERRANGE_ECO)/1_edit.odb: $(OVERRANGE_STAMPS)/edit.hash
	@$(call eco_run,edit,$(OVERRANGE_START),$@)

$(OVERRANGE_STAMPS)/repair.hash: $(OVERRANGE_ECO)/1_edit.odb FORCE
	$(STAMP) none $@ $< eco/overrange.tcl flow/config.mk "=$(OVERRANGE_SETUP_MARGIN)"

$(OVERRANGE_ECO)/2_repair.odb: $(OVERRANGE_STAMPS)/repair.hash
	@$(call eco_run,repair,$(OVERRANGE_ECO)/1_edit.odb,$@)

$(OVERRANGE_STAMPS)/route.hash: $(OVERRANGE_ECO)/2_repair.odb FORCE
	$(STAMP) none $@ $< eco/overrange.tcl

$(OVERRANGE_ECO)/3_route.odb: $(OVERRANGE_STAMPS)/route.hash
	@$(call eco_run,route,$(OVERRANGE_ECO)/2_repair.odb,$@)

$(OVERRANGE_STAMPS)/fill.hash: $(OVERRANGE_ECO)/3_route.odb FORCE
	$(STAMP) none $@ $< eco/overrange.tcl

$(OVERRANGE_RESULTS)/6_1_fill.odb: $(OVERRANGE_STAMPS)/fill.hash
	@mkdir -p $(OVERRANGE_RESULTS) $(OVERRANGE)/reports
	@$(call eco_run,fill,$(OVERRANGE_ECO)/3_route.odb,$@)
	@$(UPDATE_COPY) $(basename $@).sdc $(OVERRANGE_RESULTS)/6_final.sdc

# Final report, extraction and GDS of the patched layout through the stock flow, as a variant of its own
OVERRANGE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(OVERRANGE_ORFS_WORK) FLOW_VARIANT=overrange FLOW_NETLIST=$(CURDIR)/$(OVERRANGE)/synth.v $(ORFS_SETTINGS)
OVERRANGE_OUTPUTS = final.def final.gds 6_final.v 6_final.spef 6_final.odb

.PHONY: overrange-final overrange-gds
overrange-final overrange-gds: $(addprefix $(OVERRANGE)/,$(OVERRANGE_OUTPUTS))

$(OVERRANGE_STAMPS)/final.hash: $(OVERRANGE_RESULTS)/6_1_fill.odb FORCE
	$(STAMP) final $@ $< $(OVERRANGE_RESULTS)/6_1_fill.sdc "=$(ORFS_SETTINGS)"

$(OVERRANGE_RESULTS)/6_final.gds: $(OVERRANGE_STAMPS)/final.hash
	$(OVERRANGE_ORFS) do-6_report do-gds

# Count what the ECO changed against the 1.0 layout, and stop if it moved or resized a cell of the start
$(OVERRANGE)/final.def: $(OVERRANGE_RESULTS)/6_final.gds eco/layout_changes.py
	$(PYTHON) eco/layout_changes.py --start $(BUILD)/final.def --final $(OVERRANGE_RESULTS)/6_final.def \
	  --report $(OVERRANGE)/reports/changes.rpt
	@$(UPDATE_COPY) $(OVERRANGE_RESULTS)/6_final.def $@

$(OVERRANGE)/final.gds: $(OVERRANGE_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $< $@

$(OVERRANGE)/6_final.%: $(OVERRANGE_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(OVERRANGE_RESULTS)/$(notdir $@) $@

# Own checks of the patched layout: flow results and slack in both modes, scan shift, threshold mix and fanout, and
# equivalence of the patched synthesis and layout with the patched RTL
OVERRANGE_CHECKS = $(OVERRANGE)/checks
OVERRANGE_PENDING ?= tb/pending
OVERRANGE_MODE_SDC = constraints/$(DESIGN)_%.sdc
OVERRANGE_ROUTE_DRC_REPORT = $(OVERRANGE_ECO)/route_drc.rpt
OVERRANGE_DEF_SUM ?= eco/release_1.1.md5
$(eval $(call derivative_layout_checks,overrange,OVERRANGE))

.PHONY: overrange-checks
overrange-checks: overrange-check-flow overrange-check-scan overrange-check-cells

# Layout picture of release 1.1, with the cells that the ECO added ringed
.PHONY: overrange-pictures
overrange-pictures: doc/layout_overrange.png
doc/layout_overrange.png: $(OVERRANGE)/final.def flow/picture.py
	env PICTURE_DEF=$< PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_FILE=$@ PICTURE_WIDTH=600 \
	  PICTURE_MARK_NAMES=$(OVERRANGE_ECO)/added_cells.txt PICTURE_MARK_LABEL="Added by the 1.1 ECO" \
	  $(PYTHON_KLAYOUT) flow/picture.py
