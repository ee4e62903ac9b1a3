# Parasitics estimated from a placed level, for timing across the levels before routing
source flow/common/session.tcl
open_stage $::env(SPEF_DEF)
# Upper clock nets priced on the layers that the placement assumed for them, as the placement timed them
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
