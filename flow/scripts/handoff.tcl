# Hand-off views of the final database for one corner (env CORNER): SPEF and Liberty, plus LEF and netlist once.
source flow/scripts/common.tcl
set corner $::env(CORNER)
set views $::env(FLOW_DIR)/handoff
file mkdir $views
read_libraries $corner
read_db $::env(FLOW_DIR)/6_final.odb

# PARASITICS
# Extracted with the kit's rules and scaled per corner as sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/oliveira_dsp.spef
read_corner_spef $corner $views/oliveira_dsp.spef
file delete $views/oliveira_dsp.spef

# TIMING MODEL
# The model is written from the SDC without its driving cells, since write_timing_model would count the
# port driver into every arc. Port delays stay in, as the partition's budgets.
set sdc_text [read [open constraints/func.sdc]]
set stripped [open $views/func_model.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stripped $line
  }
}
close $stripped
set ::clock_tree_built 1
read_sdc $views/func_model.sdc
write_timing_model -library_name oliveira_dsp_$corner $views/oliveira_dsp_$corner.lib

# LEF AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/oliveira_dsp.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/oliveira_dsp.v
  file copy -force constraints/func.sdc constraints/shift.sdc $views
}
