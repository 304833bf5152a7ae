# Hand-off views

set project_root [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $::env(VIEWS_DB)]
set output [file normalize $::env(VIEWS_OUT)]
set step $::env(VIEWS_STEP)
set design spinette_mer
file mkdir $output

proc progress {message} {
  puts "views: $::step: $message"
  flush stdout
}

proc read_corner_libraries {corner} {
  set cells {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cells $corner]
  # The SRAMs have a typical view only, so every corner reads the same one.
  set views [expr {[info exists ::env(SRAM_VIEWS_DIR)] ? $::env(SRAM_VIEWS_DIR) : "$::project_root/build/flow/views"}]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/$macro.lib
  }
}

proc check_written {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "$file was not written"
    }
    progress "wrote $file"
  }
}

set failed [catch {
  if {![file isfile $database]} {
    error "no database $database"
  }

  if {$step eq "common"} {
    set gds [file rootname $database].gds
    if {![file isfile $gds]} {
      error "no layout $gds beside the database"
    }
    read_db $database
    set block [ord::get_db_block]

    # Netlists, with and without supply pins and physical cells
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
    write_verilog -remove_cells $physical $output/$design.v
    write_verilog -include_pwr_gnd $output/$design.power.v

    # Abstract
    write_abstract_lef -bloat_occupied_layers $output/$design.lef

    # Layout and constraints as built
    file copy -force $gds $output/$design.gds
    foreach mode {func shift} {
      file copy -force $project_root/constraints/$mode.sdc $output/$design.$mode.sdc
    }

    # Scan order as stitched, for the test patterns
    set chains [file join [file dirname $database] scan_chains.txt]
    if {![file isfile $chains]} {
      error "no scan order $chains beside the database"
    }
    file copy -force $chains $output/$design.scan_chains.txt
    check_written [list $output/$design.v $output/$design.power.v $output/$design.lef $output/$design.gds \
      $output/$design.func.sdc $output/$design.shift.sdc $output/$design.scan_chains.txt]

  } elseif {$step eq "pins"} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # Collect every signal pin with its edge
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0} {
        error "port [$bterm getName] has no pin"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list \
        west [expr {$x - [$die xMin] / double($dbu)}] \
        east [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
      set edge west
      foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
          set edge $side
        }
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $x $y [[$box getTechLayer] getName]]
    }

    # Order the pins along each edge, west to east and south to north
    set table [open $output/$design.pins.csv w]
    puts $table "edge,order,pin,direction,x_um,y_um,layer"
    set count 0
    foreach edge {north east south west} {
      set order 0
      foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin side along name direction x y layer
        puts $table [format "%s,%d,%s,%s,%.3f,%.3f,%s" $edge [incr order] $name $direction $x $y $layer]
        incr count
      }
      progress "$edge edge: $order pins"
    }
    close $table
    if {$count != [llength $pins]} {
      error "ordered $count of [llength $pins] pins"
    }
    check_written [list $output/$design.pins.csv]

  } elseif {$step in {func shift}} {
    # Constraints of one mode as the timer reads them
    read_corner_libraries ss
    read_db $database
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/$step.sdc
    write_sdc -no_timestamp $output/$design.$step.written.sdc
    check_written [list $output/$design.$step.written.sdc]

  } elseif {$step in {ss ff tt}} {
    read_corner_libraries $step
    read_db $database

    # Time the model from undriven inputs: a copy of the constraints without set_driving_cell
    set source [open $project_root/constraints/func.sdc]
    set copy [open $output/func.model.sdc w]
    foreach line [split [read $source] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
      }
    }
    close $source
    close $copy
    set ::clock_tree_built 1
    read_sdc $output/func.model.sdc

    # Extract with the kit's rules for the corner
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min tt nom} $step].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $output/$design.$step.spef
    read_spef $output/$design.$step.spef
    progress "extracted with [file tail $rules]"

    # The model holds the clock tree's latency, so the source latency stays out of it.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$step -cell_name $design $output/$design.$step.lib
    check_written [list $output/$design.$step.spef $output/$design.$step.lib]

  } else {
    error "unknown step $step"
  }
} message]

if {$failed} {
  puts "views: $step: $message"
  puts "views: $step: FAIL"
  exit 1
}
puts "views: $step: PASS"
