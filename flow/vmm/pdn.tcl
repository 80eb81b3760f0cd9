add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 between the tiles, a mesh on M7 to M9 over everything
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 at 1.8 um every 7.2 um, a quarter of each layer per rail: at 1.6 um every 21.6 um the die's corner srams
# dropped 3.8%, most of it along these two layers, and 1.8 stays under the width that asks for two-cut vias
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays break V6 and V8 spacing in the deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells $lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams: their M4 rails meet M5 straps every 1.08 um, since with a strap pair every 5.4 um the corner srams read
# 5 mV more on VSS than the grid beside them, along their thin M4 rails
# and M7 straps every 2.7 um take the current down from M8 over the whole sram: with only the mesh's pair every
# 10.8 um, the sram in the die's south-west corner read 10.8 mV on VSS (1.55%), 1.5 to 2 mV more than the cells
# beside it, spread along the M6 straps; these straps brought it to 9.6 mV (1.38%) on the same layout. Signal
# wires used about 2% of M7 over the srams
define_pdn_grid -name srams -macro -cells $sram -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
