# Layout settings for coypu_rcb release 1.3, the 1.55 GHz speed grade

export DESIGN_NAME = coypu_rcb
export DESIGN_NICKNAME = coypu_rcb
export PLATFORM = asap7

# Design
# The Makefile passes the netlist of the release's own build folder
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/../constraints/coypu_rcb_fast_flow.sdc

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
# Outline, keep-out, macro row and grid of release 1.2, with the signal pins fixed where its abstract has them
export DIE_AREA = 0 0 203.04 137.70
export CORE_AREA = 0.54 1.08 202.5 136.62
export FOOTPRINT_TCL = $(DESIGN_DIR)/lowpower/pins.tcl
# Only the data clock gates of release 1.2 whose enables and flops keep the setup bar at 645 ps
# (flow/fast/gating.txt, made by scripts/gating_keep.py)
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/lowpower/floorplan.tcl
export GATING_LIST = $(DESIGN_DIR)/fast/gating.txt
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
# Clones from placed timing as in release 1.2
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/lowpower/place.tcl
export CLONE_SLACK_LIMIT = -20

# Clock tree
# A leaf buffer for each multiplier of each equalizer tap, as in release 1.2. The tree is built of SLVT buffers: its
# shorter insertion delay leaves less of the 5% derates on the stages that launch and capture clocks do not share,
# which lifted the routed setup slack at 645 ps from -2.0 to +17.2 ps (r25).
export PRE_CTS_TCL = $(DESIGN_DIR)/lowpower/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export REPAIR_SDC = $(DESIGN_DIR)/../constraints/coypu_rcb_fast_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 20 -sink_clustering_size 64 -sink_clustering_max_diameter 50 -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Timing repair. The hold margin is 5 ps over that of 1.2, since routing took hold at FF from 15 down to 9.3 ps on the
# first layouts at 645 ps (r24).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/rc.tcl
