# Layout settings shared by releases 1.2 and 1.3

export DESIGN_NAME = coypu_rcb
export DESIGN_NICKNAME = coypu_rcb
export PLATFORM = asap7

# Design
# The Makefile passes the netlist of the release's own build folder
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)

# Cells and corners, as in release 1.0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SRAM_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/rc.tcl

# Floorplan
# Outline, keep-out, macro row and grid are those of release 1.0 (flow/config.mk derives them), and the signal pins
# are fixed where the abstract of the earlier release has them, so that every placement step below sees them
export DIE_AREA = 0 0 203.04 137.70
export CORE_AREA = 0.54 1.08 202.5 136.62
export FOOTPRINT_TCL = $(DESIGN_DIR)/lowpower/pins.tcl
# Registers on the release's GATING_LIST get clock gates driven by their own data before the scan swap
# (flow/lowpower/gating.tcl)
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/lowpower/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
# After global placement with the pins, clone registers above 24 loads, or of more than 8 loads whose output slack
# lies below the limit in ps, then stitch the chains. Registers that miss by less than 20 ps on placed timing keep
# their loads and are left to the repair, since each clone adds a scan flop's clock power.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/lowpower/place.tcl
export CLONE_SLACK_LIMIT = -20

# Clock tree
# Each multiplier of each equalizer tap gets one leaf buffer for its sample copies and products, so that their
# paths share the whole tree (flow/lowpower/cts.tcl)
export PRE_CTS_TCL = $(DESIGN_DIR)/lowpower/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, with the margins of release 1.0 but for setup. The repair aims 10 ps past setup, so that the
# threshold recovery after routing starts from the hand-off's margin instead of the few ps that the routed wires
# leave of a repair to 0 (+9.6 ps on the flow's extraction in r17's t5a).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/rc.tcl
