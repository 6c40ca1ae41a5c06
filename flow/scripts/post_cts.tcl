# Timing repair against port budgets that follow the built tree
# The SDC is read again once the tree exists, so that port delays count from the mean clock
# arrival at the lane's registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PROJECT_DIR)/flow/scripts/corner_rc.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
