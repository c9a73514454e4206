# Own checks and sign-off of release 1.4

SRAM_GATING_KEPT_OUTLINE = 1.3
SRAM_GATING_DESIGN_JSON = $(SRAM_GATING)/design.json
SRAM_GATING_FOUR_STATE = sram-gating-four-state
SRAM_GATING_CLONE_LIST = signoff/$(DESIGN)_sram_gating.clones.toml

$(eval $(call derivative_layout_checks,sram_gating,SRAM_GATING))
$(eval $(call derivative_checks,sram_gating,SRAM_GATING))

# Design description of the gated copy with the core clock at 645 ps and the flow of release 1.4
.PHONY: sram-gating-design sram-gating-four-state
sram-gating-design: $(SRAM_GATING)/design.json
$(SRAM_GATING)/design.json: $(SRAM_COPY)/design.json scripts/design_clock.py
	@mkdir -p $(SRAM_GATING)
	$(PYTHON) scripts/design_clock.py $< $@ --clock clk=0.645 --config $(SRAM_GATING_CONFIG) --sdc $(SRAM_GATING_FUNC_SDC)

# Reset runs of the gated copy in four states, by the copy's own script
sram-gating-four-state: $(SRAM_COPY)/design.json
	cd $(SRAM_COPY_SRC) && $(PYTHON) scripts/four_state_sim.py --out $(CURDIR)/$(SRAM_GATING_CHECKS)/four_state
