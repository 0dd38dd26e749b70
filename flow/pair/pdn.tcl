# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The engines' M9 straps run their full height, so the straps of u_north and u_south join end to
# end. The pair's M9 straps stand on the same x, at the same width, and reach them from the die edges through the
# strips. They keep the engine's order and pitch, with VSS first, centred 12.16 um into the engine.
lassign $::env(VEGA_ENGINE_SIZE) width height
set channel $::env(VEGA_CHANNEL)
set strip $::env(VEGA_STRIP)
set m9_offset [expr {fmod($channel + 12.16, 50.0)}]
set north_strip [expr {$strip + 2 * $height}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps keep to the gaps between the 1.344 um slots of the engines' chain pins.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [expr {fmod($channel + 5.904, 5.376)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 2.0
# M8 pairs every 21.896 um put one pair into each strip, where they cross the M9 straps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch [expr {($north_strip - 0.2) / 10}] -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $m9_offset -extend_to_boundary
# One M9 pair over the channel, where the engines' straps don't reach.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.0 -pitch 50.0 -offset 5.0 -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
