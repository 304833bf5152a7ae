# Hand-off view read-back

set views $::env(READBACK_VIEWS)
set output $::env(READBACK_OUT)
set step $::env(READBACK_STEP)
set sram_views $::env(READBACK_SRAM_VIEWS)
set design spinette_mer
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

proc progress {message} {
  puts "readback: $::step: $message"
  flush stdout
}

proc result {args} {
  puts "readback: $::step: result [join $args { }]"
  flush stdout
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing view $file"
  }
  return $file
}

proc ns {value} {
  return [format %.3f $value]
}

# Read a cell Liberty of one corner and the SRAMs' typical views
proc read_corner_libraries {corner} {
  set cells {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
  }
  read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cells $corner]]
  foreach macro $::macros {
    read_liberty [need $::sram_views/$macro.lib]
  }
}

# Worst slack of the paths that a search finds, or an error when it finds none
proc worst_slack {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "no timed path for $args"
  }
  set worst {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "no slack for $args"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report the min and max latency of each clock edge, as the timer gives it
proc clock_latencies {clocks internal} {
  foreach clock $clocks {
    # The report runs outside this proc, so it gets its arguments as a list.
    set command [list report_clock_latency -clocks $clock]
    if {$internal} {
      lappend command -include_internal_latency
    }
    with_output_to_variable text $command
    set found 0
    foreach {match edge} [regexp -all -inline {(rise|fall) -> (?:rise|fall)} $text] {
      set after [string range $text [string first $match $text] end]
      if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $after -> early late]} {
        error "unparsed latency of $clock $edge"
      }
      result latency $clock $edge $early $late
      set text [string range $after [string length $match] end]
      incr found
    }
    if {$found != 2} {
      error "found $found clock edges for $clock in the latency report"
    }
  }
}

# Boundary constraints for the comparison: every port delay at zero against the clock port
proc boundary_constraints {sdc derate} {
  set text [read [set channel [open $sdc]]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^create_clock } $line]} {
      eval $line
    }
  }
  if {[llength [all_clocks]] != 3} {
    error "expected 3 clocks in $sdc, found [llength [all_clocks]]"
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set_load 0.020 [all_outputs]
  if {$derate} {
    set derates 0
    foreach line [split $text \n] {
      if {[regexp {^set_timing_derate } $line]} {
        eval $line
        incr derates
      }
    }
    if {$derates == 0} {
      error "no set_timing_derate in $sdc"
    }
    progress "$derates derates from [file tail $sdc]"
  }

  set_input_delay 0 -clock core_clk [get_ports $::core_inputs]
  set_output_delay 0 -clock core_clk [get_ports $::core_outputs]
  set_input_delay 0 -clock apb_clk [get_ports $::apb_inputs]
  set_output_delay 0 -clock apb_clk [get_ports $::apb_outputs]
  set_input_delay 0 -clock fwd_clk [get_ports $::lanes]
  set_input_delay 0 -clock fwd_clk -clock_fall -add_delay [get_ports $::lanes]
}

# Setup and hold time at each input, clock-to-output delay at each output
proc boundary_figures {} {
  foreach {clock inputs outputs} [list core_clk $::core_inputs $::core_outputs apb_clk $::apb_inputs $::apb_outputs] {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $inputs] {
      set name [get_full_name $port]
      result figure $name rise setup [ns [expr {$period - [worst_slack -from $port -path_delay max]}]]
      result figure $name rise hold [ns [expr {-[worst_slack -from $port -path_delay min]}]]
    }
    foreach port [get_ports $outputs] {
      set name [get_full_name $port]
      result figure $name rise clock_to_output_max [ns [expr {$period - [worst_slack -to $port -path_delay max]}]]
      result figure $name rise clock_to_output_min [ns [worst_slack -to $port -path_delay min]]
    }
  }

  # Each lane launches on both edges, so the capture that the search finds is half a period away.
  set half [expr {[get_property [get_clocks fwd_clk] period] / 2.0}]
  foreach port [get_ports $::lanes] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set capture [list -${edge}_to [get_clocks fwd_clk]]
      result figure $name $edge setup [ns [expr {$half - [worst_slack -from $port {*}$capture -path_delay max]}]]
      result figure $name $edge hold [ns [expr {-[worst_slack -from $port {*}$capture -path_delay min]}]]
    }
  }
}

# Read the netlist with one corner's Liberty and SPEF, and check the annotation
proc read_flat {corner} {
  read_corner_libraries $corner
  read_verilog [need $::views/$::design.v]
  link_design $::design
  result instances [llength [get_cells *]]
  set spef [need $::views/$::design.$corner.spef]
  read_spef $spef
  progress "read [file tail $spef]"

  # Every driver without parasitics must be one that drives nothing
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed annotation report: $text"
  }
  set dangling 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr dangling
    }
  }
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr dangling
    }
  }
  result annotation $unannotated $partial $dangling
  if {$partial != 0 || $unannotated != $dangling} {
    error "$unannotated drivers without parasitics and $partial partly annotated, but only $dangling drive nothing"
  }
}

set core_inputs {ref_valid ref_first ref_data[*] res_ready}
set core_outputs {ref_ready res_valid res_last res_data[*]}
# Address bits 1:0 are not decoded, so they reach no register.
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[11:2] apb_pwdata[*]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr irq}
set lanes {cell_data[*] cell_frame}

