# One scan flip-flop has its scan enable tied low, so it captures D while its chain shifts.
read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  error "no scan flip-flop"
}
set flop [$block findInst [lindex [lsort $flops] 0]]

set low [odb::dbNet_create $block scan_damage_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_damage_tie]
[$tie findITerm L_LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan enable of [$flop getName] tied low"
write_db $::env(DAMAGE_TARGET)
