# Routed-database ECO

# This runs in the detailed-routing session, after its antenna repair. Detailed routing
# of a database read back from disk stopped on DRT-1010 at the macro pins (run record
# "Closure runs dev3 and release-3"), so the repair is routed by the session that made the wires.
set ::clock_tree_built 1
read_sdc $::env(SPINETTE_SDC)

# Keep the flow's unused cells out of the repair
# This session does not read the don't-use list, and release-10's repair placed a probe
# cell (probec_p_8), whose supply shapes on met5 left its VPWR off the grid (PSM-0069).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/core_clock_balance.tcl

# Time the routed wires, each corner with its own extraction rules as at sign-off
# Extracting in this session dropped the router's 3,653 minimum-area patches, which
# sign-off found as 1,139 metal-3 area faults (run release-7), so a copy of the
# database is extracted in a session of its own.
proc eco_extract {} {
  set copy $::env(RESULTS_DIR)/5_eco_extract.odb
  write_db $copy
  set ::env(ECO_DB) $copy
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/eco_extract.tcl >& $::env(LOG_DIR)/5_eco_extract.log
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.$corner.spef
  }
}
eco_extract

proc eco_violations {} {
  set counts {}
  foreach corner {slow fast} {
    dict set counts setup_$corner [llength [find_timing_paths -corner $corner -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
    dict set counts hold_$corner [llength [find_timing_paths -corner $corner -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
  }
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts antenna [check_antennas]
  dict set counts skew_leaves [dict size [lindex [leaves_off_goal $::env(CORE_SKEW_GOAL)] 1]]
  return $counts
}

proc eco_worst {corner side} {
  set path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [format %.3f [get_property [lindex $path 0] slack]]
}

proc eco_report {label counts} {
  puts "eco: $label [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
  foreach corner {slow fast} {
    puts "eco: $corner worst setup [eco_worst $corner max] ns, worst hold [eco_worst $corner min] ns"
  }
}

proc stronger_master {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
    return ""
  }
  foreach stronger {2 4 6 8 12 16} {
    if {$stronger > $strength && [get_lib_cells -quiet */$stem$stronger] ne ""} {
      return [lindex [get_lib_cells */$stem$stronger] 0]
    }
  }
  return ""
}

# Repair in passes
# A repair's new wires can break a limit of their own, and a pad ahead of a leaf
# changes the load on its neighbours, so the repair runs again on what the extraction
# after it finds, at most three times in all.
set block [ord::get_db_block]
set db [ord::get_db]
set buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # Report what the routed database misses
  set before [eco_violations]
  eco_report "before pass $pass" $before
  set misses 0
  dict for {key value} $before {
    incr misses $value
  }
  if {$misses == 0} {
    puts "eco: nothing to fix, the routed database is kept as it is"
    break
  }

  # Note every cell's place and master, to find what the repair changes
  global_route -start_incremental
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Pad the core_clk leaves that arrive early
  if {[dict get $before skew_leaves] > 0} {
    puts "eco: [pad_early_leaves $::env(CORE_SKEW_GOAL)] pad steps on core_clk leaves"
  }

  # Upsize the drivers of the pins over the slew or load limit on the extracted wires
  # The sizes are judged on the routed parasitics, which stay annotated while a cell is
  # swapped, so each round sees the last one's effect. A general repair on placement
  # estimates instead touched 940 cells and, with a 0.2 ns hold margin, added 610 hold
  # buffers; the 8,233 nets rerouted for them came back with 1,102 metal-3 area faults
  # (run release-6).
  set report $::env(RESULTS_DIR)/5_eco_electrical.rpt
  set upsized {}
  set strongest {}
  for {set round 1} {$round <= 4} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers {}
    set missed {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        dict set drivers $name [get_cells -of_objects $driver]
        dict set missed [get_full_name $net] [list $name $driver]
      }
    }
    close $channel
    if {[dict size $drivers] == 0} {
      break
    }
    set count 0
    dict for {name cell} $drivers {
      set master [stronger_master $cell]
      if {$master ne ""} {
        replace_cell $cell $master
        dict set upsized $name 1
        incr count
      } elseif {![dict exists $strongest $name]} {
        puts "eco: [get_property $cell ref_name] $name drives a miss and has no stronger size"
        dict set strongest $name 1
      }
    }
    puts "eco: round $round, [dict size $drivers] drivers of slew or load misses, $count taken one size up"
    if {$count == 0} {
      break
    }
  }

  # Buffer the misses that no size of their driver fixes
  # A gate at its largest size, or a macro's read-data pin, keeps only a short net to a
  # buf_8 beside it. A buf_16 hands its farther loads to a second buf_16 beside it, or
  # with one load gets a buf_16 halfway. General buffering instead, on placement
  # estimates, left 91 setup misses down to -1.189 ns at ss (run dev4).
  dict for {net_name driver} $missed {
    lassign $driver name pin
    if {![dict exists $strongest $name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      puts "eco: $net_name is do-not-touch or reaches a port and is left as it is"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found load_x load_y
        lappend loads [list $load [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
      }
    }
    set loads [lsort -real -index 1 $loads]
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      set master sky130_fd_sc_hd__buf_8
      set moved $loads
    } elseif {[llength $loads] > 1} {
      set master sky130_fd_sc_hd__buf_16
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    } else {
      set master sky130_fd_sc_hd__buf_16
      set moved $loads
      lassign [lindex $loads 0] load distance load_x load_y
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] "eco_buffer_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "eco_buffer_${buffers}_output"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $moved {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    puts "eco: [[$inst getMaster] getName] $name hands [llength $moved] of [llength $loads] loads to [$buffer getName], $master"
    incr buffers
  }

  # Upsize the slowest cell of each setup miss on the extracted wires
  # The tree's balance after global routing delays the free-running launch of the
  # root gates' enables with no repair after it, and release-8 missed by 0.006 ns at
  # the regenerator's gate, a miss that the repair on placement estimates does not see.
  for {set round 1} {$round <= 6} {incr round} {
    # Choose the cells corner by corner before the first swap, because a new search
    # or a swap leaves the paths found before it stale
    set chosen {}
    foreach corner {slow fast} {
      foreach end [find_timing_paths -corner $corner -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set slowest ""
        set longest 0
        set previous ""
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          if {[get_property $pin direction] eq "output" && $previous ne ""} {
            set cell [get_cells -of_objects $pin]
            if {![regexp {__(s?e?df|s?dl)} [get_property $cell ref_name]] && [stronger_master $cell] ne "" && $arrival - $previous > $longest} {
              set longest [expr {$arrival - $previous}]
              set slowest $cell
            }
          }
          set previous $arrival
        }
        if {$slowest ne ""} {
          dict set chosen [get_full_name $slowest] $slowest
        }
      }
    }
    set count 0
    dict for {name cell} $chosen {
      replace_cell $cell [stronger_master $cell]
      incr count
    }
    puts "eco: setup round $round, $count cells on setup misses taken one size up"
    if {$count == 0} {
      break
    }
  }

  # Repair setup and hold only where they miss, with the flow's hold margin
  # The repair times the extracted wires read above, not placement estimates.
  set timing [eco_violations]
  set setup_misses [expr {[dict get $timing setup_slow] + [dict get $timing setup_fast]}]
  set hold_misses [expr {[dict get $timing hold_slow] + [dict get $timing hold_fast]}]
  if {$setup_misses + $hold_misses > 0} {
    set sides {}
    if {$setup_misses > 0} {
      lappend sides -setup
    }
    if {$hold_misses > 0} {
      lappend sides -hold
    }
    repair_timing {*}$sides -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }

  # Legalize the new and resized cells with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $cells $name] 1]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Take the wires off every net at a new, moved or resized cell, so that they are routed afresh
  set ripped {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set ripped [$net getName] 1
      }
    }
  }
  puts "eco: $changed new, moved or resized cells, [dict size $ripped] nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Repair the antennas that the new wires break, as the flow's own loop does
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
  }

  # Time the new wires
  eco_extract
  eco_report "after pass $pass" [eco_violations]
}
