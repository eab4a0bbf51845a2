source flow/lib/common.tcl
open_stage scan_stitch
set_dont_use $env(DONT_USE)

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the block's pins see one known cell.
buffer_ports

# REPAIR
# scan_en is held by case analysis in the functional mode, so its tree is built on request.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect
estimate_parasitics -placement
report_stage placed

# CHECKS
check_placement
check_macros
check_supplies
check_constrained

save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v
