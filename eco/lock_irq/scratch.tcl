# Lock interrupt ECO scratch route

proc say {message} {
  puts "eco_lock_irq: $message"
  flush stdout
}

# Read the placed ECO from its DEF
# Read from the database instead, the router crashed on the held nets' special wires.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set changed {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_lock_irq: the scratch design has no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
close $channel

# Hold every other net as special wires
# The router then sees them as fixed shapes and can neither move nor reroute them.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
say "$held nets held as $boxes special shapes, [llength $changed] nets to route"

# Stop on any violation that the router leaves
proc check_violations {} {
  set count 0
  set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  say "detailed route left $count violations"
  if {$count > 0} {
    error "eco_lock_irq: detailed route left $count violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
  }
}

# Route the changed nets on the ECO's global routes
read_guides $::env(ECO_GUIDES)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1]
if {$::env(ECO_END_ITERATION) > 0} {
  lappend route_args -droute_end_iter $::env(ECO_END_ITERATION)
}
detailed_route {*}$route_args
check_violations

# Repair antennas with the fillers out of the way
# Only the new diodes move, and their nets are routed again until none is over the ratio.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  say "antenna check, round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  if {$round == 4} {
    error "eco_lock_irq: $violations nets are still over the antenna ratio"
  }
  repair_antennas
  detailed_route {*}$route_args
  check_violations
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

write_db $::env(ECO_SCRATCH_ROUTED)
say "wrote $::env(ECO_SCRATCH_ROUTED)"
