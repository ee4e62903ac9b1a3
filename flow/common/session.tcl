# Views and stage databases, shared by the tile and the top

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc open_stage {def} {
  read_views
  read_def $def
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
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
