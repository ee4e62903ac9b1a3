# Chains by location: one strip of the core for each chain, up its west half and back down its east half, so that
# each chain starts and ends near the band edge where its pins are
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/6_global_place.def
source flow/common/scan.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Flops from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Chains in the order of their pins from west to east, so that the k-th strip takes the k-th chain
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set in [[$block findBTerm "scan_in\[$k\]"] getBBox]
  set out [[$block findBTerm "scan_out\[$k\]"] getBBox]
  lappend order [list $k [expr {[$in xMin] + [$out xMin]}]]
}
set order [lmap chain [lsort -integer -index 1 $order] { lindex $chain 0 }]

set strip_index 0
foreach k $order {
  set first [expr {$strip_index * $count / $chains}]
  set last [expr {($strip_index + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  incr strip_index
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set elements [lmap flop [concat $up $down] { list [lindex $flop 0] SI QN }]
  connect_chain $block "scan_in\[$k\]" "scan_out\[$k\]" $elements
  puts "scan: chain $k, [llength $elements] flops"
}

# Scan enable tree
buffer_scan_enable $block scan_en $::env(SCAN_ENABLE_PITCH) $::env(SCAN_ENABLE_BUFFER)

write_def $::env(RESULTS_DIR)/7_scan_stitch.def
write_verilog $::env(RESULTS_DIR)/7_scan_stitch.v
