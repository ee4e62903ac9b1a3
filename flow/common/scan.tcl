# Scan swap and chain wiring, shared by the tile and the top

# The net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every DFFHQN becomes the SDFH of its drive, keeping its name and nets, with SE on the scan enable.
# ASAP7's SDFH has only QN, like the DFFHQN that it replaces.
proc swap_scan_flops {block enable_port} {
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
  }
  connect_supplies
  puts "scan: [llength $flops] flops swapped"
  return [llength $flops]
}

# Wire one chain from a scan input port to a scan output port. Each element is {instance input_pin output_pin}:
# {flop SI QN} or, at the top, {tile scan_in[k] scan_out[k]}.
proc connect_chain {block in_port out_port elements} {
  set previous [port_net $block $in_port]
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set input [$inst findITerm $in_pin]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm $out_pin]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_$out_pin"]
      $output connect $previous
    }
  }

  # The port was tied low until now
  set bterm [$block findBTerm $out_port]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    remove_idle_ties $tied
  }
  $bterm connect $previous
}

# The cells that drove a tied port, once nothing reads them: the tie cell and any port buffers behind it
proc remove_idle_ties {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_idle_ties $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer tree for the scan enable by location: the loads are grouped on a grid, one buffer for each group at its
# centre, and the buffers are grouped again on a grid three times as coarse until few are left for the port.
proc buffer_scan_enable {block port pitch buffer} {
  set um [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findBTerm $port]
  set net [$root getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [list $iterm {*}[iterm_centre $iterm]]
  }
  set cell [expr {round($pitch * $um)}]
  set level 0
  while {[llength $loads] > 8} {
    array unset groups
    foreach load $loads {
      lassign $load iterm x y
      lappend groups([expr {$x / $cell}],[expr {$y / $cell}]) $load
    }
    set loads {}
    foreach key [lsort [array names groups]] {
      set members $groups($key)
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set name "scan_enable_${level}_[llength $loads]"
      set inst [odb::dbInst_create $block $master "${name}_buffer"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $branch
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend loads [list $iterm $x $y]
        }
      }
    }
    puts "scan: enable tree level $level, [llength $loads] buffers"
    set cell [expr {3 * $cell}]
    incr level
  }
  connect_supplies
}

# Where a pin is: its instance's centre
proc iterm_centre {iterm} {
  centre [$iterm getInst]
}
