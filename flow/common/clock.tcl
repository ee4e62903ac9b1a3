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

# Whether a buffer's output reaches register clock pins directly
proc drives_registers {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set name [[[$load getInst] getMaster] getName]
      if {[string match *DFF* $name] || [string match SDFH* $name]} {
        return 1
      }
    }
  }
  return 0
}

# After the tree: join each SRAM clock pin to the input of the nearest leaf buffer of its own branch (the same gate
# or port), about one buffer delay (40 ps at SS) ahead of the registers that the leaf drives. A branch without a
# leaf gives the pin its old net back.
proc tap_sram_clocks {block pins} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![drives_registers $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves [list [$iterm getNet] [branch_root $inst] {*}[centre $inst]]
      }
    }
  }
  foreach pin $pins {
    lassign $pin iterm source
    lassign [centre [$iterm getInst]] x y
    set best $source
    set nearest Inf
    foreach leaf $leaves {
      lassign $leaf net root lx ly
      if {$root ne $source} continue
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    $iterm connect $best
    puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] (branch of [$source getName])"
  }
}
