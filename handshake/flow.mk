# Release 1.5: release 1.4 with the four-phase core reset indication, as an ECO on the routed 1.4 layout

HANDSHAKE ?= build/handshake
HANDSHAKE_STAMPS = $(HANDSHAKE)/stamps

# Patched copy of the sources, with the overrange flags, the macro clock gates and then the reset indication handshake
HANDSHAKE_COPY = $(HANDSHAKE)/copy
HANDSHAKE_COPY_SRC = $(HANDSHAKE)/src
HANDSHAKE_COPY_PATCHES = $(SRAM_COPY_PATCHES) eco/handshake.patch
$(eval $(call patched_source,handshake,HANDSHAKE_COPY))
HANDSHAKE_SOURCE = HANDSHAKE_COPY

# Constraints of release 1.4
HANDSHAKE_FLOW_SDC = $(SRAM_GATING_FLOW_SDC)
HANDSHAKE_MODE_SDC = $(SRAM_GATING_MODE_SDC)
HANDSHAKE_FUNC_SDC = $(SRAM_GATING_FUNC_SDC)

# Synthesis of the patched RTL with the script and settings of release 1.4, for the proofs and sign-off
.PHONY: handshake-synth
handshake-synth: $(HANDSHAKE)/synth.v

$(HANDSHAKE_STAMPS)/synth.hash: $(HANDSHAKE_COPY)/design.json FORCE
	$(STAMP) none $@ $(HANDSHAKE_COPY_RTL) tools/synth.tcl tools/tools.mk $(SRAM_GATING_SYNTH_SDC)

$(HANDSHAKE)/synth.v: $(HANDSHAKE_STAMPS)/synth.hash
	@test -n "$(HANDSHAKE_COPY_RTL)" || { echo "handshake: no RTL in $(HANDSHAKE_COPY_SRC)/rtl"; exit 1; }
	@mkdir -p $(HANDSHAKE)/reports
	@echo "handshake: synthesis of $(words $(HANDSHAKE_COPY_RTL)) RTL files"
	@$(call run_synthesis,$(DESIGN),$(HANDSHAKE_COPY_RTL),$(SRAM_GATING_SYNTH_SDC),$@,$(HANDSHAKE)/reports,$(HANDSHAKE)/synth.log)
	@cat $(HANDSHAKE)/reports/synth_units.txt

# ECO on the routed 1.4 layout, one database a step, so that a failed step restarts from the last good one
HANDSHAKE_ECO = $(HANDSHAKE)/eco
HANDSHAKE_START = $(SRAM_GATING)/6_final.odb
HANDSHAKE_WORK = $(CURDIR)/$(HANDSHAKE)/orfs
HANDSHAKE_RESULTS = $(HANDSHAKE_WORK)/results/asap7/$(DESIGN)/handshake

# Run one step of the ECO script: $(call handshake_eco,STEP,INPUT,OUTPUT)
handshake_eco = echo "handshake: ECO step $(1)" && env ECO_STEP=$(1) ECO_WORK=$(HANDSHAKE_ECO) ECO_INPUT=$(2) \
  ECO_OUTPUT=$(3) ECO_NETLIST=$(HANDSHAKE)/synth.v ECO_SDC=$(HANDSHAKE_FLOW_SDC) ECO_RC=flow/rc.tcl ECO_REPORT=$(HANDSHAKE)/reports/eco.rpt \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  FILL_CELLS='$(strip $(OVERRANGE_FILL_CELLS))' SLOW_LIBS='$(strip $(call corner_libs,SS))' \
  FAST_LIBS='$(strip $(call corner_libs,FF))' \
  $(call run_layout,eco/handshake.tcl,$(HANDSHAKE_ECO)/$(1).log) && grep -h "^eco: " $(HANDSHAKE_ECO)/$(1).log

.PHONY: handshake-eco
handshake-eco: $(HANDSHAKE_RESULTS)/6_1_fill.odb

