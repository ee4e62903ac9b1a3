# SRAM clock taps, shared by the tile and the top

# Before the tree: take every SRAM clock pin off its net, which the tree builder would balance with the registers.
# Returns each pin with the net that it came from.
proc hold_sram_clocks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      lappend pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $pins
}

# The net above a tree buffer that the tree builder started from: the first one up that a tree buffer does not drive
proc branch_root {inst} {
  while 1 {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return $net
    }
    set inst $driver
  }
}

# Clock arrival at a pin in ps, midway between early and late; empty where the clock does not reach it
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first ") r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 4}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Mean clock arrival at the registers of a clock, or at those of the given instances; macros and clock gates are left out
proc register_latency {clock {cells {}}} {
  if {![llength $cells]} {
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  } else {
    set pins [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[get_property [$pin instance] is_macro]} continue
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    return ""
  }
  expr {$sum / $count}
}

# The registers that a macro reads from and writes to
proc macro_neighbours {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set cells {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    if {[catch {get_full_name [$pin instance]} cell] || $cell eq ""} continue
    lappend cells $cell
  }
  get_cells -quiet [lsort -unique $cells]
}

# Tree buffers as taps: {net root x y arrival}, arrival at the buffer's output
proc tree_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set time [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} {
          lappend taps [list [$iterm getNet] [branch_root $inst] {*}[centre $inst] $time]
        }
      }
    }
  }
  return $taps
}

# The latest tap of a branch that comes no later than a target, among those within reach of a point; the reach doubles
# until one is found, and the nearest tap in place is taken if none comes early enough
proc pick_tap {taps root x y target reach} {
  set nearest ""
  set nearest_distance Inf
  set tried 0
  while {$tried < 4} {
    set best ""
    set best_time -Inf
    foreach tap $taps {
      lassign $tap net tap_root tx ty time
      if {$tap_root ne $root} continue
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $tap
      }
      if {$distance <= $reach && $time <= $target && $time > $best_time} {
        set best_time $time
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
    set reach [expr {2 * $reach}]
    incr tried
  }
  return $nearest
}

# A point just outside a macro, level with one of its pins, clear of the halo
proc beside_pin {iterm clearance} {
  set box [$iterm getBBox]
  set inst [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set dx [expr {min($x - [$inst xMin], [$inst xMax] - $x)}]
  set dy [expr {min($y - [$inst yMin], [$inst yMax] - $y)}]
  if {$dx <= $dy} {
    set x [expr {$x - [$inst xMin] < [$inst xMax] - $x ? [$inst xMin] - $clearance : [$inst xMax] + $clearance}]
  } else {
    set y [expr {$y - [$inst yMin] < [$inst yMax] - $y ? [$inst yMin] - $clearance : [$inst yMax] + $clearance}]
  }
  list $x $y
}

# After the tree: each SRAM gets a buffer of its own beside its clock pins, fed from a tree net of its own branch (the
# same gate or port) close to the macro, so that its pins are clocked earlier than the registers that it reads from
# and writes to, by the margin set for its kind (ps). Joining the macro pins straight to a tree net loaded a mid-level net with three macros
# and long wires, which made the macros and that net's registers 160 ps late.
proc tap_sram_clocks {block pins leads buffer pad reach} {
  set um [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $um}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency [register_latency clk]
  set taps [tree_taps $block]

  # Pins by macro, each on the tap picked for a buffer of about 35 ps
  set macros {}
  foreach pin $pins {
    lassign $pin iterm source
    dict lappend macros [[$iterm getInst] getName] $pin
  }
  set buffers {}
  set targets {}
  dict for {name members} $macros {
    set around [register_latency clk [macro_neighbours $name]]
    set master [[[$block findInst $name] getMaster] getName]
    dict set targets $name [expr {($around eq "" ? $latency : $around) - [dict get $leads $master]}]
  }
  dict for {name members} $macros {
    lassign [lindex $members 0] iterm source
    lassign [beside_pin $iterm 0] x y
    set tap [pick_tap $taps $source $x $y [expr {[dict get $targets $name] - 35}] $reach]
    set net [expr {$tap eq "" ? $source : [lindex $tap 0]}]
    set load_pins {}
    foreach member $members {
      set pin_iterm [lindex $member 0]
      $pin_iterm connect $net
      lappend load_pins [get_pins $name/[[$pin_iterm getMTerm] getName]]
    }
    lassign [beside_pin $iterm [expr {3 * $um}]] bx by
    set inst [insert_buffer -buffer_cell $buffer -load_pins $load_pins -location [list [expr {double($bx) / $um}] \
      [expr {double($by) / $um}]] -buffer_name sram_clock]
    dict set buffers $name [list $inst $iterm $source]
  }

  # Second pick with the buffers' own delay, now known
  estimate_parasitics -placement
  dict for {name entry} $buffers {
    lassign $entry inst iterm source
    set cell [get_name $inst]
    set input [clock_arrival [get_pins $cell/A]]
    set output [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]]
    if {$input eq "" || $output eq ""} continue
    lassign [beside_pin $iterm 0] x y
    set tap [pick_tap $taps $source $x $y [expr {[dict get $targets $name] - ($output - $input)}] $reach]
    if {$tap eq ""} continue
    set buffer_input [[$block findInst $cell] findITerm A]
    $buffer_input disconnect
    $buffer_input connect [lindex $tap 0]
  }

  # A pin still early by over half a pad buffer gets pads ahead of its own buffer, one at a time
  estimate_parasitics -placement
  dict for {name entry} $buffers {
    lassign $entry inst iterm source
    set cell [get_name $inst]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set added 0
    while {$added < 4 && [clock_arrival $pin] < [dict get $targets $name] - 10} {
      lassign [beside_pin $iterm [expr {4 * $um}]] bx by
      set_dont_touch [insert_buffer -buffer_cell $pad -load_pins [list [get_pins $cell/A]] \
        -location [list [expr {double($bx) / $um}] [expr {double($by) / $um}]] -buffer_name sram_clock]
      estimate_parasitics -placement
      incr added
    }
  }

  dict for {name entry} $buffers {
    lassign $entry inst iterm source
    set cell [get_name $inst]
    set_dont_touch $inst
    set time [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]]
    puts [format "clock: %s at %.1f ps for %.1f, all registers %.1f" $name $time [dict get $targets $name] $latency]
  }
}

# After the tree: buffers ahead of each block's clock pin until the pin's arrival and the block's own insertion delay
# meet the registers' latency. The tree builder balances a block pin against the late clock path of the block's timing
# model, which lies 30 to 50 ps over the mean latency of the block's registers, so these came that much ahead of ours.
proc balance_block_clocks {block master insertion buffer most} {
  set um [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency [register_latency clk]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    set pin [get_pins $name/clk]
    lassign [beside_pin $iterm [expr {3 * $um}]] x y
    set added 0
    set time [clock_arrival $pin]
    while {$added < $most && $time + $insertion < $latency - 10} {
      set_dont_touch [insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] -buffer_name block_clock]
      estimate_parasitics -placement
      set time [clock_arrival $pin]
      incr added
    }
    puts [format "clock: %s/clk at %.1f ps, %.1f with its insertion delay, against %.1f at the registers (%d buffers)" \
      $name $time [expr {$time + $insertion}] $latency $added]
  }
}
