read_db $::env(ROUTE_INPUT)
set reports $::env(FLOW_DIR)/reports

# ANTENNAS
# The router leaves a few long wires over the antenna ratio. Diodes go beside their gates, in place of fill, and
# the nets are routed again, for at most three rounds. Each round repairs once, as the repair asks on detailed
# routes (GRT-0121): its further iterations route globally, and in an ECO that overflowed and stopped the
# detailed route behind it (DRT-0352).
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/6_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_2_route_antenna.rpt
check_placement -verbose

write_db $::env(FLOW_DIR)/6_2_route.odb
