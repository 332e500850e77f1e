set failures 0

proc check {name passed {detail ""}} {
  if {$passed} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# UTILIZATION
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
# The outline was frozen at 52%. The registers at the macro pins of the RAM word path change, the voted copies
# of the APB state, the RAM access choice and the EX access state, and the register file's check of every word
# raise the synthesized area to 61.1% of the same outline (specification, RTL freeze).
check "utilization at the floorplan" [expr {abs($utilization - 61.1) <= 1.0}] [format "%.2f%%, not 61.1 +- 1%%" $utilization]
set scale [expr {double([$floorplan_block getDefUnits])}]
check "outline 3:2, long side north-south" [expr {abs([$core dy] / double([$core dx]) - 1.5) < 0.01}] \
  [format "core %.3f x %.3f um" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]

# The outline is frozen with the RTL.
set frozen {1091.04 1636.74}
check "outline frozen at [lindex $frozen 0] x [lindex $frozen 1] um" \
  [expr {[$core dx] == round([lindex $frozen 0] * $scale) && [$core dy] == round([lindex $frozen 1] * $scale)}] \
  [format "core %.3f x %.3f um" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# MACROS
# The RTL builds PRAM, XRAM and YRAM as g_ram[0], g_ram[1] and g_ram[2].
set orientation {PRAM R0 XRAM R0 YRAM MX}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![regexp {^g_ram\[([0-2])\]\.} $name -> index]} {
    check "macro $name belongs to a RAM" 0 "no RAM index in its name"
    continue
  }
  set ram [lindex {PRAM XRAM YRAM} $index]
  set size [regsub {.*_(512x[0-9]+)_.*} $master {\1}]
  set side [expr {$size eq "512x32" ? "west" : "east"}]
  set label "$ram $size"
  dict set macros $ram $side $box
  set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  check "$label flush with the $side edge" $edge "spans [microns [$box xMin]] to [microns [$box xMax]] um"
  check "$label orientation" [expr {[$inst getOrient] eq [dict get $orientation $ram]}] \
    "[$inst getOrient], not [dict get $orientation $ram]"
  check "$label on the manufacturing grid" [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
    "at [microns [$box xMin]] [microns [$box yMin]]"
  check "$label aligned to the rows" [expr {([$box yMin] - [$core yMin]) % $row_height == 0}] \
    "bottom edge at [microns [$box yMin]] um"
  check "$label fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
foreach ram {PRAM XRAM YRAM} {
  set pair [expr {[dict exists $macros $ram west] && [dict exists $macros $ram east]}]
  check "$ram has its 512x32 and 512x16 macros" $pair "found [expr {[dict exists $macros $ram] ? [dict keys [dict get $macros $ram]] : {none}}]"
  if {$pair} {
    set west [[dict get $macros $ram west] yMin]
    set east [[dict get $macros $ram east] yMin]
    check "$ram macros at one height" [expr {$west == $east}] "[microns $west] and [microns $east] um"
  }
}
if {[dict size $macros] == 3} {
  set order [lmap ram {YRAM XRAM PRAM} {[dict get $macros $ram west] yMin}]
  check "YRAM, XRAM and PRAM from south to north" [expr {$order eq [lsort -integer $order]}] "bottom edges $order"
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    check "$name halo" 0 "none"
    continue
  }
  check "$name halo" [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > 0}] "a side without margin"
  set keepout [list [expr {max([$core xMin], [$box xMin] - [$halo xMin])}] [expr {max([$core yMin], [$box yMin] - [$halo yMin])}] \
    [expr {min([$core xMax], [$box xMax] + [$halo xMax])}] [expr {min([$core yMax], [$box yMax] + [$halo yMax])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set extent [$blockage getBBox]
    if {![$blockage isSoft] && [$extent xMin] <= [lindex $keepout 0] && [$extent yMin] <= [lindex $keepout 1] && \
        [$extent xMax] >= [lindex $keepout 2] && [$extent yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  check "$name placement blockage" $covered "no hard blockage over the macro and its halo"
  set intruders {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [lindex $keepout 0] && [$cell_box xMin] < [lindex $keepout 2] && \
        [$cell_box yMax] > [lindex $keepout 1] && [$cell_box yMin] < [lindex $keepout 3]} {
      lappend intruders [$cell getName]
    }
  }
  check "$name keep-out free of cells" [expr {[llength $intruders] == 0}] "[llength $intruders] cells, [lrange $intruders 0 2]"
}

# PINS
proc expected_side {name} {
  foreach {pattern side} {pass_in_* west pass_out_* east smp_* south core_clk north core_rst_n north apb_* north
                          err_* north restart_* north scan_* north test_mode north} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set heights {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    check "pin $name placed" 0 "[llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set side unknown
  foreach {edge touches} [list west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
                               south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]] {
    if {$touches} {
      set side $edge
    }
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {$side ne [expected_side $name] || $level < $min_layer || $level > $max_layer} {
    lappend misplaced "$name on the $side edge on [[$box getTechLayer] getName]"
  }
  dict incr pins $side
  dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
check "pin sides and layers" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins, [lrange $misplaced 0 3]"
puts "pins by edge: $pins"

set bus {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend bus data\[$bit\]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend bus ctrl\[$bit\]
}
set channel_bottom [[dict get $macros YRAM west] yMax]
set channel_top [[dict get $macros XRAM west] yMin]
set previous -1
set faults {}
foreach signal $bus {
  set in [dict get $heights pass_in_$signal]
  set out [dict get $heights pass_out_$signal]
  if {$in != $out} {
    lappend faults "$signal at [microns $in] and [microns $out] um"
  }
  if {$in <= $previous || $in < $channel_bottom || $in > $channel_top} {
    lappend faults "$signal out of order or outside the MAC channel at [microns $in] um"
  }
  set previous $in
}
check "passing bus at equal heights in bit order in the MAC channel" [expr {[llength $faults] == 0}] [lrange $faults 0 3]

# SCAN CHAINS
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The port or the cell that drives a pin, through buffers and, for clocks, through clock gates.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst]} {
      set net [[input_pin $inst] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {none {}}
}

# The scan inputs and the scan_out port that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[single_input $inst] && [[output_pin $inst] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[output_pin $inst] getNet]]
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set chained 0
foreach {chain clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 apb_clk} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "branches to [llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[llength $flops] > [llength $scan_flops]} {
      set end "a loop"
      break
    }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
  }
  check "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]" [expr {$end eq "scan_out\[$chain\]" && [llength $flops] > 0}] \
    "ends at '$end'"
  set clocks [lsort -unique [lmap inst $flops {lindex [source_of [$inst findITerm CLK]] 1}]]
  check "chain $chain on $clock alone" [expr {$clocks eq $clock}] "clocks $clocks"
  set enables [lsort -unique [lmap inst $flops {lindex [source_of [$inst findITerm SCE]] 1}]]
  check "chain $chain shifts on scan_en" [expr {$enables eq "scan_en"}] "enables $enables"
  if {[llength $flops] > 0} {
    lassign [source_of [[lindex $flops end] findITerm D]] kind object
    set logic [expr {$kind eq "cell" && [$object findITerm CLK] eq "NULL" && [$object findITerm L_HI] eq "NULL" && [$object findITerm L_LO] eq "NULL"}]
    check "chain $chain ends on a flop fed by logic" $logic "[[lindex $flops end] getName] takes D from $kind [expr {$kind eq "cell" ? [$object getName] : $object}]"
  }
  puts "chain $chain: [llength $flops] flops on $clocks"
  incr chained [llength $flops]
}
check "every scan flop on a chain" [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops]"

# LAYERS
check "signal routing on Metal1 to Metal5" \
  [expr {$max_layer > 0 && $min_layer >= 1 && $max_layer <= [[$tech findLayer Metal5] getRoutingLevel]}] \
  "routing levels $min_layer to $max_layer"
set topmetal2 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        lappend topmetal2 [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend topmetal2 [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply [$bterm getName] $layer
      }
    }
  }
}
check "no TopMetal2 shape" [expr {[llength $topmetal2] == 0}] "on [lsort -unique $topmetal2]"
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supply $net] ? [lsort -unique [dict get $supply $net]] : {}}]
  check "$net pins on TopMetal1" [expr {$layers eq "TopMetal1"}] "pins on '$layers'"
}

puts "$failures failures"
exit [expr {$failures > 0}]
