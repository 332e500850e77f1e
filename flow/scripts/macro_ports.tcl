# MACRO PORTS
# The registers at each macro's pins are placed in the rows beside the pins before global placement and held
# there: first the data-in flops under their A_DIN pins, then the pin voters under the address pins, then the
# capture flops under their A_DOUT pins, and behind them the three copies of the address and enables in blocks
# 12 um apart, centred on the address pins.
set port_gap 12.0
set port_copy_rows 9
set port_halo 15.0

proc port_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_bit {name} {
  if {![regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} {
    error "no bit index in $name"
  }
  return $bit
}

proc pin_x {macro pin} {
  set iterm [$macro findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$macro getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Cells of one port by role: {role target_x inst}
proc port_roles {macro prefix} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set name [port_name $inst]
    if {[string first $prefix $name] != 0} continue
    if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] && ![regexp {/u_copy_[abc]/} $name]} continue
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    error "no cells under $prefix"
  }
  set address_x [expr {([pin_x $macro {A_ADDR[0]}] + [pin_x $macro {A_ADDR[8]}]) / 2}]
  set roles {}
  set flop_role {}
  foreach inst $cells {
    set name [port_name $inst]
    if {[regexp {/u_copy_([abc])/} $name -> copy]} {
      dict lappend roles copy_$copy $inst
    } elseif {[flop $inst] && [string match *pin_din* $name]} {
      dict lappend roles din [list [pin_x $macro "A_DIN\[[port_bit $name]\]"] $inst]
      dict set flop_role $name din
    } elseif {[flop $inst] && [string match *dout* $name]} {
      dict lappend roles dout [list [pin_x $macro "A_DOUT\[[port_bit $name]\]"] $inst]
      dict set flop_role $name dout
    } elseif {[flop $inst] && [string match *mismatch* $name]} {
      dict lappend roles voter [list $address_x $inst]
    } elseif {[flop $inst]} {
      error "port flop $name has no role"
    }
  }

  # Logic in front of a data flop goes with it, the rest (pin voters, copy comparison) under the address pins.
  foreach inst $cells {
    set name [port_name $inst]
    if {[flop $inst] || [regexp {/u_copy_[abc]/} $name]} continue
    set role voter
    set x $address_x
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_name [port_name [$load getInst]]
        if {[dict exists $flop_role $load_name]} {
          set role [dict get $flop_role $load_name]
          set x [pin_x $macro "A_[string toupper $role]\[[port_bit $load_name]\]"]
        }
      }
    }
    dict lappend roles $role [list $x $inst]
  }
  return [list $roles $address_x]
}

# Row of the given index away from the pin edge, or from the opposite edge: {y orient}
proc port_row {macro index {side pins}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [$macro getBBox]
  set halo [expr {round($::port_halo * $dbu)}]
  set row_height $::row_height
  set core [$block getCoreArea]
  if {([$macro getOrient] eq "MX") == ($side eq "pins")} {
    set edge [expr {[$box yMax] + $halo}]
    set first [expr {[$core yMin] + int(ceil(double($edge - [$core yMin]) / $row_height)) * $row_height}]
    set y [expr {$first + $index * $row_height}]
  } else {
    set edge [expr {[$box yMin] - $halo}]
    set first [expr {[$core yMin] + int(floor(double($edge - [$core yMin]) / $row_height)) * $row_height - $row_height}]
    set y [expr {$first - $index * $row_height}]
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [list $y [$row getOrient]]
    }
  }
  error "no row at [expr {$y / double($dbu)}] um beside [$macro getName]"
}

# Packs {target_x inst} items into one row, each as near its target as the row allows: left to right first,
# then back from the right end where the row overflows.
proc pack_row {items y orient left right} {
  set site 480
  set placed {}
  set cursor $left
  foreach item [lsort -integer -index 0 $items] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($cursor, (($target - $width / 2) / $site) * $site)}]
    lappend placed [list $x $width $inst]
    set cursor [expr {$x + $width}]
  }
  set limit $right
  for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $placed $index] x width inst
    set x [expr {min($x, (($limit - $width) / $site) * $site)}]
    if {$x < $left} {
      error "the port row at $y is full at [port_name $inst]"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::port_cells $inst
    set limit $x
  }
}

