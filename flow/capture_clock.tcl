# Cell port capture clock

# Take the builder's delay padding off the capture gate's branch
# The tree builder balances the capture gate against the FIFO's deeper branch with a chain
# of single-fanout buffers, which put the capture flops' clock 2.28 ns after the pin at ss
# (run release-2), beyond the lanes' 2.0 ns hold window. The capture flops only have to
# match each other, so the gate is driven from the nearest branching net of the tree.
set block [ord::get_db_block]
set gate [$block findInst u_cell_port/u_capture_gate/u_cell]
if {$gate eq "NULL"} {
  error "capture_clock: no capture clock gate"
}
set gate_clock [$gate findITerm CLK]
set net [$gate_clock getNet]
set padding {}
while {1} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads != 1 || $driver eq "NULL" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    break
  }
  lappend padding $driver
  set net [[$driver findITerm A] getNet]
}
if {[llength $padding] == 0} {
  puts "capture_clock: the capture gate already hangs on a branching net"
} else {
  $gate_clock disconnect
  $gate_clock connect $net
  foreach buffer $padding {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "capture_clock: [llength $padding] single-fanout buffers removed, capture gate driven from [$net getName]"
}
