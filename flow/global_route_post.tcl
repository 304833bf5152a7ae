# After global routing

# Rebalance the core_clk tree on the global routes
# The tree is balanced at the clock-tree stage with every clock wire at the met3 value
# and no detour round a macro, and the routed subtrees came out up to 0.43 ns earlier
# or 0.41 ns later than balanced (run dev4). The global routes carry both effects.
source $::env(PROJECT_DIR)/flow/core_clock_balance.tcl
balance_subtrees pad global_routing

# Leave timing repair to the ECO
# Repair on the global-route parasitics after the balance stopped the flow on EST-0104,
# whether the parasitics were estimated again or not and whether the incremental route was
# open or not (run dev5). The flow's own repair has run before this step, on the tree as
# built, and the ECO repairs what misses on the extracted wires after the balance.

# Repair antennas with margin
# The SRAM pins carry an assumed gate area only, so the ratio is repaired with 30% to spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
