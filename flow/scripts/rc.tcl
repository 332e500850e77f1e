# The platform's file gives each via a tenth of the technology LEF's resistance, which sign-off's extraction uses.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
