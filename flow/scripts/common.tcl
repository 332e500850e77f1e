# LIBRARIES
# One corner gives a plain session. Several are defined as named corners, for repair at all of them.
proc read_libraries {corners} {
  set ::corners $corners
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

# CELLS KEPT OUT OF REPAIR
# The platform's excluded cells, and sg13g2_dfrbp_2 with its scan twin, so that repair keeps every flip-flop at the
# size that synthesis and scan stitching gave it. sg13g2_buf_1 stays out as well, because the fanout trees built of
# it cost 0.5 to 0.9 ns a stage on r33's routed worst paths.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_buf_1}

# PARASITICS
# Sign-off reads the slow corner with 12% more wire capacitance and the fast corner with 12% less, so an extracted
# SPEF is read back scaled the same way, and rc.tcl scales the estimates.
proc capacitance_scale {corner} {
  return [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}

proc read_corner_spef {corner file} {
  set input [open $file]
  set text [read $input]
  close $input
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [capacitance_scale $corner] PF" text]} {
    error "$file has no C_UNIT line of 1 PF"
  }
  set scaled [file rootname $file]_$corner.spef
  set output [open $scaled w]
  puts -nonewline $output $text
  close $output
  if {[llength $::corners] > 1} {
    read_spef -corner $corner $scaled
  } else {
    read_spef $scaled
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
# Cells that a repair or the clock tree adds join a copy's placement group when they sit inside the copy, or when
# their outputs reach that copy alone, as a clock leaf buffer or a hold buffer can. A strike on such a cell upsets
# its copy only, so it must keep the copies' spacing too. The control and handshake copies have their stripes
# (groups tmr_a to tmr_c), each copy of a macro port its block beside the macro (group tmr_<port>_<copy>), each
# copy of a RAM's slot choice its block between the RAM's two macros (group tmr_<ram>slot_<copy>), and each copy
# of the core's EX access state its block above the X RAM's (group tmr_core_<copy>).
# Logic is followed forward to a copy, a register, a macro or a port, and scan data pins are left out, since they
# matter only while shifting.
proc tmr_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^tmr_} [$group getName]]} {
    return [$group getName]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_ram\[([0-2])\]\.u_ram/u_macros/u_(data|check)_port/u_copy_([abc])/} $name -> ram macro copy]} {
    return tmr_${ram}${macro}_$copy
  }
  if {[regexp {^g_ram\[([0-2])\]\.u_ram/u_copy_([abc])/} $name -> ram copy]} {
    return tmr_${ram}slot_$copy
  }
  if {[regexp {^u_core/u_copy_([abc])/} $name -> copy]} {
    return tmr_core_$copy
  }
  if {[regexp {(^|/)u_(copy|hs)_([abc])/} $name -> _ _ copy]} {
    return tmr_$copy
  }
  return ""
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} [$master getName]]}]
}

proc tmr_reach {inst} {
  set name [$inst getName]
  if {[info exists ::tmr_reached($name)]} {
    return $::tmr_reached($name)
  }
  set ::tmr_reached($name) {}
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend found shared
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
      set cell [$load getInst]
      set group [tmr_group $cell]
      if {$group ne ""} {
        lappend found $group
      } elseif {[sequential $cell]} {
        lappend found shared
      } else {
        lappend found {*}[tmr_reach $cell]
      }
    }
  }
  set ::tmr_reached($name) [lsort -unique $found]
  return $::tmr_reached($name)
}

# A cell that reaches groups of one copy only joins its stripes if it reaches them, else the first port block.
proc join_stripes {} {
  set block [ord::get_db_block]
  array unset ::tmr_reached
  interp recursionlimit {} 20000
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [sequential $inst]} continue
    set group [tmr_group $inst]
    if {$group eq ""} {
      set groups [tmr_reach $inst]
      if {[llength $groups] == 0 || "shared" in $groups} continue
      set copies [lsort -unique [lmap reached $groups {string index $reached end}]]
      if {[llength $copies] != 1} continue
      set group [lindex $groups 0]
      if {"tmr_$copies" in $groups} {
        set group tmr_$copies
      }
    }
    set target [$block findGroup $group]
    if {$target eq "NULL"} {
      error "[$inst getName] belongs to copy group $group, which the placement has not made"
    }
    $target addInst $inst
    incr joined
  }
  return $joined
}

# BUFFER CHAINS
# repair_timing strings single-load rebuffer cells into chains, and a later repair that finds one on its critical path
# does not take it out (one path through two chains of ten sg13g2_buf_1 lost 1.3 ns). Each setup repair therefore
# starts without them. The cells are passed as objects, because remove_buffers strips every buffer of the design,
# the clock tree too, when its names match nothing.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      lappend names [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "chain buffer $name not found"
    }
    lappend cells $cell
  }
  if {[llength $cells] > 0} {
    rsz::remove_buffers_cmd $cells
  }
  return [llength $cells]
}

# SLEW AND CAPACITANCE
# repair_design leaves a few nets as they are: a sg13g2_nor3_1 drove 38 mux selects at 6.7 ns against the 2.5 ns
# limit, counted by RSZ-0034 and never buffered, and single-load nets of 170 fF stayed on sg13g2_nand4_1 at global
# route. Each net that still breaks a slew or capacitance limit gets a sg13g2_buf_8 beside its driver, which then
# drives only the buffer. insert_buffer crashes unless the new cell and net are named.
set slew_buffers 0
proc buffer_slew_violations {prefix} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net] != 1} {
      error "no net found for the violation at $pin"
    }
    dict set nets [get_full_name $net] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set name slew_${prefix}_[incr ::slew_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $name -net_name $name
    incr count
  }
  return $count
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
