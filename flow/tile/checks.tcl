# Gate after the first placement: every endpoint constrained, every macro legal, every supply pin on the grid.
# Constraints that match nothing are caught in this session's log.
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/7_scan_stitch.def
set block [ord::get_db_block]
set faults {}

# Constraints
if {![check_setup -verbose]} {
  lappend faults "constraints leave gaps (check_setup above)"
}

# Macros: placed and fixed, inside the core, on the grid, apart from each other, in a planned orientation
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATION)} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Legal rows: a trial legalization, not saved
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}


# Supplies on the legal rows: each power and ground pin on a supply net, and each net joined to its grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults after the first placement"
}
puts "checks: clean"
