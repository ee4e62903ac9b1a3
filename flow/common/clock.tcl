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
proc balance_block_clocks {block master insertion buffer most {cells {}}} {
  set um [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency [register_latency clk $cells]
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

# Top clock trunk

# A clock buffer placed by hand at a point in microns, driven from a net, with a new output net. The net must not
# take the buffer's name, since a netlist may not give one name to a net and an instance.
proc trunk_buffer {block master name x y input} {
  set um [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $um) - [$master getWidth] / 2}] [expr {round($y * $um) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  return $output
}

# The point of a pin or port, in microns
proc pin_point {object um} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
}

# The clock runs from its port up the channel between the two tiles on either side of it to the band centre, then
# east and west along the band to one tap under each pair of tiles. Each tap drives the pair's two clock pins
# directly, and a leaf buffer beside it takes every other sink of the clock in that column for the tree builder.
# The early registers (the L1 outputs) get a chain of their own from the clock entry.
# Returns the leaf nets, the tap nets and the columns' x, in that order.
proc build_trunk {block port tile_master buffer step early_buffer early_step early_registers} {
  set um [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set early_master [expr {$early_buffer eq "" ? "NULL" : [[ord::get_db] findMaster $early_buffer]}]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  lassign [pin_point $bterm $um] port_x port_y

  # Tile pairs: one column for each x of the tiles' clock pins
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tile_pins [$inst findITerm $port]
    }
  }
  set columns {}
  set band_y 0.0
  foreach iterm $tile_pins {
    lassign [pin_point $iterm $um] x y
    dict lappend columns [format %.1f $x] $iterm
    set band_y [expr {$band_y + $y / [llength $tile_pins]}]
  }
  set column_x [lsort -real [dict keys $columns]]

  # Channel above the port, between the nearest tiles of the row on the port's side
  set west -Inf
  set east Inf
  foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] / $um > $band_y} continue
    if {[$box xMax] / $um <= $port_x} {
      set west [expr {max($west, [$box xMax] / double($um))}]
    } elseif {[$box xMin] / $um >= $port_x} {
      set east [expr {min($east, [$box xMin] / double($um))}]
    }
  }
  set channel_x [expr {$west > -Inf && $east < Inf ? ($west + $east) / 2 : $port_x}]

  # Root chain: one buffer inside the port ring, then up the channel to the band centre
  set ring [expr {[[$block getCoreArea] yMin] / double($um) + 7}]
  set first_y [expr {max($port_y, $ring)}]
  set net [trunk_buffer $block $master clock_trunk_0 $channel_x $first_y $root]
  set entry $net
  set count [expr {max(1, int(ceil(($band_y - $first_y) / $step)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set net [trunk_buffer $block $master clock_trunk_$k $channel_x [expr {$first_y + ($band_y - $first_y) * $k / $count}] \
      $net]
  }
  set centre $net

  # Branches east and west, each at the middle of its columns, and one tap for each column
  set taps {}
  foreach side {west east} {
    set xs {}
    foreach x $column_x {
      if {($side eq "west") == ($x < $channel_x)} {
        lappend xs $x
      }
    }
    if {![llength $xs]} continue
    set branch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set branch [trunk_buffer $block $master clock_branch_$side $branch_x $band_y $centre]
    foreach x $xs {
      dict set taps $x [trunk_buffer $block $master clock_tap_[lsearch $column_x $x] $x $band_y $branch]
    }
  }

  # Tile pins on their tap, and a leaf buffer beside each tap
  set leaves {}
  dict for {x pins} $columns {
    set tap [dict get $taps $x]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap
    }
    dict set leaves $x [trunk_buffer $block $master clock_leaf_[lsearch $column_x $x] $x [expr {$band_y - 2}] $tap]
  }

  # Early registers on a chain of their own, straight from the clock entry to their centre
  set early {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $early_registers {
    if {[$iterm getNet] ne $root} continue
    lassign [pin_point $iterm $um] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend early $iterm
  }
  if {[llength $early]} {
    set end_x [expr {$sum_x / [llength $early]}]
    set end_y [expr {$sum_y / [llength $early]}]
    set start_y $first_y
    set length [expr {abs($end_x - $channel_x) + abs($end_y - $start_y)}]
    set stages [expr {max(1, int(ceil($length / $early_step)))}]
    set net $entry
    for {set k 1} {$k <= $stages} {incr k} {
      set net [trunk_buffer $block $early_master clock_early_$k [expr {$channel_x + ($end_x - $channel_x) * $k / $stages}] \
        [expr {$start_y + ($end_y - $start_y) * $k / $stages}] $net]
    }
    foreach iterm $early {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Every other sink on the leaf of its nearest column
  set trunk_input [[$block findInst clock_trunk_0] findITerm A]
  foreach iterm [$root getITerms] {
    if {$iterm eq $trunk_input} continue
    set x [lindex [pin_point $iterm $um] 0]
    $iterm disconnect
    $iterm connect [dict get $leaves [nearest_column $column_x $x]]
  }
  connect_supplies
  puts [format "clock: trunk of %d buffers up x = %.1f um to the band at y = %.1f um, %d taps, %d early registers" \
    [expr {$count + 1}] $channel_x $band_y [dict size $taps] [llength $early]]
  list [lmap x $column_x {dict get $leaves $x}] [lmap x $column_x {dict get $taps $x}] $column_x
}

# The column whose x lies nearest
proc nearest_column {column_x x} {
  lindex [lsort -real -index 1 [lmap column $column_x { list $column [expr {abs($column - $x)}] }]] 0 0
}

# Mean clock arrival of the registers in each column, by where they stand; macros and the skipped cells are left out
proc column_latencies {block column_x skip} {
  set um [$block getDbUnitsPerMicron]
  set sums {}
  foreach x $column_x {
    dict set sums $x {0.0 0}
  }
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_full_name $cell] in $skip} continue
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    set column [nearest_column $column_x [lindex [pin_point [$block findInst [get_full_name $cell]] $um] 0]]
    lassign [dict get $sums $column] sum count
    dict set sums $column [list [expr {$sum + $time}] [expr {$count + 1}]]
  }
  lmap x $column_x {
    lassign [dict get $sums $x] sum count
    expr {$count ? $sum / $count : 0.0}
  }
}

# Pads ahead of the leaf buffers, one a round, until every column's registers come within a tolerance of the latest
# column's mean
proc balance_leaves {block leaves column_x pad tolerance most skip} {
  set um [$block getDbUnitsPerMicron]
  set added [lmap leaf $leaves {expr 0}]
  for {set round 0} {$round <= $most} {incr round} {
    estimate_parasitics -placement
    set latencies [column_latencies $block $column_x $skip]
    set target [tcl::mathfunc::max {*}$latencies]
    set late {}
    foreach leaf $leaves latency $latencies {
      if {$latency < $target - $tolerance} {
        lappend late $leaf
      }
    }
    if {![llength $late] || $round == $most} break
    foreach leaf $late {
      set inst [[$leaf getFirstOutput] getInst]
      lassign [pin_point $inst $um] x y
      set_dont_touch [insert_buffer -buffer_cell $pad -load_pins [list [get_pins [$inst getName]/A]] \
        -location [list $x [expr {$y - 2}]] -buffer_name clock_pad -net_name clock_pad]
      set index [lsearch $leaves $leaf]
      lset added $index [expr {[lindex $added $index] + 1}]
    }
  }
  foreach leaf $leaves latency $latencies count $added {
    puts [format "clock: %s registers at %.1f ps against %.1f (%d pads)" [$leaf getName] $latency $target $count]
  }
}

# SRAM pins held off the clock's root net follow the sinks around them to their column's leaf
proc follow_trunk {block pins root leaves column_x} {
  set um [$block getDbUnitsPerMicron]
  lmap pin $pins {
    lassign $pin iterm source
    if {$source eq $root} {
      set x [lindex [pin_point [$iterm getInst] $um] 0]
      set source [lindex $leaves [lsearch $column_x [nearest_column $column_x $x]]]
    }
    list $iterm $source
  }
}

# Clock arrival at the L1 output registers
proc report_early_clocks {cells} {
  set times [lsort -real [lmap pin [get_pins -of_objects $cells -filter "is_register_clock == 1"] {clock_arrival $pin}]]
  puts [format "clock: %d L1 output registers at %.1f to %.1f ps, all registers %.1f ps" [llength $times] [lindex $times 0] \
    [lindex $times end] [register_latency clk]]
}
