source flow/lib/common.tcl
open_stage scan_stitch
set_dont_use $env(DONT_USE)

# PORT BUFFERS AND REPAIR
# Every switching port gets a buffer. Those of the pipe ports land in the side strips, between
# the die edge and the lane pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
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
