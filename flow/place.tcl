# After global placement: shared settings and scan chains

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan/stitch.tcl
global_connect
estimate_parasitics -placement
