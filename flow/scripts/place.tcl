source flow/scripts/common.tcl
read_libraries {slow fast}
read_db $::env(FLOW_DIR)/3_pdn.odb
read_constraints constraints/func.sdc
source flow/scripts/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width 480
set row_height 3780

set_dont_use $dont_use_cells

# TMR STRIPES
# Each copy, with its voters, next-state logic and reset synchronizer, keeps to its own stripes.
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(?:ctrl|apb_dispatch)/u_copy_([abc])/|/u_hs_([abc])/} [$inst getName] -> copy handshake]} {
    dict lappend copies $copy$handshake $inst
  }
}
set stripe_width [expr {112 * $site_width}]
set copy_area 0.0
dict for {copy insts} $copies {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getWidth] > $stripe_width / $site_width * $site_width} {
      error "[$inst getName] ([$master getName]) is wider than a stripe"
    }
  }
  set copy_area [expr {max($copy_area, $area)}]
}

source flow/scripts/macro_ports.tcl

# The stripes fill a zone about as wide as high in the middle of the fetch band, with the cells at 60% of
# the stripe area. A stripe pitch of 138 sites keeps the gaps at 12 um or more on the site grid. Stripes of
# 112 sites hold a cluster of logic close to its own shape. At 18 um (r25, r26) a copy's AGU step stood in one
# stripe over 200 um of height, its nets ran along the same few vertical tracks, and the global routes of
# those nets came out 3 to 4 times their length.
set stripe_pitch [expr {138 * $site_width}]
set stripe_area [expr {$copy_area / 0.6}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_ram\\?\[([01])\\?\]} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set edge($index) [expr {$index == 1 ? [$box yMax] + [$halo yMax] : [$box yMin] - [$halo yMin]}]
  }
}

# The band ends a port gap short of the macro port blocks that face it, whose copies would otherwise stand
# beside cells of another copy in the top stripe rows.
dict for {name box} $port_blocks {
  if {![regexp {^tmr_([01]|core)} $name -> index]} continue
  if {$index eq "core"} {
    set index 1
  }
  set gap [expr {round($port_gap * $dbu)}]
  set edge($index) [expr {$index == 1 ? max($edge(1), [lindex $box 3] + $gap) : min($edge(0), [lindex $box 1] - $gap)}]
}
set band_bottom [expr {[$core yMin] + int(ceil(double($edge(1) - [$core yMin]) / $row_height)) * $row_height}]
set band_rows [expr {($edge(0) - $band_bottom) / $row_height}]
set stripes [expr {max(1, int(round(sqrt(5.0 * $stripe_area) / (3 * $stripe_pitch))))}]
set zone_rows [expr {min($band_rows, int(ceil($stripe_area / ($stripes * $stripe_width * $row_height))))}]
set stripes [expr {int(ceil($stripe_area / ($zone_rows * $row_height * double($stripe_width))))}]
set zone_width [expr {(3 * $stripes - 1) * $stripe_pitch + $stripe_width}]
set zone_height [expr {$zone_rows * $row_height}]
set zone_left [expr {(([$core xMin] + [$core xMax] - $zone_width) / 2) / $site_width * $site_width}]
set zone_bottom [expr {$band_bottom + ($band_rows - $zone_rows) / 2 * $row_height}]
set zone_top [expr {$zone_bottom + $zone_height}]
puts [format "TMR zone %.2f x %.2f um at (%.2f, %.2f), %d stripes a copy for %.0f um2 of cells" \
  [expr {$zone_width / double($dbu)}] [expr {$zone_height / double($dbu)}] [expr {$zone_left / double($dbu)}] \
  [expr {$zone_bottom / double($dbu)}] $stripes [expr {$copy_area / $dbu / $dbu}]]
set boxes {}
for {set stripe 0} {$stripe < 3 * $stripes} {incr stripe} {
  set left [expr {$zone_left + $stripe * $stripe_pitch}]
  dict lappend boxes [lindex {a b c} [expr {$stripe % 3}]] [list $left $zone_bottom [expr {$left + $stripe_width}] $zone_top]
}

# GLOBAL PLACEMENT
# The placer reads a region of several boxes as its bounding box, so the copies are first placed freely.
# They are then drawn into their stripes in the same order and fixed there, and the rest is placed again.
# The target density stands above the average utilization, 0.60 of the free area outside the macros. At 0.60 every
# bin had to fill to the average, so the cells that the packed stripes displace flowed on across the XRAM row and
# the nets of the dual MAC and the register file overflowed the routes there. At 0.72 the clock tree's buffers found
# no room and legalization pushed cells up to 490 um (runs/r43_placement_density.rst).
set density 0.66
global_placement -density $density

