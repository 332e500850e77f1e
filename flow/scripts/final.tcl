source flow/scripts/common.tcl
read_db $::env(FLOW_DIR)/6_3_eco.odb
set block [ord::get_db_block]

# CHECKS
global_connect
check_placement -verbose
check_supply

# CELLS
# Fill, diodes and the macros are left out of the count.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq "sg13g2_antennanp"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDefUnits]
puts [format "final: %d cells, %.0f um2 of cell area" $cells [expr {$area / $dbu / $dbu}]]

# VIEWS
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_DIR)/6_final.v
