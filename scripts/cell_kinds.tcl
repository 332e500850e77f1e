# Counts the cells of a database by kind, from the master and the instance name. With CELLS_TSV set, it also
# writes every cell with its kind and box, for the layout picture.
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A tree buffer is found by the clock net that it drives, because the tree step names its buffers in several ways.
# A dummy load of the tree (clkload) drives nothing.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {^sg13g2_(fill|decap)} $master]} { return filler }
  if {[regexp {tap} $master]} { return tap }
  if {$master eq "sg13g2_antennanp"} { return antenna }
  if {$master in {sg13g2_tiehi sg13g2_tielo}} { return tie }
  if {[regexp {^sg13g2_sdf} $master]} { return scan_flop }
  if {[regexp {^sg13g2_slgcp} $master]} { return clock_gate }
  if {[regexp {^sg13g2_(buf|inv)_} $master] && ([string match clkload* $leaf] || [drives_clock $inst])} {
    return clock_buffer
  }
  if {[regexp {^hold[0-9]+$} $leaf]} { return hold_buffer }
  if {[regexp {^(fanout|rebuffer|wire|input|output|load_slew|max_cap|split)[0-9]*$|^slew_} $leaf]} {
    return repair_buffer
  }
  return logic
}

set order {logic scan_flop clock_buffer clock_gate hold_buffer repair_buffer tie antenna filler tap macro}
set counts [dict create]
foreach name $order {
  dict set counts $name 0
}
if {[info exists ::env(CELLS_TSV)]} {
  set table [open $::env(CELLS_TSV) w]
  puts $table "instance\tmaster\tkind\tx0\ty0\tx1\ty1"
}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  dict incr counts $kind
  if {[info exists table] && $kind ne "filler"} {
    set box [$inst getBBox]
    puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $kind \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
  }
}
if {[info exists table]} {
  close $table
}

# REPORT
set placed 0
foreach name $order {
  puts [format "%-14s %7d" $name [dict get $counts $name]]
  if {$name ni {filler tap macro}} {
    incr placed [dict get $counts $name]
  }
}
puts [format "%-14s %7d" placed $placed]
if {[dict get $counts logic] == 0 || [dict get $counts macro] != 6} {
  error "the database holds no logic or not the six SRAM macros"
}
