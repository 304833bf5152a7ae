# After global routing

# Repair antennas with margin
# The SRAM pins carry an assumed gate area only, so the ratio is repaired with 30% to spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
