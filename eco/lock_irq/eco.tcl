# Lock interrupt ECO

proc say {message} {
  puts "eco_lock_irq: $message"
  flush stdout
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_lock_irq: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_lock_irq: net [$net getName] has no driving cell"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc expect_master {iterm pattern} {
  if {![regexp $pattern [master_of $iterm]]} {
    error "eco_lock_irq: [[$iterm getInst] getName] is a [master_of $iterm], not the expected $pattern"
  }
  return [$iterm getInst]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_lock_irq: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Walk back through repair buffers to the net of the logic that feeds them
proc source_net {net} {
  while {[regexp {__(clk)?buf_} [master_of [driver $net]]]} {
    set net [pin_net [[driver $net] getInst] A]
  }
  return $net
}

# Every net of a buffer tree, from its root
proc buffer_tree {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [loads $current] {
      if {[regexp {__(clk)?buf_} [master_of $iterm]]} {
        set output [pin_net [$iterm getInst] X]
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

# Connect a pin and note the nets whose pins change
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
  return $net
}

proc new_cell {master name group} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  if {$cell eq "NULL"} {
    error "eco_lock_irq: cannot create $name ($master)"
  }
  lappend ::added $cell
  dict lappend ::groups $group $cell
  return $cell
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc expect_pin {inst pin net role} {
  if {[pin_net $inst $pin] ne $net} {
    error "eco_lock_irq: [$inst getName]/$pin is on [[pin_net $inst $pin] getName], not on $role ([$net getName])"
  }
}

# Look up the logic function of a cell output in the kit's Liberty
proc cell_function {master pin} {
  if {[dict exists $::cell_functions $master $pin]} {
    return [dict get $::cell_functions $master $pin]
  }
  if {![info exists ::liberty]} {
    set ::liberty ""
    foreach file $::env(LIB_FILES) {
      if {[string match *sky130_fd_sc_hd__* [file tail $file]]} {
        set channel [open $file]
        append ::liberty [read $channel]
        close $channel
      }
    }
  }
  set function ""
  set start [string first "cell (\"$master\")" $::liberty]
  if {$start >= 0} {
    set start [string first "pin (\"$pin\")" $::liberty $start]
  }
  if {$start >= 0} {
    set end [string first "pin (" $::liberty [expr {$start + 1}]]
    regexp {function : "([^"]*)"} [string range $::liberty $start $end] -> function
  }
  dict set ::cell_functions $master $pin $function
  return $function
}

# Registers, clock gates and undriven nets end a cone
proc logic_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set function [cell_function [master_of $iterm] [[$iterm getMTerm] getName]]
      return [expr {$function eq "" || [string match *IQ* $function]}]
    }
  }
  return 1
}

proc logic_inputs {net {inputs {}}} {
  if {[lsearch -exact $inputs $net] >= 0} {
    return $inputs
  }
  if {[logic_input $net]} {
    return [concat $inputs [list $net]]
  }
  foreach iterm [[[driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set inputs [logic_inputs [pin_net [$iterm getInst] [[$iterm getMTerm] getName]] $inputs]
    }
  }
  return $inputs
}

proc logic_value {net} {
  if {[dict exists $::logic_values $net]} {
    return [dict get $::logic_values $net]
  }
  set output [driver $net]
  set function [cell_function [master_of $output] [[$output getMTerm] getName]]
  if {![regexp {^[A-Za-z0-9_&|!^() ]+$} $function]} {
    error "eco_lock_irq: [[$output getInst] getName] has the function '$function', which cannot be evaluated"
  }
  foreach iterm [[$output getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pins([[$iterm getMTerm] getName]) [logic_value [$iterm getNet]]
    }
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~} $function] {$pins(&)} expression
  set value [expr {[expr $expression] & $::logic_mask}]
  if {$function eq "1"} {
    set value $::logic_mask
  }
  dict set ::logic_values $net $value
  return $value
}

