# Reads the partition's timing model (env MODEL_LIB) into a top that places it twice, and compares the port paths
# with the partition's own (env PORT_TIMING) within TOLERANCE_NS.
read_liberty $::env(MODEL_LIB)
read_verilog tests/cases/payload_pair.v
link_design payload_pair
sta::redirect_string_begin
read_sdc tests/cases/payload_pair.sdc
set log [sta::redirect_string_end]
if {[regexp -line -nocase {^.*warning.*$} $log warning]} {
  error "tests/cases/payload_pair.sdc: $warning"
}
set tolerance $::env(TOLERANCE_NS)

# PARTITION
set input [open $::env(PORT_TIMING)]
gets $input header
if {$header ne "port\tdirection\tdelay\ttime"} {
  error "$::env(PORT_TIMING) has no port table header"
}
set block [dict create]
while {[gets $input line] >= 0} {
  lassign [split $line "\t"] port direction delay time
  if {![string is double -strict $time]} {
    error "$::env(PORT_TIMING): cannot read '$line'"
  }
  dict set block $port,$delay $time
}
close $input
if {[dict size $block] == 0} {
  error "$::env(PORT_TIMING) lists no port"
}

# The time of a port's worst path, counted as in the partition, or an empty string if there is none
proc port_time {direction delay pin} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $pin -path_delay $delay -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $pin -path_delay $delay -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  if {$direction eq "input"} {
    set time [expr {[$end data_required_time] - [$end data_arrival_time] + [[[$end path] start_path] arrival]}]
  } else {
    set time [$end data_arrival_time]
  }
  return [sta::time_sta_ui $time]
}

# Differences are gathered by bus. The model keeps one clock-to-output arc, the latest, so the earliest arrival at an
# output is shown but not judged. Neither is the bound on the reset inputs, which the model turns into setup arcs.
set failures {}
set groups [dict create]
proc compare {group delay name block_time top_time judged} {
  global failures groups tolerance
  set difference [expr {$top_time - $block_time}]
  set key [list $group $delay $judged]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  } else {
    dict set groups $key [list 1 $difference $difference]
  }
  if {$judged && abs($difference) > $tolerance} {
    lappend failures [format "%s %s: model %.3f ns, partition %.3f ns" $name $delay $top_time $block_time]
  }
}

# PORTS OF BOTH COPIES
foreach port [get_ports *] {
  set top_name [get_full_name $port]
  if {![regexp {^(west|east)_(([^\[]*).*)$} $top_name -> side name bus]} continue
  set direction [get_property $port direction]
  foreach delay {max min} {
    set top_time [port_time $direction $delay $port]
    if {![dict exists $block $name,$delay]} {
      if {$top_time ne ""} {
        lappend failures "$top_name $delay: a path in the model, none in the partition"
      }
      continue
    }
    if {$top_time eq ""} {
      lappend failures "$top_name $delay: no path in the model"
      continue
    }
    set judged [expr {!($direction eq "output" && $delay eq "min") && $bus ni {core_rst_n apb_rst_n}}]
    compare "$side $bus" $delay $top_name [dict get $block $name,$delay] $top_time $judged
  }
}

# PASSING BUS BETWEEN THE COPIES
# Slack from a pass_out register of u_west to its pass_in register of u_east, with no wire between them
foreach pin [get_pins u_east/pass_in_*] {
  set name [get_property $pin lib_pin_name]
  set source [string map {pass_in_ pass_out_} $name]
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay]
    if {[llength $ends] == 0} {
      lappend failures "u_west/$source to u_east/$name $delay: no path in the model"
      continue
    }
    set required [dict get $block $name,$delay]
    set arrival [dict get $block $source,$delay]
    set slack [expr {$delay eq "max" ? $required - $arrival : $arrival - $required}]
    compare "u_west to u_east [regsub {\[.*} $name {}]" $delay "u_west/$source to u_east/$name" $slack \
      [sta::time_sta_ui [[lindex $ends 0] slack]] 1
  }
}

# REPORT
puts "model: $::env(MODEL_LIB)"
puts "partition: $::env(PORT_TIMING)"
puts [format "tolerance: %.3f ns" $tolerance]
puts ""
puts [format "%-38s %-5s %5s  %s" "model less partition, ns" delay paths range]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key group delay judged
  lassign [dict get $groups $key] count low high
  puts [format "%-38s %-5s %5d  %7.3f to %7.3f%s" $group $delay $count $low $high [expr {$judged ? "" : "  (not judged)"}]]
}
puts ""
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL ... [expr {[llength $failures] - 50}] more"
}
puts "HANDOFF TIMING [expr {[llength $failures] ? "FAIL" : "PASS"}]"
