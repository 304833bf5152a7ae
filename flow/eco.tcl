# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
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
  exit
}

# Repair on the extracted parasitics, then legalize and route the changed nets
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Time the new wires
eco_extract
set after [eco_violations]
puts "eco: after [join [lmap {key value} $after {format "%s %d" $key $value}] {, }]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
