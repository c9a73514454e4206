# Layout settings for coypu_rcb release 1.2

include $(dir $(lastword $(MAKEFILE_LIST)))derivative.mk

# Design
export SDC_FILE = $(DESIGN_DIR)/../constraints/coypu_rcb_flow.sdc

# Floorplan
# The pins are those of the abstract of release 1.1, and the registers gated by their own data are chosen by
# scripts/gating_list.py
export GATING_LIST = $(DESIGN_DIR)/lowpower/gating.txt

# Clock tree
# Clusters of up to 64 sinks within 50 um give fewer and shorter leaf nets than the builder's own choice
export CTS_ARGS = -max_skew 20 -sink_clustering_size 64 -sink_clustering_max_diameter 50 -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Timing repair
export HOLD_SLACK_MARGIN = 15
