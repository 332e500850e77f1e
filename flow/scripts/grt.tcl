source flow/scripts/common.tcl
read_libraries {slow fast}
read_db $::env(FLOW_DIR)/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set ::global_routes 1
source flow/scripts/rc.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna values, so check_antennas never sees a long wire into or out of a macro.
# Each macro input gets a diode beside its pin, and each gate that a macro output drives gets one beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "macro_antenna_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "$diodes diodes at the macro pins"
global_connect
detailed_placement

# BUFFER CHAINS
# The chains are taken out before the first route, since taking them out of routed nets left the estimate unusable
# for the repair's first pass (WNS of -15,146 ns).
puts "[remove_buffer_chains] chained repair buffers removed"

# GLOBAL ROUTE
# A flat adjustment of 0.3 left a third less overflow here than 0.65 on Metal2 and 0.5 on Metal3. The voted
# copies of the write choice and the EX access state add north-south nets through the central column, which then
# overflowed at 0.3 (677, mostly routes pushed over the XRAM macros), so 0.15 gives the column its tracks back.
# This first route only gives the repair its wire estimates, and every repair round ends with a full route that
# stops the stage on any overflow, so a few overflowed tiles are allowed here (r37: 5, in the strip under the XRAM
# row).
set_global_routing_layer_adjustment Metal2-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 30 -congestion_report_file $reports/6_1_grt_congestion.rpt -verbose -allow_congestion

# TIMING REPAIR
# The global routes show the detours around the SRAM rows that the placement estimate misses, so slew, setup and
# hold are repaired again on them. The nets that the repair and legalization change are routed incrementally,
# which once overflowed where the first route had none (GRT-0116). Every net is therefore routed again after each
# round, and that route stops the stage on any overflow. A full route also lengthens nets that the last repair
# did not touch, so each round starts with slew and capacitance: in r30 the second round's route left a
# sg13g2_a221oi_1 on 198 fF at a 3.85 ns slew (-2.042 ns) and a sg13g2_xnor2_1 on 224 fF across the dual MAC's
# multiplier (-1.247 ns). With that repair at the start of three rounds, r30's clock-tree database ended at
# -0.889 ns, TNS -80.3 ns, where two rounds without it ended at -1.941 ns, TNS -171.5 ns. Slews are repaired to half
# the limit, as at placement.
estimate_parasitics -global_routing
report_slack "global route"
foreach round {1 2 3} {
  repair_design -slew_margin 50 -cap_margin 10 -match_cell_footprint
  puts "[buffer_slew_violations grt] nets over a slew or capacitance limit buffered"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.03 -match_cell_footprint
  puts "[buffer_slew_violations grt] nets over a slew or capacitance limit buffered"
  puts "[join_stripes] repair cells joined the TMR stripes"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 30 -congestion_report_file $reports/6_1_grt_congestion.rpt
  estimate_parasitics -global_routing
  report_slack "after repair round $round at global route"
}

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/6_1_grt_antenna.rpt

# FILL
# Plain fill only: the decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply

# The SPEF keeps the estimate's totals per net for comparison with the extraction. The timing reports estimate
# again from the guides, because the SPEF lists less capacitance than those totals.
estimate_parasitics -global_routing -spef_file $::env(FLOW_DIR)/6_1_grt.spef
write_db $::env(FLOW_DIR)/6_1_grt.odb
