source flow/lib/common.tcl
open_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
foreach layers $core_connects {
  add_pdn_connect -grid core -layers $layers
}

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo 0
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach layers $macro_connects {
  add_pdn_connect -grid macros -layers $layers
}

pdngen
check_supplies

# BLOCK PINS
# Straps that run out to the die's edges would cover pins placed before them.
if {[file exists flow/$block/pins.tcl]} {
  source flow/$block/pins.tcl
}

save_stage pdn
