# Top pins by interface: L1 fill north, ray ports west, leaf east, AHB, clocks, resets and scan south
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/2_macros.def

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $um}]
set top [expr {double([$die yMax]) / $um}]
set tech [ord::get_db_tech]

# L1 fill: one pin every second M7 track, centred on the channel between tiles 1 and 2, which is the die's centre
set layer $::env(L1_PIN_LAYER)
set pitch [expr {2 * double([[$tech findLayer $layer] getPitch]) / $um}]
set width [expr {double([[$tech findLayer $layer] getWidth]) / $um}]
set l1_pins [lsort -dictionary [lmap port [get_ports l1_*] { get_name $port }]]
set x [expr {$centre - [llength $l1_pins] * $pitch / 2}]
foreach pin $l1_pins {
  place_pin -pin_name $pin -layer $layer -location [list $x $top] -pin_size [list $width [expr {4 * $width}]] \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Clocks enter at the south centre, below the channel between tiles 5 and 6
set layer [lindex $::env(IO_PLACER_V) 0]
set width [expr {double([[$tech findLayer $layer] getWidth]) / $um}]
place_pin -pin_name clk -layer $layer -location [list $centre 0] -pin_size [list $width [expr {4 * $width}]] \
  -force_to_die_boundary
place_pin -pin_name hclk -layer $layer -location [list [expr {$centre + 2}] 0] \
  -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary

# Sides by interface
set south_from [expr {$centre - $::env(SOUTH_PIN_SPREAD) / 2.0}]
set south_to [expr {$centre + $::env(SOUTH_PIN_SPREAD) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {disp_* done_* tmax_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports leaf_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {rst_n hresetn h* scan_*}] -region bottom:$south_from-$south_to
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] -group -order
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

write_def $::env(RESULTS_DIR)/3_pins.def
