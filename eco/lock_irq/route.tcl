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

# Take the non-default rules off the routed clock roots and trunks for the route
# Read back from disk, the router routed every net with such a rule again, the core_clk
# trunk and the cell port's fwd_clk delay nets among them, and left 68 faults on them.
# Without the rule it keeps their paths, but writes them back at the default width, so
# each net gets its rule and its own wire back from the placed database after the route.
# Held as special nets instead, they stopped the router on DRT-0218 at their guides and,
# without the guides, crashed it while it wrote its access points.
set held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend held $net $rule
    $net setNonDefaultRule NULL
  }
}
say "[expr {[llength $held] / 2}] clock nets keep their wires without their non-default rule for the route"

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

# Give the clock nets their rules and their own wires back
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(ECO_PLACED)
set placed_block [[$placed getChip] getBlock]
foreach {net rule} $held {
  $net setNonDefaultRule $rule
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append [[$placed_block findNet [$net getName]] getWire]
}
odb::dbDatabase_destroy $placed
say "[expr {[llength $held] / 2}] clock nets have their own wires again"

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
