# Further checks and sign-off of the release 1.1 ECO

OVERRANGE ?= build/overrange
OVERRANGE_SRC ?= $(OVERRANGE)/src
OVERRANGE_CHECKS ?= $(OVERRANGE)/checks
OVERRANGE_CONFIG = signoff/$(DESIGN)_overrange.toml

.PHONY: check-release-def overrange-check-def overrange-check-floorplan overrange-four-state overrange-checks overrange-bench-range \
  overrange-function overrange-signoff

# The ECO starts from the routed release 1.0 layout, so its rebuild must give the released DEF bit for bit
RELEASE_DEF_SUM ?= eco/release_1.0.md5
check-release-def: $(BUILD)/final.def
	@echo "check-release-def: $< against $(RELEASE_DEF_SUM)"
	@md5sum --check --strict $(RELEASE_DEF_SUM) || { echo "check-release-def: FAIL: $< is not the released layout"; exit 1; }

# Release 1.1 is kept the same way, so that a later ECO can start from it
OVERRANGE_DEF_SUM ?= eco/release_1.1.md5
overrange-check-def: $(OVERRANGE)/final.def
	@echo "overrange-check-def: $< against $(OVERRANGE_DEF_SUM)"
	@md5sum --check --strict $(OVERRANGE_DEF_SUM) || { echo "overrange-check-def: FAIL: $< is not the released layout"; exit 1; }

# Floorplan of the patched layout, against the settings of release 1.0
overrange-check-floorplan: $(OVERRANGE)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --routed

# Reset runs of the patched testbench in four states, by the copy's own script with the copy's cases
overrange-four-state: $(OVERRANGE)/design.json
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/four_state_sim.py --out $(CURDIR)/$(OVERRANGE_CHECKS)/four_state

# Add the floorplan, equivalence and four-state runs to the ECO's own checks
overrange-checks: check-release-def overrange-check-def overrange-check-floorplan overrange-equiv overrange-four-state

# Patched testbench at both ends of the TAPS range, run by the copy's own script
overrange-bench-range: $(OVERRANGE)/design.json
	cd $(OVERRANGE_SRC) && $(PYTHON) scripts/bench_range.py --jobs $(RANGE_JOBS) --out $(CURDIR)/$(OVERRANGE)/range

# Sign-off of the patched RTL and testbench, with coverage and mutants
overrange-function: $(OVERRANGE)/design.json
	signoff run $(OVERRANGE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/overrange_function \
	  -j $(SIGNOFF_CORES)

# Whole sign-off of the ECO, after its views and own checks
overrange-signoff: overrange-views overrange-checks
	signoff run $(OVERRANGE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
