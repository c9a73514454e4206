# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, which has under half the resistance per um of the platform's clock figure
set_wire_rc -clock -layer M5

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
