foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(FLOW_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TMR COPIES
set instances [lmap inst [$block getInsts] {$inst getName}]
set registers [lmap register [all_registers -cells] {get_full_name $register}]
foreach group {u_ctrl/u_copy_ */u_hs_} {
  set counts {}
  foreach copy {a b c} {
    set cells [llength [lsearch -all -glob $instances $group$copy/*]]
    set flops [llength [lsearch -all -glob $registers $group$copy/*]]
    puts [format "%-16s cells %6d  flops %5d" $group$copy $cells $flops]
    lappend counts "$cells $flops"
  }
  if {[lindex $counts 0 1] == 0 || [llength [lsort -unique $counts]] != 1} {
    error "the three copies of $group differ or are empty: $counts"
  }
}

# SYNTHESIS BUFFERS AND TIES
# The buffers go first, so that no tie is left driving a buffer's loads in all three TMR copies.
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$port
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78

# The outline is fixed at RTL freeze, where 52% of the core held the cells and macros of that synthesis.
set width 1091.04
set height 1636.74
puts [format "cells %.0f um2 + macros %.0f um2 = %.0f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "utilization %.2f%% in the frozen outline %.2f x %.2f um" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] $width $height]

# A margin of about one row keeps the outer follow-pin rails and their vias inside the die.
set core_left 3.84
set core_bottom 3.78
set core_right [expr {$core_left + $width}]
set core_top [expr {$core_bottom + $height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top"

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# MACROS
# The RTL builds PRAM, XRAM and YRAM as g_ram[0], g_ram[1] and g_ram[2].
set data_master RM_IHPSG13_1P_512x32_c2_bm_bist
set check_master RM_IHPSG13_1P_512x16_c2_bm_bist
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_ram\[([0-2])\]\.} $name -> index] || $master ni [list $data_master $check_master]} {
    error "macro $name ($master) has no place in the floorplan"
  }
  set ram [lindex {pram xram yram} $index]
  if {[dict exists $macros $ram $master]} {
    error "[string toupper $ram] has two $master macros"
  }
  dict set macros $ram $master $inst
}

# Each macro takes whole rows from its bottom edge, so the rows above and below it stay full.
set macro_height [expr {[[[ord::get_db] findMaster $data_master] getHeight] / double($dbu)}]
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set free_rows [expr {int(round($height / $row_height)) - 3 * $macro_rows}]

# The free rows are shared between the fetch band and the MAC channel in proportion to the cell area of the
# units that each holds. The TMR copies count at their stripe area, since they fill their stripes to 60%, and the
# macro port cells alike, since their rows and copy blocks are filled to 60 to 70%.
set fetch_area 0.0
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_ctrl/u_copy_* $name] || [regexp {^g_ram\[0\]\.u_ram/u_macros/u_\w+_port/} $name]} {
    set fetch_area [expr {$fetch_area + $area / 0.6}]
  } elseif {[regexp {^g_ram\[[12]\]\.u_ram/u_macros/u_\w+_port/} $name]} {
    set channel_area [expr {$channel_area + $area / 0.6}]
  } elseif {[regexp {^(u_core|u_ctrl|g_ram\[0\]\.u_ram)/} $name]} {
    set fetch_area [expr {$fetch_area + $area}]
  } elseif {[regexp {^(u_dual_mac|u_passing_bus|g_ram\[[12]\]\.u_ram)/} $name]} {
    set channel_area [expr {$channel_area + $area}]
  }
}
set fetch_rows [expr {int(round($free_rows * $fetch_area / ($fetch_area + $channel_area)))}]
puts [format "fetch band units %.0f um2, MAC channel units %.0f um2" \
  [expr {$fetch_area / ($dbu * $dbu)}] [expr {$channel_area / ($dbu * $dbu)}]]
set bottom_row [dict create \
  yram 0 \
  xram [expr {$free_rows - $fetch_rows + $macro_rows}] \
  pram [expr {$free_rows + 2 * $macro_rows}]]
set orientation {pram R0 xram R0 yram MX}
puts [format "fetch band %.2f um, MAC channel %.2f um" \
  [expr {$fetch_rows * $row_height}] [expr {($free_rows - $fetch_rows) * $row_height}]]

set halo 15.0
dict for {ram pair} $macros {
  dict for {master inst} $pair {
    set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$master eq $data_master ? $core_left : $core_right - $macro_width}]
    set y [expr {$core_bottom + [dict get $bottom_row $ram] * $row_height}]
    $inst setOrient [dict get $orientation $ram]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set keepout [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $keepout $keepout $keepout $keepout
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}] \
      [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}] \
      [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}] \
      [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]]
    puts [format "%-28s %-32s %s at %.3f %.3f" [$inst getName] $master [$inst getOrient] $x $y]
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
proc place_edge_pins {names edge layer position pitch} {
  global die_width die_height
  set length 1.0
  set index 0
  foreach name $names {
    set along [expr {$position + $index * $pitch}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $length / 2}]]; set size [list 0.2 $length] }
      south { set location [list $along [expr {$length / 2}]]; set size [list 0.2 $length] }
      west { set location [list [expr {$length / 2}] $along]; set size [list $length 0.2] }
      east { set location [list [expr {$die_width - $length / 2}] $along]; set size [list $length 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north [concat core_clk core_rst_n apb_clk apb_rst_n \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 14] [bus_bits apb_pwdata 32] \
  [bus_bits apb_prdata 32] apb_pready apb_pslverr \
  err_corrected err_uncorrected restart_event \
  scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]
set south [concat [bus_bits smp_in_data 32] smp_in_valid smp_in_ready \
  [bus_bits smp_out_data 32] smp_out_valid smp_out_ready]
set west [concat [bus_bits pass_in_data 128] [bus_bits pass_in_ctrl 8]]
set east [concat [bus_bits pass_out_data 128] [bus_bits pass_out_ctrl 8]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$ports ne [lsort [concat $north $south $west $east]]} {
  error "the ports of the netlist differ from the pin plan"
}

# North and south pins sit in the central column, at most four Metal4 tracks apart.
set column_west [expr {[[[dict get $macros pram $data_master] getBBox] xMax] / double($dbu) + $halo}]
set column_east [expr {[[[dict get $macros pram $check_master] getBBox] xMin] / double($dbu) - $halo}]
set column_middle [expr {($column_west + $column_east) / 2}]
foreach {edge names} [list north $north south $south] {
  set tracks [expr {min(4, int(($column_east - $column_west) / ([llength $names] * 0.48)))}]
  if {$tracks < 1} {
    error "the $edge pins do not fit in the central column"
  }
  set pitch [expr {$tracks * 0.48}]
  set first [expr {round(($column_middle - (([llength $names] - 1) * $pitch) / 2) / 0.48) * 0.48}]
  place_edge_pins $names $edge Metal4 $first $pitch
}

# The passing bus enters and leaves at the same heights on both sides, two Metal3 tracks apart.
set channel_bottom [expr {[[[dict get $macros yram $data_master] getBBox] yMax] / double($dbu) + $halo}]
set channel_top [expr {[[[dict get $macros xram $data_master] getBBox] yMin] / double($dbu) - $halo}]
set pitch 0.84
set first [expr {round((($channel_bottom + $channel_top) / 2 - (([llength $west] - 1) * $pitch) / 2) / 0.42) * 0.42}]
if {$first < $channel_bottom || $first + [llength $west] * $pitch > $channel_top} {
  error "the passing bus does not fit in the MAC channel"
}
place_edge_pins $west west Metal3 $first $pitch
place_edge_pins $east east Metal3 $first $pitch

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
