# Cells of each RAM wrapper that stand across a macro row from the band their macros face
set db_file $::env(SIDES_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macro rows by RAM: {bottom top}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_ram\\?\[([0-2])\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] belongs to no RAM"
  }
  set box [$inst getBBox]
  dict set rows $index [list [$box yMin] [$box yMax]]
}
if {[dict size $rows] != 3} {
  error "found the macro rows of [dict size $rows] RAMs, expected 3"
}
lassign [dict get $rows 0] pram_bottom pram_top
lassign [dict get $rows 1] xram_bottom xram_top
lassign [dict get $rows 2] yram_bottom yram_top

# The program RAM faces the fetch band, between the X and P rows, and X and Y face the MAC channel between their
# rows. A cell is in its band, beside one of the two macro rows that bound it (in the column or a halo), or
# across one of them.
set band [dict create 0 [list $xram_top $pram_bottom] 1 [list $yram_top $xram_bottom] 2 [list $yram_top $xram_bottom]]
set beside [dict create 0 [list $xram_bottom $pram_top] 1 [list $yram_bottom $xram_top] 2 [list $yram_bottom $xram_top]]
set names {0 PRAM 1 XRAM 2 YRAM}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^g_ram\\?\[([0-2])\\?\]\.u_ram/} [$inst getName] -> index]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [dict get $band $index] low high
  lassign [dict get $beside $index] row_low row_high
  if {$middle >= $low && $middle <= $high} {
    dict incr counts "$index band"
  } elseif {$middle >= $row_low && $middle <= $row_high} {
    dict incr counts "$index row"
  } else {
    dict incr counts "$index across"
  }
}
puts "database: $db_file"
puts [format "%-6s %8s %14s %14s" wrapper "in band" "beside a row" "across a row"]
foreach index {0 1 2} {
  set line [format "%-6s" [dict get $names $index]]
  foreach where {band row across} {
    set count [expr {[dict exists $counts "$index $where"] ? [dict get $counts "$index $where"] : 0}]
    append line [format " %14d" $count]
  }
  puts $line
}
set across 0
foreach index {1 2} {
  if {[dict exists $counts "$index across"]} {
    incr across [dict get $counts "$index across"]
  }
}
puts "X and Y wrapper cells across a macro row: $across"
