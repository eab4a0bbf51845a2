source flow/lib/common.tcl
open_stage scan_stitch
set_dont_use $env(DONT_USE)

# PORT BUFFERS
# Every switching port gets a buffer of the size that the block's setup names, and later repairs
# keep their hands off it, so that each pin shows the other level the load and drive that the
# budgets were set with. A repair once took the top's ld_valid buffer away for setup, and the lane's
# repairs grew an input buffer to BUFx12f, which slowed the top's driver of that pin by 13 ps.
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) 1
}
foreach {direction cell} [list -inputs $input_port_buffer -outputs $output_port_buffer] {
  set master [get_lib_cells $cell]
  set barred [get_property $master dont_use]
  unset_dont_use $master
  buffer_ports $direction -buffer_cell $cell
  if {$barred} {
    set_dont_use $master
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists before([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR
# scan_en is held by case analysis in the functional mode, so its tree is built on request.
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
