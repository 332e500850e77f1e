read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}

# NETLIST
# The operator modules that synthesis kept for other adder architectures are not instantiated, so linking drops them.
read_verilog $::env(NETLIST)
link_design oliveira_dsp
set block [ord::get_db_block]

# CELLS
# ABC buffers and tie cells are removed or remade at the floorplan, so they are counted apart.
set dbu [$block getDefUnits]
set logic 0
set other 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^sg13g2_(buf_|tiehi|tielo)} [$master getName]]} {
    incr other
  } else {
    incr logic
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "synthesis: %d logic cells, %d buffers and ties, %.0f um2 of cell area" $logic $other $area]

write_db $::env(FLOW_DIR)/1_synth.odb
write_verilog $::env(FLOW_DIR)/1_synth.v
