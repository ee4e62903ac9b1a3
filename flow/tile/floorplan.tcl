# Tile outline from the scan netlist's area at the planned utilization
source flow/common/session.tcl
read_views
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Cell and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan swap: each DFFHQN grows to the SDFH of its drive
set scan_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set swap [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set old [$inst getMaster]
    set scan_area [expr {$scan_area + double([$swap getWidth] - [$old getWidth]) * [$old getHeight] / ($um * $um)}]
  }
}

# Core at the utilization that placement will reach
set placed_area [expr {($cell_area + $scan_area) * $::env(PLACE_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $um}]
set row_height [expr {double([$site getHeight]) / $um}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: cells %.1f um2, scan swap %.1f, placed %.1f, macros %.1f, core %.2f x %.2f um" \
  $cell_area $scan_area $placed_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_def $::env(RESULTS_DIR)/1_floorplan.def
