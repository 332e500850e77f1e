# The partition's own port timing under a mode's SDC (env MODE) at one corner (env CORNER), with the hand-off SPEF
source flow/scripts/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(FLOW_DIR)/handoff
read_libraries $corner
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $views/oliveira_dsp_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# HAND-OFF SDC
# Written with the budgets resolved to the reference register that the slow corner's clock tree gives.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/oliveira_dsp_$mode.sdc
}
if {![info exists ::env(PORT_TIMING)]} {
  exit
}

# PORT PATHS
# For an input, the latest (max) or earliest (min) arrival at the port that its worst check allows. For an output,
# the arrival of its worst path. Both count from the launching clock edge at the clock ports.
set output [open $::env(PORT_TIMING) w]
puts $output "port\tdirection\tdelay\ttime"
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port $ports {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -sort_by_slack]
      }
      if {[llength $ends] == 0} continue
      set end [lindex $ends 0]
      set start [[$end path] start_path]
      if {$direction eq "input"} {
        set time [expr {[$end data_required_time] - [$end data_arrival_time] + [$start arrival]}]
      } else {
        set time [$end data_arrival_time]
      }
      puts $output [format "%s\t%s\t%s\t%.4f" [get_full_name $port] $direction $delay [sta::time_sta_ui $time]]
    }
  }
}
close $output
