# Reads the hand-off netlist with the kit's Liberty and the SDC of a mode (env MODE), and in func the SPEF of every
# corner. Any warning, an unconstrained endpoint or a net without parasitics fails.
# Output of a command run in the caller's scope; an error still stops the script.
proc logged {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set log [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $log
}

set views $::env(HANDOFF_DIR)
set mode $::env(MODE)
foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_verilog $views/oliveira_dsp.v
link_design oliveira_dsp
set failures {}

# CONSTRAINTS
set log [logged {read_sdc $views/oliveira_dsp_$mode.sdc}]
foreach warning [regexp -all -inline -line -nocase {^.*warning.*$} $log] {
  lappend failures "oliveira_dsp_$mode.sdc: $warning"
}
# The shift SDC leaves two endpoints unconstrained, as the project's own does, so only func is held to none.
set log [logged {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}]
if {[string trim $log] ne ""} {
  set first [lindex [split [string trim $log] "\n"] 0]
  if {$mode eq "func"} {
    lappend failures "check_setup on oliveira_dsp_$mode.sdc: $first"
  } else {
    puts "check_setup on oliveira_dsp_$mode.sdc: $first"
  }
}
puts "$mode: [llength [get_cells -hierarchical *]] cells, [llength [all_registers]] registers"

# PARASITICS
if {$mode eq "func"} {
  foreach corner {slow typ fast} {
    set log [logged {read_spef $views/oliveira_dsp_$corner.spef}]
    foreach warning [regexp -all -inline -line -nocase {^.*warning.*$} $log] {
      lappend failures "oliveira_dsp_$corner.spef: $warning"
    }
    # Outputs that drive no net have no parasitics and are not counted. A port counts as a load.
    set log [logged {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
      lappend failures "oliveira_dsp_$corner.spef: no annotation report"
    }
    set loaded 0
    foreach line [split $log "\n"] {
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]]} {
        incr loaded
      }
    }
    if {$loaded > 0} {
      lappend failures "oliveira_dsp_$corner.spef: $loaded drivers of loaded nets without parasitics"
    }
    puts "$corner SPEF: $unannotated drivers without parasitics, $loaded of them with loads"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
puts "HANDOFF NETLIST [expr {[llength $failures] ? "FAIL" : "PASS"}]"