# Width of the blocks that hold the given copies at 50% over the given rows, so that repair and hold buffers of a
# copy find room in its block later. At 60%, the third repair round at global route of a trial without
# sg13g2_buf_1 could not legalize a flip-flop of the program RAM's check port (DPL-0016).
proc copy_block_width {copies rows} {
  set block_width 0
  foreach insts $copies {
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    set block_width [expr {max($block_width, int(ceil($width / 0.5 / $rows / 480.0)) * 480)}]
  }
  return $block_width
}

# Packs one copy into a block of the given rows from the given row away from the macro's pins, in name order, and
# returns the block's box. Every row takes an equal share of the cells, spread over the block's width, so that the
# free sites lie between the cells and not in empty rows.
proc pack_block {macro insts left width first_row rows {side pins}} {
  set cells [lsort -command {apply {{a b} {string compare [port_name $a] [port_name $b]}}} $insts]
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set share [expr {max(1, $total / $rows)}]
  set spread [expr {max(1.0, double($width) / $share)}]
  set row 0
  set items {}
  set used 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$used + $cell_width > $width || $used >= $share} {
      lassign [port_row $macro [expr {$first_row + $row}] $side] y orient
      pack_row $items $y $orient $left [expr {$left + $width}]
      incr row
      set items {}
      set used 0
    }
    lappend items [list [expr {$left + int(($used + $cell_width / 2) * $spread)}] $inst]
    incr used $cell_width
  }
  lassign [port_row $macro [expr {$first_row + $row}] $side] y orient
  pack_row $items $y $orient $left [expr {$left + $width}]

  if {$row >= $rows} {
    error "the copy block at row $first_row beside [port_name $macro] is full"
  }
  lassign [port_row $macro $first_row $side] first_y
  lassign [port_row $macro [expr {$first_row + $rows - 1}] $side] last_y
  return [list $left [expr {min($first_y, $last_y)}] [expr {$left + $width}] \
    [expr {max($first_y, $last_y) + $::row_height}]]
}

set port_cells {}
set port_blocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [port_name $macro]
  if {![regsub {/u_(data|check)$} $name {/u_\1_port/} prefix]} {
    error "macro $name has no port block"
  }
  lassign [port_roles $macro $prefix] roles address_x
  set box [$macro getBBox]
  set left [expr {max([[$block getCoreArea] xMin], [$box xMin] - round($port_halo * $dbu))}]
  set right [expr {min([[$block getCoreArea] xMax], [$box xMax] + round($port_halo * $dbu))}]

  # Each role takes as many rows as it fills to 70%, its cells dealt out in target order so that every row
  # spans the targets.
  set next_row 0
  foreach role {din voter dout} {
    if {![dict exists $roles $role]} continue
    set items [lsort -integer -index 0 [dict get $roles $role]]
    set width 0
    foreach item $items {
      incr width [[[lindex $item 1] getMaster] getWidth]
    }
    set rows [expr {max(1, int(ceil($width / (0.7 * ($right - $left)))))}]
    set units {}
    foreach item $items {
      dict lappend units [lindex $item 0] $item
    }
    set shares [lrepeat $rows {}]
    set index 0
    dict for {target unit} $units {
      set row [expr {$index % $rows}]
      lset shares $row [concat [lindex $shares $row] $unit]
      incr index
    }
    foreach share $shares row [lsearch -all $shares *] {
      lassign [port_row $macro [expr {$next_row + $row}]] y orient
      pack_row $share $y $orient $left $right
    }
    incr next_row $rows
  }

  # Copy blocks, three side by side centred on the address pins, each later the box of its placement group
  set block_width [copy_block_width [lmap copy {a b c} {dict get $roles copy_$copy}] $port_copy_rows]
  set gap [expr {int(ceil($port_gap * $dbu / 480.0)) * 480}]
  set start [expr {(($address_x - (3 * $block_width + 2 * $gap) / 2) / 480) * 480}]
  set start [expr {min(max($start, $left), $right - 3 * $block_width - 2 * $gap)}]
  regexp {^g_ram\[([0-2])\]\.u_ram/u_macros/u_(data|check)$} $name -> ram kind
  foreach copy {a b c} column {0 1 2} {
    set copy_left [expr {$start + $column * ($block_width + $gap)}]
    set box [pack_block $macro [dict get $roles copy_$copy] $copy_left $block_width $next_row $port_copy_rows]
    dict set port_blocks tmr_${ram}${kind}_$copy [list {*}$box [dict get $roles copy_$copy]]
  }
  set count 0
  foreach inst $port_cells {
    incr count [expr {[string first $prefix [port_name $inst]] == 0}]
  }
  puts [format "%-36s %4d port cells beside the pins" $name $count]
}

