# Placement with the clock tree and repair, timed at SS
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/7_scan_stitch.def slow_fast

# Legal placement, ports, scan enable and long nets buffered. Every port that switches gets a buffer of its own, so
# that the level above sees one known load and drive there.
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# The ray table's clock pin comes off the net before the tree and gets a buffer of its own after it, a little ahead
# of the registers around it, which covers its 50 ps hold without buffer chains.
source flow/common/clock.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]
set sram_clocks [hold_sram_clocks $block]

# Clock tree on M5 wires
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS)
tap_sram_clocks $block $sram_clocks $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_PAD) \
  $::env(SRAM_CLOCK_REACH)
set_propagated_clock [all_clocks]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -min
report_design_area
source flow/common/report.tcl
report_cell_mix [ord::get_db_block]

write_def $::env(RESULTS_DIR)/8_placed.def
write_verilog $::env(RESULTS_DIR)/8_placed.v
