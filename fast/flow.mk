# Release 1.3: the function of release 1.1 at 645 ps, laid out afresh at the outline and pins of release 1.2

FAST ?= build/fast
FAST_CONFIG = flow/fast.mk
# The pins come from the committed abstract of release 1.2, so that this flow needs no build of the earlier releases
FAST_RELEASE_LEF = views/lowpower/coypu_rcb.lef
FAST_GATING_LIST = flow/fast/gating.txt

# Constraints
# Synthesis keeps the constraints of release 1.2 at 678 ps. At 645 ps it takes the clock as out of reach and trades
# every path for area (70,076 cells against 74,180), and that netlist routed 14 ps worse at 645 ps (r23).
FAST_SYNTH_SDC ?= $(FLOW_SDC)
FAST_FLOW_SDC = constraints/$(DESIGN)_fast_flow.sdc
FAST_MODE_SDC = constraints/$(DESIGN)_fast_%.sdc

# Threshold recovery with the margins of release 1.2, after the capture flops and clock leaves of late paths have
# moved to a lower threshold
FAST_SETUP_MARGIN = 15
FAST_HOLD_MARGIN = 10
FAST_SLEW_CEILING = 200
FAST_QUICKEN_ENDPOINTS = 1
FAST_CLOCK_SKEW = 1

$(eval $(call derivative_flow,fast,FAST))
