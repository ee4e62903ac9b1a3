# Views and stage databases, shared by the tile and the top

proc read_views {{corners single}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_libraries $corners
}

# Liberty at SS alone, or at SS and FF as two corners so that hold repair sees the fast one. Macros come with a view
# in each corner.
proc read_libraries {corners} {
  if {$corners eq "single"} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  # A pin's arrival needs a corner once two are loaded. The clock tree is built and balanced at SS, so its procedures
  # read arrivals there unless they name a corner.
  rename report_arrival report_arrival_at
  proc ::report_arrival {args} {
    if {"-scene" ni $args} {
      set args [linsert $args 0 -scene slow]
    }
    report_arrival_at {*}$args
  }
}

proc open_stage {def {corners single}} {
  read_views $corners
  read_def $def
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# A routing stage's database, with the constraints after the tree
proc open_routed {odb {corners slow_fast}} {
  read_libraries $corners
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Router markers in a report of the router's checker: one "violation type" line each. A report with other text and
# no such line is taken as unread, and fails.
proc router_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "unread router report $report"
  }
  return $count
}

# Wiring faults by kind (Open, Loop and so on) from check_wiring's list, which must add up to its count
proc wiring_faults {} {
  set total [with_output_to_variable listing {check_wiring -verbose}]
  set kinds {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\w+) \S+ M\d+ \(} $line -> kind]} {
      dict incr kinds $kind
    }
  }
  if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $total} {
    error "check_wiring counted $total faults, and its list gives $kinds"
  }
  return $kinds
}

# Supply pins of every cell, also of cells added after the grid
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Names of the macros' masters
proc macro_masters {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [[$inst getMaster] getName]
    }
  }
  lsort -unique $names
}
