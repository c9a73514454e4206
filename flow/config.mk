# Layout settings for coypu_rcb

export DESIGN_NAME = coypu_rcb
export DESIGN_NICKNAME = coypu_rcb
export PLATFORM = asap7

# Design
# The Makefile passes the netlist of its own build folder
FLOW_NETLIST ?= $(DESIGN_DIR)/../build/coypu_rcb/synth.v
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/../constraints/coypu_rcb_flow.sdc

# Cells and corners
# The first threshold, LVT, gives the flops and the clock tree, and the other two serve sizing.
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
# The die is sized for 62% utilization of the rows left by the macro row, its halos and channels, and the
# keep-out, from a placement of the full design at TAPS = 7 (73,770 cells synthesized):
#   placed cells, taps included                     12,258 um2
#   rows at 62%                   12,258 / 0.62 =   19,770 um2
#   macro row band above the rows in its channels    7,570 um2 (macros 6,330, halos and back gaps 1,240)
#   keep-out 20 x 20 with its row margin               420 um2
#   core margin of one row pitch and row rounding      260 um2
#   sum                                             28,020 um2
# The height is rounded down to a whole row, 137.70 um or 510 rows of 0.27 um, which keeps the die within its
# budget of 28,000 um2: 27,960 um2, or 203.0 x 137.7 um (1.47:1), with 62.3% of the free rows used.
# The macro row fits this width: 158.8 um of macros, two 2 um gaps between pairs, five pin channels of about
# 5.5 um and the gap for the south pins.
export DIE_AREA = 0 0 203.04 137.70
export CORE_AREA = 0.54 1.08 202.5 136.62
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
# After the first placement, clone registers above 24 loads or on the worst paths (clone.tcl), then stitch the chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Repair slew and capacitance with a 20% margin, since the wires after detailed routing outgrow the estimate and no
# repair of limits follows there.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Hold is repaired to 15 ps, the hand-off's 8 ps at FF in sign-off plus the 6.7 ps that the worst hold path lost
# between the repair's estimate and sign-off's extraction in r06.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/rc.tcl
