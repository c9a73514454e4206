# Layout settings for coypu_rcb release 1.3, the 1.55 GHz speed grade

include $(dir $(lastword $(MAKEFILE_LIST)))derivative.mk

# Design
export SDC_FILE = $(DESIGN_DIR)/../constraints/coypu_rcb_fast_flow.sdc

# Floorplan
# The pins are those of the abstract of release 1.2, and only the data clock gates of 1.2 whose enables and flops keep
# the setup bar at 645 ps are kept (flow/fast/gating.txt, made by scripts/gating_keep.py)
export GATING_LIST = $(DESIGN_DIR)/fast/gating.txt

# Clock tree
# The tree is built of SLVT buffers: its shorter insertion delay leaves less of the 5% derates on the stages that
# launch and capture clocks do not share, which lifted the routed setup slack at 645 ps from -2.0 to +17.2 ps (r25).
# The repair after the tree reads the constraints at 645 ps.
export REPAIR_SDC = $(DESIGN_DIR)/../constraints/coypu_rcb_fast_flow.sdc
export CTS_ARGS = -max_skew 20 -sink_clustering_size 64 -sink_clustering_max_diameter 50 -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Timing repair
# The hold margin is 5 ps over that of 1.2, since routing took hold at FF from 15 down to 9.3 ps on the first layouts
# at 645 ps (r24).
export HOLD_SLACK_MARGIN = 20
