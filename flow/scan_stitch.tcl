# Scan chain stitching

# Trace a clock pin back to its port through buffers, inverters and clock gates.
# Returns the port, whether the register takes the falling edge of that port, and the
# nearest net on which it takes a falling edge (the lockup latch clock), else NULL.
proc scan_clock_trace {pin} {
  set falling [expr {[[$pin getMTerm] getName] eq "CLK_N"}]
  set net [$pin getNet]
  set lockup_net [expr {$falling ? $net : "NULL"}]
  for {set hops 0} {$hops < 32} {incr hops} {
    if {$net eq "NULL"} {
      error "scan_stitch: open clock path at [[$pin getInst] getName]"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $falling $lockup_net]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] of [[$pin getInst] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv(lp)?_|__bufinv_} $master]} {
      set input A
      set falling [expr {!$falling}]
    } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set input A
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set input CLK
    } else {
      error "scan_stitch: clock of [[$pin getInst] getName] passes $master ([$inst getName])"
    }
    set net [[$inst findITerm $input] getNet]
    if {$falling && $lockup_net eq "NULL"} {
      set lockup_net $net
    }
  }
  error "scan_stitch: clock path of [[$pin getInst] getName] does not end at a port"
}

# Disconnect a pin, and remove a tie cell and net that are left with no load.
proc scan_release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      return
    }
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      return
    }
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    $other disconnect
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Order points {x y item} in horizontal strips, each strip starting at the end
# nearer the previous point. Returns the items and the last point.
proc scan_strips {points x y upward dbu} {
  set count [llength $points]
  if {$count == 0} {
    return [list {} $x $y]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, $dbu)}]

  # Strip height that balances the vertical and horizontal wire of a random spread
  set pitch [expr {max(sqrt(3.0 * $width * $height / $count), 5.0 * $dbu)}]
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point 1] - $bottom) / $pitch)}] $point
  }
  set order [lsort -integer [dict keys $strips]]
  if {!$upward} {
    set order [lreverse $order]
  }

  set items {}
  foreach strip $order {
    set row [lsort -integer -index 0 [dict get $strips $strip]]
    if {abs([lindex $row 0 0] - $x) > abs([lindex $row end 0] - $x)} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend items [lindex $point 2]
    }
    lassign [lindex $row end] x y
  }
  return [list $items $x $y]
}

# Order points north through the half nearer the entry, then south through the other,
# so that a chain starts and ends near the south pins.
proc scan_loop_order {points x y dbu} {
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  if {[llength $near]} {
    set near_x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}]
    set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
    if {abs($near_x - $x) > abs($far_x - $x)} {
      lassign [list $far $near] near far
    }
  }
  lassign [scan_strips $near $x $y 1 $dbu] north x y
  lassign [scan_strips $far $x $y 0 $dbu] south x y
  return [concat $north $south]
}

# Split points {x y item} at the median of the wider side until each part holds at most
# size points within a half-perimeter of span.
proc scan_clusters {points size span} {
  set pending [list $points]
  set clusters {}
  while {[llength $pending]} {
    set pending [lassign $pending part]
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] == 1 || ([llength $part] <= $size && $width + $height <= $span)} {
      lappend clusters $part
      continue
    }
    set part [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
    set half [expr {[llength $part] / 2}]
    lappend pending [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
  }
  return $clusters
}

proc scan_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks {core_clk core_clk core_clk core_clk fwd_clk apb_clk}

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_stitch: no scan_en port"
}
set enable_net [$enable_port getNet]

# Check the test enable of every clock gate
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__dlclkp_} $master]} {
    error "scan_stitch: clock gate [$inst getName] ($master) has no test enable"
  }
  if {![regexp {__sdlclkp_} $master]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  for {set hops 0} {$net ne "NULL" && $net ne $enable_net && $hops < 16} {incr hops} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net ne $enable_net} {
    error "scan_stitch: SCE of clock gate [$inst getName] is not driven by scan_en"
  }
  incr gates
}
puts "scan_stitch: $gates clock gates take scan_en on SCE"

