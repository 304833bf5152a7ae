# Before the clock tree

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the timing repair off the cell-port lanes
# With both corners in one session the repair took the slow capture-clock latency for
# the fast corner's hold check and put a 1.3 ns delay cell on seven of the nine lanes,
# which spread the lanes by 1.16 ns at ss. Each lane already has 2 ns of hold margin
# at the pin, and sign-off times each corner on its own.
set block [ord::get_db_block]
set lane_nets 0
foreach lane {cell_frame cell_data[7] cell_data[6] cell_data[5] cell_data[4] cell_data[3] cell_data[2] cell_data[1] cell_data[0]} {
  set nets [list [[$block findBTerm $lane] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    $net setDoNotTouch true
    incr lane_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch true
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
puts "cts_pre: $lane_nets cell-port lane nets kept from timing repair"
source $::env(PROJECT_DIR)/flow/core_clock_tree.tcl
