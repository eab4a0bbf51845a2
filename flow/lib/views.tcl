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
# The lane's views come with its mean clock arrival by clock slew, which the top's budget repair
# reads.
set slew_table [expr {$block eq "vrf_lane"}]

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

# MEAN ARRIVAL BY CLOCK SLEW
# The mean clock arrival at the registers, from which the port budgets count, for a range of slews
# at the clock port. The views are timed with none, while each lane pin in the top sees the slew of
# its own leaf net, and behind a slower edge the lane's tree is slower. The budget check times the
# lanes' registers flat behind that slew, so the top's budget repair takes each lane's mean from this
# table at its pin's slew. It is written after the views, since the port's slew changes every arc.
if {$slew_table} {
  set channel [open $views/${block}_$corner.insertion_slew w]
  puts $channel "# $corner corner: slew at the clock port (ps), mean clock arrival at the registers (ps)"
  foreach slew {0 10 20 30 40 50 60 70 80 90 100 120 140 160 200 240 320} {
    set_input_transition $slew [get_ports clk]
    puts $channel [format "%d %.2f" $slew [mean_clock_arrival clk $corner]]
  }
  close $channel
}
