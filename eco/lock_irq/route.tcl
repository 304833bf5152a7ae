# Lock interrupt ECO routing

proc say {message} {
  puts "eco_lock_irq: $message"
  flush stdout
}

proc shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $result]
}

# Read the placed database
set eco_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]

# List the nets to route, the ones without wires
set changed {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco_lock_irq: $name is not a net without wires"
  }
  lappend changed $net
}
close $channel
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $net ni $changed} {
    error "eco_lock_irq: [$net getName] has no wires and is not a changed net"
  }
}

# Keep the global routes of the nets to route
proc write_guides_of {nets path} {
  set names [lmap net $nets {$net getName}]
  set input [open $::env(ECO_GUIDES)]
  set output [open $path w]
  set keep 0
  set kept 0
  set depth 0
  while {[gets $input line] >= 0} {
    if {$line eq "("} {
      set depth 1
    } elseif {$line eq ")"} {
      set depth 0
    } elseif {!$depth} {
      set keep [expr {$line in $names}]
      incr kept $keep
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$kept != [llength $nets]} {
    error "eco_lock_irq: $kept of [llength $nets] nets to route have global routes"
  }
}

# Route the changed nets in a scratch session, with every other net held
# A held net that the router cannot pass after a short route is released and routed
# too, and the last round runs the router to its end.
set scratch_def $::env(RESULTS_DIR)/6_eco_scratch.def
set scratch_nets $::env(RESULTS_DIR)/6_eco_scratch_nets.txt
set scratch_guides $::env(RESULTS_DIR)/6_eco_scratch.guide
set scratch_routed $::env(RESULTS_DIR)/6_eco_scratch.odb
write_def $scratch_def
set released {}
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  set routed [concat $changed $released]
  set channel [open $scratch_nets w]
  puts $channel [join [lmap net $routed {$net getName}] "\n"]
  close $channel
  write_guides_of $routed $scratch_guides
  set end_iteration [expr {$round < $rounds ? 12 : 0}]
  set log $::env(LOG_DIR)/6_eco_scratch_$round.log
  say "scratch route, round $round, [llength $routed] nets, log $log"
  file delete $scratch_routed
  set failed [catch {
    exec env ECO_SCRATCH_DEF=$scratch_def ECO_NETS=$scratch_nets ECO_GUIDES=$scratch_guides ECO_SCRATCH_ROUTED=$scratch_routed \
      ECO_END_ITERATION=$end_iteration $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads $::env(NUM_CORES) $eco_dir/scratch.tcl >& $log
  }]
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[string match "eco_lock_irq:*" $line] || [string match "*ERROR*" $line]} {
      puts $line
    }
  }
  close $channel
  if {!$failed} {
    break
  }
  if {![file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
    error "eco_lock_irq: the scratch route failed, see $log"
  }
  set blocking {}
  set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![string match "net:*" $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $routed && $net ni $blocking} {
        lappend blocking $net
      }
    }
  }
  close $channel
  file rename -force $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  if {$round == $rounds} {
    error "eco_lock_irq: the scratch route failed in all $rounds rounds, see $log"
  }
  foreach net $blocking {
    if {[$net getSigType] eq "CLOCK"} {
      error "eco_lock_irq: round $round would route the clock net [$net getName] again, see $log"
    }
  }
  say "round $round releases [llength $blocking] held nets: [join [lmap net $blocking {$net getName}] {, }]"
  lappend released {*}$blocking
}
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $scratch_routed
set scratch_block [[$scratch getChip] getBlock]

# Add the scratch session's antenna diodes
# The fillers under a diode go, and the refill closes the gaps that remain.
set diodes 0
foreach inst [$scratch_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_ANTENNACELL"} {
    error "eco_lock_irq: the scratch route added [$inst getName], a [$master getName]"
  }
  set box [$inst getBBox]
  foreach filler [$block getInsts] {
    set filler_box [$filler getBBox]
    if {[[$filler getMaster] getType] eq "CORE_SPACER" && [$filler_box xMin] < [$box xMax] && [$filler_box xMax] > [$box xMin] \
          && [$filler_box yMin] < [$box yMax] && [$filler_box yMax] > [$box yMin]} {
      odb::dbInst_destroy $filler
    }
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] [$inst getName]]
  $diode setOrient [$inst getOrient]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set target [$block findNet [$net getName]]
      if {$target ni [concat $changed $released]} {
        error "eco_lock_irq: diode [$inst getName] sits on [$net getName], not a changed net"
      }
      [$diode findITerm [[$iterm getMTerm] getName]] connect $target
    }
  }
  say "antenna diode [$inst getName] at ([expr {[lindex [$inst getLocation] 0] / 1000.0}], [expr {[lindex [$inst getLocation] 1] / 1000.0}]) um"
  incr diodes
}

# Copy the routed nets' wires and compare them shape by shape
foreach net [concat $changed $released] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set source [$scratch_block findNet [$net getName]]
  if {[$source getWire] eq "NULL"} {
    error "eco_lock_irq: the scratch route left [$net getName] without wires"
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[shapes $net] ne [shapes $source]} {
    error "eco_lock_irq: the wires of [$net getName] differ from the scratch route's"
  }
}
odb::dbDatabase_destroy $scratch
say "[llength $changed] changed and [llength $released] released nets routed, $diodes antenna diodes added, every other net kept its wires"

# Check antennas over the whole design
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_final.log]
if {$violations > 0} {
  error "eco_lock_irq: $violations nets are over the antenna ratio"
}

# Fill the gaps and power the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
say "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
