# Clock insertion delay from the core_clk and apb_clk ports to the register clock pins, at one corner (CORNER)
# of a routed database with the sign-off parasitics of that corner. The mean is the reference of the port budgets.
source flow/scripts/common.tcl
read_libraries $::env(CORNER)
read_db $::env(LATENCY_DB)

# The sign-off SPEF is already scaled per corner and uses | as its divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LATENCY_SPEF)] 1]
tee -variable log -quiet [list read_spef $::env(LATENCY_SPEF)]
sta::set_path_divider /
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $log warning]} {
  error "the parasitics do not fit the database: $warning"
}

set ::clock_tree_built 1
read_constraints constraints/func.sdc

# REGISTER CLOCK PINS
# Each pin's latency lies midway between its early and late arrival, as the port budgets take it.
foreach clock {core_clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    error "$clock reaches no register"
  }
  set times [lmap pin [dict keys $pins] {lindex [dict get $pins $pin] 1}]
  puts [format "%s %s registers %d min %.3f mean %.3f max %.3f ns" $::env(CORNER) $clock [llength $times] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [lindex [dict values $means] 0]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
}

# SRAM CLOCK PINS
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {![sta::is_clock [sta::get_port_pin_error pin $pin]]} continue
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    puts [format "%s sram %s %s %.3f ns" $::env(CORNER) [get_full_name $pin] $clock \
      [sta::time_sta_ui [lindex [dict values $corners] 0]]]
  }
}
