# ESTIMATES
# Clock wires are sized with M5's values, the layer that the trees are routed on.
set_wire_rc -clock -layer M5

set chip [ord::get_db_block]

# TAPS
# Every sink left on the port's net (registers, clock gates and the core reset synchronizer) moves
# to the tap of the pair nearest to it. The top strip falls to pair 0 that way.
set port_net [[$chip findBTerm clk] getNet]
foreach pair {0 1 2 3} {
  set tap [$chip findInst clock_tap_$pair]
  dict set tap_nets $pair [[$tap findITerm Y] getNet]
  dict set tap_heights $pair [lindex [$tap getLocation] 1]
  dict set moved $pair 0
}
foreach pair {0 1 2 3} {
  set side 0
  foreach iterm [[dict get $tap_nets $pair] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set lane_names [expr {2 * $pair + $side}] [[$iterm getInst] getName]
      incr side
    }
  }
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getName] eq "clock_root"} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  set nearest 0
  dict for {pair height} $tap_heights {
    if {abs($y - $height) < abs($y - [dict get $tap_heights $nearest])} {
      set nearest $pair
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
  dict incr moved $nearest
}
dict for {pair count} $moved {
  utl::info FLW 90 "tap $pair takes $count spine sinks beside its two lanes"
}

# TREES BELOW THE TAPS
# Only the named nets get a tree, so the trunk stays as placed. The nets behind the clock gates
# must be named too, or their registers hang on the gate's output without buffers. Their trees are
# built first, so that the trees below the taps see the delay behind each gate and start the gated
# branches early. Built in one pass, the gated registers came 200 ps late.
set root_nets [lmap net [dict values $tap_nets] {$net getName}]
lappend root_nets [[[$chip findBTerm pclk] getNet] getName]
set gated_nets {}
foreach inst [$chip getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}

# The lanes' clock pins are sinks with the insertion delay of the lane's timing view, so the spine
# registers are balanced to the lane registers behind them, not to the lane pins. The stage gives
# the clock rule itself once the trees stand, so the tree builder adds none of its own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach nets [list $gated_nets $root_nets] {
  clock_tree_synthesis -clk_nets $nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew 30 -max_slew 60 -no_gate_clones -apply_ndr none
}

# BALANCE REPORT
# Insertion delay of the lane's view at a corner, over the range of its clock slew table.
proc lane_insertion {corner} {
  global corner_macro_libs
  set channel [open [lindex [dict get $corner_macro_libs $corner] 0]]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;.*?values\("([^"]*)"\)} $text -> values]} {
    return "none"
  }
  set values [split $values ,]
  format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Taps, lane pins and the mean of the spine registers, at both corners.
proc report_clock_balance {file} {
  global tap_nets lane_names
  set lines {}
  foreach corner {slow fast} {
    set taps {}
    dict for {pair net} $tap_nets {
      set tap [clock_arrival clock_tap_$pair/Y $corner]
      lappend taps $tap
      set lanes {}
      foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend lanes [format %.1f [clock_arrival [dict get $lane_names $lane]/clk $corner]]
      }
      lappend lines [format "%-5s pair %d: tap %.1f ps, lane pins %s ps" $corner $pair $tap [join $lanes " and "]]
    }
    lappend lines [format "%-5s tap skew %.1f ps" $corner [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
    lappend lines [format "%-5s lane insertion %s ps, mean spine register arrival %.1f ps" $corner \
      [lane_insertion $corner] [mean_clock_arrival clk $corner]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
