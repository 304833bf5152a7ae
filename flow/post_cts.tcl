# Timing repair after the clock tree

# Delay the cell port lanes
source $::env(PROJECT_DIR)/flow/lane_delay.tcl

# Read the constraints again so that port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SPINETTE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
