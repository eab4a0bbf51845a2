source flow/lib/common.tcl
set corner $env(CORNER)
set views $env(VIEWS_DIR)
file mkdir $views

# LEVEL SETTINGS
# The top is read from its final DEF, from which its GDS and sign-off are made as well, and the
# lane from its database. Extraction gives each form different wires (2 ps of worst slack on
# either level), so each level keeps the form that its views have always been made from.
set layout [dict get {
  vrf_lane {read_db final.odb}
  sempach_vrf {read_def final.def}
} $block]

# LAYOUT
# One corner a session, or every view would get the slow corner's clock-to-output. The macro views
# are the ones that the make rule names for this corner. The constraints leave out the port
# drivers, which would otherwise be counted into every arc.
set ::clock_tree_built 1
set corner_macro_libs [dict create $corner $macro_libs]
load_libraries [list $corner]
lassign $layout reader file
$reader $build/$file

# PARASITICS
load_extracted $views/${block}_$corner.spef $env(VIEWS_SDC)

# The mean clock arrival at the registers, from which the port budgets count. The top holds its
# nets to the lane's budgets with it.
set channel [open $views/${block}_$corner.insertion w]
puts $channel [format %.2f [mean_clock_arrival clk $corner]]
close $channel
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
