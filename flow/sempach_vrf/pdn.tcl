source flow/lib/common.tcl
open_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 with M5 and M6 straps feed the cells of the spine, the strips and the
# channels. These layers stop at the lanes and at the monitor keep-out. The vertical straps of
# the pin layers (M5, M7) end at the rows, below the top edge's pin band, where the router left
# over 200 shorts and spacing faults between pins and straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_boundary

# UPPER GRID
# M7 straps cross the whole die and meet the lanes' M6 pins. M8 and M9 carry the current
# sideways from the bumps. Each rail has a strap every 10 um on M7 to M9, the two rails 5 um
# apart, and VSS first, so that VDD's M8 and M9 straps run through x, y = 17 + 50n um and VSS's
# through 42 + 50n um, where the bumps of each rail sit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.728
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules of V6 and V8, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vrf_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies

save_stage pdn
write_def $build/pdn.def
