# Release 1.1 hand-off views

OVERRANGE ?= build/overrange
OVERRANGE_MODE_SDC = constraints/$(DESIGN)_%.sdc
$(eval $(call derivative_views,overrange,OVERRANGE))
