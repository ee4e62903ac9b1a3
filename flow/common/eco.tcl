# Routed-database ECO: a buffer between each input port and the logic that it drives
#
# Ports are buffered at placement, but setup repair may take such a buffer out again: in run r19 it removed the one
# on disp_valid, which then met an AND gate directly. Each input port whose net reaches a cell other than a buffer
# gets a new buffer behind it, which takes over all the port's loads. Clock ports are left out, and so are the ports
# named in skip, which the constraints hold constant in every mode, as sign-off's check leaves them out: the scan
# enable reaches the tile's clock gates directly. Returns the ports buffered.
proc buffer_bare_inputs {buffer_cell skip} {
  set block [ord::get_db_block]
  set left_out [concat [lmap clock [all_clocks] { get_name [get_property $clock sources] }] $skip]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $left_out} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0] is_buffer]} {
        set bare 1
        break
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_input \
        -net_name port_input
      lappend buffered [$bterm getName]
    }
  }
  return $buffered
}
