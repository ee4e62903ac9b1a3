# Timing across the top and the tiles, flat, at one corner in one mode

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) \
  {*}$::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat: FAIL, missing input $file"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "flat: $mode mode at $corner, [expr {$check eq "max" ? "setup" : "hold"}], parasitics $::env(FLAT_PARASITICS)"

# Netlists and parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)
set tiles [get_cells $::env(FLAT_TILES)]
if {![llength $tiles]} {
  puts "flat: FAIL, no instance matches $::env(FLAT_TILES)"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constraints of the top, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Paths across the tile boundary, by group of tile pins
set groups {
  beat            {beat_data* beat_second}
  lane_enable     {beat_valid}
  stall           {stall}
  ray_read        {pkt_read pkt_entry*}
  ray_write       {rw_*}
  frame           {frame_*}
}
if {$mode eq "shift"} {
  lappend groups scan {scan_in* scan_out*}
}
set failed 0
puts [format "%-12s %-5s %10s %8s  %s" group check "slack (ps)" paths "worst path"]
foreach {group patterns} $groups {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $tile]/$pattern]
    }
  }
  set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends] || ![llength $pins]} {
    puts [format "%-12s %-5s %10s %8s  %s" $group $check - 0 "FAIL, no path found"]
    set failed 1
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set negative 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr negative
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts [format "%-12s %-5s %10.1f %8d  %s -> %s%s" $group $check $slack [llength $ends] $start $finish \
    [expr {$negative ? ", $negative negative" : ""}]]
  if {$slack < 0} {
    set failed 1
  }
}

# The worst of these paths in full
report_checks -through [get_pins [get_full_name [lindex $tiles 0]]/stall] -path_delay $check -format full_clock_expanded
report_checks -through [get_pins [get_full_name [lindex $tiles 0]]/beat_data*] -path_delay $check -format full_clock_expanded

if {$failed} {
  puts "flat: FAIL, $mode at $corner"
  exit 1
}
puts "flat: pass, $mode at $corner"
