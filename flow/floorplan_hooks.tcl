# After the floorplan is made: shared settings and scan flip-flops

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl
