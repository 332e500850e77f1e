# LIBRARIES
# One corner gives a plain session. Several are defined as named corners, for repair at all of them.
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIBS) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# CONSTRAINTS
# OpenSTA only warns about a constraint that matches nothing, so any warning while the SDC is read stops the stage.
proc read_constraints {file} {
  tee -variable log -quiet [list read_sdc $file]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Every register input, output port and macro pin must be timed.
proc check_constraints {report} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report]} {
    error "check_setup finds faults, see $report"
  }
}

# TMR STRIPES
# Buffers and resized cells that a repair adds inside a copy join that copy's stripes.
proc join_stripes {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[regexp {^u_ctrl/u_copy_([abc])/|/u_hs_([abc])/} [$inst getName] -> control handshake]} {
      [$block findGroup tmr_$control$handshake] addInst $inst
      incr joined
    }
  }
  return $joined
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells along one path and place them on one spot, and legalization then
# spreads them into a slow chain. Every rebuffer cell that drives or is driven by another is removed.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach cell [get_cells -quiet *rebuffer*] {
    if {![regexp {(^|/)rebuffer[0-9]+$} [get_full_name $cell]]} continue
    set output [get_pins -of_objects $cell -filter "direction==output"]
    foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]] {
      if {[regexp {(^|/)rebuffer[0-9]+$} [get_full_name $load]]} {
        dict set chained [get_full_name $cell] $cell
        dict set chained [get_full_name $load] $load
      }
    }
  }
  # Cells are passed as objects, since an empty or unmatched list makes remove_buffers strip every buffer.
  if {[dict size $chained] > 0} {
    remove_buffers {*}[dict values $chained]
  }
  return [dict size $chained]
}

# SUPPLY PINS
# check_power_grid passes a cell whose supply pin has no net at all, so those pins are counted here.
proc check_supply {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins without a net, the first: [lrange $open 0 2]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# SUMMARY
proc report_slack {stage} {
  puts [format "%s: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