# Sort the scan flops by clock domain and edge
set flops {}
set falling_flops [dict create]
set lockup_nets [dict create]
foreach clock {core_clk fwd_clk apb_clk} {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [scan_clock_trace $clock_pin] clock falling lockup_net
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend flops $clock $inst
  if {$falling} {
    dict set falling_flops $inst 1
    dict set lockup_nets $inst $lockup_net
  }
}
dict for {clock members} $flops {
  puts "scan_stitch: $clock has [llength $members] scan flops"
}

# Split core_clk into four bands of equal count from west to east
set core_points [lsort -integer -index 0 [lmap inst [dict get $flops core_clk] {scan_point $inst}]]
set core_count [llength $core_points]
set members {}
for {set band 0} {$band < 4} {incr band} {
  set first [expr {$band * $core_count / 4}]
  set last [expr {($band + 1) * $core_count / 4 - 1}]
  lappend members [lmap point [lrange $core_points $first $last] {lindex $point 2}]
}
lappend members [dict get $flops fwd_clk] [dict get $flops apb_clk]

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set chain_lines [list "# chain clock length lockups" "# chain index kind instance"]
set cell_lines {}
set total_flops 0
set total_lockups 0

for {set chain 0} {$chain < 6} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Order the rising-edge flops from the scan_in pin
  set rising {}
  set falling {}
  foreach inst [lindex $members $chain] {
    if {[dict exists $falling_flops $inst]} {
      lappend falling [scan_point $inst]
    } else {
      lappend rising [scan_point $inst]
    }
  }
  if {[llength $rising] < 2} {
    error "scan_stitch: chain $chain has [llength $rising] rising-edge flops"
  }
  set order [scan_loop_order $rising $x $y $dbu]

  # Move a synchronizer's first stage away from the end of the chain
  # Its output would otherwise reach scan_out, so the synchronizer would feed a second load.
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [regexp {/first_q[^/]*$} [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Splice the falling-edge flops behind a lockup latch where the chain passes them
  # They are followed by rising-edge flops again. That step is a half-cycle path and needs
  # no latch, and scan_out keeps a full cycle instead of the half after a falling edge.
  set sequence [lmap inst $order {list flop $inst}]
  set lockups 0
  if {[llength $falling]} {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $falling {lindex $point 0}]] / [llength $falling]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $falling {lindex $point 1}]] / [llength $falling]}]
    set splice 0
    set best -1
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      lassign [scan_point [lindex $order $index]] px py
      set distance [expr {abs($px - $centre_x) + abs($py - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set splice $index
      }
    }
    lassign [scan_point [lindex $order $splice]] px py
    set group {}
    while {[llength $falling]} {
      set nearest 0
      set best -1
      for {set index 0} {$index < [llength $falling]} {incr index} {
        lassign [lindex $falling $index] fx fy
        set distance [expr {abs($fx - $px) + abs($fy - $py)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      lassign [lindex $falling $nearest] px py inst
      lappend group [list flop $inst]
      set falling [lreplace $falling $nearest $nearest]
    }
    set head_flop [lindex $group 0 1]
    set group [linsert $group 0 [list lockup $head_flop]]
    set sequence [linsert $sequence [expr {$splice + 1}] {*}$group]
    incr lockups
  }

  # Connect the chain from scan_in, through a buffer at the pin
  # The flow buffered the ports before the chains existed, so this input has none.
  set previous [$in_port getNet]
  foreach iterm [$previous getITerms] {
    error "scan_stitch: scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  set core [$block getCoreArea]
  set port_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$chain"]
  $port_buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$port_buffer findITerm X] connect $previous
  set length 0
  set position 0
  set latch_names {}
  foreach element $sequence {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      # The latch is open while its clock is low and holds the last rising-edge value
      # through the high phase, so the falling-edge flop behind it takes the old value.
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] $name]
      lassign [$inst getLocation] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $latch
      }
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [dict get $lockup_nets $inst]
      [$latch findITerm Q] connect $latch_net
      set previous $latch_net
      lappend latch_names $name
      lappend cell_lines "$chain $position lockup $name"
      incr position
      continue
    }
    scan_release [$inst findITerm SCE]
    [$inst findITerm SCE] connect $enable_net
    scan_release [$inst findITerm SCD]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    lappend cell_lines "$chain $position flop [$inst getName]"
    incr position
    incr length
  }

  # Take scan_out from its tie cell, through the port buffer where there is one
  set out_net [$out_port getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[regexp {__buf_} $driver_master]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    set tied 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set tied 1
      }
    }
    if {!$tied} {
      error "scan_stitch: scan_out\[$chain\] is not tied low behind [$driver_inst getName]"
    }
    scan_release $buffer_input
    $buffer_input connect $previous
  } elseif {$driver_master eq "sky130_fd_sc_hd__conb_1"} {
    $driver disconnect
    if {[[$driver_inst findITerm HI] getNet] eq "NULL"} {
      odb::dbInst_destroy $driver_inst
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_${chain}_buffer"]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 20 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not by a tie"
  }

  set first_name [[lindex $sequence 0 1] getName]
  set last_name [[lindex $sequence end 1] getName]
  puts "scan_stitch: chain $chain on $clock, $length flops, first $first_name, last $last_name, $lockups lockup latches [join $latch_names]"
  lappend chain_lines "chain $chain $clock $length $lockups"
  incr total_flops $length
  incr total_lockups $lockups
}

