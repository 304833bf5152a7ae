# Standard-cell power of one activity window

# Give every instance a name that a SAIF file can carry
proc plain_instance_names {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]]} {
      set name "cell_[$inst getId]"
      if {[$block findInst $name] ne "NULL" || ![$inst rename $name]} {
        error "cannot rename [$inst getName] to $name"
      }
      incr renamed
    }
  }
  return $renamed
}

if {$::env(VERIFY_STEP) eq "netlist"} {
  # Write the netlist for simulation, without the cells that have supply pins only
  read_db $::env(VERIFY_DB)
  set block [ord::get_db_block]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  set renamed [plain_instance_names $block]
  write_verilog -remove_cells $physical $::env(VERIFY_NETLIST)
  puts "idle_power: wrote $::env(VERIFY_NETLIST), $renamed instances renamed"
  exit 0
}

# Load the typical corner
source [file join [file dirname [info script]] corner.tcl]
set window $::env(VERIFY_WINDOW)

# Rename after the parasitics are read, since a SPEF carries the database's own names.
set renamed [plain_instance_names $block]
progress "$window: $renamed instances renamed as in the netlist"

# Annotate the window's activity
read_saif -scope spinette_mer_tb/dut $::env(VERIFY_SAIF)
report_activity_annotation > $output/idle_power.$window.annotation.txt
report_activity_annotation -report_unannotated > $output/idle_power.$window.unannotated.txt
# Count the unannotated pins that sit on no net, which no simulation can trace
set floating 0
set unannotated [open $output/idle_power.$window.unannotated.txt]
foreach line [split [read $unannotated] \n] {
  if {[regexp {^ (\S+/\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      incr floating
    }
  }
}
close $unannotated
set counts [open $output/idle_power.$window.annotation.txt a]
puts $counts "floating $floating"
close $counts

set counts [open $output/idle_power.$window.annotation.txt]
progress "$window: [join [split [string trim [read $counts]] \n] {, }]"
close $counts

# Report the power by group
report_power -digits 6 -format json > $output/idle_power.$window.json
report_power > $output/idle_power.$window.txt
set macros [llength [get_cells -hier -filter "ref_name =~ sky130_sram*"]]
set summary [open $output/idle_power.$window.macros w]
puts $summary $macros
close $summary
progress "$window: power written, $macros macros in the Macro group"
