# Routed-database ECO: hold buffers that a late path no longer needs
#
# Hold repair pads a path on the estimates of global routing. Once routed, a path can miss setup at SS while it meets
# hold at FF by more than the padding needs: the L1 response inputs, whose capture registers are clocked early at SS
# and late at FF against the register that their budget counts from, carried six to eight buffers and 43 ps of hold
# slack where setup missed by up to 9 ps (run r19). On each path that misses the setup target, the hold buffers
# nearest the capture register are taken out while the hold slack through each one, less the delays at FF of those
# taken out before it, keeps the hold margin. Extracted parasitics must be loaded at both corners. Returns the
# buffers removed.
proc trim_hold_buffers {setup_target hold_margin} {
  set ends [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target]
  set delays [dict create]
  foreach path_end $ends {
    set chain {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst ne "NULL" && [$pin is_driver] && [string match hold* [get_name $inst]]} {
        lappend chain [get_name $inst]
      }
    }
    set spent 0.0
    foreach name [lreverse $chain] {
      if {[dict exists $delays $name]} {
        set spent [expr {$spent + [dict get $delays $name]}]
        continue
      }
      lassign [hold_through $name] hold delay
      if {$hold - $spent - $delay < $hold_margin} break
      set spent [expr {$spent + $delay}]
      dict set delays $name $delay
    }
  }
  set removed [dict keys $delays]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  return $removed
}

# The worst hold slack at FF through a buffer, and the buffer's delay on that path
proc hold_through {name} {
  set path_end [lindex [find_timing_paths -path_delay min -scene fast -through [get_pins $name/Y]] 0]
  set arrivals [dict create]
  foreach point [get_property $path_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list [get_property $path_end slack] [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
}
