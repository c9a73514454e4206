# Own checks of the layout and of the testbench across the TAPS range

CHECKS_WORK = build/checks
FINAL_NETLIST = $(RESULTS)/6_final.v
RANGE_JOBS ?= 4

.PHONY: check-scan check-cells bench-range bench-range-fault

# The routed netlist is written in the same step as the final DEF
check-scan: $(BUILD)/final.def
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work $(CHECKS_WORK)/scan

check-cells: $(BUILD)/final.def
	$(PYTHON) scripts/check_cells.py --def $<

# Testbench runs at both ends of the TAPS range, with cases from the model at the same size
bench-range:
	$(PYTHON) scripts/bench_range.py --jobs $(RANGE_JOBS) --out build/range/bench

# The TAPS = 8 runs must catch a reciprocal whose valid output is stuck at 1
bench-range-fault:
	$(PYTHON) scripts/bench_range.py --jobs $(RANGE_JOBS) --sizes 8 --fault reciprocal_valid --out build/range/fault
