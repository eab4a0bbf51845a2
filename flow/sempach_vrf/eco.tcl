# MARGINS
set setup_margin 10   ;# ps, which hold repair keeps too

# END REPORTS
# The core reset's release must reach every lane in one cycle.
set end_reports [list u_core_reset_sync.stage_2*/CLK u_lane_*/spine_rst_n]

# TRUNK BALANCE
# The four taps are matched by geometry, yet on extracted wires the lower branch's taps came 10 ps
# ahead of the upper ones at SS. Each branch buffer is tried at the trunk's sizes, and the size that
# gives the least spread of the taps over both corners stays.
proc tap_spread {} {
  set spread 0
  foreach corner {slow fast} {
    set arrivals [lmap pair {0 1 2 3} {clock_arrival clock_tap_$pair/Y $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
  }
  return $spread
}

set trunk_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
utl::info FLW 95 [format "taps %.1f ps apart before balancing" [tap_spread]]
foreach branch {clock_lower_branch clock_upper_branch} {
  set inst [[ord::get_db_block] findInst $branch]
  $inst setDoNotTouch 0
  set best [[$inst getMaster] getName]
  set best_spread [tap_spread]
  foreach size $trunk_sizes {
    replace_cell [get_cells $branch] $size
    set spread [tap_spread]
    if {$spread < $best_spread - 0.5} {
      set best $size
      set best_spread $spread
    }
  }
  replace_cell [get_cells $branch] $best
  $inst setDoNotTouch 1
  utl::info FLW 96 [format "%s as %s, taps %.1f ps apart" $branch $best $best_spread]
}
