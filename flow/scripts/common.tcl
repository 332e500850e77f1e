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
