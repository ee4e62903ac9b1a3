# Placed cell figures, shared by the tile and the top

proc report_cell_mix {block} {
  set um [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set flops 0
  set gates 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match BUF* $name] || [string match HB* $name]} { incr buffers }
  }
  puts [format "cells: %d placed, %.1f um2, %d registers, %d clock gates, %d buffers, SLVT %d (%.1f%%)" \
    $cells $area $flops $gates $buffers $slvt [expr {100.0 * $slvt / $cells}]]
}