# SLOT AND ACCESS COPIES
# The three copies of a RAM's slot choice drive the enables of both its macros, so their blocks stand in the
# column between the two macros, 12 um apart, in the rows next to the pins. The copies of the core's EX access
# state stand in the same column on the fetch side of the X RAM, between the core and the X and Y slot copies.
# Each set takes as few rows as fit the column, four at least, which keeps the program RAM's blocks clear of the
# TMR stripes below them.
set column_copies {}
set column_macros {}
foreach inst [$block getInsts] {
  set name [port_name $inst]
  if {[regexp {^g_ram\[([0-2])\]\.u_ram/u_copy_([abc])/} $name -> ram copy]} {
    dict lappend column_copies ${ram}slot $copy $inst
  } elseif {[regexp {^u_core/u_copy_([abc])/} $name -> copy]} {
    dict lappend column_copies core $copy $inst
  } elseif {[regexp {^g_ram\[([0-2])\]\.u_ram/u_macros/u_(data|check)$} $name -> ram kind]} {
    dict set column_macros $ram $kind $inst
  }
}
foreach {copy_set ram side} {0slot 0 pins 1slot 1 pins 2slot 2 pins core 1 back} {
  set members {}
  foreach {copy inst} [dict get $column_copies $copy_set] {
    dict lappend members $copy $inst
  }
  set data_macro [dict get $column_macros $ram data]
  set column_left [expr {[[$data_macro getBBox] xMax] + round($port_halo * $dbu)}]
  set column_right [expr {[[[dict get $column_macros $ram check] getBBox] xMin] - round($port_halo * $dbu)}]
  set gap [expr {int(ceil($port_gap * $dbu / 480.0)) * 480}]

  # The slot copies take 18 to 20 rows (33 bits of state a copy), so they share rows with the macros' own copy
  # blocks. In 8 rows the check macro's blocks were wider than the macro and its halo, the core's edge pushed
  # them into the column, and copy C stood 0.96 um from the check port's copy A. In 9 rows they fit, and a block
  # that still reaches the column narrows it to a port gap. The access copies stand on the far side of the row
  # from the port blocks and share no rows with them.
  dict for {port_block box} $port_blocks {
    if {$side ne "pins" || ![regexp "^tmr_${ram}(data|check)_" $port_block]} continue
    lassign $box block_left - block_right
    if {$block_right + $gap <= $column_left || $block_left - $gap >= $column_right} continue
    if {$block_left + $block_right > $column_left + $column_right} {
      set column_right [expr {$block_left - $gap}]
    } else {
      set column_left [expr {$block_right + $gap}]
    }
  }
  set rows 4
  while {3 * [copy_block_width [dict values $members] $rows] + 2 * $gap > $column_right - $column_left} {
    incr rows
  }
  set block_width [copy_block_width [dict values $members] $rows]
  set start [expr {(($column_left + $column_right - 3 * $block_width - 2 * $gap) / 2 / 480) * 480}]
  foreach copy {a b c} column {0 1 2} {
    set copy_left [expr {$start + $column * ($block_width + $gap)}]
    set box [pack_block $data_macro [dict get $members $copy] $copy_left $block_width 0 $rows $side]
    dict set port_blocks tmr_${copy_set}_$copy [list {*}$box [dict get $members $copy]]
  }
  puts [format "%-36s %4d copy cells in %d rows between the macros" tmr_${copy_set}_a-c \
    [llength [concat {*}[dict values $members]]] $rows]
}
