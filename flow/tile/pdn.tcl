# Tile grid: rails on M1 and M2, straps on M5, which are also the pins that the top joins
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/3_pins.def

# Taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Ray table: its M4 rails meet the M5 straps that pass over it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [macro_masters [ord::get_db_block]] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_def $::env(RESULTS_DIR)/4_pdn.def