# Tell whether an expression of named nets holds in any state of their cones
# Sixteen inputs are spread over the bits of one integer, and every state of the
# others is a pass of its own. A cone of more than 26 inputs is refused.
proc logic_any {terms expression} {
  set inputs {}
  dict for {name net} $terms {
    set inputs [logic_inputs $net $inputs]
  }
  if {[llength $inputs] > 26} {
    error "eco_lock_irq: the logic of [join [dict keys $terms] {, }] has [llength $inputs] inputs, too many to evaluate"
  }
  set spread [expr {min([llength $inputs], 16)}]
  set ::logic_mask [expr {(1 << (1 << $spread)) - 1}]
  for {set pass 0} {$pass < (1 << ([llength $inputs] - $spread))} {incr pass} {
    set ::logic_values [dict create]
    set index 0
    foreach net $inputs {
      if {$index < $spread} {
        set length [expr {1 << $index}]
        set value [expr {((1 << $length) - 1) << $length}]
        for {set length [expr {$length * 2}]} {$length < (1 << $spread)} {set length [expr {$length * 2}]} {
          set value [expr {$value | ($value << $length)}]
        }
      } else {
        set value [expr {($pass >> ($index - $spread)) & 1 ? $::logic_mask : 0}]
      }
      dict set ::logic_values $net [expr {$value & $::logic_mask}]
      incr index
    }
    set values {}
    dict for {name net} $terms {
      dict set values $name [logic_value $net]
    }
    if {[logic_expression $values $expression] & $::logic_mask} {
      return 1
    }
  }
  return 0
}

proc logic_expression {values expression} {
  dict with values {}
  return [expr $expression]
}

# Decode of one register word on the access address
proc word {number} {
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [expr {($number >> $bit) & 1 ? "\$address$bit" : "~\$address$bit"}]
  }
  return "([join $bits { & }])"
}

# Read release 1.1's routed database
set eco_dir [file dirname [file normalize [info script]]]
set base_results $::env(ECO_BASE_RESULTS)
read_db $base_results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::touched [dict create]
set ::added {}
set ::groups [dict create]
set ::cell_functions [dict create]
say "read $base_results/6_final.odb, [llength [$block getInsts]] cells"

