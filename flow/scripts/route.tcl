read_db $::env(FLOW_DIR)/6_1_grt.odb
set reports $::env(FLOW_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/6_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/6_2_route_antenna.rpt

write_db $::env(FLOW_DIR)/6_2_route.odb
