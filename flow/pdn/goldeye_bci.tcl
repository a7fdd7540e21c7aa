# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and a mesh on M7 to M9
# The top's share of the static drop is 1.5%, from the bumps on M9 to the slices' M6 pins. M8
# and M9 carry supply only, at their widest straps. At twice these pitches the drop reached
# 3.5%, most of it in M8 and M9 between bumps 50 um apart. Cut pitches on the M6 to M7 and M8
# to M9 vias keep the cuts at the deck's spacing, which the generated arrays would break. The M2
# rail covers each rail via, since a lone via stack from M1 breaks the V1 corner spacing against
# signal vias beside it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 pins to the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {bci_slice} -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen
