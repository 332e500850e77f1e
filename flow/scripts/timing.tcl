source flow/scripts/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(FLOW_DIR)/$stage.odb
read_constraints constraints/func.sdc
if {$stage eq "6_1_grt"} {
  set ::global_routes 1
}
source flow/scripts/rc.tcl

# PARASITICS
# Global routing is estimated again from the guides saved in the database. The stage's own SPEF lists about 7% less
# capacitance than its nets' totals, and read back it made run r13's global route look 0.21 ns better than the
# estimate that the repair had seen. Routed stages are extracted with the kit's rules, as sign-off extracts them,
# and the SPEF is read back, since the timer does not see the extraction itself.
switch $stage {
  4_place - 5_cts {
    estimate_parasitics -placement
  }
  6_1_grt {
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/reports/${stage}.spef
    read_corner_spef $corner $::env(FLOW_DIR)/reports/${stage}.spef
  }
}

# After the tree, port budgets count from the mean clock arrival, so the SDC is read again.
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
}

# REPORT
set report $::env(FLOW_DIR)/reports/${stage}_${corner}_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
if {$stage ne "4_place"} {
  report_clock_latency -digits 3 >> $report
  report_clock_skew -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_slack "$corner corner after $stage"
