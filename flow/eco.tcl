# Routed-database ECO

# This runs in the detailed-routing session, after its antenna repair. Detailed routing
# of a database read back from disk stopped on DRT-1010 at the macro pins (run record
# "Closure runs dev3 and release-3"), so the repair is routed by the session that made the wires.
set ::clock_tree_built 1
read_sdc $::env(SPINETTE_SDC)

# Time the routed wires, each corner with its own extraction rules as at sign-off
proc eco_extract {} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/5_eco.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.$corner.spef
  }
}
define_process_corner -ext_model_index 0 X
eco_extract

proc eco_violations {} {
  set counts {}
  foreach corner {slow fast} {
    dict set counts setup_$corner [llength [find_timing_paths -corner $corner -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
    dict set counts hold_$corner [llength [find_timing_paths -corner $corner -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
  }
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  return $counts
}

proc eco_worst {corner side} {
  set path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [format %.3f [get_property [lindex $path 0] slack]]
}

# Report what the routed database misses
set before [eco_violations]
puts "eco: before [join [lmap {key value} $before {format "%s %d" $key $value}] {, }]"
foreach corner {slow fast} {
  puts "eco: $corner worst setup [eco_worst $corner max] ns, worst hold [eco_worst $corner min] ns"
}
set misses 0
dict for {key value} $before {
  incr misses $value
}
if {$misses == 0} {
  puts "eco: nothing to fix, the routed database is kept as it is"
  return
}

# Repair on the extracted parasitics, then legalize and route the changed nets
# The resizer cannot take extracted parasitics, so it sizes on placement estimates, and
# the result is timed again on extracted wires below. With the flow's own margins it left
# 5 of 6 hold misses at ff and 309 of 340 slew pins in place (run dev3eco), so it works
# here with twice the margins.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Find the drivers of the pins that the extracted wires push over the slew or load limit
# Routed wires stay hidden from the placement estimates, as at the SRAM data pins of a
# group-table bank (1.73 ns at din0[3], driven from 43 um away, run release-4), so each
# such driver is taken to the next drive strength here.
set report $::env(RESULTS_DIR)/5_eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -corner slow > $report
set drivers {}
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
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
  }
}
close $channel
set upsized 0
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
    continue
  }
  foreach stronger {2 4 8 12 16} {
    if {$stronger > $strength && [get_lib_cells -quiet */$stem$stronger] ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$stem$stronger] 0]
      incr upsized
      break
    }
  }
}
puts "eco: [dict size $drivers] drivers of slew or load misses, $upsized taken to a stronger drive"

global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40 -verbose
repair_timing -setup_margin 0.05 -hold_margin 0.20 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net at a new, moved or resized cell, so that they are routed afresh
set ripped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set ripped [$net getName] 1
    }
  }
}
puts "eco: [dict size $ripped] nets at new, moved or resized cells to route again"
global_route -end_incremental
detailed_route {*}$::all_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
}

# Time the new wires
eco_extract
set after [eco_violations]
puts "eco: after [join [lmap {key value} $after {format "%s %d" $key $value}] {, }]"
foreach corner {slow fast} {
  puts "eco: $corner worst setup [eco_worst $corner max] ns, worst hold [eco_worst $corner min] ns"
}
