# Engine top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid from the cell rails to the M9 pins
# M8 and M9 straps of each rail stand 5.4 um apart, which spreads each bump's
# current before it reaches the SRAM row and its channels. The SRAM row
# dropped 2.6% on VDD at 21.6 um, 2.2% at 10.8 um and 1.24% at this pitch,
# against the top's share of 1.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so give them
# a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps onto their M4 pins, M7 straps up to M8
# The straps stay inside the SRAM, clear of the pins on its channel edge, and
# the halo keeps the core straps off that edge too. Each SRAM draws 3 mW, and
# the SRAM grid adds M7 straps at half the core's pitch over it.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.2
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# Tiles: M7 straps onto their M6 pins
# Each tile draws about 40 mW, so its M6 pins get M7 straps at the SRAMs'
# pitch of 5.4 um. The drop analysis feeds a tile's current in at the middle
# of its pins, and at the core's 10.8 um that current ran 5.4 um along the
# 0.288 um pins to the nearest strap, which took the drop to 1.8%.
define_pdn_grid -name tile -macro -cells rse_tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
