# Timing on extracted wires, filler and supplies, and the final database
source flow/common/session.tcl
open_routed $::env(RESULTS_DIR)/10_detail_route.odb
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# Repair on extracted wires; rounds that gain nothing are taken back
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
if {$::env(ROUTED_REPAIR)} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -hold_margin $::env(ROUTED_HOLD_MARGIN)
}

# ECO on the routed database: input ports that meet logic with no buffer get one, and the changed nets are routed
# again
source flow/common/eco.tcl
global_route -start_incremental
set buffered [buffer_bare_inputs $::env(PORT_BUFFER) scan_en]
if {[llength $buffered] > 0} {
  detailed_placement
}
global_route -end_incremental
puts "eco: [llength $buffered] input ports buffered: $buffered"
if {[llength $buffered] > 0} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# Router markers, mended where the router can, and wiring faults. A loop is a ring of wire on one net, which
# neither timing nor the checks count, so it is only listed. Mending works marker by marker and is left out where
# hundreds remain, since the route itself is then at fault.
set report $::env(RESULTS_DIR)/logs/11_final_drc.rpt
detailed_route -check_only -output_drc $report
set markers [router_markers $report]
if {$markers > 0 && $markers <= 200} {
  finish_route
  detailed_route -check_only -output_drc $report
  set markers [router_markers $report]
}
set faults [wiring_faults]
puts "router markers: $markers, wiring faults: $faults"
set wiring [tcl::mathop::+ 0 {*}[dict values [dict remove $faults Loop]]]
set file [open $::env(RESULTS_DIR)/11_final.faults w]
puts $file "$markers $wiring"
close $file

# The database and DEF go out before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/11_final.odb
write_def $::env(RESULTS_DIR)/11_final.def
write_verilog $::env(RESULTS_DIR)/11_final.v
write_sdc $::env(RESULTS_DIR)/11_final.sdc

# A route with markers left would stop extraction on its shorts. Its SPEF is then kept with them, and the faults
# file says so.
set faulty [expr {$markers > 0 || $wiring > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $rules {*}$faulty
write_spef $::env(RESULTS_DIR)/11_final.spef

# Routed figures, setup at SS and hold at FF
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 3
  report_checks -scenes $corner -path_delay min -group_path_count 3
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
source flow/common/report.tcl
report_cell_mix [ord::get_db_block]
