# Tile pins on the band edge, the clock at its middle
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/2_macros.def

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $um}]
set layer [lindex $::env(IO_PLACER_V) 0]
set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $um}]

place_pin -pin_name clk -layer $layer -location [list $middle 0] -pin_size [list $width [expr {4 * $width}]] \
  -force_to_die_boundary

# Each chain's input and output side by side
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] -group -order
}

# The other edges stay free
set edges {top left right bottom}
foreach edge [lsearch -all -inline -not $edges $::env(PIN_EDGE)] {
  lappend excluded -exclude $edge:*
}
place_pins -hor_layers M4 -ver_layers $::env(IO_PLACER_V) {*}$excluded -min_distance 2 -min_distance_in_tracks

write_def $::env(RESULTS_DIR)/3_pins.def
