# core_clk subtree balance

set ::block [ord::get_db_block]
set ::um [$::block getDefUnits]

# Collect the macro boxes
set ::macro_boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::core [$::block getCoreArea]

# Move a point out of any macro and into the core
proc clear_of_macros {x y} {
  set margin [expr {8 * $::um}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set moves [list \
        [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$::core xMin] + $margin), [$::core xMax] - $margin)}]
  set y [expr {min(max($y, [$::core yMin] + $margin), [$::core yMax] - $margin)}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# Time the leaves below each middle buffer
proc leaf_arrivals {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    set vertex [lindex [sta::Pin_vertices [sta::find_pin [$leaf getName]/X]] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    lappend arrivals [expr {[sta::Path_arrival $path] * 1e9}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc leaves_below {inst} {
  if {[string match *_level4_* [$inst getName]]} {
    return [list $inst]
  }
  set leaves {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match core_tree_* [[$iterm getInst] getName]]} {
      lappend leaves {*}[leaves_below [$iterm getInst]]
    }
  }
  return $leaves
}

# List the middle buffers with their leaves
proc middle_subtrees {} {
  set subtrees {}
  foreach inst [$::block getInsts] {
    if {[string match core_tree_*_level3_* [$inst getName]] && ![string match *_pad* [$inst getName]]} {
      lappend subtrees [list $inst [leaves_below $inst]]
    }
  }
  return $subtrees
}

# Delay cells ahead of a middle buffer, and its sizes, in order of delay
set ::pads {
  {}
  {clkbuf_2}
  {clkdlybuf4s18_2}
  {clkdlybuf4s18_1}
  {clkdlybuf4s25_1}
  {clkbuf_2 clkdlybuf4s18_2}
  {clkbuf_2 clkdlybuf4s18_1}
  {clkdlybuf4s50_1}
  {clkdlybuf4s18_2 clkdlybuf4s25_1}
  {clkbuf_2 clkdlybuf4s50_1}
}
set ::sizes {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2}

# A subtree counts as early or late by more than the window, and a middle buffer
# is not sized down past the slew target at ss, which keeps it clear of the repairs'
# 0.6 ns (0.75 ns less 20%).
set ::balance_window 0.10
set ::slew_target 0.45

proc pad_chain {buffer} {
  set chain {}
  for {set index 0} {[set pad [$::block findInst [$buffer getName]_pad$index]] ne "NULL"} {incr index} {
    lappend chain [regsub {^sky130_fd_sc_hd__} [[$pad getMaster] getName] ""]
  }
  return $chain
}

# Put a chain of delay cells ahead of a middle buffer, in place of the one it has
proc set_pad {buffer masters} {
  set input [pin_of $buffer A]
  set name [$buffer getName]
  set first [$::block findInst ${name}_pad0]
  set upstream [expr {$first eq "NULL" ? [$input getNet] : [[pin_of $first A] getNet]}]
  $input disconnect
  for {set index 0} {[set pad [$::block findInst ${name}_pad$index]] ne "NULL"} {incr index} {
    set net [[pin_of $pad X] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }

  lassign [location $input] x y
  set net $upstream
  set index 0
  foreach master $masters {
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    lassign [clear_of_macros [expr {$x - (1 + [llength $masters] - $index) * [$cell getWidth]}] $y] px py
    set pad [odb::dbInst_create $::block $cell ${name}_pad$index]
    $pad setLocation [expr {$px - [$cell getWidth] / 2}] [expr {$py - [$cell getHeight] / 2}]
    $pad setPlacementStatus PLACED
    [pin_of $pad A] connect $net
    set net [odb::dbNet_create $::block ${name}_pad${index}_clk]
    $net setSigType CLOCK
    [pin_of $pad X] connect $net
    incr index
  }
  $input connect $net
}

# Step a subtree's delay by one, or say that it is at the end of its ladder
proc step_index {phase buffer} {
  if {$phase eq "pad"} {
    return [lsearch -exact $::pads [pad_chain $buffer]]
  }
  return [lsearch $::sizes [regsub {^sky130_fd_sc_hd__} [[$buffer getMaster] getName] ""]]
}

proc step_subtree {phase buffer direction} {
  set index [step_index $phase $buffer]
  if {$index < 0} {
    return 0
  }
  incr index $direction
  set ladder [expr {$phase eq "pad" ? $::pads : $::sizes}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return 0
  }
  if {$phase eq "pad"} {
    set_pad $buffer [lindex $ladder $index]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $ladder $index]]
  }
  return 1
}

proc output_slew {buffer} {
  return [expr {[get_property [get_pins [$buffer getName]/X] slew_max] * 1e9}]
}

# Balance the subtrees against the latest one that has no delay of its phase
# The early subtrees step up one delay a round and the late ones step down. A step
# up that overshoots the target, or breaks the slew target, is taken back and the
# subtree is left there. On global-route parasitics every round's changes are
# legalized and routed before the next timing.
proc balance_subtrees {phase parasitics} {
  set subtrees [middle_subtrees]
  set settled {}
  set raised {}
  set target ""
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -$parasitics
    sta::find_timing_cmd 1
    set timed {}
    set base {}
    foreach subtree $subtrees {
      set buffer [lindex $subtree 0]
      set row [concat $buffer [leaf_arrivals [lindex $subtree 1]]]
      lappend timed $row
      if {[step_index $phase $buffer] == 0} {
        lappend base [lindex $row 2]
      }
    }
    if {[llength $base] > 0} {
      set target [tcl::mathfunc::max {*}$base]
    } elseif {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap row $timed {lindex $row 2}]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap row $timed {lindex $row 1}]]
    set latest [tcl::mathfunc::max {*}[lmap row $timed {lindex $row 2}]]
    puts [format "core_clock_balance: %s on %s, round %d, leaves from %.3f to %.3f ns, target %.3f ns" \
      $phase $parasitics $round $earliest $latest $target]

    # Decide the steps
    set changes {}
    foreach row $timed {
      lassign $row buffer early late
      if {[lsearch $raised $buffer] >= 0} {
        if {$late > $target || ($phase eq "size" && [output_slew $buffer] > $::slew_target)} {
          lappend changes [list $buffer -1]
          lappend settled $buffer
        }
      }
    }
    set raised {}
    if {[llength $changes] == 0} {
      foreach row $timed {
        lassign $row buffer early late
        if {$late > $target + $::balance_window && [step_index $phase $buffer] > 0} {
          lappend changes [list $buffer -1]
        } elseif {$late < $target - $::balance_window && [lsearch $settled $buffer] < 0} {
          lappend changes [list $buffer 1]
          lappend raised $buffer
        }
      }
    }
    if {[llength $changes] == 0} {
      break
    }

    # Make them
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    set made 0
    foreach change $changes {
      incr made [step_subtree $phase {*}$change]
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    puts "core_clock_balance: $made $phase steps"
    if {$made == 0} {
      break
    }
  }
  set stepped [llength [lsearch -all -not [lmap subtree $subtrees {step_index $phase [lindex $subtree 0]}] 0]]
  puts "core_clock_balance: $stepped of [llength $subtrees] middle buffers stepped in $phase"
}