# Note every cell's place, to count what moves
set ::start_places [dict create]
foreach inst [$block getInsts] {
  dict set ::start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Find the registers of the change
foreach {key name} {
  status0 {u_ctrl_regs/irq_status\[0\]}
  status1 {u_ctrl_regs/irq_status\[1\]}
  enable0 {u_ctrl_regs/irq_enable\[0\]}
  enable1 {u_ctrl_regs/irq_enable\[1\]}
  level {u_ctrl_regs/irq_level}
  read2 {access_rdata\[2\]}
  delay_lock delay_lock
  level_lock level_lock
} {
  set q_net($key) [find_net $name]
  set flop($key) [expect_master [driver $q_net($key)] {__sdfrtp_}]
}
say "lock flags [$flop(delay_lock) getName] and [$flop(level_lock) getName]"

# Name the access signals for the decode checks
set access [dict create request [find_net access_request] write [find_net access_write]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set access address$bit [find_net "access_address\\\[$bit\\\]"]
}
set write_access {$request & $write}
set read_access {$request & ~$write & ~($address5 | $address6 | $address7 | $address8 | $address9)}

# Find the IRQ_STATUS write strobe beside bit 0's clear
# The clear is a nand3 of one write data bit and two address terms, and the data
# input is the one that comes from the access_wdata[0] tree.
set status0_next [expect_master [driver [pin_net $flop(status0) D]] {__a21o_}]
set clear_pin [expr {[pin_net $status0_next A1] eq $q_net(status0) ? "A2" : "A1"}]
expect_pin $status0_next [expr {$clear_pin eq "A1" ? "A2" : "A1"}] $q_net(status0) {IRQ_STATUS[0]}
set status0_clear [expect_master [driver [pin_net $status0_next $clear_pin]] {__nand3_}]
set wdata0_nets [buffer_tree [find_net {access_wdata\[0\]}]]
set status_strobe {}
set strobe_pins {}
foreach pin {A B C} {
  set net [pin_net $status0_clear $pin]
  if {$net ni $wdata0_nets} {
    lappend status_strobe $net
    lappend strobe_pins $pin
  }
}
if {[llength $status_strobe] != 2} {
  error "eco_lock_irq: [$status0_clear getName] takes the access_wdata\[0\] tree on [expr {3 - [llength $status_strobe]}] pins, expected 1"
}
set terms [dict merge $access [dict create first [lindex $status_strobe 0] second [lindex $status_strobe 1]]]
if {[logic_any $terms "(\$first & \$second) ^ ($write_access & [word 5])"]} {
  error "eco_lock_irq: [$status0_clear getName]/[join $strobe_pins { and }] are not the write of IRQ_STATUS"
}

# Find the IRQ_ENABLE write strobe, the select of bit 0's next-state mux
set enable0_next [expect_master [driver [pin_net $flop(enable0) D]] {__mux2_}]
expect_pin $enable0_next A0 $q_net(enable0) {IRQ_ENABLE[0]}
if {[pin_net $enable0_next A1] ni $wdata0_nets} {
  error "eco_lock_irq: [$enable0_next getName]/A1 is on [[pin_net $enable0_next A1] getName], not on the access_wdata\[0\] tree"
}
set enable_strobe [pin_net $enable0_next S]
if {[logic_any [dict merge $access [dict create strobe $enable_strobe]] "\$strobe ^ ($write_access & [word 4])"]} {
  error "eco_lock_irq: [$enable0_next getName]/S is not the write of IRQ_ENABLE"
}

# Find the read decode of IRQ_ENABLE and IRQ_STATUS at bit 1
# Bit 1 reads through a mux4 on address bits 1:0 that a nand2 takes with the
# page of words 4 to 7.
set read1_mux ""
foreach iterm [loads $q_net(enable1)] {
  if {[regexp {__mux4_} [master_of $iterm]]} {
    set read1_mux [$iterm getInst]
  }
}
if {$read1_mux eq ""} {
  error "eco_lock_irq: no read mux of IRQ_ENABLE[1] and IRQ_STATUS[1]"
}
expect_pin $read1_mux A0 $q_net(enable1) {IRQ_ENABLE[1]}
expect_pin $read1_mux A1 $q_net(status1) {IRQ_STATUS[1]}
set address0 [pin_net $read1_mux S0]
set address1 [pin_net $read1_mux S1]
foreach {pin bit} {S0 0 S1 1} {
  if {[logic_any [dict merge $access [dict create select [pin_net $read1_mux $pin]]] "\$select ^ \$address$bit"]} {
    error "eco_lock_irq: [$read1_mux getName]/$pin is not access_address\[$bit\]"
  }
}
set read1_loads [loads [pin_net $read1_mux X]]
if {[llength $read1_loads] != 1} {
  error "eco_lock_irq: the bit 1 read mux drives [llength $read1_loads] pins, expected 1"
}
set read1_page [expect_master [lindex $read1_loads 0] {__nand2_}]
set page_pin [expr {[[[lindex $read1_loads 0] getMTerm] getName] eq "A" ? "B" : "A"}]
set page [pin_net $read1_page $page_pin]
if {[logic_any [dict merge $access [dict create page $page]] {$page ^ ($address2 & ~$address3 & ~$address4)}]} {
  error "eco_lock_irq: [$read1_page getName]/$page_pin is not the page of words 4 to 7"
}

# Find where the read value of bit 2 enters access_rdata[2]
# The o21ba's other terms already qualify its A2 input with the read request and the
# upper address bits, so only address bits 4:0 are decoded for the new term. A2 must
# pass on every read of words 4 and 5 and in no other access or idle cycle, and its
# value must be 0 on those two words, where release 1.1 reads bit 2 as 0.
set read2_next [expect_master [driver [pin_net $flop(read2) D]] {__o21ba_}]
set read2_hold [[driver [pin_net $read2_next B1_N]] getInst]
if {[lsearch -exact [lmap iterm [$read2_hold getITerms] {$iterm getNet}] $q_net(read2)] < 0} {
  error "eco_lock_irq: [$read2_next getName]/B1_N comes from [$read2_hold getName], which does not take access_rdata\[2\]"
}
set read2_value [source_net [pin_net $read2_next A2]]
set read2_value_loads [loads $read2_value]
if {[llength $read2_value_loads] != 1} {
  error "eco_lock_irq: [$read2_next getName]/A2 is on [$read2_value getName], which has [llength $read2_value_loads] loads, expected 1"
}
set terms [dict merge $access [dict create other [pin_net $read2_next A1] hold [pin_net $read2_next B1_N]]]
if {[logic_any $terms "~\$other & ~\$hold & ~($read_access)"]} {
  error "eco_lock_irq: [$read2_next getName]/A2 passes outside a read with access_address\[9:5\] at 0"
}
if {[logic_any $terms "($read_access) & ([word 4] | [word 5]) & (\$other | \$hold)"]} {
  error "eco_lock_irq: [$read2_next getName]/A2 does not pass on a read of IRQ_ENABLE or IRQ_STATUS"
}
if {[logic_any [dict merge $access [dict create value $read2_value]] "\$value & ([word 4] | [word 5])"]} {
  error "eco_lock_irq: [$read2_next getName]/A2 is not 0 on a read of IRQ_ENABLE or IRQ_STATUS"
}

# Find where the interrupt level leaves its logic for the buffers to irq_level
# Each input pair of the a22o must be the next state of one bit's status and enable.
set level_value [source_net [pin_net $flop(level) D]]
set level_gate [expect_master [driver $level_value] {__a22o_}]
set pairs {}
foreach bit {0 1} {
  lappend pairs [lsort [list [[pin_net $flop(status$bit) D] getName] [[pin_net $flop(enable$bit) D] getName]]]
}
foreach pair {{A1 A2} {B1 B2}} {
  set nets [lsort [list [[pin_net $level_gate [lindex $pair 0]] getName] [[pin_net $level_gate [lindex $pair 1]] getName]]]
  if {$nets ni $pairs} {
    error "eco_lock_irq: [$level_gate getName]/[join $pair /] are on [join $nets { and }], not on the next status and enable of one bit"
  }
}
set level_value_loads [loads $level_value]
if {[llength $level_value_loads] != 1} {
  error "eco_lock_irq: [$level_value getName] has [llength $level_value_loads] loads, expected 1"
}
say "register file taps checked"

# Place the change at the interrupt registers
set sum_x 0
set sum_y 0
foreach key {status0 status1 enable0 enable1} {
  lassign [centre $flop($key)] x y
  incr sum_x $x
  incr sum_y $y
}
set target [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
say "interrupt registers at ([expr {[lindex $target 0] / double($dbu)}], [expr {[lindex $target 1] / double($dbu)}]) um"

# Place the lock detection at the lock flags
# Their inputs come from a21oi_1 gates, which reached 1.37 ns of slew at ss when the
# taps ran 120 um to the interrupt registers, against the limit of 0.75 ns. Only the
# lock flag, from a gate of size 2, crosses to the registers. Kept to sites under no
# wire, the detection landed 57 um from the flags and took one input to 0.78 ns, so
# it takes the nearest fillers that no clock wire crosses.
lassign [centre $flop(delay_lock)] delay_x delay_y
lassign [centre $flop(level_lock)] level_x level_y
set lock_target [list [expr {($delay_x + $level_x) / 2}] [expr {($delay_y + $level_y) / 2}]]
say "lock flags at ([expr {[lindex $lock_target 0] / double($dbu)}], [expr {[lindex $lock_target 1] / double($dbu)}]) um"

# Take write data bit 2 from the copy of its tree with a load nearest the registers
set wdata2 ""
set best -1
foreach net [buffer_tree [find_net {access_wdata\[2\]}]] {
  foreach iterm [loads $net] {
    set gap [distance [centre [$iterm getInst]] $target]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set wdata2 $net
    }
  }
}
say "write data bit 2 from [$wdata2 getName], a load [expr {$best / $dbu}] um away"

# Take the nearest leaf of the free-running core_clk branch
# A leaf qualifies when it drives register clock pins only and its buffers lead to the
# core_clk port without passing a clock gate.
proc free_running {net port_net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    if {$net eq $port_net} {
      return 1
    }
    set source [driver $net]
    if {![regexp {__(clk)?buf_|__clkdlybuf|__dlygate} [master_of $source]]} {
      return 0
    }
    set net [pin_net [$source getInst] A]
  }
  return 0
}

