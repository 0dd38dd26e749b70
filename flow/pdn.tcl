# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps run the full height and are the block's supply pins, so abutted engines join them
# end to end. A VDD and a VSS strap stand every 50 um, under the array's supply bumps.
# M5 straps sit between the 1.344 um slots of the chain pins. M8 and M9 carry no signals, so
# their straps are as wide as the deck allows (2.0 um) and M8 stands every 10.8 um, to spread
# each bank's current to the M9 straps (specification, section "Power").
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 3.744
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's V6 and V8 spacing, so these cut pitches are wider.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRIDS
# M6 is the only horizontal layer that signals have over a bank, and the core's M6 pair every
# 5.4 um took an eighth of its tracks. A bank grid replaces the core's M5 and M6 straps over
# each bank and its halo. Its M5 straps feed the bank's M4 rails at 0.312 um, and every second
# M6 pair carries their current to the core's M7 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} -halo {2.16 2.16 2.16 2.16} -default
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.072 -pitch 5.376 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
