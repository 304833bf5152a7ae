# Scan flops

# Swap every flop for its scan twin of the same drive. The stock scan_replace takes the
# twin with an extra inverted output (sdfrbp for dfrtp), so the swap is done here.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: $master_name has no scan twin"
  }

  # Note the signal connections, then rebuild the instance under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # SCE and SCD stay open until scan_stitch.tcl joins the chains after global placement,
  # so that the placer never sees the 8,000-load scan enable.
  incr swapped
}
puts "scan_replace: $swapped flops swapped for their scan twins"