set core_port_net [[$block findBTerm core_clk] getNet]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set source ""
  set sinks 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [master_of $iterm]]} {
      incr sinks
    } else {
      set registers 0
    }
  }
  if {$source eq "" || !$registers || $sinks == 0 || ![regexp {__clkbuf_} [master_of $source]]} {
    continue
  }
  lappend leaves [list [distance [centre [$source getInst]] $target] $net $sinks]
}
set leaf ""
foreach candidate [lsort -integer -index 0 $leaves] {
  lassign $candidate gap net sinks
  if {[free_running [pin_net [[driver $net] getInst] A] $core_port_net]} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  error "eco_lock_irq: no free-running core_clk leaf"
}
say "clock from [$leaf getName], [expr {$gap / $dbu}] um away, $sinks sinks"

# Open an incremental global route before the first edit
# The router notes every net whose pins change from here on, and routes only those
# at the end. Layers and adjustments are the flow's.
source $::env(PROJECT_DIR)/flow/global_route_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Take reset and scan enable from the IRQ_STATUS[0] register
set reset [pin_net $flop(status0) RESET_B]
set scan_enable [pin_net $flop(status0) SCE]

# Add the two registers, of the same kind as bits 0 and 1
set register_master [string map {sky130_fd_sc_hd__ ""} [[$flop(status0) getMaster] getName]]
set status2 [new_cell $register_master {u_ctrl_regs/irq_status\[2\]$_DFF_PN0_} $target]
set enable2 [new_cell $register_master {u_ctrl_regs/irq_enable\[2\]$_DFF_PN0_} $target]
set status2_q [new_net {u_ctrl_regs/irq_status\[2\]}]
set enable2_q [new_net {u_ctrl_regs/irq_enable\[2\]}]
set status2_next [new_net {u_ctrl_regs/irq_status_next\[2\]}]
set enable2_next [new_net {u_ctrl_regs/irq_enable_next\[2\]}]
foreach {register q next} [list $status2 $status2_q $status2_next $enable2 $enable2_q $enable2_next] {
  attach $register Q $q
  attach $register D $next
  attach $register CLK $leaf
  attach $register RESET_B $reset
  attach $register SCE $scan_enable
}

