# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, coarse straps on M5, dense straps on M8 and M9,
# and M9 as the block's supply pins. M6 and M7 carry signals only, so M5 and M8 meet
# through stacked vias. M6 is the only horizontal signal layer over the macros, and the
# tail banks' traffic crosses them on it, so it has no straps. Each M5 pitch is short
# enough that a VDD and a VSS strap cross the M4 supply pins of the narrowest macro (the
# 8.36 um register file). The notch is obstructed on every layer, so no strap enters it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 3.93 -pitch 8.1 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 2.696 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays above M5 break the cut spacing of V6 and V8, so both connections
# take a wider cut pitch. The stack from M5 to M8 leaves an M6 pad as tall as the M8
# strap is wide, and M6 may be at most 0.64 um wide across its direction, so the M8
# straps are 0.544 um wide (run route-5 had 1.6 um and 579 such pads at sign-off).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The M5 straps of the core grid cross the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}
