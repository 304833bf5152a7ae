# Planned core_clk tree

set ::block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::um [$::block getDefUnits]
source [file join [file dirname [info script]] core_clock_balance.tcl]

# Leave core_clk to this script and the other clocks to the stock builder
# Skipping the root keeps the builder's discovery of fwd_clk and apb_clk through their
# clock gates, and so its latency balance of each whole clock, which naming the
# builder's nets with -clk_nets loses.
set_cts_config -skip_nets core_clk

# Place a clkbuf_16 centred on a point and return it
proc add_buffer {name x y} {
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {$x - [$::buffer_master getWidth] / 2}] [expr {$y - [$::buffer_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Connect a driver pin to its loads, on the driver's own net if it has one
proc drive {name driver loads} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $driver connect $net
  }
  $net setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# Split points {x y item} into count groups by halving across the longer side
proc split_by_location {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set lower [expr {$count / 2}]
  set cut [expr {min(max(1, round(double([llength $points]) * $lower / $count)), [llength $points] - 1)}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $lower] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

# Halve a group of points until the estimated load of each group is under the limit
# The wire is estimated from the bounding box, which also holds the driver when
# one is given, as the box's half perimeter grown by 0.4 sqrt(n) for many pins.
proc split_by_load {points pin_load limit {from ""} {span ""}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {$from ne ""} {
    lappend xs [lindex $from 0]
    lappend ys [lindex $from 1]
  }
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$perimeter / $::um * max(1.0, 0.4 * sqrt([llength $points]))}]
  set load [expr {[llength $points] * $pin_load + $wire * $::wire_load}]
  set wide [expr {$span ne "" && $perimeter > $span * $::um}]
  if {[llength $points] <= 1 || ($load <= $limit && !$wide)} {
    return [list $points]
  }
  set groups {}
  foreach half [split_by_location $points 2] {
    lappend groups {*}[split_by_load $half $pin_load $limit $from $span]
  }
  return $groups
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Buffer each group at its centroid, or part way to it from the root, and return the buffers as points
proc buffer_groups {label level groups {root ""} {reach 1.0}} {
  set points {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$root ne ""} {
      lassign [location $root] x0 y0
      set x [expr {$x0 + ($x - $x0) * $reach}]
      set y [expr {$y0 + ($y - $y0) * $reach}]
    }
    set buffer [add_buffer "core_tree_${label}_level${level}_$index" $x $y]
    drive "core_tree_${label}_level${level}_${index}_clk" [pin_of $buffer X] [lmap point $group {lindex $point 2}]
    lassign [location [pin_of $buffer A]] x y
    lappend points [list $x $y [pin_of $buffer A]]
    incr index
  }
  return $points
}

# Build four buffer levels between a root cell and its sinks
# Each macro clock pin gets a leaf of its own beside it, because the two clock pins
# of a macro lie 480 to 650 um apart, and joins the flop leaves one level up.
proc build_branch {label driver sinks} {
  set flops {}
  set macros {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [location $iterm]
    } else {
      lappend flops [location $iterm]
    }
  }

  # Cluster the sinks into leaves
  set leaves [buffer_groups $label 4 [split_by_load $flops $::flop_load $::leaf_limit "" $::leaf_span]]
  set macro_leaves [buffer_groups ${label}_macro 4 [lmap point $macros {list $point}]]
  set leaves [concat $leaves $macro_leaves]

  # Cluster the leaves, then those buffers
  set middle [buffer_groups $label 3 [split_by_load $leaves $::buffer_load $::level_limit] $driver $::middle_reach]
  set upper [buffer_groups $label 2 [split_by_load $middle $::buffer_load $::level_limit] $driver $::upper_reach]

  # Drive the upper buffers from spokes beside the root cell
  lassign [location $driver] x0 y0
  set spokes {}
  set index 0
  foreach group [split_by_load $upper $::buffer_load $::level_limit [lrange [location $driver] 0 1]] {
    lassign [centroid $group] x y
    set distance [expr {max(1.0, abs($x - $x0) + abs($y - $y0))}]
    set step [expr {15.0 * $::um / $distance}]
    set spoke [add_buffer "core_tree_${label}_level1_$index" [expr {$x0 + ($x - $x0) * $step}] [expr {$y0 + ($y - $y0) * $step}]]
    drive "core_tree_${label}_level1_${index}_clk" [pin_of $spoke X] [lmap point $group {lindex $point 2}]
    lappend spokes [pin_of $spoke A]
    incr index
  }
  drive "core_tree_${label}_clk" $driver $spokes
  puts "core_clock_tree: $label: [llength $flops] flops, [llength $macros] macro pins, [llength $leaves] leaves, [llength $middle] middle, [llength $upper] upper buffers, [llength $spokes] spokes"
}