# Late latency of each core_clk sink, grouped by the cell that drives its clock net
proc sink_latency {pin} {
  set edge [expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}]
  set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] $edge max]
  if {$path eq "NULL"} {
    error "core_clock_balance: [get_full_name $pin] has no core_clk arrival"
  }
  return [expr {([sta::Path_arrival $path] - [sta::Path_arrival [sta::Path_start_path $path]]) * 1e9}]
}

proc leaf_span {pins} {
  sta::find_timing_cmd 0
  set latencies [lmap pin $pins {sink_latency $pin}]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

proc core_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

# Find the leaves off the skew goal
# A leaf is off when its earliest sink is more than the goal ahead of the latest sink
# of the leaves without a pad, or when it has a pad and ends later than that sink.
proc leaves_off_goal {goal} {
  set leaves [core_leaves]
  set spans {}
  set latest 0
  dict for {name pins} $leaves {
    dict set spans $name [leaf_span $pins]
    if {[$::block findInst ${name}_pad0] eq "NULL"} {
      set latest [expr {max($latest, [lindex [dict get $spans $name] 1])}]
    }
  }
  set off {}
  dict for {name span} $spans {
    lassign $span early late
    if {$early < $latest - $goal || ($late > $latest && [$::block findInst ${name}_pad0] ne "NULL")} {
      dict set off $name [dict get $leaves $name]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap {name span} $spans {lindex $span 0}]]
  set last [tcl::mathfunc::max {*}[lmap {name span} $spans {lindex $span 1}]]
  puts [format "core_clock_balance: core_clk sinks from %.3f to %.3f ns at the slow corner, skew %.3f ns, latest unpadded %.3f ns, %d leaves off the %.3f ns goal" \
    $earliest $last [expr {$last - $earliest}] $latest [dict size $off] $goal]
  return [list $latest $off]
}

# Pad the leaves that arrive early on the routed wires
# The tree is balanced on the global routes, and detailed routing can leave one leaf
# earlier than the rest (run release-20: 0.643 ns of skew at ss, 0.05 ns of it from one
# leaf of four registers). An early leaf gets delay cells ahead of its buffer, stepped
# up the balance's ladder until it is within the goal, and stepped back if it then
# ends later than the latest unpadded sink. A padded leaf that is late steps down.
proc pad_early_leaves {goal} {
  lassign [leaves_off_goal $goal] latest off
  set steps 0
  dict for {name pins} $off {
    set buffer [$::block findInst $name]
    if {![string match core_tree_* $name] || [step_index pad $buffer] < 0} {
      puts "core_clock_balance: leaf of $name is not a tree buffer with a known pad, left as it is"
      continue
    }
    lassign [leaf_span $pins] early late
    set direction [expr {$early < $latest - $goal ? 1 : -1}]
    set before [pad_chain $buffer]
    while {[step_subtree pad $buffer $direction]} {
      incr steps
      lassign [leaf_span $pins] early late
      if {$direction > 0 && $late > $latest} {
        step_subtree pad $buffer -1
        incr steps
        lassign [leaf_span $pins] early late
        break
      }
      if {($direction > 0 && $early >= $latest - $goal) || ($direction < 0 && $late <= $latest)} {
        break
      }
    }
    puts [format "core_clock_balance: %s pad {%s} to {%s}, its sinks now from %.3f to %.3f ns" \
      $name $before [pad_chain $buffer] $early $late]
  }
  return $steps
}
