source flow/scripts/common.tcl
read_libraries {slow fast}
read_db $::env(FLOW_DIR)/4_place.odb
set block [ord::get_db_block]
set damage $::env(DAMAGE)
set folder $::env(FLOW_DIR)/damaged
file mkdir $folder

# DAMAGE
set input [open constraints/func.sdc]
set sdc [read $input]
close $input
switch $damage {
  constraint {
    append sdc "set_false_path -from \[get_ports smp_in_parity\]\n"
    set expected {warnings, the first: .*smp_in_parity}
  }
  endpoint {
    regsub -all -line {^set_output_delay .*\$sample_outputs$} $sdc {} sdc
    set expected {check_setup finds faults}
  }
  macro {
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq {g_ram[1].u_ram/u_macros/u_data}} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 20000}] $y
        $inst setPlacementStatus FIRM
      }
    }
    set expected {DPL-}
  }
  supply {
    set inst [lindex [$block getInsts] 100]
    [$inst findITerm VDD] disconnect
    set expected {supply pins without a net}
  }
}
set output [open $folder/$damage.sdc w]
puts -nonewline $output $sdc
close $output

# CHECKS
# The same checks and order as at the end of place.tcl.
if {[catch {
  read_constraints $folder/$damage.sdc
  check_constraints $folder/${damage}_check_setup.rpt
  check_placement -verbose
  check_supply
} message]} {
  puts "Error: $message"
  exit [expr {![regexp $expected $message]}]
}
puts "the $damage damage passed every check"
exit 1
