# Detailed routing on the global routes' guides
source flow/common/session.tcl
open_routed $::env(RESULTS_DIR)/9_global_route.odb

set report $::env(RESULTS_DIR)/logs/10_route_drc.rpt
set limit {}
if {$::env(DETAIL_ROUTE_TIME_LIMIT) > 0} {
  set limit [list -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$limit
puts "router markers after routing: [router_markers $report]"

write_db $::env(RESULTS_DIR)/10_detail_route.odb
