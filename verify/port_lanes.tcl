# Cell port lanes at one corner

source [file join [file dirname [info script]] corner.tcl]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Data delay from the pin to D, with the input delay taken out
proc data_delay {path_end} {
  set points [get_property $path_end points]
  return [format %.4f [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
}

# Clock arrival at the capture flop after its edge at the port, as the check counts it
proc clock_latency {path_end} {
  return [ns [sta::PathEnd_target_clk_delay $path_end]]
}

set lanes {cell_data[0] cell_data[1] cell_data[2] cell_data[3] cell_data[4] cell_data[5] cell_data[6] cell_data[7] cell_frame}
set table [open $output/port_lanes.$corner.csv w]
puts $table "corner,lane,edge,flop,data_late_ns,clock_early_ns,setup_slack_ns,data_early_ns,clock_late_ns,hold_slack_ns"

# Find the capture flops by bit, which is the lane's place in {cell_frame, cell_data}
set capture_flops {}
foreach cell [get_cells -hier u_cell_port/*_capture*] {
  if {[regexp {^u_cell_port/(rise|fall)_capture\[(\d)\]} [get_full_name $cell] -> edge bit]
      && [llength [get_pins -quiet -of_objects $cell -filter "name == D"]]} {
    dict lappend capture_flops $bit $edge [get_pins -of_objects $cell -filter "name == D"]
  }
}

foreach lane $lanes {
  set bit [lsearch -exact $lanes $lane]
  set captures [expr {[dict exists $capture_flops $bit] ? [dict get $capture_flops $bit] : {}}]
  if {[llength $captures] != 4} {
    progress "lane $lane has [expr {[llength $captures] / 2}] capture flops, expected 2"
    puts $table "$corner,$lane,missing,,,,,,,"
    continue
  }

  # Time each flop against the window
  foreach {edge pin} $captures {
    set flop [get_full_name [get_cells -of_objects $pin]]
    set row [list $corner $lane $edge $flop]
    foreach side {max min} {
      # Take every figure before the next search, which frees these paths.
      set path_end [find_timing_paths -from [get_ports $lane] -to $pin -path_delay $side]
      if {[llength $path_end] != 1} {
        break
      }
      lappend row [data_delay $path_end] [clock_latency $path_end] [ns [sta::PathEnd_slack $path_end]]
    }
    if {[llength $row] != 10} {
      progress "no timed path from $lane to $flop"
      puts $table "$corner,$lane,$edge,$flop,,,,,,"
      continue
    }
    puts $table [join $row ,]
  }
  progress "timed $lane"
}
close $table

# Keep the worst paths for reference
report_checks -from [get_ports $lanes] -path_delay min_max -group_path_count 4 \
  -format full_clock_expanded > $output/port_lanes.$corner.paths.txt
progress "wrote $output/port_lanes.$corner.csv"
