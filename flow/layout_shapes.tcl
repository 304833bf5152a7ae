# Shapes of the layout picture
#
# PICTURE_DB=6_final.odb PICTURE_SHAPES=shapes.txt openroad -exit -no_init layout_shapes.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

proc box_line {kind box} {
  global micron
  format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set out [open $::env(PICTURE_SHAPES) w]

# Write the die, the fences and the channel blockages
puts $out [box_line die [$block getDieArea]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line fence $box]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}

# Sort the cells by kind and unit
# Fillers, taps and the supply grid are left out, so the placed logic shows.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isFiller] || [$master isEndCap] || [string match *tapvpwrvgnd* $master_name]
      || [string match *__fill_* $master_name] || [string match *__decap_* $master_name]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[drives_clock $inst]} {
    set kind clock
  } elseif {[string match *__diode_* $master_name]} {
    set kind diode
  } elseif {[string match u_* $unit]} {
    set kind $unit
  } else {
    set kind other
  }
  puts $out [box_line $kind [$inst getBBox]]
  dict incr counts $kind
}
# Write the wires of the clock nets above the leaves
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [drives_clock [$iterm getInst]]} {
      set feeds_tree 1
    }
  }
  if {!$feeds_tree} {
    continue
  }
  set path_iterator [odb::dbWirePathItr]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {![$shape isVia]} {
        puts $out [box_line trunk $shape]
        dict incr counts trunk
      }
    }
  }
}
close $out

foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts "layout_shapes: $kind $count"
}
puts "layout_shapes: wrote $::env(PICTURE_SHAPES)"