# Detect the update that completes the lock pair, beside the lock flags
# It drives lock_set, the RTL's name for the flag, to the interrupt registers.
set delay_next [pin_net $flop(delay_lock) D]
set level_next [pin_net $flop(level_lock) D]
set locked_n [new_net u_ctrl_regs/lock_irq_locked_n]
set cell [new_cell nand2_1 u_ctrl_regs/lock_irq_locked $lock_target]
attach $cell A $q_net(delay_lock)
attach $cell B $q_net(level_lock)
attach $cell Y $locked_n

set lock_set [new_net lock_set]
set cell [new_cell and3_2 u_ctrl_regs/lock_irq_set $lock_target]
attach $cell A $delay_next
attach $cell B $level_next
attach $cell C $locked_n
attach $cell X $lock_set

# Clear the lock bit on a write of 1 to IRQ_STATUS[2], beside bit 0's clear
# The two address terms come from a nor4_2 and a nor2b_1 close to the slew limit at ss,
# and a clear placed 20 um away took one of them to 0.79 ns against 0.75. No filler
# free of wires lies within 40 um of bit 0's clear, so this cell, like the lock
# detection, may take a site under any wire but a clock wire.
set clear_n [new_net u_ctrl_regs/lock_irq_clear_n]
set clear_target [centre $status0_clear]
set cell [new_cell nand3_1 u_ctrl_regs/lock_irq_clear $clear_target]
attach $cell A $wdata2
attach $cell B [lindex $status_strobe 0]
attach $cell C [lindex $status_strobe 1]
attach $cell Y $clear_n

