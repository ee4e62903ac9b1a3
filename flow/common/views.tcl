# Hand-off views of a routed level: Liberty at one corner a session, since several corners loaded together give the
# fast view the slow clock-to-output; the LEF and the insertion delay once
source flow/common/session.tcl
open_routed $::env(RESULTS_DIR)/11_final.odb single

# The constraints come without set_driving_cell, which would add the clock port's driver to every arc
read_spef $::env(RESULTS_DIR)/11_final.spef

set views $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  # The insertion delay for the level above: the mean clock arrival at the registers of clk
  source flow/common/clock.tcl
  set latency [register_latency clk]
  if {$latency eq ""} {
    error "no register of clk has a clock arrival"
  }
  set out [open $views/$::env(DESIGN_NAME)_insertion_SS.txt w]
  puts $out "# mean clock arrival at the registers of clk in ps at SS, parasitics extracted by the final layout stage"
  puts $out [format %.1f $latency]
  close $out
  puts [format "insertion delay: %.1f ps" $latency]
}
