# SRAM read capture registers

# Move each macro's read-data register beside its dout pin
# The read data settles late in the cycle and each dout pin may drive only 27.56 fF, so the
# register that captures it sits at the pin and the route to the logic starts from its Q.
# Global placement left them up to 300 um away (run release-2: 32.62 fF on a dout pin).
# They stand 8 um off the edge, which leaves the macro's pin row free for access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {int(8.0 * $dbu)}]
set moved 0
set unbuffered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Follow the read data through any single buffer to its register
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] != 1} {
      error "sram_capture: [$macro getName]/[[$iterm getMTerm] getName] has [llength $loads] loads, expected its register"
    }
    set register [[lindex $loads 0] getInst]
    if {[regexp {__buf_} [[$register getMaster] getName]]} {
      set buffer $register
      set buffered [[$buffer findITerm X] getNet]
      set register NULL
      set count 0
      foreach load [$buffered getITerms] {
        if {[$load isInputSignal]} {
          set register [$load getInst]
          incr count
        }
      }
      if {$count != 1} {
        error "sram_capture: buffer [$buffer getName] on [$macro getName] read data has $count loads"
      }
      remove_buffers [list [$buffer getName]]
      incr unbuffered
    }
    if {![regexp {__s?e?df} [[$register getMaster] getName]]} {
      error "sram_capture: [$macro getName]/[[$iterm getMTerm] getName] reaches [[$register getMaster] getName], not a register"
    }

    # Place it just outside the edge that holds the pin
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $offset - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $offset}]
    }
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "sram_capture: $moved read-data registers moved beside their macro pins, $unbuffered buffers removed"
