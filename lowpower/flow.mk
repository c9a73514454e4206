# Release 1.2: the function of release 1.1 laid out afresh at its outline and pins

LOWPOWER = build/lowpower
LOWPOWER_CONFIG = flow/lowpower.mk
# The pins come from the committed abstract of release 1.1, so that this flow needs no build of the earlier releases
LOWPOWER_RELEASE_LEF = views/overrange/coypu_rcb.lef
LOWPOWER_GATING_LIST = flow/lowpower/gating.txt

# Constraints of release 1.0
LOWPOWER_SYNTH_SDC = $(FLOW_SDC)
LOWPOWER_FLOW_SDC = $(FLOW_SDC)
LOWPOWER_MODE_SDC = constraints/$(DESIGN)_%.sdc

# Threshold recovery on the routed layout. Cells with setup slack to spare move to a higher threshold in place,
# which needs no new wires, as long as every path through them keeps the margins below at SS and FF on the routed
# wires. The margins are the hand-off's, 10 ps of setup at SS and 8 ps of hold at FF in sign-off, with 5 and 2 ps
# more: the flow's extraction read 1.3 ps more setup and hold slack than sign-off on the layouts of r17 and r18, and
# 2.8 ps more setup on the first layout with the data clock gates (r20), whose worst path sign-off read at +10.2 ps
# against the flow's +13.0 with a margin of 13.
LOWPOWER_SETUP_MARGIN = 15
LOWPOWER_HOLD_MARGIN = 10
LOWPOWER_SLEW_CEILING = 200

$(eval $(call derivative_flow,lowpower,LOWPOWER))
