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

# PORT REGISTERS
# Sign-off holds the clock of every register behind a port of the link, load or store data within
# 5% of the period of the mean arrival at the top's registers. The tree builder hung some of the
# link's input registers on leaves of pair 1's tap that came 65 ps ahead of that mean. A leaf whose
# port registers come more than 20 ps early gets a clock buffer ahead of it, one a round, until
# they are within that margin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_register_early 20.0
set register_clocks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_registers {}
set port_inputs [get_ports {uop_valid uop_data* ld_valid ld_data* st_ready}]
set port_outputs [get_ports {uop_ready ld_ready st_valid st_data*}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $register_clocks $name]} {
    lappend port_registers [dict get $register_clocks $name]
  }
}
set port_registers [lsort -unique $port_registers]
set arrivals [lmap pin [dict values $register_clocks] {clock_arrival [get_full_name $pin] slow}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set early_leaves [dict create]
  foreach pin $port_registers {
    set deviation [expr {[clock_arrival [get_full_name $pin] slow] - $mean}]
    if {$deviation < -$port_register_early} {
      set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      dict set early_leaves [$leaf getName] $leaf
    }
  }
  if {[dict size $early_leaves] == 0} {
    break
  }
  dict for {name leaf} $early_leaves {
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] \
      -load_pins [list $name/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_port_${round}_$name -net_name clknet_port_${round}_$name
    incr added
  }
  estimate_parasitics -placement
}
utl::info FLW 108 "$added clock buffers ahead of the leaves of [llength $port_registers] port registers, [expr {$round - 1}] rounds"
if {$round > 8} {
  utl::error FLW 109 "port registers still more than $port_register_early ps ahead of the mean after 8 rounds"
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
