set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set clock_port [$chip findBTerm clk]
set clock_net [$clock_port getNet]

# The trunk's nets run the length of the spine beside its buses on M7, and their coupling makes
# most of the spread between the early and the late clock at every register. They are spaced
# further than the other clock nets.
set trunk_rule clock_trunk_space
create_ndr -name $trunk_rule -width *1 -spacing *$trunk_spacing

# Puts a fixed buffer on the row under (x, y) and gives it a net of its own to drive.
proc add_clock_buffer {name input_net x y {rule ""}} {
  global chip buffer_master site_width
  set dbu [$chip getDbUnitsPerMicron]
  set x [expr {round($x / $site_width) * $site_width}]
  set row ""
  foreach candidate [$chip getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 50 "no row under the clock buffer $name at $x $y"
  }
  set buffer [odb::dbInst_create $chip $buffer_master $name]
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $chip ${name}_out]
  $output_net setSigType CLOCK
  assign_ndr -ndr [expr {$rule eq "" ? [clock_rule] : $rule}] -net ${name}_out
  [$buffer findITerm Y] connect $output_net
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {round($x * $dbu)}] [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  return $output_net
}

# TRUNK
# The trunk runs down the spine in the free 10 um right of the keep-out, to a centre level with
# the monitor. Its nets take the clock rule as they are made, and the tree stage leaves them so.
assign_ndr -ndr $trunk_rule -net [$clock_net getName]
set trunk_x [expr {$monitor_right + ($spine_right - $monitor_right) / 2.0}]
set trunk_top [expr {$die_height - $top_strip / 2.0}]
set trunk_stages [expr {int(ceil(($trunk_top - $monitor_center) / $trunk_step))}]
set net [add_clock_buffer clock_root $clock_net $spine_center $trunk_top $trunk_rule]
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
  set y [expr {$trunk_top - $stage * ($trunk_top - $monitor_center) / $trunk_stages}]
  set net [add_clock_buffer clock_trunk_$stage $net $trunk_x $y $trunk_rule]
}
set center_net [add_clock_buffer clock_center $net $trunk_x $monitor_center $trunk_rule]

# BRANCHES AND TAPS
# The centre feeds a point between pairs 0 and 1 and one between pairs 2 and 3 through two stages
# each, and these feed the taps of their pairs. Every tap is then three equal stages from the
# centre, so the four taps agree without tuning.
foreach {side upper lower} {upper 0 1 lower 2 3} {
  set branch_y [expr {([dict get $pair_center $upper] + [dict get $pair_center $lower]) / 2.0}]
  set middle_y [expr {($monitor_center + $branch_y) / 2.0}]
  set net [add_clock_buffer clock_${side}_middle $center_net $trunk_x $middle_y $trunk_rule]
  set branch_net [add_clock_buffer clock_${side}_branch $net $trunk_x $branch_y $trunk_rule]
  foreach pair [list $upper $lower] {
    set tap_net [add_clock_buffer clock_tap_$pair $branch_net $spine_center [dict get $pair_center $pair]]
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pin [[dict get $lanes $index] findITerm clk]
      $pin disconnect
      $pin connect $tap_net
    }
  }
}

# The spine's registers stay on the port's net until the tree stage gives each the tap of its pair.
foreach name {clock_root clock_center clock_upper_middle clock_upper_branch clock_lower_middle clock_lower_branch clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} {
  set_dont_touch [get_cells $name]
}
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
  set_dont_touch [get_cells clock_trunk_$stage]
}
utl::info FLW 51 [format "clock trunk of %d stages at x = %.2f um, centre at y = %.2f um" \
  $trunk_stages $trunk_x $monitor_center]
