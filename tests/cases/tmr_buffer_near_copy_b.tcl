# A buffer outside the copies drives one copy A flip-flop and is placed on a copy B cell.
read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]

proc first_cell {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no flip-flop matches $pattern"
}

set flop [first_cell $block {^u_ctrl/u_copy_a/}]
set neighbour [first_cell $block {^u_ctrl/u_copy_b/}]
set data [$flop findITerm D]
set old_net [$data getNet]
set new_net [odb::dbNet_create $block tmr_damage_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] tmr_damage_buffer]
$data disconnect
$data connect $new_net
[$buffer findITerm A] connect $old_net
[$buffer findITerm X] connect $new_net
set location [$neighbour getLocation]
$buffer setLocation [lindex $location 0] [lindex $location 1]
$buffer setPlacementStatus PLACED
puts "tmr_damage_buffer drives [$flop getName] and sits on [$neighbour getName]"
write_db $::env(DAMAGE_TARGET)
