# Timing repair after the clock tree

# Read the constraints again so that port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SPINETTE_SDC)

repair_timing_helper
detailed_placement