# Check that every scan flop is on a chain with scan_en on SCE
set open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $enable_net} {
    incr open
  }
}
if {$open} {
  error "scan_stitch: $open scan flops left off the chains"
}

# Buffer the static scan nets by location
# The flow's repair leaves these nets alone because the SDC holds them constant. One scan_en
# net of 7,000 loads slows every parasitics update, and the unbuffered scan_mode net reached
# 2.9 ns of slew at ss (run release-2), so both trees are built here from compact clusters.
proc scan_buffer_tree {net prefix trunk_x trunk_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [lreplace [scan_point [$iterm getInst]] 2 2 $iterm]
    }
  }
  set sizes {20 8 4}
  set spans [list [expr {250 * $dbu}] [expr {800 * $dbu}] [expr {100000 * $dbu}]]
  set masters {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
  set master [$db findMaster [lindex $masters end]]
  set level 0
  set leaf_count 0
  while {[llength $loads] > 1 || $level == 0} {
    set step [expr {min($level, 2)}]
    set master [$db findMaster [lindex $masters $step]]
    set inputs {}
    foreach cluster [scan_clusters $loads [lindex $sizes $step] [lindex $spans $step]] {
      set name "${prefix}_buffer_${level}_[llength $inputs]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${prefix}_${level}_[llength $inputs]"]
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      set groups {}
      foreach point $cluster {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
        lappend groups [[$iterm getInst] getGroup]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[llength [lsort -unique $groups]] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $buffer
      }
      lappend inputs [list $x $y [$buffer findITerm A]]
    }
    if {$level == 0} {
      set leaf_count [llength $inputs]
    }
    set loads $inputs
    incr level
  }

  # Drive the root from a buffer beside the source, so the port sees a short net
  set trunk [odb::dbInst_create $block $master ${prefix}_buffer_trunk]
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block ${prefix}_trunk]
  [$trunk findITerm X] connect $trunk_net
  [lindex $loads 0 2] connect $trunk_net
  [$trunk findITerm A] connect $net
  puts "scan_stitch: $prefix buffered in $level levels, $leaf_count leaf buffers"
}

foreach port_name {scan_en scan_mode} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_stitch: no $port_name port"
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  scan_buffer_tree [$port getNet] $port_name [$pin_box xMin] [expr {[$pin_box yMax] + 20 * $dbu}]
}

# Power the new cells
global_connect

# The scan input buffers are not protected
# Setup from scan_in is a false path in function (the flow's constraints), so setup repair,
# the only repair that removes buffers, never works on them. Hold repair must be free to
# buffer the port's net: with the buffers set do-not-touch the port net had no load it
# could move, and the clock-tree stage's hold repair stopped on RSZ-3009 (run release-8).

# Write the chain order for the shift simulation
set channel [open $chain_file w]
puts $channel [join [concat $chain_lines $cell_lines] "\n"]
close $channel
puts "scan_stitch: $total_flops flops on 6 chains with $total_lockups lockup latches, order in $chain_file"
