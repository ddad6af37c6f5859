# Before global routing: shared settings, product rules among them

source $::env(FLOW_DIR)/setup.tcl
