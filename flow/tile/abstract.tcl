# Tile views for the top: Liberty at one corner a session, since several corners loaded together give the fast
# view the slow clock-to-output; the LEF and the insertion delay once
source flow/common/session.tcl
read_views
read_def $::env(RESULTS_DIR)/8_placed.def

# The constraints come without set_driving_cell, which would add the clock port's driver to every arc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  # The insertion delay for the level above: the mean clock arrival at the registers of clk
  source flow/common/clock.tcl
  set latency [register_latency clk]
  if {$latency eq ""} {
    error "no register of clk has a clock arrival"
  }
  set out [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion_SS.txt w]
  puts $out "# mean clock arrival at the registers of clk in ps at SS, parasitics estimated from the placement"
  puts $out [format %.1f $latency]
  close $out
  puts [format "insertion delay: %.1f ps" $latency]
}
