source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage final {slow fast}
source flow/$block/taps.tcl

# TAPS
# The final layout's taps on sign-off's extraction, which the own check reads too.
signoff_parasitics $build/final.def $build/final_signoff.spef
read_extracted $build/final_signoff.spef
set arrivals [tap_arrivals]
set lines {}
foreach corner {slow fast} {
  set taps [dict get $arrivals $corner]
  lappend lines [format "%-5s taps %s ps, %.1f ps apart" $corner [join [lmap value $taps {format %.1f $value}] ", "] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
}
foreach name {clock_upper_middle clock_upper_branch clock_lower_middle clock_lower_branch clock_tap_0 clock_tap_1 \
    clock_tap_2 clock_tap_3} {
  lappend lines "$name [get_property [get_cells $name] ref_name]"
}
set channel [open $build/final.taps.rpt w]
puts $channel [join $lines \n]
close $channel
file delete $build/final_signoff.spef
