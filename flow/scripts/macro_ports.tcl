# MACRO PORTS
# The registers at each macro's pins are placed in the rows beside the pins before global placement and held
# there: first the data-in flops under their A_DIN pins, then the pin voters under the address pins, then the
# capture flops under their A_DOUT pins, and behind them the three copies of the address and enables in blocks
# 12 um apart, centred on the address pins.
set port_gap 12.0
set port_copy_rows 8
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

# Row of the given index away from the pin edge: {y orient}
proc port_row {macro index} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [$macro getBBox]
  set halo [expr {round($::port_halo * $dbu)}]
  set row_height $::row_height
  set core [$block getCoreArea]
  if {[$macro getOrient] eq "MX"} {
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

  # Copy blocks, filled to 60%, so that repair and hold buffers of the copy find room in them later
  set block_width 0
  foreach copy {a b c} {
    set width 0
    foreach inst [dict get $roles copy_$copy] {
      incr width [[$inst getMaster] getWidth]
    }
    set block_width [expr {max($block_width, int(ceil($width / 0.6 / $port_copy_rows / 480.0)) * 480)}]
  }
  set gap [expr {int(ceil($port_gap * $dbu / 480.0)) * 480}]
  set start [expr {(($address_x - (3 * $block_width + 2 * $gap) / 2) / 480) * 480}]
  set start [expr {min(max($start, $left), $right - 3 * $block_width - 2 * $gap)}]
  foreach copy {a b c} column {0 1 2} {
    set copy_left [expr {$start + $column * ($block_width + $gap)}]
    set cells [lsort -command {apply {{a b} {string compare [port_name $a] [port_name $b]}}} [dict get $roles copy_$copy]]
    set row 0
    set items {}
    set used 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$used + $width > $block_width} {
        lassign [port_row $macro [expr {$next_row + $row}]] y orient
        pack_row $items $y $orient $copy_left [expr {$copy_left + $block_width}]
        incr row
        set items {}
        set used 0
      }
      lappend items [list [expr {$copy_left + $used + $width / 2}] $inst]
      incr used $width
    }
    lassign [port_row $macro [expr {$next_row + $row}]] y orient
    pack_row $items $y $orient $copy_left [expr {$copy_left + $block_width}]

    # The block's box, for its placement group after global placement
    lassign [port_row $macro $next_row] first_y
    lassign [port_row $macro [expr {$next_row + $port_copy_rows - 1}]] last_y
    regexp {^g_ram\[([0-2])\]\.u_ram/u_macros/u_(data|check)$} $name -> ram kind
    dict set port_blocks tmr_${ram}${kind}_$copy [list $copy_left [expr {min($first_y, $last_y)}] \
      [expr {$copy_left + $block_width}] [expr {max($first_y, $last_y) + $row_height}] [dict get $roles copy_$copy]]
  }
  set count 0
  foreach inst $port_cells {
    incr count [expr {[string first $prefix [port_name $inst]] == 0}]
  }
  puts [format "%-36s %4d port cells beside the pins" $name $count]
}
