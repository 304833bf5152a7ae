# Lock interrupt ECO routing

proc say {message} {
  puts "eco_lock_irq: $message"
  flush stdout
}

# Read the placed database
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold the routed clock roots and trunks as special wires
# Read back from disk, the router routed every net with a non-default rule again, the
# core_clk trunk and the cell port's fwd_clk delay nets among them, and left 68 faults on
# them. With the rule taken off for the route it kept their paths but wrote them back at
# the default width. A copy of each such wire as special wires makes the net an obstacle
# that the router leaves alone, and its own wire stays as it is.
set held {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  lappend held $net
}
say "[llength $held] clock nets with a non-default rule held as special wires"

# Route the nets without wires
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the new wires break, as the flow does after routing
# Every cell but the new diodes stays where it is.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

set diodes_before [diode_count]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  say "antenna check, round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$route_args
}

# Release the held clock nets
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}

# Count the router's remaining violations
set drc_count 0
set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $channel
say "detailed route left $drc_count violations, [expr {[diode_count] - $diodes_before}] antenna diodes added"

# Fill the gaps and power the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
say "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
