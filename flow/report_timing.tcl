# Timing by clock

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
read_sdc $::env(SPINETTE_SDC)
estimate_parasitics -placement

# Report worst and total slack of each clock at each corner
foreach corner {slow fast} {
  foreach clock {core_clk fwd_clk apb_clk} {
    foreach side {max min} {
      set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack]
      set worst ""
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        puts [format "timing: %-5s %-8s %-4s no paths" $corner $clock $side]
      } else {
        puts [format "timing: %-5s %-8s %-4s worst %8.3f ns  total %10.3f ns  failing %6d of %6d" \
          $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing [llength $paths]]
      }
    }
  }
}

report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
check_setup -verbose -unconstrained_endpoints
