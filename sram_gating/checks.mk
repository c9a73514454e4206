# Own checks and sign-off of release 1.4

SRAM_GATING_DEF_SUM ?= eco/release_1.4.md5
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

# Clock arrival at each SRAM and its gate, and the worst slack of the paths into and out of it, in both modes at SS and
# at FF, each in a session of its own: $(call macro_paths_run,DATABASE,SPEF,OUT,MODE_SDC) with % for the mode
macro_paths_run = mkdir -p $(3) && for mode in func shift; do for corner in SS FF; do env LAYOUT_DB=$(1) MACRO_SPEF=$(2) \
  MACRO_SDC=$(subst %,$$mode,$(4)) MACRO_CORNER="$$mode $$corner" \
  MACRO_LIBS="$$(case $$corner in SS) echo '$(strip $(call corner_libs,SS))';; FF) echo '$(strip $(call corner_libs,FF))';; esac)" \
  $(call run_layout,flow/sram_gating/macro_paths.tcl,$(3)/$${mode}_$$corner.log) && \
  grep -h "^macro_paths: " $(3)/$${mode}_$$corner.log || exit 1; done; done

.PHONY: sram-gating-macro-paths fast-macro-paths
sram-gating-macro-paths: $(SRAM_GATING)/6_final.odb $(SRAM_GATING)/6_final.spef
	@$(call macro_paths_run,$(SRAM_GATING)/6_final.odb,$(SRAM_GATING)/6_final.spef,$(SRAM_GATING)/macros,$(SRAM_GATING_MODE_SDC))

fast-macro-paths: $(FAST)/6_final.odb $(FAST)/6_final.spef
	@$(call macro_paths_run,$(FAST)/6_final.odb,$(FAST)/6_final.spef,$(FAST)/macros,$(FAST_MODE_SDC))

# Gated wrappers beside those of release 1.3 in lockstep, and the same with a planted gate fault, which must fail
.PHONY: sram-gating-gate-bench sram-gating-gate-bench-fault
sram-gating-gate-bench: $(SRAM_COPY)/design.json
	$(PYTHON) scripts/macro_gate_bench.py --gated-src $(SRAM_COPY_SRC) --out build/macro_gate

sram-gating-gate-bench-fault: $(SRAM_COPY)/design.json
	$(PYTHON) scripts/macro_gate_bench.py --gated-src $(SRAM_COPY_SRC) --out build/macro_gate --bad-gate delayed_enable
	$(PYTHON) scripts/macro_gate_bench.py --gated-src $(SRAM_COPY_SRC) --out build/macro_gate --bad-gate scan_open

# Enabled cycles of each SRAM in the workload, in the copies of 1.1 and 1.4, and the expected clock power once gated
.PHONY: sram-gating-enables
sram-gating-enables: $(OVERRANGE)/design.json $(SRAM_COPY)/design.json
	$(PYTHON) scripts/enabled_cycles.py --design $(OVERRANGE)/design.json --gated-design $(SRAM_COPY)/design.json \
	  --out $(SRAM_GATING)/enables
