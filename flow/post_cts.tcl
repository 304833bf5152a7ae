# Timing repair after the clock tree

# Shorten the capture clock of the cell port
source $::env(PROJECT_DIR)/flow/capture_clock.tcl

# Read the constraints again so that port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SPINETTE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
