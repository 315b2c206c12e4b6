# Pair tile power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, and M6 straps as the tile's pins
# Most of the static drop sat in the rails between M5 straps and in the via
# stacks down to them, and peaked at the clock leaf buffers. The M5 straps
# therefore stand 3.6 um apart along the rails and are 0.216 um wide, which
# gives each stack six V2 cuts. The first and the last pair stand 1.08 um in
# from the core's edges, because a rail end beyond the outer strap is fed
# from one side only. The M6 pins stand every 5.4 um, which halves the M5 run
# from a pin to a rail and gives the top's M7 straps twice the landing points.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 3.6 -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
