# Top outline: two rows of four tiles with their channels and the band between them, at 1.3 to 1
source flow/common/session.tcl
read_views
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set tile [$db findMaster rtu_tile]
set tile_width [expr {double([$tile getWidth]) / $um}]
set tile_height [expr {double([$tile getHeight]) / $um}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $um}]
set row_height [expr {double([$site getHeight]) / $um}]

# Width from the tiles, height from the aspect ratio; the band takes what the tile rows leave
set ring $::env(DIE_RING)
set channel $::env(TILE_CHANNEL)
set die_width [expr {2 * $ring + 4 * $tile_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / $::env(DIE_ASPECT_RATIO) / $row_height) * $row_height}]
set band [expr {$die_height - 2 * $ring - 2 * $tile_height}]
puts [format "floorplan: die %.2f x %.2f um, tiles %.2f x %.2f um, band %.2f um" \
  $die_width $die_height $tile_width $tile_height $band]

# The core reaches into the ring, whose rows hold the port buffers
set margin [expr {4 * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_def $::env(RESULTS_DIR)/1_floorplan.def
