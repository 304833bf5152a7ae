# Cell port lane delay

# Give every lane one equal delay cell in front of its two capture flops
# The capture flops hang on the fwd_clk tree near the domain's mean arrival, as the
# port-register skew allows, so the clock reaches them about 2.2 ns after the pin at ss.
# The data must then arrive about 0.7 ns earlier than that to sit in the middle of the
# window (floorplan document, section "Cell port window"), which a pin-to-flop route alone
# does not give. The same cell on every lane, beside its flops, keeps the lanes equal.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster $::env(LANE_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "lane_delay: no cell $::env(LANE_DELAY_CELL)"
}
set buffer_master [$db findMaster $::env(LANE_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  error "lane_delay: no cell $::env(LANE_BUFFER_CELL)"
}
set region [$block findRegion cell_port_fence]
if {$region eq "NULL"} {
  error "lane_delay: no cell_port_fence region"
}
set fence_left [[lindex [$region getBoundaries] 0] xMin]
set lanes {cell_frame cell_data[7] cell_data[6] cell_data[5] cell_data[4] cell_data[3] cell_data[2] cell_data[1] cell_data[0]}
set inserted 0
foreach lane $lanes {
  # Find the buffers and the capture flops of the lane
  set flops {}
  set buffers {}
  set port [$block findBTerm $lane]
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_capture} [$inst getName]] && [regexp {df} [[$inst getMaster] getName]]} {
        lappend flops $iterm
      } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $flops] != 2} {
    error "lane_delay: lane $lane reaches [llength $flops] capture flops, expected 2"
  }
  if {[llength $buffers] == 0 || [llength [[$port getNet] getITerms]] != 1} {
    error "lane_delay: lane $lane has no single buffer at its pin"
  }

  # Keep one buffer, beside the pin, and remove the rest of the chain
  # Repair buffers the lane where the global placer left the port's input buffer,
  # which can be on the far side of the cell port's fence. Three such lanes gave
  # 0.69 ns of spread at ss (run release-19), so every lane gets the same path.
  set first [lindex $buffers 0]
  $first swapMaster $buffer_master
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $first setLocation [expr {$fence_left - int(12.0 * $dbu)}] [$pin_box yMin]
  $first setPlacementStatus PLACED
  set feed [[$first findITerm X] getNet]
  set removed {}
  foreach buffer [lrange $buffers 1 end] {
    lappend removed [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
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
  foreach net $removed {
    if {[llength [$net getITerms]] > 0} {
      error "lane_delay: [$net getName] on lane $lane has loads besides the chain"
    }
    odb::dbNet_destroy $net
  }
  incr inserted
}
global_connect
puts "lane_delay: $inserted lanes given a $::env(LANE_BUFFER_CELL) at the pin and a $::env(LANE_DELAY_CELL) at the flops"
