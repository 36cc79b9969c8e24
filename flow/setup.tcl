# pimc parasitics

# Read the platform layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
