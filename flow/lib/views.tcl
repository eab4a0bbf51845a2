source flow/lib/common.tcl
set corner $env(CORNER)
set views $build/views
file mkdir $views

# One corner a session, or every view would get the slow corner's clock-to-output. The
# constraints leave out the port drivers, which would otherwise be counted into every arc.
set ::clock_tree_built 1
load_corners [list $corner]
read_db $build/final.odb
read_constraints $env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
load_extracted $views/${block}_$corner.spef $env(VIEWS_SDC)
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
