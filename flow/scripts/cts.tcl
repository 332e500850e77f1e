source flow/scripts/common.tcl
read_libraries {slow fast}
read_db $::env(FLOW_DIR)/4_place.odb
read_constraints constraints/func.sdc
source flow/scripts/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
unset_case_analysis [get_ports {scan_en test_mode}]

# SRAM CLOCK PINS
# The SRAMs are taken off the clock net while the tree is built, so that they get no macro tree of their own.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set srams $inst [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree as well, so the leaves are clustered by eight at most and the trunk
# is buffered every 100 um. The clock nets keep the default rule, because the congested global route spent its
# iterations taking the tree's own rule off one net at a time.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
puts "[join_stripes] clock buffers joined the TMR stripes"
detailed_placement
estimate_parasitics -placement

# Each SRAM hangs on the tree buffer nearest to its clock pin among those whose output leads the median register
# clock by 0.25 to 0.5 ns. The read data then arrive earlier, and the inputs need no hold delay at the fast corner.
# A lead of 0.8 ns left the corrected-word write into PRAM's check macro 0.84 ns short.
set arrivals [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
  get_property $pin arrival_max_rise
}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set taps {}
foreach buffer [get_cells clkbuf_*_core_clk*] {
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set lead [expr {$median - [get_property $output arrival_max_rise]}]
  if {$lead >= 0.25 && $lead <= 0.5} {
    lappend taps [list [get_full_name $buffer] [get_full_name [get_nets -of_objects $output]]]
  }
}
if {[llength $taps] == 0} {
  error "no clock buffer leads the median register clock ([format %.3f $median] ns) by 0.25 to 0.5 ns"
}
dict for {sram net} $srams {
  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  set best {}
  foreach tap $taps {
    lassign [[[ord::get_db_block] findInst [lindex $tap 0]] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance {*}$tap]
    }
  }
  [$sram findITerm A_CLK] connect [$block findNet [lindex $best 2]]
  puts [format "%s clocked from %s, %.0f um away" [$sram getName] [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
}
estimate_parasitics -placement

# SRAM READ PATHS
# A register that captures SRAM read data late gets one buffer on its leaf clock net, provided that the paths it
# launches keep that much slack. The tree builder ignores latencies set on pins, hence the buffer.
set delay_cell sg13g2_buf_8
set room 0.5
set leaves {}
set macro_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==output"]
foreach path [find_timing_paths -from $macro_outputs -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max 0.0] {
  set register [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -of_objects $register -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} continue
  set leaf [get_nets -of_objects $clock_pin]
  dict set leaves [get_full_name $leaf] $leaf
}
set delayed 0
dict for {name leaf} $leaves {
  set sinks [get_pins -of_objects $leaf -filter "direction==input"]
  set launched [find_timing_paths -from $sinks -path_delay max -group_path_count 1]
  if {[llength $launched] > 0 && [get_property [lindex $launched 0] slack] < $room} continue
  # insert_buffer crashes on a clock net unless the new cell and net are named.
  insert_buffer -buffer_cell $delay_cell -load_pins $sinks -buffer_name sram_skew -net_name sram_skew
  incr delayed
}
puts "$delayed of [dict size $leaves] leaf nets of SRAM read captures delayed by one $delay_cell"

# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
report_slack "before repair after the tree"

# Rebuffering is left out here. It strung 36 sg13g2_buf_1 along one net from the register-file stall logic,
# which legalization then spread to 4.5 ns (WNS -1.98 ns against -0.84 ns without it).
foreach round {1 2} {
  puts "[remove_buffer_chains] chained repair buffers removed"
  repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100 -match_cell_footprint -skip_buffering
  puts "[join_stripes] repair cells joined the TMR stripes"
  detailed_placement
  estimate_parasitics -placement
  report_slack "after repair round $round after the tree"
}

# Setup repair after the hold repair may have undone a few hold fixes, so hold is repaired once more.
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
join_stripes
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "after the last hold repair"

global_connect
check_supply
write_db $::env(FLOW_DIR)/5_cts.odb
