foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(FLOW_DIR)/4_place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# CONSTRAINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/4_place_check_setup.rpt]} {
  error "check_setup finds faults, see $reports/4_place_check_setup.rpt"
}

# SLOW CORNER
set report $reports/4_place_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
puts [format "slow corner after placement: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
