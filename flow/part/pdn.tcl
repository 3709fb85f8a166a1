source [file join [file dirname [info script]] setup.tcl]

read_db $out/2_1_floorplan.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps alternate VDD and VSS, two of each in every 8.64 um period, all outside the reserved band
# (2.88 to 5.76 um in the period), and are the supply pins. Each strap is centred on an M6 track
# (0.016 + 0.064n) at 0.72, 2.128, 6.48 and 7.888 um in the period. The offsets count from the core's
# lower edge at 0.126 um.
# A pair at a fixed spacing put one VSS strap inside a band, where pdngen dropped it, and the top's
# analysis then read VSS 0.37 points worse than with equal straps, because the partition's current
# reaches the top through its pins.
# With one pair a period and M5 pairs every 5.4 um the signed-off drop was 0.86%, worst at clock
# buffers halfway between M5 straps, where the M1 and M2 rails carry the current. The M5 pitch is
# halved for that reason, at about 12% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
foreach {net offset} {VDD 0.45 VSS 1.858 VDD 6.21 VSS 7.618} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset $offset -nets $net
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The core's M5 straps run over the banks and drop onto their horizontal M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $out/2_2_pdn.odb
