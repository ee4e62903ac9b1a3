# Top grid: rails on M1 and M2 and straps on M5 in the band, a mesh on M8 and M9 over everything, fed at M9 pins
source flow/common/session.tcl
open_stage $::env(RESULTS_DIR)/3_pins.def

# Taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Band grid and mesh
# The mesh on M8 and M9 is as dense as their 1.6 um straps and 1 um spacing allow at a 10 um pitch: M5 runs from a
# load to the mesh and the mesh's own runs to its M9 feed points are then half as long as at 20 um, and there are
# twice as many via stacks. The M8 pitch is 1/25 of the distance between the two tile rows' middles (253.53 um), and
# the offset puts a VSS and a VDD strap 1.3 um either side of each tile's middle row: drop analysis takes a hard
# block's current in at the middle of each of its supply pins, so the tiles' M5 straps then carry it 1.3 um, where
# at 20 um they carried it up to 10 um (3.2% of drop at the tiles' pins in run r19).
# pdngen's default via arrays between the upper straps break the deck's cut spacing, so each connection above M5
# gets a cut pitch. Straps 1 um wide or more need 1 um of spacing over a parallel run of 1.8 um. A via stack from
# M5 to M8 keeps to five rows of cuts: its M6 landing runs across M6's direction, where M6 may be 640 nm wide at most
# (M6.W.2), and fourteen rows under a 1.6 um strap made it 1.54 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.952 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.141 -offset 1.033
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10 -offset 5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 straps meet the mesh from above
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5

# SRAMs: straps of their own on M5, at half the tile's pitch so that a stack macro, 8.4 um wide, gets five pairs,
# join their M4 rails to the mesh. The band's straps stop 1 um short of a macro, inside the placement halo: the
# rows' last rail lies on the halo's edge, and where the straps stopped there it got no via, so that a row's rail
# under the node cache macros was fed from 100 um away along M1 and M2 (3.3% of drop on VSS in run r19).
set srams [lsearch -all -inline -not [macro_masters [ord::get_db_block]] rtu_tile]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo [list $halo_x 1.0 $halo_x 1.0]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.488 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/4_pdn.def
