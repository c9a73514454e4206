# Own checks and sign-off of release 1.5

HANDSHAKE_CHECKS = $(HANDSHAKE)/checks
HANDSHAKE_DEF_SUM ?= eco/release_1.5.md5
HANDSHAKE_ROUTE_DRC_REPORT = $(HANDSHAKE_ECO)/route_drc.rpt
HANDSHAKE_SIGNOFF_CONFIG = signoff/$(DESIGN)_handshake.toml
HANDSHAKE_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_handshake
$(eval $(call derivative_layout_checks,handshake,HANDSHAKE))

.PHONY: handshake-design handshake-four-state handshake-early handshake-check-floorplan handshake-checks \
  handshake-function handshake-signoff handshake-power handshake-clock-spread

# Design description of the copy with the core clock at 645 ps and the flow of release 1.4
handshake-design: $(HANDSHAKE)/design.json
$(HANDSHAKE)/design.json: $(HANDSHAKE_COPY)/design.json scripts/design_clock.py
	@mkdir -p $(HANDSHAKE)
	$(PYTHON) scripts/design_clock.py $< $@ --clock clk=0.645 --config $(SRAM_GATING_CONFIG) --sdc $(HANDSHAKE_FUNC_SDC)

# Reset runs of the copy in four states, by the copy's own script
handshake-four-state: $(HANDSHAKE_COPY)/design.json
	cd $(HANDSHAKE_COPY_SRC) && $(PYTHON) scripts/four_state_sim.py --out $(CURDIR)/$(HANDSHAKE_CHECKS)/four_state

# Constraints and taps of the patched layout, and its floorplan, pins and chains against the settings of release 1.0
handshake-early: $(HANDSHAKE)/final.def $(HANDSHAKE)/design.json
	signoff run $(HANDSHAKE_SIGNOFF_CONFIG) --early $< --out build/signoff/handshake_early

handshake-check-floorplan: $(HANDSHAKE)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --routed

# The ECO starts from the routed 1.4 layout, so the rebuilt 1.4 DEF must be the released one
handshake-checks: sram_gating-check-def handshake-early handshake-check-floorplan handshake-check-flow handshake-check-scan \
  handshake-check-cells handshake-equiv handshake-four-state handshake-check-def

# Model, cases and reset runs of the copy, and sign-off of its RTL and testbench with coverage and mutants
handshake-function: $(HANDSHAKE)/design.json handshake-four-state
	cd $(HANDSHAKE_COPY_SRC) && $(PYTHON) model/check_model.py
	cd $(HANDSHAKE_COPY_SRC) && $(PYTHON) tests/gen_cases.py --check
	signoff run $(HANDSHAKE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/handshake_function \
	  -j $(SIGNOFF_CORES)

# Whole sign-off of the ECO, after its views and own checks. Sign-off holds the layout to the routed 1.4 layout.
handshake-signoff: handshake-views handshake-checks $(HANDSHAKE)/design.json $(SRAM_GATING)/final.def
	signoff run $(HANDSHAKE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Power by group and kind, and clock arrival over the taps and port registers, in the func mode
handshake-power: $(HANDSHAKE)/6_final.odb
	@$(call power_report_run,$(HANDSHAKE_SIGNOFF_RUN),$(HANDSHAKE)/power,$<,$(HANDSHAKE_FUNC_SDC))

handshake-clock-spread: $(HANDSHAKE)/6_final.odb $(HANDSHAKE)/6_final.spef
	@$(call clock_spread_run,$(HANDSHAKE)/6_final.odb,$(HANDSHAKE)/6_final.spef,$(HANDSHAKE)/clocks/spread.txt,$(HANDSHAKE_FUNC_SDC))

# The reset pair run of the copy's testbench at the rated clock, and the same run of that testbench against the RTL of
# release 1.4, which must fail on it
HANDSHAKE_PAIR = $(CURDIR)/$(HANDSHAKE)/reset_pair
.PHONY: handshake-reset-pair handshake-reset-pair-1.4
handshake-reset-pair: $(HANDSHAKE_COPY)/design.json
	cd $(HANDSHAKE_COPY_SRC) && $(PYTHON) scripts/bench_periods.py --tests reset_pair core_reset ring_reset \
	  --periods 645,678 --offsets 0.25,2,6.131 --jobs $(PERIODS_JOBS) --out $(HANDSHAKE_PAIR)/fixed

handshake-reset-pair-1.4: $(HANDSHAKE_COPY)/design.json $(SRAM_COPY)/design.json
	rm -rf $(HANDSHAKE_PAIR)/src_1.4 && mkdir -p $(HANDSHAKE_PAIR) && cp -r $(SRAM_COPY_SRC) $(HANDSHAKE_PAIR)/src_1.4
	cp $(HANDSHAKE_COPY_SRC)/tb/*.sv $(HANDSHAKE_PAIR)/src_1.4/tb/
	cp $(HANDSHAKE_COPY_SRC)/design.json $(HANDSHAKE_PAIR)/src_1.4/
	cd $(HANDSHAKE_PAIR)/src_1.4 && if $(PYTHON) scripts/bench_periods.py --tests reset_pair --periods 645,678 \
	  --jobs $(PERIODS_JOBS) --out $(HANDSHAKE_PAIR)/release_1.4; then \
	  echo "handshake-reset-pair-1.4: FAIL: the reset pair run passes on the RTL of release 1.4"; exit 1; fi
	@for log in $(HANDSHAKE_PAIR)/release_1.4/reset_pair_p645_o2.log $(HANDSHAKE_PAIR)/release_1.4/reset_pair_p678_o2.log; do \
	  grep -q "^ERROR .*reset pair [0-9]* (second reset" $$log || \
	    { echo "handshake-reset-pair-1.4: FAIL: $$log holds no miss of a reset pair"; exit 1; }; \
	  echo "$$log: $$(grep -c '^ERROR .*reset pair [0-9]* (second reset' $$log) reset pairs missed"; done
	@echo "handshake-reset-pair-1.4: the reset pair run fails on the RTL of release 1.4, as it must"
