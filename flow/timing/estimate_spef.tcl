# Parasitics estimated from a placed level, for timing across the levels before routing
source flow/common/session.tcl
open_stage $::env(SPEF_DEF)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