$(HANDSHAKE_STAMPS)/edit.hash: $(HANDSHAKE_START) $(HANDSHAKE)/synth.v FORCE
	$(STAMP) none $@ $(HANDSHAKE_START) $(HANDSHAKE)/synth.v eco/handshake.tcl $(HANDSHAKE_FLOW_SDC) flow/rc.tcl \
	  "=$(LAYOUT_DONT_USE)"

$(HANDSHAKE_ECO)/1_edit.odb: $(HANDSHAKE_STAMPS)/edit.hash
	@mkdir -p $(HANDSHAKE_ECO)
	@$(call handshake_eco,edit,$(HANDSHAKE_START),$@)

$(HANDSHAKE_STAMPS)/route.hash: $(HANDSHAKE_ECO)/1_edit.odb FORCE
	$(STAMP) none $@ $< eco/handshake.tcl

$(HANDSHAKE_ECO)/2_route.odb: $(HANDSHAKE_STAMPS)/route.hash
	@$(call handshake_eco,route,$(HANDSHAKE_ECO)/1_edit.odb,$@)

$(HANDSHAKE_STAMPS)/fill.hash: $(HANDSHAKE_ECO)/2_route.odb FORCE
	$(STAMP) none $@ $< eco/handshake.tcl

$(HANDSHAKE_RESULTS)/6_1_fill.odb: $(HANDSHAKE_STAMPS)/fill.hash
	@mkdir -p $(HANDSHAKE_RESULTS) $(HANDSHAKE)/reports
	@$(call handshake_eco,fill,$(HANDSHAKE_ECO)/2_route.odb,$@)
	@$(UPDATE_COPY) $(basename $@).sdc $(HANDSHAKE_RESULTS)/6_final.sdc

# Final report, extraction and GDS through the stock flow with the settings of release 1.4, as a variant of its own
HANDSHAKE_ORFS = env RELEASE_LEF=$(CURDIR)/$(SRAM_GATING_RELEASE_LEF) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SRAM_GATING_CONFIG) WORK_HOME=$(HANDSHAKE_WORK) \
  FLOW_VARIANT=handshake FLOW_NETLIST=$(CURDIR)/$(HANDSHAKE)/synth.v $(SRAM_GATING_SETTINGS)
HANDSHAKE_OUTPUTS = final.def final.gds 6_final.v 6_final.spef 6_final.odb

.PHONY: handshake-final handshake-gds
handshake-final handshake-gds: $(addprefix $(HANDSHAKE)/,$(HANDSHAKE_OUTPUTS))

$(HANDSHAKE_STAMPS)/final.hash: $(HANDSHAKE_RESULTS)/6_1_fill.odb FORCE
	$(STAMP) final $@ $< $(HANDSHAKE_RESULTS)/6_1_fill.sdc "=$(SRAM_GATING_SETTINGS)"

$(HANDSHAKE_RESULTS)/6_final.gds: $(HANDSHAKE_STAMPS)/final.hash
	$(HANDSHAKE_ORFS) do-6_report do-gds

# Count what the ECO changed against the 1.4 layout, and stop if it moved, removed or resized a cell of the start. The
# indication register keeps its place and master under the name that synthesis now gives it.
$(HANDSHAKE)/final.def: $(HANDSHAKE_RESULTS)/6_final.gds $(SRAM_GATING)/final.def eco/layout_changes.py
	$(PYTHON) eco/layout_changes.py --start $(SRAM_GATING)/final.def --final $(HANDSHAKE_RESULTS)/6_final.def \
	  --renamed $(HANDSHAKE_ECO)/renamed_cells.txt --report $(HANDSHAKE)/reports/changes.rpt
	@$(UPDATE_COPY) $(HANDSHAKE_RESULTS)/6_final.def $@

$(HANDSHAKE)/final.gds: $(HANDSHAKE_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $< $@

$(HANDSHAKE)/6_final.%: $(HANDSHAKE_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(HANDSHAKE_RESULTS)/$(notdir $@) $@
