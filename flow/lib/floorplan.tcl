source flow/lib/common.tcl
load_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $func_sdc

source flow/$block/floorplan.tcl

save_stage floorplan