# Hold the lock bit unless cleared, and let a set win
set cell [new_cell a21o_1 u_ctrl_regs/lock_irq_status_next $target]
attach $cell A1 $status2_q
attach $cell A2 $clear_n
attach $cell B1 $lock_set
attach $cell X $status2_next

# Load the enable bit on a write to IRQ_ENABLE
set cell [new_cell mux2_1 u_ctrl_regs/lock_irq_enable_next $target]
attach $cell A0 $enable2_q
attach $cell A1 $wdata2
attach $cell S $enable_strobe
attach $cell X $enable2_next

# Join the lock interrupt to the level ahead of its buffers
set level_buffer [lindex $level_value_loads 0]
set level_joined [new_net u_ctrl_regs/lock_irq_level_joined]
set cell [new_cell a21o_4 u_ctrl_regs/lock_irq_level $target]
attach $cell A1 $status2_next
attach $cell A2 $enable2_next
attach $cell B1 $level_value
attach $cell X $level_joined
attach [$level_buffer getInst] [[$level_buffer getMTerm] getName] $level_joined

# Read bit 2 of words 4 and 5
set read_select [new_net u_ctrl_regs/lock_irq_read_word]
set cell [new_cell mux2_1 u_ctrl_regs/lock_irq_read_select $target]
attach $cell A0 $enable2_q
attach $cell A1 $status2_q
attach $cell S $address0
attach $cell X $read_select

set read_bit [new_net u_ctrl_regs/lock_irq_read_term]
set cell [new_cell and3b_1 u_ctrl_regs/lock_irq_read_bit $target]
attach $cell A_N $address1
attach $cell B $page
attach $cell C $read_select
attach $cell X $read_bit

set read2_buffer [lindex $read2_value_loads 0]
set read2_joined [new_net u_ctrl_regs/lock_irq_read_joined]
set cell [new_cell or2_4 u_ctrl_regs/lock_irq_read_value $target]
attach $cell A $read2_value
attach $cell B $read_bit
attach $cell X $read2_joined
attach [$read2_buffer getInst] [[$read2_buffer getMTerm] getName] $read2_joined
say "[llength $::added] cells added"

# Read the base chain order
set chain_lines {}
set channel [open $base_results/scan_chains.txt]
while {[gets $channel line] >= 0} {
  lappend chain_lines $line
}
close $channel
set chain_clocks [dict create]
set chain_places [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> number clock length lockups]} {
    dict set chain_clocks $number $clock
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> number index kind name]} {
    dict set chain_places $name [list $number $index $kind]
  }
}

# Trace a register's clock back to its port through buffers and clock gates
proc clock_port {inst} {
  set net [pin_net $inst CLK]
  for {set hops 0} {$hops < 32} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [[driver $net] getInst]
    if {[[$source getMaster] findMTerm CLK] ne "NULL"} {
      set net [pin_net $source CLK]
    } elseif {[[$source getMaster] findMTerm A] ne "NULL"} {
      set net [pin_net $source A]
    } else {
      return ""
    }
  }
  return ""
}

