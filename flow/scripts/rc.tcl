# WIRE ESTIMATES
# Resistance in ohm/um and capacitance in fF/um per layer, fitted by scripts/fit_layer_rc.py to the kit's extraction
# of run r09's routed database. The platform's own values put 2.5 ohm/um on Metal2, where Metal2 to Metal5 all extract
# at 0.44, and gave Metal5 under half of its extracted capacitance, which hid the long east-west nets.
set layer_rc {
  Metal2 0.439 0.143
  Metal3 0.440 0.166
  Metal4 0.436 0.160
  Metal5 0.439 0.188
}

# Placement estimates have no layers, so they take the mean of the routed lengths (Metal2 to Metal5 at 28, 32, 22
# and 18%).
set wire_rc {0.44 0.162}

# Global routes see neither vias nor the neighbours of a net, and the extraction of run r13 found 9% more capacitance
# on the nets of its 100 worst paths than their global routes (7,279 vias against 5,304, more per um in dense logic,
# 2% longer routes). A stage that estimates from global routes sets ::global_routes, and its layer capacitance is
# raised 10% to carry that into its repair; the placement estimates keep the fitted values.
set route_margin [expr {[info exists ::global_routes] ? 1.10 : 1.0}]

# Each corner's capacitance is scaled as sign-off scales its extraction. Metal1 carries only pin access and keeps the
# platform's value.
foreach corner $::corners {
  set scale [capacitance_scale $corner]
  set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 {*}$option
  foreach {layer ohms femtofarads} $layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$femtofarads * $scale * $route_margin / 1000.0}] {*}$option
  }
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] {*}$option
  }
  lassign $wire_rc ohms femtofarads
  set_wire_rc -signal -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$femtofarads * $scale / 1000.0}] {*}$option
  set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$femtofarads * $scale / 1000.0}] {*}$option
}
