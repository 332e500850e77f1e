# Failing setup paths of the func mode at the slow corner, one per endpoint, and the span of every net, for path_groups.py.
# Environment: ODB, SPEF, SDC (the mode's constraints), OUT (a folder).
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $env(ODB)
# The extractor's hierarchy divider differs from the database's.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(SPEF)] 1]
read_spef $env(SPEF)
sta::set_path_divider /
# The port budgets count from the registers' clock arrival once the tree is built.
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
suppress_message STA 1010

report_checks -path_delay max -format json -fields {cap slew fanout} -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 > $env(OUT)/paths.json

# Span of each net: half the perimeter of the box round its pins, in um.
set spans [open $env(OUT)/nets.tsv w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  set box [$net getTermBBox]
  puts $spans "[$net getName]\t[expr {([$box dx] + [$box dy]) / double($dbu)}]"
}
close $spans
