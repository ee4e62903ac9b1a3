# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR THREADS
# Files come from the make include: VERILOG_FILES, SDC_FILE, SC_LEF, TECH_LEF, ADDITIONAL_LEFS, ADDITIONAL_LIBS,
# SYNTH_BLACKBOXES, LIB_DIR.
lassign $argv top out_dir threads
set_thread_count $threads
file mkdir $out_dir

# Cells: LVT at SS, timing units from the first file; macros last
foreach group {SIMPLE AO OA INVBUF SEQ} {
  read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]] 0]
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Barred cells
# The platform's small-drive cells crowd pin access. Scan flops and clock gates come only from the source and the
# scan swap, and DFFHQx4 has no scan twin, so every register must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and polarity, so the sign-off check and eqcheck pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Source
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -language 1800-2017 {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/synth.v
