# Release 1.3 hand-off views

$(eval $(call derivative_views,fast,FAST))

# Port timing of the views against the last sign-off run, for the integration notes
.PHONY: fast-port-timing
fast-port-timing: $(FAST_VIEWS)/$(DESIGN)_func_ss.lib $(FAST_VIEWS)/$(DESIGN)_func_ff.lib $(FAST_VIEWS)/$(DESIGN)_func.sdc
	$(PYTHON) scripts/port_timing.py --views $(FAST_VIEWS) --signoff $(FAST_SIGNOFF_RUN)/timing --views-by-mode

# Layout picture of release 1.3 by unit, for the README
.PHONY: fast-pictures
fast-pictures: doc/layout_fast.png
doc/layout_fast.png: $(FAST)/final.def flow/picture.py
	$(call picture_run,600)
