# Clock arrivals at one level's registers, clock gates and block clock pins, for the skew check
source flow/common/session.tcl
source flow/common/clock.tcl
open_stage $::env(ARRIVAL_DEF)
# Upper clock nets priced on the layers that the placement assumed for them, as the placement timed them
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
  set parasitics "parasitics $::env(ARRIVAL_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# Registers that launch into a block's pins, and sinks that capture from this level's own input ports
proc launching_registers {pins} {
  set cells {}
  foreach pin [get_fanin -to $pins -startpoints_only -only_cells] {
    lappend cells [get_full_name $pin]
  }
  lsort -unique $cells
}

set broadcast_ports [split $::env(ARRIVAL_BROADCAST)]
set launch {}
set capture {}
if {[llength [get_cells -quiet -filter "ref_name == $::env(ARRIVAL_BLOCK)" *]]} {
  set block_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(ARRIVAL_BLOCK)" *] \
    -filter "[join [lmap port $broadcast_ports {string cat "name =~ $port"}] { || }]"]
  foreach cell [get_cells [launching_registers $block_pins]] {
    dict set launch [get_full_name $cell] 1
  }
}
set input_ports [get_ports -quiet $broadcast_ports]
if {[llength $input_ports]} {
  foreach pin [get_fanout -from $input_ports -endpoints_only] {
    dict set capture [get_full_name [$pin instance]] 1
  }
}

set out [open $::env(ARRIVAL_FILE) w]
puts $out "# corner $::env(CORNER), $parasitics, ps midway between early and late"
puts $out "kind\tgroup\tpin\tarrival"
set count 0
set block [ord::get_db_block]
foreach pin [all_registers -rise_clock [get_clocks $::env(ARRIVAL_CLOCK)] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set name [get_full_name $cell]
  if {[[[$block findInst $name] getMaster] isBlock]} continue
  set kind register
  set group -
  if {[dict exists $launch $name]} {
    set group launch
  } elseif {[dict exists $capture $name]} {
    set group capture
  }
  set time [clock_arrival $pin]
  if {$time eq ""} {
    puts "arrivals: no clock arrival at [get_full_name $pin]"
    continue
  }
  puts $out [format "%s\t%s\t%s\t%.2f" $kind $group [get_full_name $pin] $time]
  incr count
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set name [get_full_name $cell]
  set time [clock_arrival $pin]
  if {$time eq ""} continue
  set group [expr {[dict exists $capture $name] ? "capture" : "-"}]
  puts $out [format "gate\t%s\t%s\t%.2f" $group [get_full_name $pin] $time]
}
set port [get_ports $::env(ARRIVAL_CLOCK_PIN)]
puts $out [format "port\t-\t%s\t%.2f" [get_full_name $port] [clock_arrival $port]]
foreach cell [get_cells -quiet -filter "ref_name == $::env(ARRIVAL_BLOCK)" *] {
  set pin [get_pins [get_full_name $cell]/$::env(ARRIVAL_CLOCK_PIN)]
  set time [clock_arrival $pin]
  if {$time eq ""} {
    puts "arrivals: no clock arrival at [get_full_name $pin]"
    continue
  }
  puts $out [format "block\t-\t%s\t%.2f" [get_full_name $pin] $time]
}
close $out
puts "arrivals: $count registers written to $::env(ARRIVAL_FILE)"
