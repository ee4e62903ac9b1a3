# Tiles in two rows facing the band, the node cache at the band centre, each tile pair's stacks in the band below it
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/1_floorplan.def

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Place on the site and row grid of the core, and keep the halo free of cells
proc place_on_grid {inst x y orientation} {
  upvar block block um um core core site site halo_x halo_x halo_y halo_y
  set x [expr {[$core xMin] + round(($x * $um - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + round(($y * $um - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -orientation $orientation -exact
  lassign [track_shift $block $inst [$site getWidth] [$site getHeight]] dx dy
  if {[info exists ::env(STACK_PIN_PHASE)] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set dx [expr {$dx + [phase_shift $block $inst $orientation [$site getWidth]]}]
  }
  set x [expr {$x + $dx}]
  set y [expr {$y + $dy}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $um)}] [expr {[$box yMin] - round($halo_y * $um)}] \
    [expr {[$box xMax] + round($halo_x * $um)}] [expr {[$box yMax] + round($halo_y * $um)}]
  puts "macros: [$inst getName] at [expr {double($x) / $um}] [expr {double($y) / $um}] $orientation"
}

# A macro's pins must lie on their layer's tracks, or the router finds no way into them. This gives the shift by whole
# sites and rows, the smallest first, that puts every signal pin there: pins on vertical layers fix x, the others y.
proc track_shift {block inst site_width row_height} {
  set positions {x {} y {}}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      dict lappend positions x [list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      dict lappend positions y [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set shift {}
  foreach axis {x y} step [list $site_width $row_height] {
    set found ""
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set delta [expr {$offset * $step}]
      set fits 1
      foreach pin [dict get $positions $axis] {
        lassign $pin name position
        if {![on_track $block $name $axis [expr {$position + $delta}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set found $delta
        break
      }
    }
    if {$found eq ""} {
      error "no shift puts the pins of [$inst getName] on tracks in $axis"
    }
    lappend shift $found
  }
  return $shift
}

# Shift by whole sites that puts the M5 track nearest the pin edge where pin access was seen to work
proc phase_shift {block inst orientation site_width} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set box [$inst getBBox]
  lassign $::env(STACK_PIN_PHASE) west east
  if {$orientation eq "R0"} {
    set edge [$box xMin]
    set want $west
  } else {
    set edge [$box xMax]
    set want $east
  }
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set delta [expr {$offset * $site_width}]
    if {($edge + $delta - $origin) % $pitch == $want} {
      return $delta
    }
  }
  error "no shift gives [$inst getName] the pin phase $want"
}

# Whether a coordinate lies on a track of the layer, for the layer's own direction
proc on_track {block layer axis position} {
  global track_sets
  if {![info exists track_sets($layer,$axis)]} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set track_sets($layer,$axis) [dict create {*}[concat {*}[lmap track $tracks { list $track 1 }]]]
  }
  dict exists $track_sets($layer,$axis) $position
}

# Macros by kind, each with the indexes of its name (lane, word, bank)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set indexes [lmap {match index} [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} [$inst getName]]] { set index }]
  lappend kind([$master getName]) [list $inst {*}$indexes]
}
set tile [[lindex $kind(rtu_tile) 0 0] getMaster]
set tile_width [expr {double([$tile getWidth]) / $um}]
set tile_height [expr {double([$tile getHeight]) / $um}]
set ring $::env(DIE_RING)
set channel $::env(TILE_CHANNEL)
set die_width [expr {double([$die xMax]) / $um}]
set die_height [expr {double([$die yMax]) / $um}]
set band_bottom [expr {$ring + $tile_height}]
set band_top [expr {$die_height - $ring - $tile_height}]

# Tiles 0 to 3 north (N, pins on their south edge), 4 to 7 south (FS, pins on their north edge)
foreach entry $kind(rtu_tile) {
  lassign $entry inst lane
  set column [expr {$lane % 4}]
  set x [expr {$ring + $column * ($tile_width + $channel)}]
  if {$lane < 4} {
    place_on_grid $inst $x $band_top R0
  } else {
    place_on_grid $inst $x $ring MX
  }
}

# Node cache: macros 0 and 1, then 2 and 3, face each other across a logic column (pins west on R0, east on MY)
set node [[lindex $kind(fakeram7_256x256) 0 0] getMaster]
set node_width [expr {double([$node getWidth]) / $um}]
set node_height [expr {double([$node getHeight]) / $um}]
set column $::env(NODE_CACHE_COLUMN)
set pair [expr {2 * $node_width + $column}]
set node_left [expr {$die_width / 2 - $pair - $column / 2.0}]
set node_right [expr {$die_width / 2 + $pair + $column / 2.0}]
set node_y [expr {($band_bottom + $band_top - $node_height) / 2}]
foreach entry [lsort -integer -index 1 $kind(fakeram7_256x256)] {
  lassign $entry inst word
  set x [expr {$node_left + ($word / 2) * ($pair + $column) + ($word % 2) * ($node_width + $column)}]
  place_on_grid $inst $x $node_y [expr {$word % 2 ? "R0" : "MY"}]
}

# Stacks: under tile column c, lane c above lane c+4, bank 0 (MY) and bank 1 (R0) either side of a logic column;
# the two middle columns move out past the node cache
set stack [[lindex $kind(fakeregfile_128x64) 0 0] getMaster]
set stack_width [expr {double([$stack getWidth]) / $um}]
set stack_height [expr {double([$stack getHeight]) / $um}]
set group [expr {2 * $stack_width + $::env(STACK_COLUMN)}]
foreach entry $kind(fakeregfile_128x64) {
  lassign $entry inst lane bank
  set column [expr {$lane % 4}]
  set left [expr {$ring + $column * ($tile_width + $channel) + ($tile_width - $group) / 2}]
  if {$left + $group > $node_left - $::env(STACK_COLUMN) && $left < $node_right + $::env(STACK_COLUMN)} {
    if {$left + $group / 2 < $die_width / 2} {
      set left [expr {$node_left - $::env(STACK_COLUMN) - $group}]
    } else {
      set left [expr {$node_right + $::env(STACK_COLUMN)}]
    }
  }
  set x [expr {$left + $bank * ($stack_width + $::env(STACK_COLUMN))}]
  if {$lane < 4} {
    set y [expr {$band_top - $::env(STACK_INSET) - $stack_height}]
  } else {
    set y [expr {$band_bottom + $::env(STACK_INSET)}]
  }
  place_on_grid $inst $x $y [expr {$bank ? "R0" : "MY"}]
}

write_def $::env(RESULTS_DIR)/2_macros.def
