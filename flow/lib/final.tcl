source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage route {slow fast}

# DATABASE AND NETLIST
# These are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# TIMING
load_extracted $build/final.spef $func_sdc
report_stage final
report_clock_skew -digits 1
