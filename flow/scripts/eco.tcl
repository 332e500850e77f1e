source flow/scripts/common.tcl
read_libraries {slow fast}

set stage $::env(STAGE)
set input $::env(FLOW_DIR)/6_2_route.odb
read_db $input
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/scripts/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# PARASITICS
# The extraction of the routed wires (extract.tcl, with the kit's rules, as sign-off extracts them) is read back
# for both corners with the capacitance scaled as sign-off scales it. Nets that the repair changes then get
# placement estimates. The fill goes before the SPEF is read, since removing it afterwards stopped the repair
# (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $corner $reports/${stage}_routed.spef
}
report_slack "routed"
set routed_setup [sta::worst_slack_cmd max]
set routed_hold [sta::worst_slack_cmd min]

# REPAIR
# Slew, capacitance, setup and hold are repaired on the extracted wires. Only new and resized cells may move while
# the changes are legalized.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set routed_pins [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -match_cell_footprint
report_slack "after the slew and capacitance repair"
puts "[buffer_slew_violations $stage] nets over a slew or capacitance limit buffered"
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
puts "[buffer_slew_violations $stage] nets over a slew or capacitance limit buffered"
puts "[join_stripes] repair cells joined the TMR stripes"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_slack "after the repair, before routing again"

# ROUTING AGAIN
# Only the nets whose pins changed, moved or are new lose their wires. The global router then routes just those,
# around the kept wires, which leave it little room in the dense rows, so its overflow is allowed here and the
# detailed router settles it. Routing every net again would repeat the whole route stage. The kept wires already
# hold their tracks, so the layers keep their whole capacity: on r33's first route step the overflow was 944 with
# the global-route stage's adjustment of 0.15 and 339 without it.
set changed 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "$changed nets routed again"
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${stage}_antenna.rpt
check_placement -verbose
check_supply

write_db $::env(FLOW_DIR)/$stage.odb

# RESULT
# The repair judges the nets that it changes on placement estimates, and a full route of an earlier ECO missed by
# 0.5 ns more than its input. A result that is worse in setup, or in hold where the input met it, is dropped and
# the routed input goes on unchanged. The copy gets the current time, since make would otherwise find it older than
# its stamp and run the stage again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $reports/${stage}_result.spef
foreach corner {slow fast} {
  read_corner_spef $corner $reports/${stage}_result.spef
}
report_slack "routed again"
set result_setup [sta::worst_slack_cmd max]
set result_hold [sta::worst_slack_cmd min]
if {$result_setup < $routed_setup || $result_hold < min($routed_hold, 0.0)} {
  file copy -force $input $::env(FLOW_DIR)/$stage.odb
  file mtime $::env(FLOW_DIR)/$stage.odb [clock seconds]
  puts "the ECO result is dropped, and the routed database goes on unchanged"
} else {
  puts "the ECO result is kept"
}
