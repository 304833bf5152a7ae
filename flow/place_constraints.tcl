# Constraints after the scan chains exist

# Read the constraints again before repair
# The flow's placement constraints were written at the floorplan, when scan_in drove
# nothing, so the chain-head exceptions were not made and repair chased scan_in to SCD
# paths by 9.55 ns that sign-off does not time (run release-2).
read_sdc $::env(SPINETTE_SDC)
