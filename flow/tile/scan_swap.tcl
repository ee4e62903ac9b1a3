# Scan swap: every DFFHQN becomes the SDFH of its drive, with SE on scan_en and SI left for the stitch
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/4_pdn.def
source flow/common/scan.tcl

swap_scan_flops [ord::get_db_block] scan_en

write_def $::env(RESULTS_DIR)/5_scan_swap.def
