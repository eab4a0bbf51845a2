source flow/lib/common.tcl
open_stage scan_stitch
set_dont_use $env(DONT_USE)

# PORT BUFFERS AND REPAIR
# Every switching port gets a buffer. Those of the pipe ports land in the side strips, between
# the die edge and the lane pin. They are kept from later repairs, which once took ld_valid's away
# to gain setup slack.
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) 1
}
buffer_ports -inputs -outputs
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists before([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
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
