# Release 1.4: the 1.55 GHz grade of release 1.3 with each SRAM clocked only in its enabled cycles

SRAM_GATING ?= build/sram_gating
SRAM_GATING_CONFIG = flow/sram_gating.mk

# Patched copy of the sources, with the overrange flags and then the macro clock gates
SRAM_COPY = $(SRAM_GATING)/copy
SRAM_COPY_SRC = $(SRAM_GATING)/src
SRAM_COPY_PATCHES = $(OVERRANGE_PATCH) eco/sram_gating.patch
$(eval $(call patched_source,sram-gating,SRAM_COPY))
SRAM_GATING_SOURCE = SRAM_COPY

# Pins, outline, grid, constraints and repair margins of release 1.3
SRAM_GATING_RELEASE_LEF = views/fast/coypu_rcb.lef
SRAM_GATING_GATING_LIST = flow/fast/gating.txt
SRAM_GATING_SYNTH_SDC ?= $(FLOW_SDC)
SRAM_GATING_FLOW_SDC = constraints/$(DESIGN)_fast_flow.sdc
SRAM_GATING_MODE_SDC = constraints/$(DESIGN)_fast_%.sdc
SRAM_GATING_SETUP_MARGIN = 15
SRAM_GATING_HOLD_MARGIN = 10
SRAM_GATING_SLEW_CEILING = 200
SRAM_GATING_QUICKEN_ENDPOINTS = 1
SRAM_GATING_CLOCK_SKEW = 1
# The hold repair put BUFx2 cells on the shared write data of the snapshot banks, each driving six macro pins over some
# 140 um, and 14 of them came out of routing over the 0.32 ns slew limit at SS (r33). The recovery moves their
# drivers to a lower threshold in place before it starts.
SRAM_GATING_SLEW_REPAIR = 1

$(eval $(call derivative_flow,sram_gating,SRAM_GATING))