# Set the loads in pF, with wire at the met3 value, and the level placement
set ::flop_load 0.0018
set ::buffer_load 0.0075
set ::wire_load 0.000215
set ::leaf_limit 0.12
set ::level_limit 0.20
set ::middle_reach 0.65
set ::upper_reach 0.5

# Bound each leaf's box as well as its load
# A leaf of three read registers along a macro edge was routed around the macro to
# 0.16 pF and gave 232 ps of clock slew at tt (run release-6).
set ::leaf_span 200

# Find the root gates and the free-running sinks
set root_net [[$::block findBTerm core_clk] getNet]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_sinks $iterm
  }
}

# Collect every gate's sinks
set branches {}
set all_points [lmap iterm $free_sinks {location $iterm}]
foreach gate $gates {
  set output [pin_of $gate GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend sinks $iterm
      lappend all_points [location $iterm]
    }
  }
  lappend branches [list $gate $sinks]
}
puts "core_clock_tree: [llength $gates] root gates, [llength $free_sinks] free-running sinks, [llength $all_points] sinks in all"

# Place the root gates at the sinks' centre of gravity
lassign [centroid $all_points] centre_x centre_y
lassign [clear_of_macros $centre_x $centre_y] centre_x centre_y
set index 0
foreach gate $gates {
  set x [expr {$centre_x + ($index - [llength $gates] / 2.0) * 12 * $::um}]
  $gate setLocation [expr {round($x)}] [expr {$centre_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  incr index
}
puts [format "core_clock_tree: root gates placed at (%.1f, %.1f) um" [expr {$centre_x / double($::um)}] [expr {$centre_y / double($::um)}]]

# Stand a buffer in for the gate of the free-running branch
set free_root [add_buffer core_tree_free_root [expr {$centre_x + ($index - [llength $gates] / 2.0) * 12 * $::um}] $centre_y]

# Run the trunk from the pin to the centre in one clkbuf_16 stage
# The port's own driver then sees one buffer input beside the pin instead of the
# whole root net.
set pin_box [[lindex [[$::block findBTerm core_clk] getBPins] 0] getBBox]
set trunk [add_buffer core_tree_trunk [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
[pin_of $trunk A] connect $root_net
drive core_tree_trunk_clk [pin_of $trunk X] [concat [lmap gate $gates {pin_of $gate CLK}] [list [pin_of $free_root A]]]
lassign [location [pin_of $trunk X]] x y
puts [format "core_clock_tree: trunk from (%.1f, %.1f) um, %.0f um to the centre" [expr {$x / double($::um)}] [expr {$y / double($::um)}] \
  [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($::um)}]]

# Build the branches below each gate and the free-running root
foreach branch $branches {
  lassign $branch gate sinks
  build_branch [regsub -all {[^A-Za-z0-9]+} [string trimright [regsub {/u_cell$} [$gate getName] ""] _] _] [pin_of $gate GCLK] $sinks
}
build_branch free [pin_of $free_root X] $free_sinks

# Route the trunk on wide, spaced met3 and met4
create_ndr -name core_clock_trunk -width {met3 0.8 met4 0.8} -spacing {met3 0.8 met4 0.8}
assign_ndr -ndr core_clock_trunk -net core_tree_trunk_clk
assign_ndr -ndr core_clock_trunk -net core_clk

# Balance the early subtrees on placement parasitics
# A subtree next to the root gates can't be delayed by placement. It first gets one
# or two delay cells ahead of its middle buffer, and its middle buffer is then taken
# down in size for the rest. Middle buffers sized past the repairs' slew limit were
# sized back up after global routing, which left their subtrees up to 0.6 ns early
# (run release-6), so sizing stops at the slew target.
set_propagated_clock [get_clocks core_clk]
balance_subtrees pad placement
balance_subtrees size placement

# Return core_clk to ideal, as the stage's constraints have it
unset_propagated_clock [get_clocks core_clk]
