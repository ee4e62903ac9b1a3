# Top placement with the clock tree and repair, timed at SS; the tiles are sinks with their own insertion delay
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/7_scan_stitch.def slow_fast

# Legal placement, ports, scan enable and long nets buffered. Every port that switches gets a buffer of its own, so
# that the level above sees one known load and drive there.
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# The SRAM clock pins come off the net before the tree and get buffers of their own after it, a little ahead of the
# registers around them.
source flow/common/clock.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set sram_clocks [hold_sram_clocks $block]

# Trunk from the clock entry to one tap under each tile pair, and an early chain for the L1 output registers where
# a buffer is named for it
set l1_outputs [get_ports {l1_req_valid l1_req_addr* l1_rsp_ready}]
set early_cells [get_cells -of_objects [get_fanin -to $l1_outputs -startpoints_only]]
if {$::env(CLOCK_EARLY_BUFFER) eq ""} {
  set early_cells {}
}
set early [lmap cell $early_cells {[$block findInst [get_full_name $cell]] findITerm CLK}]
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
lassign [build_trunk $block clk rtu_tile $::env(CLOCK_TRUNK_BUFFER) $::env(CLOCK_TRUNK_STEP) $::env(CLOCK_EARLY_BUFFER) \
  $::env(CLOCK_EARLY_STEP) $early] leaves taps columns
set sram_clocks [follow_trunk $block $sram_clocks $root $leaves $columns]

# Trees on M6 wires, first behind every clock gate and then below the leaves, so that each leaf's tree is balanced
# with the gated branches already in place
set_wire_rc -clock -layer M6
set gated [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"]]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [lmap net $gated {get_full_name $net}] {*}$::env(CTS_ARGS)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [concat [lmap net $leaves {$net getName}] [[[$block findBTerm hclk] getNet] getName]] {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# Columns to the latest one, then the SRAM taps, then the tile pins to the top's registers with the tile's own tree
set in [open $::env(TILE_INSERTION_FILE)]
set tile_insertion [lindex [lsearch -inline -not -glob [split [read $in] "\n"] "#*"] 0]
close $in
if {![string is double -strict $tile_insertion]} {
  error "no insertion delay in $::env(TILE_INSERTION_FILE)"
}
puts "clock: the tile's insertion delay is $tile_insertion ps ($::env(TILE_INSERTION_FILE))"
balance_leaves $block $leaves $columns $::env(CLOCK_PAD) $::env(CLOCK_COLUMN_TOLERANCE) 4 \
  [lmap cell $early_cells {get_full_name $cell}]
tap_sram_clocks $block $sram_clocks $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_PAD) \
  $::env(SRAM_CLOCK_REACH)
balance_block_clocks $block rtu_tile $tile_insertion $::env(TILE_CLOCK_BUFFER) 5 \
  [get_cells $::env(TILE_CLOCK_TARGET)]
set_dont_touch [get_cells clock_*]
set_propagated_clock [all_clocks]
report_early_clocks [get_cells -of_objects [get_fanin -to $l1_outputs -startpoints_only]]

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

# The L1 outputs against the edge at the clk pin, as the L1 output budget counts them
set_output_delay -clock clk -max 578 $l1_outputs
report_checks -to $l1_outputs -path_delay max -format full_clock_expanded

write_def $::env(RESULTS_DIR)/8_placed.def
write_verilog $::env(RESULTS_DIR)/8_placed.v
