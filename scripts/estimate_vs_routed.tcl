# Worst setup paths of a routed database timed on its extraction, on the global-route estimate, and on mixtures of
# the two, for estimate_vs_routed.py. Environment: SIDE (routed or estimate), ODB, SPEF, SDC, OUT (a folder), and
# for the routed side ESTIMATE_SPEF (the global-route stage's slow-corner SPEF) and COUNT (paths, default 100).
# The estimate side reads OUT/paths.tcl, which the routed side writes.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $env(ODB)
suppress_message STA 1010
set out $env(OUT)
set analysis [file join [file dirname [info script]] estimate_vs_routed.py]

# Each SPEF is read with its own hierarchy divider, since sign-off's extractor writes | where the database has /.
proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# The same pins in every mixture, so that a path is compared with itself.
proc report_paths {name} {
  set report [open $::out/$name.json w]
  puts $report "\["
  set first 1
  foreach path $::paths {
    set through {}
    foreach pin [lrange $path 1 end-1] {
      lappend through -through [get_pins -quiet $pin]
    }
    tee -variable text -quiet [list report_checks -path_delay max -format json -fields {cap slew} \
      -from [get_pins [lindex $path 0]] {*}$through -to [get_pins [lindex $path end]]]
    set start [string first "\{" $text]
    if {$start < 0} {
      error "no path from [lindex $path 0] to [lindex $path end] in $name"
    }
    if {!$first} {
      puts $report ","
    }
    puts -nonewline $report [string range $text $start end]
    set first 0
  }
  puts $report "\]"
  close $report
  puts "$name: [llength $::paths] paths, WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}

read_parasitics $env(SPEF)
set ::clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

if {$env(SIDE) eq "estimate"} {
  source $out/paths.tcl
  report_paths estimate
  exit
}

# WORST PATHS
set count [expr {[info exists env(COUNT)] ? $env(COUNT) : 100}]
report_checks -path_delay max -format json -fields {cap slew} -group_path_count $count -endpoint_path_count 1 \
  -slack_max 0 > $out/worst.json
exec python3 $analysis paths $out $count >@ stdout
source $out/paths.tcl
report_paths routed

# MIXTURES
# Every net starts from its estimate as the global-route stage wrote it. The clock nets are then taken from the
# extraction, the path nets get back the capacitance that the stage's SPEF leaves out, and then the extracted
# capacitance, resistance and networks in turn. Mixed SPEFs scale each estimated net to a total, so the order of
# the steps decides how a net's change is split.
exec python3 $analysis subsets $env(ESTIMATE_SPEF) $env(SPEF) $out >@ stdout
read_parasitics $env(ESTIMATE_SPEF)
report_paths mix_0_estimate
read_parasitics $out/clock_routed.spef
report_paths mix_1_clock
read_parasitics $out/data_readback.spef
report_paths mix_2_readback
read_parasitics $out/data_capacitance.spef
report_paths mix_3_capacitance
read_parasitics $out/data_resistance.spef
report_paths mix_4_resistance
read_parasitics $out/data_routed.spef
report_paths mix_5_network
read_parasitics $env(SPEF)
report_paths mix_6_routed
