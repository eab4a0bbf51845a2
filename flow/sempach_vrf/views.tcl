source flow/lib/common.tcl
set corner $env(CORNER)
set views $build/views
file mkdir $views

# The top is read from its final DEF, which the ECO stage writes and from which the GDS and
# sign-off are made as well.
set ::clock_tree_built 1
load_corners [list $corner]
read_def $build/final.def

# PARASITICS
# The constraints are read once the SPEF is in, so that the port budgets count from the clock
# arrivals over the extracted tree. The lane's timing model warns there (STA-3792), which only
# read_corner_constraints lets pass.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${block}_$corner.spef
read_spef $views/${block}_$corner.spef
read_corner_constraints $env(VIEWS_SDC)
set_propagated_clock [all_clocks]
utl::teeFileBegin $views/${block}_$corner.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::teeFileEnd

# VIEWS
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
