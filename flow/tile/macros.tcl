# Ray table in the north-east corner, pins towards the logic
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/1_floorplan.def

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue

  # Flush with the core's north and east edges, on the site and row grid, so that no short rows are left beside it
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {[$core xMin] + ([$core dx] - [$master getWidth]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ([$core dy] - [$master getHeight]) / $row_height * $row_height}]

  # The pins (M4, west edge) must also lie on M4 tracks, or the router finds no way into them. Rows and tracks meet
  # every few rows, so the macro steps down a row at a time until its first pin is on a track.
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pin_box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set steps 0
  while {[lsearch -exact -integer $tracks [expr {$y + $pin_y}]] < 0} {
    if {[incr steps] > 16} {
      error "no row puts [$master getName]'s pins on M4 tracks"
    }
    set y [expr {$y - $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -orientation $::env(MACRO_ORIENTATION) -exact
  $inst setPlacementStatus FIRM

  # Keep-out for pin access and the macro's own grid
  set box [$inst getBBox]
  set keep_out [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $um)}] [expr {[$box yMin] - round($halo_y * $um)}] \
    [expr {[$box xMax] + round($halo_x * $um)}] [expr {[$box yMax] + round($halo_y * $um)}]]
  puts "macros: [$inst getName] at [expr {double($x) / $um}] [expr {double($y) / $um}] [$inst getOrient]"
}

write_def $::env(RESULTS_DIR)/2_macros.def
