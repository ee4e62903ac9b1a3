# Global routing with repair on its wires, setup at SS and hold at FF
source flow/common/session.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/8_placed.def slow_fast
set_propagated_clock [all_clocks]

# Capacity held back for pin access on the lower layers
foreach {layers share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set congestion $::env(RESULTS_DIR)/logs/9_congestion.rpt
global_route -congestion_report_file $congestion -verbose {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair on the global routes, of the kinds that the level's settings name
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set repairs $::env(GLOBAL_ROUTE_REPAIRS)
global_route -start_incremental
if {"design" in $repairs} {
  repair_design
}
if {"setup" in $repairs} {
  repair_timing -setup -skip_pin_swap
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(GLOBAL_ROUTE_HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# ASAP7 has no antenna rules, so this check finds nothing and no diode is placed. It stays to catch a technology LEF
# that gains them.
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes, and the library has no diode"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(RESULTS_DIR)/9_global_route.odb
write_def $::env(RESULTS_DIR)/9_global_route.def
