# Reads the hand-off netlist with supplies against the kit's LEF, as the top's LVS and placement read it. Every cell
# of the final database must be there, with each supply pin on VDD or VSS.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/oliveira_dsp_lvs.v
link_design oliveira_dsp
set block [ord::get_db_block]
set failures {}

# CELLS
set input [open $::env(FLOW_DIR)/6_final.def]
while {[gets $input line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> expected]} break
}
close $input
set found [llength [$block getInsts]]
if {![info exists expected]} {
  lappend failures "no COMPONENTS line in 6_final.def"
} elseif {$found != $expected} {
  lappend failures "$found cells, the final database has $expected"
}

# SUPPLIES
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    lappend failures "no supply port $supply"
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  lappend failures "[llength $open] supply pins off VDD and VSS, the first: [lindex $open 0]"
}

puts "cells: $found of [expr {[info exists expected] ? $expected : "?"}] in the final database"
foreach failure $failures {
  puts "FAIL $failure"
}
puts "HANDOFF LVS NETLIST [expr {[llength $failures] ? "FAIL" : "PASS"}]"
