# Release 1.5 hand-off views

$(eval $(call derivative_views,handshake,HANDSHAKE))

# Port timing of the views against the last sign-off run, for the integration notes
.PHONY: handshake-port-timing
handshake-port-timing: $(HANDSHAKE_VIEWS)/$(DESIGN)_func_ss.lib $(HANDSHAKE_VIEWS)/$(DESIGN)_func_ff.lib \
  $(HANDSHAKE_VIEWS)/$(DESIGN)_func.sdc
	$(PYTHON) scripts/port_timing.py --views $(HANDSHAKE_VIEWS) --signoff $(HANDSHAKE_SIGNOFF_RUN)/timing --views-by-mode

# Layout picture of release 1.5 by unit, for the README
.PHONY: handshake-pictures
handshake-pictures: doc/layout_handshake.png
doc/layout_handshake.png: $(HANDSHAKE)/final.def flow/picture.py
	$(call picture_run,600)
