# Overfull floorplan

# Add 150,000 um2 of buffers, about 2% of the core, to a floorplan sized for 45%
read_db $::env(FLOORPLAN_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(150000.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master overfull_$index
}
puts [format "overfull_floorplan: %d buffers of %.2f um2 added" $count $area]
write_db $::env(FLOORPLAN_OUT)
