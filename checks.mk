# Scan, threshold and fanout checks on the routed layout

CHECKS_WORK = build/checks
FINAL_NETLIST = $(RESULTS)/6_final.v

.PHONY: check-scan check-cells

# The routed netlist is written in the same step as the final DEF
check-scan: $(BUILD)/final.def
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work $(CHECKS_WORK)/scan

check-cells: $(BUILD)/final.def
	$(PYTHON) scripts/check_cells.py --def $<
