# Release 1.4 hand-off views

$(eval $(call derivative_views,sram_gating,SRAM_GATING))

# Port timing of the views against the last sign-off run, for the integration notes
.PHONY: sram-gating-port-timing
sram-gating-port-timing: $(SRAM_GATING_VIEWS)/$(DESIGN)_func_ss.lib $(SRAM_GATING_VIEWS)/$(DESIGN)_func_ff.lib \
  $(SRAM_GATING_VIEWS)/$(DESIGN)_func.sdc
	$(PYTHON) scripts/port_timing.py --views $(SRAM_GATING_VIEWS) --signoff $(SRAM_GATING_SIGNOFF_RUN)/timing --views-by-mode

# Layout picture of release 1.4 by unit, for the README
.PHONY: sram-gating-pictures
sram-gating-pictures: doc/layout_sram_gating.png
doc/layout_sram_gating.png: $(SRAM_GATING)/final.def flow/picture.py
	$(call picture_run,600)
