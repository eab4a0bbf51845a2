source flow/lib/common.tcl
open_stage pdn
set_dont_use $env(DONT_USE)

global_placement -timing_driven -density $place_density

save_stage global_place
