# Slice supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6
# The slice's share of the static drop is 1.0%, taken from its M6 pins. The rails are thin, so
# the M5 straps stand at a third of the kit's pitch, which shortens each rail's run to a strap
# to 0.9 um; at half the pitch the drop at a cluster of clock gates reached 1.0%. The M5 straps
# also cross the banks, whose supply pins run east to west on M4. The M2 rail covers each rail
# via, since a lone via stack from M1 breaks the V1 corner spacing against signal vias beside it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks' M4 pins to the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x64} -halo 0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