proc pack {insts boxes rows row_height sites} {
  set total 0.0
  set cells {}
  foreach inst $insts {
    set total [expr {$total + [[$inst getBBox] getDX]}]
    set name [copy_name $inst]
    if {[dict exists $sites $name]} {
      lappend cells [list {*}[dict get $sites $name] $inst]
    } else {
      lappend cells [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  set cells [lsort -index 2 -command compare_names $cells]
  set stripe_share [expr {$total / [llength $boxes]}]
  set row_share [expr {$stripe_share / $rows}]
  set done 0.0
  set columns {}
  foreach cell [lsort -integer -index 0 $cells] {
    dict lappend columns [expr {min(int($done / $stripe_share), [llength $boxes] - 1)}] $cell
    set done [expr {$done + [[[lindex $cell 2] getBBox] getDX]}]
  }
  dict for {stripe column} $columns {
    lassign [lindex $boxes $stripe] left bottom right top
    set row 0
    set used 0
    set filling {}
    foreach cell [lsort -integer -index 1 $column] {
      set width [[[lindex $cell 2] getBBox] getDX]
      if {$used >= $row_share || $left + $used + $width > $right} {
        place_row $filling $left $right [expr {$bottom + $row * $row_height}]
        incr row
        set used 0
        set filling {}
      }
      if {$row >= $rows} {
        error "the stripes of [[lindex $cell 2] getName] are full"
      }
      lappend filling $cell
      incr used $width
    }
    place_row $filling $left $right [expr {$bottom + $row * $row_height}]
  }
}

# The rows of a stripe are filled in order of y, and each row in order of x, so that a
# cluster of logic keeps its shape as far as the stripe width allows. The free sites of a row are shared out between
# its cells. Abutted from the left edge, r32's rows stood at 85 to 98% over the first 60% of each stripe and nearly
# empty over the last 30%, and r33's last router violations were pin-access shorts in those rows.
proc place_row {cells left right y} {
  set used 0
  foreach cell $cells {
    incr used [[[lindex $cell 2] getBBox] getDX]
  }
  set free [expr {max(0, ($right - $left - $used) / $::site_width)}]
  set count [llength $cells]
  set x $left
  set index 0
  foreach cell [lsort -integer -index 0 $cells] {
    set inst [lindex $cell 2]
    $inst setLocation [expr {$x + $free * $index / $count * $::site_width}] $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getBBox] getDX]
    incr index
  }
}

# The three copies are packed in one order, taken from the mean position of each cell's three twins, so that
# the twins of a voted bit sit side by side in neighbouring stripes and the voter nets stay short.
proc copy_name {inst} {
  regsub {u_copy_[abc]/|u_hs_[abc]/} [$inst getName] {} name
  return $name
}

proc compare_names {first second} {
  string compare [copy_name $first] [copy_name $second]
}

set sums {}
dict for {copy insts} $copies {
  foreach inst $insts {
    dict lappend sums [copy_name $inst] [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  }
}
set sites {}
set unpaired 0
dict for {name coordinates} $sums {
  if {[llength $coordinates] != 6} {
    incr unpaired
    continue
  }
  lassign $coordinates x1 y1 x2 y2 x3 y3
  dict set sites $name [list [expr {($x1 + $x2 + $x3) / 3}] [expr {($y1 + $y2 + $y3) / 3}]]
}
puts "$unpaired copy cells without three twins keep their own position"

dict for {copy insts} $copies {
  pack $insts [dict get $boxes $copy] $zone_rows $row_height $sites
}

# Blockages keep other cells out of the stripes while the rest is placed, since the stripes become exclusive
# regions afterwards and a cell left inside one would be pushed far away. The buffers that timing-driven
# placement tries are dropped, because repair_design builds every fanout tree later.
# The second placement starts with a density penalty about 600 times the default, so that cells move only as far as the
# packed stripes push them. At the default, the first iterations follow the wire length alone and drew the dual MAC
# across the XRAM row towards the stripes and the register file into the MAC channel, while the first placement
# keeps both in their bands (r25: 3,689 of 7,813 dual MAC cells north of the row).
set stripe_blockages {}
dict for {copy stripe_boxes} $boxes {
  foreach box $stripe_boxes {
    lappend stripe_blockages [odb::dbBlockage_create $block {*}$box]
  }
}
global_placement -density $density -skip_initial_place -timing_driven -keep_resize_below_overflow 0 \
  -init_density_penalty 0.05
foreach blockage $stripe_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
dict for {name box} $port_blocks {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lrange $box 0 3]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lindex $box 4] {
    $group addInst $inst
  }
}

dict for {copy insts} $copies {
  set region [odb::dbRegion_create $block tmr_$copy]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $boxes $copy] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region tmr_$copy]
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
}

# SCAN CHAINS
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      error "the clock of [$inst getName] comes from [$source getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A synchronizer stage takes its D from a flop, a port or a tie cell. Only a flop fed by logic may end a chain.
proc may_end_chain {inst} {
  set net [[$inst findITerm D] getNet]
  set source [driver $net]
  if {[llength [$net getBTerms]] > 0 || $source eq "NULL"} {
    return 0
  }
  return [expr {[$source findITerm CLK] eq "NULL" && [$source findITerm L_HI] eq "NULL" && [$source findITerm L_LO] eq "NULL"}]
}

set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict lappend domains [clock_port $inst] $inst
  }
}
set chains {}
foreach {clock first count} {core_clk 0 7 apb_clk 7 1} {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }

  # Serpentine order in bands of four rows from north to south, cut into equal chains.
  set band [expr {4 * $row_height}]
  set ordered {}
  foreach inst [dict get $domains $clock] {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set row [expr {([$core yMax] - $y) / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $ordered]] {lindex $item 2}]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && ![may_end_chain [lindex $flops $last]]} {incr last -1} {}
    if {$last < 0} {
      error "chain [expr {$first + $chain}] has no flop that may end it"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    dict set chains [expr {$first + $chain}] $flops
  }
  dict unset domains $clock
}
if {[dict size $domains] > 0} {
  error "scan flops on other clocks: [dict keys $domains]"
}

dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The netlist ties scan_out to 0 until the chain takes it over.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  if {[llength [$tie getITerms]] != 1 || [[driver $tie] findITerm L_LO] eq "NULL"} {
    error "scan_out\[$chain\] is not tied low"
  }
  odb::dbInst_destroy [driver $tie]
  $scan_out disconnect
  odb::dbNet_destroy $tie
  $scan_out connect $previous
  puts [format "chain %d  %-8s %5d flops" $chain [clock_port [lindex $flops 0]] [llength $flops]]
}

# REPAIR AND LEGALIZATION
# The repair sees scan_en and test_mode free, so that their nets are buffered and shift paths are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
# Fanout trees are built by location. Gain-based buffering groups the loads by slack instead, and its trees
# spanned the die and overflowed global routing. Slews are repaired to half the limit, because a single-size gate
# left on a long net loses most of a nanosecond once the net is routed (a sg13g2_nand4_1 on 94 fF at 1.70 ns took
# 1.61 ns on r33's worst path).
repair_design -slew_margin 50 -match_cell_footprint
join_stripes
detailed_placement

# SETUP REPAIR
# Legalization spreads the cells that a repair stacked on one spot, so a second round repairs the paths that the
# first legalization broke. Rebuffering puts each new buffer on its driver's pin, and on a net with one critical
# load it isolated the other load again and again. In r14's second round it stacked 29 sg13g2_buf_1 on one point
# of g_ram[0]'s syndrome net, 2.7 ns at no wire and 3.9 ns once legalization spread them. The last round therefore
# starts without chains and only sizes, as the tree stage does, so that the stage ends on a legal placement's figure.
estimate_parasitics -placement
report_slack "before setup repair"
foreach round {1 2 3} {
  puts "[remove_buffer_chains] chained repair buffers removed"
  set buffering [expr {$round < 3 ? {} : {-skip_buffering}}]
  repair_timing -setup -repair_tns 100 -match_cell_footprint {*}$buffering
  puts "[join_stripes] repair cells joined the TMR stripes"
  detailed_placement
  estimate_parasitics -placement
  report_slack "after setup repair round $round"
}

# CHECKS
# The SDC is read again to restore its case analysis, under which scan_en has no input delay.
global_connect
read_constraints constraints/func.sdc
check_constraints $::env(FLOW_DIR)/reports/4_place_check_setup.rpt
check_placement -verbose
check_supply

write_db $::env(FLOW_DIR)/4_place.odb