# Break a core_clk chain at the link nearest the new registers
# A link is a scan flop and the flop whose output feeds its scan input. It qualifies
# when the base order lists both on a core_clk chain and both are clocked from the
# core_clk port, because the shift check drives one clock on every scan pin and
# would not see the pair on another clock's chain. The new pair goes where it adds
# the least wire.
set link ""
set best -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [lsearch -exact $::added $inst] >= 0} {
    continue
  }
  set here [centre $inst]
  if {[distance $here $target] > 100 * $dbu} {
    continue
  }
  set scan_in [pin_net $inst SCD]
  set previous [[driver $scan_in] getInst]
  if {[[$previous getMaster] findMTerm SCD] eq "NULL" || ![dict exists $chain_places [$inst getName]]} {
    continue
  }
  set chain [lindex [dict get $chain_places [$inst getName]] 0]
  if {[dict get $chain_clocks $chain] ne "core_clk" || [clock_port $inst] ne "core_clk" || [clock_port $previous] ne "core_clk"} {
    continue
  }
  set there [centre $previous]
  set cost [expr {[distance $there $target] + [distance $target $here] - [distance $there $here]}]
  if {$best < 0 || $cost < $best} {
    set best $cost
    set link [list $previous $inst $scan_in]
  }
}
if {$link eq ""} {
  error "eco_lock_irq: no link of a core_clk scan chain near the interrupt registers"
}
lassign $link previous next scan_in

# Check that the base order lists the link as neighbours
lassign [dict get $chain_places [$next getName]] chain position
if {![dict exists $chain_places [$previous getName]] || [dict get $chain_places [$previous getName]] ne [list $chain [expr {$position - 1}] flop]} {
  error "eco_lock_irq: [$previous getName] feeds [$next getName]/SCD but is not listed at position [expr {$position - 1}] of chain $chain"
}
attach $status2 SCD $scan_in
attach $enable2 SCD $status2_q
attach $next SCD $enable2_q
say "scan chain $chain broken between [$previous getName] and [$next getName], [expr {$best / $dbu}] um added"

# Write the chain order with the pair ahead of the flop after the break
set output {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> number clock length lockups] && $number == $chain} {
    set line "chain $number $clock [expr {$length + 2}] $lockups"
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> number index kind name] && $number == $chain && $index >= $position} {
    if {$index == $position} {
      lappend output "$chain $position flop [$status2 getName]" "$chain [expr {$position + 1}] flop [$enable2 getName]"
    }
    set line "$chain [expr {$index + 2}] $kind $name"
  }
  lappend output $line
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $output "\n"]
close $channel
say "chain $chain takes the pair at positions $position and [expr {$position + 1}]"

# Clear the fillers around each group of new cells
# Only the fillers nearest the group are taken out, until they free four times the
# area of its cells, so the rest of the fill stays as it is. Every net but the changed
# ones keeps its wires in the route, and a new cell under a wire or via on li1 or met1
# would short its pins to it. The interrupt registers' group keeps off every such wire.
# The lock detection and the clear keep off clock wires only, and the other nets whose
# wires cross them are routed again.
proc wire_rows {group_target reach kind} {
  lassign $group_target x y
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set rows [dict create]
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ($kind eq "clock" && [$net getSigType] ne "CLOCK")} {
      continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {li1 met1}} {
          continue
        }
        if {[$shape xMax] < $x - $reach || [$shape xMin] > $x + $reach || [$shape yMax] < $y - $reach || [$shape yMin] > $y + $reach} {
          continue
        }
        for {set row [expr {[$shape yMin] / $row_height}]} {$row <= [$shape yMax] / $row_height} {incr row} {
          dict lappend rows $row [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return [list $row_height $rows]
}

proc clear_fillers {group_target cells avoid} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $group_target x y
  set needed 0
  foreach cell $cells {
    set needed [expr {$needed + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
  }
  lassign [wire_rows $group_target [expr {200 * $dbu}] $avoid] row_height wires
  set nearby {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set reach [expr {max(abs([$box xMin] - $x), abs([$box xMax] - $x), abs([$box yMin] - $y), abs([$box yMax] - $y))}]
    if {$reach > 200 * $dbu} {
      continue
    }
    set under_wire 0
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
      if {![dict exists $wires $row]} {
        continue
      }
      foreach wire [dict get $wires $row] {
        lassign $wire x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set under_wire 1
          break
        }
      }
    }
    if {!$under_wire} {
      lappend nearby [list $reach [expr {double([$box getDX]) * [$box getDY]}] $inst]
    }
  }
  set free 0
  set half 0
  set count 0
  foreach filler [lsort -integer -index 0 $nearby] {
    lassign $filler reach area inst
    if {$free >= 4 * $needed && $reach > $half} {
      break
    }
    set half $reach
    set free [expr {$free + $area}]
    dict unset ::start_places [$inst getName]
    odb::dbInst_destroy $inst
    incr count
  }
  say [format "%d fillers removed within %.1f um of (%.2f, %.2f) um, %.0f um2 free for %.0f um2 of cells" \
    $count [expr {$half / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$free / $dbu / $dbu}] [expr {$needed / $dbu / $dbu}]]
  return $count
}

