# Before the clock tree

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build the core_clk tree
source $::env(PROJECT_DIR)/flow/core_clock_tree.tcl
