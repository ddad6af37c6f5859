# Settings shared by every stage from the floorplan on

# clock wires
# The platform estimates clock wires at 51 ohm/um, an average over all
# layers. The tree runs mostly on M5, which has 19.
set_wire_rc -clock -layer M5

# supply layers
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# product rules
source $::env(FLOORPLAN_DIR)/rules.tcl

# Cells added since the last stage get their supplies from the stored rules.
global_connect