set fillers 0
dict for {group_target cells} $::groups {
  incr fillers [clear_fillers $group_target $cells [expr {$group_target eq $target ? "all" : "clock"}]]
}

# Legalize the new cells with every other cell held where it is
dict for {group_target cells} $::groups {
  foreach cell $cells {
    $cell setLocation {*}$group_target
    $cell setPlacementStatus PLACED
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Check the placement without the tie cells' padding
# The routed start already breaks that padding at one tie cell of the regenerator's
# step adder, and the check would stop there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach cell $::added {
  lassign [$cell getLocation] x y
  say [format "%s %s at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route again the nets whose wires cross a new cell on li1 or met1
# They would short to its pins, since the route holds every net that it does not change.
# A clock net there stops the script, because its wires must stay as they are.
set cell_boxes [lmap cell $::added {$cell getBBox}]
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $::touched [$net getName]]} {
    continue
  }
  set crossing ""
  $path_iterator begin [$net getWire]
  while {$crossing eq "" && [$path_iterator getNextPath $path]} {
    while {$crossing eq "" && [$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {li1 met1}} {
        continue
      }
      foreach box $cell_boxes cell $::added {
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
          set crossing $cell
          break
        }
      }
    }
  }
  if {$crossing ne ""} {
    if {[$net getSigType] eq "CLOCK"} {
      error "eco_lock_irq: the clock net [$net getName] crosses [$crossing getName]"
    }
    dict set ::touched [$net getName] $net
    say "[$net getName] crosses [$crossing getName] and is routed again"
  }
}

# Count the cells that were added, moved or removed, against the start
set moved 0
set removed 0
dict for {name place} $::start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
    say "moved: $name"
  }
}
say "[llength $::added] cells added, $moved cells moved, $removed removed, $fillers fillers removed"
if {$moved + $removed > 0} {
  error "eco_lock_irq: $moved cells of the start moved and $removed were removed"
}

# Take the wires off every net whose pins changed, and route them globally
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
say "[dict size $::touched] nets to route again: [join [dict keys $::touched] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Route in detail in a session of its own
set ::env(ECO_PLACED) $::env(RESULTS_DIR)/6_eco_place.odb
set ::env(ECO_NETS) $::env(RESULTS_DIR)/6_eco_nets.txt
set ::env(ECO_GUIDES) $::env(RESULTS_DIR)/6_eco_place.guide
write_db $::env(ECO_PLACED)
write_guides $::env(ECO_GUIDES)
set channel [open $::env(ECO_NETS) w]
puts $channel [join [dict keys $::touched] "\n"]
close $channel
set log $::env(LOG_DIR)/6_eco_route.log
say "detailed route, log $log"
set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads $::env(NUM_CORES) $eco_dir/route.tcl >& $log}]
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {[string match "eco_lock_irq:*" $line] || [string match "*ERROR*" $line]} {
    puts $line
  }
}
close $channel
if {$failed} {
  error "eco_lock_irq: detailed route failed, see $log"
}
file delete $::env(ECO_PLACED) $::env(ECO_GUIDES)
