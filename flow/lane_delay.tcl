# Cell port lane delay

# Give every lane one equal delay cell in front of its two capture flops
# The capture flops hang on the fwd_clk tree near the domain's mean arrival, as the
# port-register skew allows, so the clock reaches them about 2.2 ns after the pin at ss.
# The data must then arrive about 0.7 ns earlier than that to sit in the middle of the
# window (floorplan document, section "Cell port window"), which a pin-to-flop route alone
# does not give. The same cell on every lane, beside its flops, keeps the lanes equal.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(LANE_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "lane_delay: no cell $::env(LANE_DELAY_CELL)"
}
set lanes {cell_frame cell_data[7] cell_data[6] cell_data[5] cell_data[4] cell_data[3] cell_data[2] cell_data[1] cell_data[0]}
set inserted 0
foreach lane $lanes {
  # Find the net that feeds the lane's capture flops
  set flops {}
  set feed NULL
  set nets [list [[$block findBTerm $lane] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_capture} [$inst getName]] && [regexp {df} [[$inst getMaster] getName]]} {
        lappend flops $iterm
        set feed $net
      } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $flops] != 2} {
    error "lane_delay: lane $lane reaches [llength $flops] capture flops, expected 2"
  }

  # Insert the delay cell beside the flops
  set name "lane_delay_[regsub -all {\W} $lane _]"
  set delay [odb::dbInst_create $block $delay_master $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  lassign [[[lindex $flops 0] getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set group [[[lindex $flops 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $delay
  }
  foreach pin $flops {
    $pin disconnect
    $pin connect $delayed
  }
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $delayed
  incr inserted
}
global_connect
puts "lane_delay: $inserted lanes given a $::env(LANE_DELAY_CELL)"
