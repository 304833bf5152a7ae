# After global placement

# Fence the cell port beside its pins
# The cell port stays beside the west pins, so the fwd_clk tree and the capture lanes stay
# short. The FIFO's read multiplexers and read pointer stay with the entries, so only the
# 34-bit selected word crosses the die to the head register beside the aligner. With the
# multiplexers left to the placer, they sat beside the aligner and the 544 entry bits
# crossed the die instead, through 2,061 wire buffers and with 3,589 antenna diodes (run
# release-12). The global placer diverges on a region here (GPL-0305), so the fence is
# made now: the cell port's cells are moved into it in the order the placer gave them,
# and detailed placement keeps every other cell out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_inset 30.0
set fence_density 0.45

# Members: every register of the cell port and the logic in the cell port that feeds
# one, apart from the registers that drive the port's outputs. The head word and its
# flags feed the aligner's control in the same cycle, so they stay beside it (run fifo1).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc drives_outside {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![string match u_cell_port/* [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set members {}
set outputs {}
set queue {}
foreach inst [$block getInsts] {
  if {![string match u_cell_port/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[drives_outside $inst]} {
    lappend outputs $inst
  } else {
    dict set members $inst 1
  }
  lappend queue $inst
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $members $driver] || ![string match u_cell_port/* [$driver getName]]} {
      continue
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      continue
    }
    dict set members $driver 1
    lappend queue $driver
  }
}
set members [dict keys $members]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $members] == 0} {
  error "global_place_post: no cell port registers"
}

# Size a square fence at the middle of the west edge
set side [expr {sqrt($area / $fence_density) * $dbu}]
set clock_box [[$block findBTerm fwd_clk] getBBox]
set middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set fence_left [expr {[$core xMin] + int($fence_inset * $dbu) / $site_width * $site_width}]
set fence_right [expr {$fence_left + int($side) / $site_width * $site_width}]
set fence_bottom [expr {[$core yMin] + int(($middle - $side / 2 - [$core yMin]) / $row_height) * $row_height}]
set fence_top [expr {$fence_bottom + int($side) / $row_height * $row_height}]
set region [odb::dbRegion_create $block cell_port_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $fence_bottom $fence_right $fence_top
set group [odb::dbGroup_create $region cell_port]

# Move the members in, keeping their order in x and in y
# Each member takes the place of its rank, so the members spread evenly over the fence and
# detailed placement moves them little. Scaling the placer's spread instead crowded most
# members into part of the fence, and detailed placement scattered them (the fwd_clk scan
# chain grew from 4.6 mm at stitching to 43.1 mm, run dev3).
set width [expr {$fence_right - $fence_left}]
set height [expr {$fence_top - $fence_bottom}]
set count [llength $members]
set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
set by_y [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 1]}]]
set rank_x {}
set rank_y {}
for {set rank 0} {$rank < $count} {incr rank} {
  dict set rank_x [lindex $by_x $rank 0] $rank
  dict set rank_y [lindex $by_y $rank 0] $rank
}
foreach inst $members {
  $group addInst $inst
  set master [$inst getMaster]
  set new_x [expr {$fence_left + int((double([dict get $rank_x $inst]) + 0.5) / $count * ($width - [$master getWidth]))}]
  set new_y [expr {$fence_bottom + int((double([dict get $rank_y $inst]) + 0.5) / $count * ($height - [$master getHeight]))}]
  $inst setLocation $new_x $new_y
}
puts [format "global_place_post: cell port fence (%.1f, %.1f) to (%.1f, %.1f) holds %d cells of %.0f um2, %d output registers outside" \
  [expr {double($fence_left) / $dbu}] [expr {double($fence_bottom) / $dbu}] \
  [expr {double($fence_right) / $dbu}] [expr {double($fence_top) / $dbu}] [llength $members] $area [llength $outputs]]

# Capture registers at the SRAM pins, before the chains are ordered by location
source $::env(PROJECT_DIR)/flow/sram_capture.tcl

# Stitch the scan chains by location
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
