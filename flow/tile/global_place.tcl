# First global placement, before the chains are wired
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/5_scan_swap.def

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_def $::env(RESULTS_DIR)/6_global_place.def
