foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(FLOW_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

# SCAN FLOPS
# The power grid must not exist yet, because scan_replace fails on IHP once it is built.
scan_replace

# Every new scan flop shifts on scan_en. The chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} continue
  $enable connect $scan_enable
  incr flops
}
puts "scan flops $flops"

write_db $::env(FLOW_DIR)/2_2_scan.odb
