# After the clock tree: port budgets against the tree, then repair

source $::env(FLOW_DIR)/setup.tcl

# The SDC counts port budgets from the mean arrival at the registers, which
# exists only now. It is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
