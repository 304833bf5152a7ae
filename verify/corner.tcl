# One analysis corner

set project_root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(VERIFY_CORNER)
set database $::env(VERIFY_DB)
set output $::env(VERIFY_OUT)
file mkdir $output

proc progress {message} {
  puts "$::env(VERIFY_NAME): $::corner: $message"
  flush stdout
}

# Read the libraries of the corner
set cell_libraries {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
}
if {![dict exists $cell_libraries $corner]} {
  error "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner]

# The SRAMs have a typical view only, so every corner reads the same one.
set views [expr {[info exists ::env(SRAM_VIEWS_DIR)] ? $::env(SRAM_VIEWS_DIR) : "$project_root/build/flow/views"}]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $views/$macro.lib
}

# Load the database
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
progress "read $database"

# Propagate the clocks once a tree exists
set stage [file tail $database]
set ::clock_tree_built [regexp {^[4-9]_} $stage]
if {[info exists ::env(VERIFY_TREE)]} {
  set ::clock_tree_built $::env(VERIFY_TREE)
}
set sdc [expr {[info exists ::env(VERIFY_SDC)] ? $::env(VERIFY_SDC) : "$project_root/constraints/func.sdc"}]
read_sdc $sdc
progress "read $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Find out whether the nets are routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Annotate parasitics
set rc_rules {ss max ff min tt nom}
set spef ""
if {[info exists ::env(VERIFY_SPEF)] && $::env(VERIFY_SPEF) ne ""} {
  set spef $::env(VERIFY_SPEF)
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $output/[file rootname $stage].$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $rules]"
} else {
  # The kit's extraction needs wires, so placed databases get the platform's layer RC.
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  source $flow_home/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
progress "parasitics $parasitics"

# Record how the corner was loaded
set setup_note [open $output/$::env(VERIFY_NAME).$corner.setup w]
puts $setup_note "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $setup_note "parasitics $parasitics"
close $setup_note