set failed [catch {
  if {$step eq "lef"} {
    # Abstract against the technology and the pin order
    read_lef [need $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef]
    read_lef [need $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "no macro $design in the LEF"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    result class [$master getType]
    result size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]

    set pins {}
    set channel [open [need $views/$design.pins.csv]]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] edge order name direction x y layer
      dict set pins $name [list $x $y $layer [string toupper $direction]]
    }
    close $channel

    # Match every signal pin to its row in the pin order
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        lappend supplies "$name [$mterm getSigType] [lsort -unique $layers] [llength $layers]"
        continue
      }
      incr signals
      if {![dict exists $pins $name]} {
        error "pin $name is not in the pin order"
      }
      lassign [dict get $pins $name] x y layer direction
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {abs($center_x - $x) > 0.005 || abs($center_y - $y) > 0.005 || [[$box getTechLayer] getName] ne $layer} {
        error "pin $name is at $center_x $center_y on [[$box getTechLayer] getName] in the LEF, $x $y on $layer in the pin order"
      }
      if {[$mterm getIoType] ne $direction} {
        error "pin $name is [$mterm getIoType] in the LEF, $direction in the pin order"
      }
      dict unset pins $name
    }
    if {[dict size $pins] != 0} {
      error "pins missing from the LEF: [dict keys $pins]"
    }
    result signal_pins $signals
    foreach supply $supplies {
      result supply {*}$supply
    }
    if {[llength $supplies] != 2} {
      error "expected a power and a ground pin, found [llength $supplies]"
    }

  } elseif {$step in {netlist power_netlist}} {
    # Netlist against the cell and macro abstracts
    read_lef [need $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef]
    read_lef [need $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef]
    foreach macro $macros {
      read_lef [need $sram_views/$macro.lef]
    }
    read_corner_libraries ss
    set netlist [expr {$step eq "netlist" ? "$views/$design.v" : "$views/$design.power.v"}]
    read_verilog [need $netlist]
    link_design $design
    set block [ord::get_db_block]
    set blocks 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr blocks
      }
    }
    result instances [llength [$block getInsts]]
    result macros $blocks
    result ports [llength [$block getBTerms]]
    if {$blocks != 10} {
      error "found $blocks SRAM macros, expected 10"
    }

    # List cell supply pins that the supply netlist leaves open
    if {$step eq "power_netlist"} {
      set floating {}
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
          }
        }
      }
      result floating_supply_pins [llength $floating] {*}[lrange $floating 0 7]
    }

    # Find every cell of the scan order in the netlist
    # The order escapes brackets and the netlist reader escapes slashes as well, so compare names without escapes.
    set plain_names {}
    foreach inst [$block getInsts] {
      dict set plain_names [string map {\\ {}} [$inst getName]] 1
    }
    set channel [open [need $views/$design.scan_chains.txt]]
    set lengths {}
    set members {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^#} $line]} {
        continue
      } elseif {[regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> chain clock length lockups]} {
        dict set lengths $chain [expr {$length + $lockups}]
        result chain $chain $clock $length $lockups
      } elseif {[regexp {^(\d+) (\d+) (flop|lockup) (\S+)$} $line -> chain position kind name]} {
        if {![dict exists $plain_names [string map {\\ {}} $name]]} {
          error "scan cell $name of chain $chain is not in the netlist"
        }
        dict incr members $chain
      } else {
        error "unparsed scan order line: $line"
      }
    }
    close $channel
    if {[dict size $lengths] == 0} {
      error "no chain in the scan order"
    }
    dict for {chain length} $lengths {
      if {![dict exists $members $chain] || [dict get $members $chain] != $length} {
        error "chain $chain lists [expr {[dict exists $members $chain] ? [dict get $members $chain] : 0}] cells, its header $length"
      }
    }

  } elseif {[regexp {^(func|shift)_(ss|tt|ff)$} $step -> mode corner]} {
    # Flat timing with the written constraints of one mode
    read_flat $corner
    set sdc [need $views/$design.$mode.written.sdc]
    read_sdc $sdc
    progress "read [file tail $sdc]"
    result setup [ns [worst_slack -path_delay max]]
    result hold [ns [worst_slack -path_delay min]]
    if {$mode eq "func"} {
      clock_latencies {core_clk fwd_clk apb_clk} 0
    }

  } elseif {$step in {compare_ocv compare_nominal}} {
    # Flat boundary figures at ss, with and without the derates of the written constraints
    read_flat ss
    boundary_constraints [need $views/$design.func.written.sdc] [expr {$step eq "compare_ocv"}]
    boundary_figures

  } elseif {[regexp {^model_(ss|tt|ff)$} $step -> corner]} {
    # Liberty model in a wrapper, timed as the chip would time it
    read_liberty [need $views/$design.$corner.lib]
    read_verilog [need $output/model_top.v]
    link_design ${design}_top
    boundary_constraints [need $views/$design.func.written.sdc] 0
    clock_latencies {core_clk fwd_clk apb_clk} 1
    if {$corner eq "ss"} {
      boundary_figures
    }

  } else {
    error "unknown step $step"
  }
} message]

if {$failed} {
  puts "readback: $step: $message"
  puts "readback: $step: FAIL"
  exit 1
}
puts "readback: $step: PASS"
