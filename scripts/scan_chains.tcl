read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc buffer_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

# Scan inputs and scan_out ports on a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
      continue
    }
    set output [buffer_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[scan_loads [$output getNet]]
    }
  }
  return $found
}

# CHAIN LENGTHS
set chains [open $::env(SCAN_CHAINS) w]
set failures 0
set flop_limit [llength [$block getInsts]]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL chain $chain: no net on scan_in\[$chain\]"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    if {$length > $flop_limit} {
      set end "a loop"
      break
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "[$object getName] with Q unconnected"
    }
  }
  if {$end ne "scan_out\[$chain\]" || $length == 0} {
    puts "FAIL chain $chain: ends at $end"
    incr failures
    continue
  }
  puts "chain $chain: $length flops"
  puts $chains "$chain $length"
}
close $chains

# NETLIST
write_verilog $::env(SCAN_NETLIST)
exit [expr {$failures > 0}]
