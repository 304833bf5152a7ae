# Before detailed placement

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Put each lane's capture flops in the row of its pin, at the fence's west edge, and
# their clock gate beside them in the fwd_clk pin's row. Detailed placement then makes
# them legal, so every lane has the same short route from its pin and the same clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion cell_port_fence]
if {$region eq "NULL"} {
  error "detail_place_pre: no cell_port_fence region"
}
set fence [lindex [$region getBoundaries] 0]
set fence_left [$fence xMin]

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "detail_place_pre: no row at y = $y"
}

proc place_beside {block inst x y} {
  set row [row_at $block $y]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x_on_site [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x_on_site [$row_box yMin]
  $inst setPlacementStatus PLACED
}

proc capture_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {_capture} [$inst getName]] && [regexp {df} $master_name]} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set lanes {cell_frame cell_data[7] cell_data[6] cell_data[5] cell_data[4] cell_data[3] cell_data[2] cell_data[1] cell_data[0]}
set placed 0
foreach lane $lanes {
  set bterm [$block findBTerm $lane]
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set flops [capture_flops [$bterm getNet]]
  if {[llength $flops] != 2} {
    error "detail_place_pre: lane $lane reaches [llength $flops] capture flops, expected 2"
  }
  # Rising-edge flop first, falling-edge flop east of it
  set flops [lsort -command {apply {{a b} {
    expr {[string match *fall_capture* [$a getName]] - [string match *fall_capture* [$b getName]]}
  }}} $flops]
  set x [expr {$fence_left + int(1.0 * $dbu)}]
  foreach flop $flops {
    place_beside $block $flop $x $pin_y
    set x [expr {$x + [[$flop getMaster] getWidth] + int(2.0 * $dbu)}]
    incr placed
  }
}

set gate [$block findInst u_cell_port/u_capture_gate/u_cell]
if {$gate eq "NULL"} {
  error "detail_place_pre: no capture clock gate"
}
set clock_box [[$block findBTerm fwd_clk] getBBox]
place_beside $block $gate [expr {$fence_left + int(34.0 * $dbu)}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
puts "detail_place_pre: $placed capture flops and their clock gate placed beside the west pins"
