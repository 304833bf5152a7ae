# Clock sinks at one corner

source [file join [file dirname [info script]] corner.tcl]

# Time the graph before reading arrivals from it
report_checks -path_delay max -group_path_count 1 > /dev/null

# Latency of a sink's active edge, counted from its clock edge at the port
proc sink_latency {pin side} {
  set edge [expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  set source [sta::Path_start_path $path]
  return [list [get_full_name [sta::Path_pin $source]] [expr {([sta::Path_arrival $path] - [sta::Path_arrival $source]) * 1e9}]]
}

set table [open $output/clock_tree.$corner.csv w]
puts $table "corner,clock,pin,cell,early_ns,late_ns"
foreach clock {core_clk fwd_clk} {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [sink_latency $pin min]
    set late [sink_latency $pin max]
    # Each clock enters at the port of its own name, so an arrival from elsewhere is not counted.
    if {$early eq "" || $late eq "" || [lindex $early 0] ne $clock || [lindex $late 0] ne $clock} {
      puts $table "$corner,$clock,[get_full_name $pin],$cell,,"
      continue
    }
    puts $table [format "%s,%s,%s,%s,%.4f,%.4f" $corner $clock [get_full_name $pin] $cell [lindex $early 1] [lindex $late 1]]
    incr count
  }
  progress "$clock: $count sinks timed"
}
close $table

report_clock_latency -clocks {core_clk fwd_clk} > $output/clock_tree.$corner.latency.txt
progress "wrote $output/clock_tree.$corner.csv"
