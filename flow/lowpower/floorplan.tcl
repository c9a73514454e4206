# Floorplan hook of release 1.2: the clock gates on the registers' own data, then the keep-out and the scan swap of
# release 1.0, which puts the new gates' test enables on scan_en with the others
source $::env(DESIGN_DIR)/lowpower/gating.tcl
source $::env(DESIGN_DIR)/floorplan.tcl
