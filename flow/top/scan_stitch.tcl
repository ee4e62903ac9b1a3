# Top chains by location: chain 15 takes the fabric registers; the other fifteen thread the tiles' 64 chains and the
# top's compute registers, cut from west to east into runs of equal length, each a snake through its strip
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/6_global_place.def
source flow/common/scan.tcl

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Elements: {instance in out length x y}; a tile chain starts and ends at its pins on the band edge
set compute {}
set fabric {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set element [list $inst SI QN 1 {*}[centre $inst]]
    if {[clock_source [$inst findITerm CLK]] eq "hclk"} {
      lappend fabric $element
    } else {
      lappend compute $element
    }
  } elseif {$master eq "rtu_tile"} {
    set tile_chains 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> k]} {
        incr tile_chains
      }
    }
    set flops_per_chain $::env(TILE_CHAIN_LENGTH)
    for {set k 0} {$k < $tile_chains} {incr k} {
      set box [[$inst findITerm "scan_in\[$k\]"] getBBox]
      lappend compute [list $inst "scan_in\[$k\]" "scan_out\[$k\]" $flops_per_chain [$box xMin] [$box yMin]]
    }
  }
}

# A chain must not end on a synchronizer's first stage, whose input comes from the other clock
proc safe_end {elements} {
  set last [lindex $elements end 0]
  if {[llength $elements] > 1 && [string match *first_stage* [$last getName]]} {
    set elements [linsert [lrange $elements 0 end-1] 0 [lindex $elements end]]
  }
  return $elements
}

# Snake: up the west half of a strip and down its east half
proc snake {elements} {
  set elements [lsort -integer -index 4 $elements]
  set half [expr {[llength $elements] / 2}]
  concat [lsort -integer -index 5 [lrange $elements 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 5 [lrange $elements $half end]]
}

# Compute chains: cut the west-to-east order at equal shares of the total length
set compute_chains [expr {$::env(SCAN_CHAINS) - 1}]
set total 0
foreach element $compute {
  incr total [lindex $element 3]
}
set compute [lsort -integer -index 4 $compute]
set chain 0
set run {}
set length 0
foreach element $compute {
  lappend run $element
  incr length [lindex $element 3]
  if {$chain < $compute_chains - 1 && $length >= ($chain + 1) * double($total) / $compute_chains} {
    set runs($chain) $run
    set run {}
    incr chain
  }
}
set runs($chain) $run

for {set k 0} {$k < $compute_chains} {incr k} {
  set elements [safe_end [snake $runs($k)]]
  connect_chain $block "scan_in\[$k\]" "scan_out\[$k\]" [lmap element $elements { lrange $element 0 2 }]
  set count 0
  foreach element $elements {
    incr count [lindex $element 3]
  }
  puts "scan: chain $k, [llength $elements] elements, $count flops"
}

set k $::env(FABRIC_CHAIN)
set elements [safe_end [snake $fabric]]
connect_chain $block "scan_in\[$k\]" "scan_out\[$k\]" [lmap element $elements { lrange $element 0 2 }]
puts "scan: chain $k (hclk), [llength $elements] flops"

# Scan enable tree
buffer_scan_enable $block scan_en $::env(SCAN_ENABLE_PITCH) $::env(SCAN_ENABLE_BUFFER)

write_def $::env(RESULTS_DIR)/7_scan_stitch.def
write_verilog $::env(RESULTS_DIR)/7_scan_stitch.v
