source scripts/flat_load.tcl
set corner [lindex $corners 0]

# TARGETS
set slvt_share_max 25.0      ;# percent of cells at each level
set tap_skew_max 10.0        ;# ps, the four pair taps
set period 1041.667          ;# ps, clk
# Registers on port paths are held to the rule that sign-off applies on ASAP7 at one level, here
# across both levels, because sign-off sees no register inside a lane from the top.
set port_skew_max [expr {max(0.05 * $period, 30.0)}]

# RESULTS
source [file join [file dirname [info script]] results.tcl]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CELLS
# Physical-only cells (taps) and macros are left out of the count.
proc vt_share {cells} {
  set total 0
  set slvt 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt] || [string match TAPCELL* $master]} {
      continue
    }
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {$total == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $total}]
  list [expr {$share <= $::slvt_share_max}] [format "%.1f%% (%d of %d cells), at most %.0f%%" $share $slvt $total $::slvt_share_max]
}

set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
check slvt_share_top {vt_share $top_cells}
check slvt_share_lane {vt_share [get_cells u_lane_0/*]}

# Every flop is a scan flop except the reset synchronizer stages, which keep their asynchronous clear.
proc unscanned {cells} {
  set count 0
  set names {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
      continue
    }
    if {[string match SDFH* $master]} {
      continue
    }
    if {[string match DFFASRHQN* $master] && [string match *reset_sync* [get_full_name $cell]]} {
      continue
    }
    incr count
    lappend names [get_full_name $cell]
  }
  list [expr {$count == 0}] "$count flops without scan [lrange $names 0 4]"
}
check full_scan_top {unscanned $top_cells}
check full_scan_lane {unscanned [get_cells u_lane_0/*]}

# CLOCK ARRIVALS
# Arrivals are read from clock pins with the tree propagated, one corner a session.
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc need_tree {} {
  if {!$::clock_tree} {
    error "the clocks are ideal, because the netlists have no clock tree"
  }
}

check clock_taps_$corner {
  need_tree
  set arrivals {}
  foreach pair {0 1 2 3} {
    lappend arrivals [arrival [get_pins clock_tap_$pair/Y]]
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  list [expr {$skew <= $tap_skew_max}] [format "%.1f ps between the four taps (%s), at most %.0f" $skew \
    [join [lmap value $arrivals {format %.1f $value}] ", "] $tap_skew_max]
}

check insertion_$corner {
  need_tree
  set lane_arrivals [lmap pin [clock_pins [get_cells u_lane_*/*]] {arrival $pin}]
  set spine_arrivals [lmap pin [clock_pins $top_cells] {arrival $pin}]
  set lane_mean [mean $lane_arrivals]
  set spine_mean [mean $spine_arrivals]
  set difference [expr {$spine_mean - $lane_mean}]
  list [expr {abs($difference) <= $port_skew_max}] [format \
    "mean insertion %.1f ps at the lanes' registers, %.1f ps at the spine's (%+.1f), within %.1f" \
    $lane_mean $spine_mean $difference $port_skew_max]
}

# PORT REGISTERS
# The registers that a lane port reaches without a register between. The reset, scan and mode pins
# reach nearly every register and are left out.
check port_registers_$corner {
  need_tree
  set all_arrivals [lmap pin [clock_pins [get_cells -hierarchical *]] {arrival $pin}]
  set mean_arrival [mean $all_arrivals]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach instance $lane_instances {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {[regexp {^(clk|scan_|test_mode|spine_rst_n)} $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanout -from $pin -endpoints_only -only_cells]
      } else {
        set ends [get_fanin -to $pin -startpoints_only -only_cells]
      }
      foreach clock_pin [clock_pins $ends] {
        incr count
        set deviation [expr {[arrival $clock_pin] - $mean_arrival}]
        if {abs($deviation) > abs($worst)} {
          set worst $deviation
          set worst_pin [get_full_name $clock_pin]
        }
      }
    }
  }
  list [expr {abs($worst) <= $port_skew_max}] [format \
    "worst %+.1f ps from the mean arrival %.1f ps over %d register pins (%s), within %.1f" \
    $worst $mean_arrival $count $worst_pin $port_skew_max]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
