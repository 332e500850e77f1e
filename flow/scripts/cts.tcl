source flow/scripts/common.tcl
read_libraries {slow fast}
read_db $::env(FLOW_DIR)/4_place.odb
read_constraints constraints/func.sdc
source flow/scripts/rc.tcl
set_dont_use $dont_use_cells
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

# CLOCK NETS ROUND THE MACROS
# The H-tree puts branch buffers where its geometry says, and a buffer whose point falls on an SRAM is pushed out to
# the nearest free row. In r11 the branch buffers of the west fetch band (levels 4 to 6 under clkbuf_3_1_1) all landed
# below XRAM's west macro while their leaves lie above it; no wire crosses a macro north-south, so six level-6 nets ran
# round the macro's east end with up to 235 fF of wire and 316 ps of slew at the typical corner on the global routes.
# A load lies across a macro from its driver when the macro with its halo spans both in x and lies between them in y.
# Such a driver moves into the central column beside the macro when all its loads lie across, and otherwise a new
# buffer there takes the loads across; from the column both nets run straight. The check runs again after the SRAM
# taps, which can hang a macro clock pin on any tree net.
set clock_halo 15.0
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {core_clk apb_clk} {[$block findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|sighold)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Macro boxes with their halo, and beside each a point in the column (its free side, at half its height).
proc macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::clock_halo * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set yh [expr {[$box yMax] + $halo}]
    set y [expr {($yl + $yh) / 2}]
    if {[$core xMax] - $xh > $xl - [$core xMin]} {
      set x [expr {$xh + 2 * $dbu}]
    } else {
      set x [expr {$xl - 8 * $dbu}]
    }
    lappend boxes [list [$inst getName] $xl $yl $xh $yh $x $y]
  }
  return $boxes
}

proc across {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box name xl yl xh yh
    if {min($x1, $x2) >= $xl && max($x1, $x2) <= $xh && min($y1, $y2) <= $yl && max($y1, $y2) >= $yh} {
      return $box
    }
  }
  return ""
}

proc crossing_clock_nets {} {
  set boxes [macro_boxes]
  set found {}
  foreach net [clock_tree_nets] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [pin_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] x y
      if {[across $boxes $dx $dy $x $y] ne ""} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc untangle_clock_nets {tag} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set moved 0
  set split 0
  foreach net [clock_tree_nets] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [pin_xy $driver] dx dy
    set loads {}
    set over {}
    set dummies {}
    set box ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # The tree's dummy loads only add capacitance to balance the tree, and go where their driver goes.
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lappend loads $iterm
      lassign [pin_xy $iterm] x y
      set crossed [across $boxes $dx $dy $x $y]
      if {$crossed ne "" && ($box eq "" || [lindex $crossed 0] eq [lindex $box 0])} {
        set box $crossed
        lappend over $iterm
      }
    }
    if {$box eq ""} continue
    lassign $box name - - - - cx cy
    set inst [$driver getInst]
    # A tree buffer that drives only loads across moves, if its own input and all its loads run straight from there.
    set movable [expr {[llength $over] == [llength $loads] && [$inst getGroup] eq "NULL"
                       && [[$inst getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
                       && [$inst getPlacementStatus] eq "PLACED"}]
    if {$movable} {
      set input [[$inst findITerm A] getNet]
      set source [net_driver $input]
      if {$source ne ""} {
        lassign [pin_xy $source] sx sy
        if {[across $boxes $sx $sy $cx $cy] ne ""} { set movable 0 }
      } else {
        set movable 0
      }
      foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        if {[across $boxes $cx $cy $x $y] ne ""} { set movable 0 }
      }
    }
    if {$movable} {
      $inst setLocation $cx $cy
      foreach dummy $dummies {
        $dummy setLocation $cx $cy
      }
      incr moved
      continue
    }
    set pins [lmap iterm $over {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [expr {$cx / double($dbu)}] \
      [expr {$cy / double($dbu)}]] -buffer_name clkcol_${tag}_$split -net_name clkcolnet_${tag}_$split
    incr split
  }
  return "$moved tree buffers moved into the column beside a macro, $split nets split there"
}

# CLOCK PORTS AND GATES
# The port's driver (sg13g2_buf_4 in the SDC) fed the two tree roots, 0.8 and 1.1 mm away, through 238 fF of
# wire: 340 ps at the roots' inputs at the typical corner. The port net is cut into pieces of at most 250 um by
# sg13g2_buf_16 from the port along the way to its nearest load.
proc buffer_clock_port {port piece} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] - px py
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set nearest ""
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  lassign $nearest distance tx ty
  set count [expr {int(ceil($distance / double($piece * $dbu)))}]
  if {$count <= 1} {
    return 0
  }
  # Points from the port, north-south first since the pins stand on the north edge, then east-west.
  set core [$block getCoreArea]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set step [expr {$i == 0 ? 5 * $dbu : $i * $piece * $dbu}]
    set dy [expr {min($step, abs($ty - $py))}]
    set dx [expr {min($step - $dy, abs($tx - $px))}]
    set x [expr {$px + ($tx > $px ? $dx : -$dx)}]
    set y [expr {$py + ($ty > $py ? $dy : -$dy)}]
    set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 10 * $dbu)}]
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  # insert_buffer makes its names unique, so each new buffer is found as the driver of the load it took.
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set load [lindex $loads 0]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [lindex $points $i] \
      -buffer_name clkport_${port}_$i -net_name clkportnet_${port}_$i
    set load [[[net_driver [$load getNet]] getInst] findITerm A]
    set pins [get_pins "[[$load getInst] getName]/A"]
  }
  if {[$load getNet] ne $net} {
    error "the buffers on $port do not chain to its port"
  }
  return $count
}

# A clock gate (sg13g2_slgcp_1, the only drive there is) that drives a single tree buffer gets that buffer beside it:
# the regfile gates reached their subtree roots through 120 um of wire, 150 to 180 ps at the typical corner.
proc pull_gated_roots {} {
  set pulled 0
  foreach net [clock_tree_nets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} || [$inst getGroup] ne "NULL"
        || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    incr pulled
  }
  return $pulled
}

puts "[buffer_clock_port core_clk 250] buffers on core_clk from the port, [buffer_clock_port apb_clk 250] on apb_clk"
puts "[pull_gated_roots] gated subtree roots pulled to their clock gates"
puts [untangle_clock_nets tree]
puts "[join_stripes] clock buffers joined the TMR stripes"
detailed_placement
estimate_parasitics -placement
puts "[llength [crossing_clock_nets]] clock nets with a load across a macro from the driver"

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
puts [untangle_clock_nets sram]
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

set crossing [lmap net [crossing_clock_nets] {$net getName}]
puts "[llength $crossing] clock nets with a load across a macro from the driver [join $crossing {, }]"
global_connect
check_supply
write_db $::env(FLOW_DIR)/5_cts.odb
