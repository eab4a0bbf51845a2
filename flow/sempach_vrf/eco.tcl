# MARGINS
# Flat timing counts the top's input delays from the mean clock arrival over the lanes' registers
# as well, which comes about 14 ps after the spine's, so the top keeps that much more setup slack.
set setup_margin 20   ;# ps, which hold repair keeps too

# END REPORTS
# The core reset's release must reach every lane in one cycle.
set end_reports [list u_core_reset_sync.stage_2*/CLK u_lane_*/spine_rst_n]

# TRUNK BALANCE
# The four taps are matched by geometry, yet on extracted wires the upper branch's taps come late.
# The router's own extraction reads them up to 7 ps closer together than sign-off's, which is
# OpenROAD's extractor with the platform's via resistances. The trunk is therefore balanced on that
# extraction of the routed layout, made as sign-off makes it, and the repair below goes on with
# it.
source flow/$block/taps.tcl

# The taps' arrivals for every pair of sizes of two trunk buffers on one side, which leaves the
# other side's taps alone.
proc size_pairs {first second sizes pairs} {
  set masters [lmap name [list $first $second] {get_property [get_cells $name] ref_name}]
  set table {}
  foreach first_size $sizes {
    replace_cell [get_cells $first] $first_size
    foreach second_size $sizes {
      replace_cell [get_cells $second] $second_size
      dict set table [list $first_size $second_size] [tap_arrivals $pairs]
    }
  }
  replace_cell [get_cells $first] [lindex $masters 0]
  replace_cell [get_cells $second] [lindex $masters 1]
  return $table
}

# Each ps that the latest tap moves at SS counts as a tenth of a ps of spread, so that of two
# equal balances the one that keeps the insertion stays.
proc balance_score {arrivals} {
  expr {[tap_spread $arrivals] + 0.1 * abs([tcl::mathfunc::max {*}[dict get $arrivals slow]] - $::latest_tap)}
}

# Sizes the upper side's and the lower side's pair of buffers together.
proc balance_pairs {upper lower sizes} {
  set upper_table [size_pairs {*}$upper $sizes {0 1}]
  set lower_table [size_pairs {*}$lower $sizes {2 3}]
  set best ""
  dict for {upper_sizes upper_taps} $upper_table {
    dict for {lower_sizes lower_taps} $lower_table {
      set arrivals {}
      foreach corner {slow fast} {
        dict set arrivals $corner [concat [dict get $upper_taps $corner] [dict get $lower_taps $corner]]
      }
      set score [balance_score $arrivals]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score [concat $upper_sizes $lower_sizes]]
      }
    }
  }
  foreach name [concat $upper $lower] size [lindex $best 1] {
    replace_cell [get_cells $name] $size
  }
}

# No size is wider than the trunk's BUFx12f, so the fixed buffers keep to their places.
set pair_sizes {}
set trunk_sizes {}
foreach vt {L SL} {
  foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f} {
    lappend pair_sizes ${size}_ASAP7_75t_$vt
  }
  foreach size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    lappend trunk_sizes ${size}_ASAP7_75t_$vt
  }
}
set trunk_buffers {clock_upper_middle clock_upper_branch clock_lower_middle clock_lower_branch clock_tap_0 clock_tap_1 \
  clock_tap_2 clock_tap_3}

write_def $build/trunk.def
signoff_parasitics $build/trunk.def $build/trunk.spef
read_extracted $build/trunk.spef
set arrivals [tap_arrivals]
set latest_tap [tcl::mathfunc::max {*}[dict get $arrivals slow]]
utl::info FLW 95 [format "taps %.1f ps apart on sign-off's extraction before balancing" [tap_spread $arrivals]]
foreach name $trunk_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

# The middle and branch buffers of each side first, then each side's taps, then every buffer alone.
balance_pairs {clock_upper_middle clock_upper_branch} {clock_lower_middle clock_lower_branch} $pair_sizes
balance_pairs {clock_tap_0 clock_tap_1} {clock_tap_2 clock_tap_3} $pair_sizes
foreach name $trunk_buffers {
  set best [get_property [get_cells $name] ref_name]
  set best_score [balance_score [tap_arrivals]]
  foreach size $trunk_sizes {
    replace_cell [get_cells $name] $size
    set score [balance_score [tap_arrivals]]
    if {$score < $best_score - 0.1} {
      set best $size
      set best_score $score
    }
  }
  replace_cell [get_cells $name] $best
}

set arrivals [tap_arrivals]
foreach name $trunk_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
  utl::info FLW 96 "$name as [get_property [get_cells $name] ref_name]"
}
foreach corner {slow fast} {
  utl::info FLW 91 [format "%s taps at %s ps" $corner [join [lmap value [dict get $arrivals $corner] {format %.1f $value}] ", "]]
}
utl::info FLW 92 [format "taps %.1f ps apart on sign-off's extraction after balancing" [tap_spread $arrivals]]

# The repair goes on with sign-off's extraction as well. The sizes changed above move no wire, and
# on the router's own extraction the top edge's input registers read 6 ps more hold than sign-off
# found there.
file delete $build/trunk.def

# PORT REGISTERS
# Sign-off holds the clock at every register behind a port of the link, the load or store data or
# a scan chain within 5% of the period of the mean arrival at the top's registers. The tree builder
# balances each tap's sinks, but not every leaf against that mean: on the top of the mended core
# registers some of the link's input registers hung on leaves of pair 1's tap 62 ps ahead of it. A
# leaf whose port registers come more than 20 ps early on sign-off's extraction gets a clock buffer
# ahead of it, a round at a time. Done in the tree stage instead, the buffers changed every later
# repair and this stage stopped at a lane budget's maximum.
set port_register_early 20.0
set register_clocks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
    dict set register_clocks $name $pin
  }
}
set port_registers {}
set port_inputs [get_ports {uop_valid uop_data* ld_valid ld_data* st_ready scan_in*}]
set port_outputs [get_ports {uop_ready ld_ready st_valid st_data* scan_out*}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $register_clocks $name]} {
    lappend port_registers [dict get $register_clocks $name]
  }
}
set port_registers [lsort -unique $port_registers]
set arrivals [lmap pin [dict values $register_clocks] {clock_arrival [get_full_name $pin] slow}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set early_leaves [dict create]
  set earliest 0.0
  foreach pin $port_registers {
    set deviation [expr {[clock_arrival [get_full_name $pin] slow] - $mean_arrival}]
    set earliest [expr {min($earliest, $deviation)}]
    if {$deviation < -$port_register_early} {
      set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      dict set early_leaves [$leaf getName] $leaf
    }
  }
  utl::info FLW 108 [format "round %d: port registers at most %.1f ps ahead of the mean arrival %.1f ps, %d leaves more than %.0f ps" \
    $round [expr {-$earliest}] $mean_arrival [dict size $early_leaves] $port_register_early]
  if {[dict size $early_leaves] == 0} {
    break
  }
  dict for {name leaf} $early_leaves {
    lassign [$leaf getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$leaf findITerm A] getNet] getName] \
      -load_pins [list $name/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_port -net_name clknet_port]
    set net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
    assign_ndr -ndr [clock_rule] -net [$net getName]
    incr added
  }
}
if {$round > 8} {
  utl::error FLW 109 "port registers still more than $port_register_early ps ahead of the mean arrival after 8 rounds"
}
utl::info FLW 110 "$added clock buffers ahead of the leaves of [llength $port_registers] port registers"

# GLITCHES AND CASE-ANALYSED TREES
# The drivers sized against glitches change once the trunk is balanced, since the trunk's
# extraction reads the routed wires as they are, and ahead of the lane budgets, which then see them.
# So do the trees of the ports under case analysis.
apply_glitch_sizes $build/glitch/repair.tsv
repair_case_trees

# LANE BUDGETS
# A lane promises each output only from its budget's minimum after the lane's mean clock arrival,
# and takes each input from its minimum on, while the top's timer sees the lanes' real outputs,
# which hold some 45 ps longer. A net that would break the hold of the registers behind it with a
# lane output changing at its minimum, or that reaches a lane input before its minimum, gets delay
# cells next to the lane pin. The maxima are held as well: an input's latest arrival after the
# lane's mean, and the setup requirement outside an output, must stay within them. They get no
# margin, as in the budget check. The pipe inputs come closest to theirs, and the flow's extraction
# reads them within 3 ps of sign-off's either way. The budgets are the lane's functional ones,
# which shift shares. The lane's mean arrival is its clock pin's plus the mean behind the pin that
# the lane's table gives at the pin's slew, as the budget check finds it when it times the lanes'
# registers flat.
set lane_sdc constraints/vrf_lane_func.sdc
if {[info exists env(LANE_SDC)]} {
  set lane_sdc $env(LANE_SDC)
}
set budget_margin 3      ;# ps, over the minima, for the wires of the new cells until they are extracted
# The scan inputs are held 30 ps over their minimum. Their chains start at the top edge with no flop
# between, so the paths into pair 0 are short, and on two trial layouts the budget check read lane
# 1's scan inputs 17 to 22 ps closer to the minimum than this stage did. Their maximum leaves over
# 900 ps to spare.
set scan_budget_margin 30   ;# ps
set pad_cell BUFx2_ASAP7_75t_L

# The clock's period and uncertainties are read back from the timer, as the constraints set them.
set period [get_property [get_clocks clk] period]
write_sdc $build/eco.sdc
set channel [open $build/eco.sdc]
set written [read $channel]
close $channel
set uncertainty [dict create]
foreach {- side value} [regexp -all -inline -line {^set_clock_uncertainty(?: -(setup|hold))? ([-0-9.]+) clk$} $written] {
  foreach one [expr {$side eq "" ? {setup hold} : $side}] {
    dict set uncertainty $one $value
  }
}
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    utl::error FLW 86 "the constraints give clk no $side uncertainty"
  }
}
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
utl::info FLW 93 [format "clk from the constraints: period %.3f ps, uncertainty %.1f ps setup and %.1f ps hold" \
  $period $setup_uncertainty $hold_uncertainty]

# {direction side pattern delay} of each port group
proc lane_budgets {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set groups [dict create]
  foreach {- name patterns} [regexp -all -inline {set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
    dict set groups $name $patterns
  }
  set budgets {}
  foreach {- direction side value name} [regexp -all -inline {set_(input|output)_delay \{\*\}\$outside -(min|max) (-?[0-9.]+) \$(\w+)} $text] {
    foreach pattern [dict get $groups $name] {
      lappend budgets [list $direction $side $pattern $value]
    }
  }
  foreach {- direction side value braced bare} [regexp -all -inline {set_(input|output)_delay \{\*\}\$outside -(min|max) (-?[0-9.]+) \[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $text] {
    foreach pattern [concat $braced $bare] {
      lappend budgets [list $direction $side $pattern $value]
    }
  }
  foreach side {min max} {
    if {![llength [lsearch -all -index 1 $budgets $side]]} {
      utl::error FLW 97 "no port ${side}ima in $sdc"
    }
  }
  return $budgets
}

# Early or late times of clk's rising edge at a pin, from report_arrival or report_required, one
# for each data edge.
proc clock_times {command pin corner side} {
  with_output_to_variable text [list $command -scene $corner -digits 4 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\)} $line]} {
      foreach {edge early late} [regexp -all -inline {[rf] (\S+):(\S+)} $line] {
        if {[string is double -strict [set $side]]} {
          lappend times [set $side]
        }
      }
    }
  }
  return $times
}

# Cycles from launch to capture of the worst path into a lane input. The top gives the scan inputs
# two, which the lane's budgets do not count. Only arrivals over half a period are looked at.
set extra_cycles [dict create]
proc capture_cycles {pin corner} {
  with_output_to_variable text [list report_checks -to $pin -path_delay max -scenes $corner -format full -digits 4]
  set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk \((?:rise|fall) edge\)$} $text]
  if {[llength $edges] < 4} {
    return 1
  }
  expr {max(1, round(([lindex $edges 3] - [lindex $edges 1]) / $::period))}
}

# Time outside a lane pin as the lane's budgets count it: an output's hold or setup requirement, an
# input's earliest or latest arrival.
proc lane_outside {pin direction side corner mean} {
  if {$direction eq "output"} {
    if {$side eq "min"} {
      set holds [clock_times report_required $pin $corner early]
      if {![llength $holds]} {
        return ""
      }
      return [expr {$mean + $::hold_uncertainty - [tcl::mathfunc::max {*}$holds]}]
    }
    set setups [clock_times report_required $pin $corner late]
    if {![llength $setups]} {
      return ""
    }
    return [expr {$mean + $::period - $::setup_uncertainty - [tcl::mathfunc::min {*}$setups]}]
  }
  if {$side eq "min"} {
    set arrivals [clock_times report_arrival $pin $corner early]
    if {![llength $arrivals]} {
      return ""
    }
    return [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
  }
  set arrivals [clock_times report_arrival $pin $corner late]
  if {![llength $arrivals]} {
    return ""
  }
  set outside [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  if {$outside > $::period / 2} {
    set name [get_full_name $pin]
    if {![dict exists $::extra_cycles $name]} {
      dict set ::extra_cycles $name [expr {[capture_cycles $pin $corner] - 1}]
    }
    set outside [expr {$outside - [dict get $::extra_cycles $name] * $::period}]
  }
  return $outside
}

# Worst time outside a pin over both corners, the least for a minimum and the most for a maximum
proc worst_outside {pin direction side means} {
  set worst ""
  foreach corner {slow fast} {
    set outside [lane_outside $pin $direction $side $corner [dict get $means $corner]]
    if {$outside ne "" && ($worst eq "" || ($side eq "min" ? $outside < $worst : $outside > $worst))} {
      set worst $outside
    }
  }
  return $worst
}

# Sizes of a cell's function that repair may use, smallest first and the low threshold ahead of the
# faster one
proc cell_sizes {master} {
  if {![regexp {^(\w+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master -> function]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${function}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp {x([0-9]+)f?_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
      lappend sizes [list $vt $drive $name]
    }
  }
  set sizes [lsort -index 0 [lsort -integer -index 1 [lsort -unique -index 2 $sizes]]]
  lmap size $sizes {lindex $size 2}
}

# A net that breaks a maximum has the cells of its worst path in the top sized, nearest the lane pin
# first, each to the first size that holds the maximum or else to the fastest, while the pin keeps
# its minimum. A delay cell may give way to a shorter one or to a plain buffer, and a port buffer,
# which the flow otherwise holds, to another size of its kind or a plain buffer; it is held again
# afterwards. The trunk and registers keep their size. Returns whether the maximum holds, with the
# cells resized or the reason why it still breaks.
proc repair_maximum {pin direction maximum minimum means} {
  set option [expr {$direction eq "input" ? "-to" : "-through"}]
  set points [get_property [lindex [find_timing_paths $option $pin -path_delay max -scenes slow] 0] points]
  if {$direction eq "input"} {
    set points [lreverse $points]
  }
  set far [format "%s %s" [expr {$direction eq "input" ? "from" : "to"}] [get_full_name [get_property [lindex $points end] pin]]]
  set chip [ord::get_db_block]
  set resized {}
  set kept {}
  set seen {}
  foreach point $points {
    if {[string first / [get_full_name [get_property $point pin]]] < 0} {
      continue
    }
    set cell [get_cells -of_objects [get_property $point pin]]
    set instance [get_full_name $cell]
    if {[string match u_lane_* $instance] || $instance in $seen} {
      continue
    }
    lappend seen $instance
    set master [get_property $cell ref_name]
    set sizes [cell_sizes $master]
    if {[string match HB* $master]} {
      set sizes [concat [list BUFx2_ASAP7_75t_L] $::env(HOLD_CELLS)]
    }
    set odb_instance [$chip findInst $instance]
    set port_buffer [expr {$odb_instance ne "NULL" && [regexp {^(input|output)[0-9]+$} $instance] \
      && [$odb_instance isDoNotTouch]}]
    if {$port_buffer} {
      $odb_instance setDoNotTouch 0
    }
    if {$odb_instance eq "NULL" || [$odb_instance isDoNotTouch] || [get_property $cell is_sequential] \
        || [llength $sizes] < 2} {
      if {$port_buffer} {
        $odb_instance setDoNotTouch 1
      }
      lappend kept "$instance ($master)"
      continue
    }
    set best $master
    set best_outside [worst_outside $pin $direction max $means]
    foreach size $sizes {
      replace_cell $cell $size
      set outside [worst_outside $pin $direction max $means]
      set held 1
      if {$minimum ne ""} {
        set early [worst_outside $pin $direction min $means]
        set held [expr {$early eq "" || $early >= $minimum + $::budget_margin}]
      }
      if {$held && $outside < $best_outside - 0.1} {
        set best $size
        set best_outside $outside
        if {$outside <= $maximum} {
          break
        }
      }
    }
    replace_cell $cell $best
    if {$port_buffer} {
      $odb_instance setDoNotTouch 1
    }
    if {$best ne $master} {
      lappend resized "$instance ($master to $best)"
    }
    if {$best_outside <= $maximum} {
      return [list 1 $resized]
    }
  }
  if {![llength $resized]} {
    return [list 0 "its worst path $far has no cell that sizing may change, only [join $kept {, }]"]
  }
  return [list 0 [format "sizing %s on its worst path %s leaves it at %.1f ps" [join $resized {, }] $far \
    [worst_outside $pin $direction max $means]]]
}

# {slew mean} rows of the lane's mean clock arrival by the slew at its clock pin, for each corner
set insertion [dict create]
foreach corner {slow fast} {
  set file $env(LANE_VIEWS_DIR)/vrf_lane_$corner.insertion_slew
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^([0-9.]+) ([-0-9.]+)$} $line -> slew mean]} {
      utl::error FLW 111 "$file: unread line '$line'"
    }
    lappend rows [list $slew $mean]
  }
  close $channel
  if {[llength $rows] < 2} {
    utl::error FLW 112 "$file gives fewer than two slews"
  }
  dict set insertion $corner [lsort -real -index 0 $rows]
}

# The lane's mean behind a slew at its clock pin, between the table's two nearest slews
proc insertion_at {corner slew} {
  set rows [dict get $::insertion $corner]
  if {$slew < [lindex $rows 0 0] || $slew > [lindex $rows end 0]} {
    utl::error FLW 113 [format "a lane clock slew of %.1f ps at %s lies outside the lane's table (%s to %s ps)" \
      $slew $corner [lindex $rows 0 0] [lindex $rows end 0]]
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low low_slew low_mean
    lassign $high high_slew high_mean
    if {$slew <= $high_slew} {
      return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
  }
}

# Early and late slews of the clock's rising edge at a pin
proc rising_slews {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 114 "no rising clock slew at $pin at $corner"
  }
  list $early $late
}

set budgets [lane_budgets $lane_sdc]
set padded 0
set pads 0
set repaired 0
set resized_cells 0
foreach lane [get_cells u_lane_*] {
  set instance [get_full_name $lane]
  set means [dict create]
  foreach corner {slow fast} {
    set early [clock_arrival $instance/clk $corner early 4]
    set late [clock_arrival $instance/clk $corner late 4]
    lassign [rising_slews $instance/clk $corner] early_slew late_slew
    set behind [expr {([insertion_at $corner $early_slew] + [insertion_at $corner $late_slew]) / 2}]
    dict set means $corner [expr {($early + $late) / 2 + $behind}]
    utl::info FLW 115 [format "%s at %s: clock pin %.1f ps, slew %.1f to %.1f ps, mean %.1f ps behind it" \
      $instance $corner [expr {($early + $late) / 2}] $early_slew $late_slew $behind]
  }

  # MINIMA
  set minima [dict create]
  foreach item [lsearch -all -inline -index 1 $budgets min] {
    lassign $item direction side pattern minimum
    set margin [expr {[string match scan_in* $pattern] ? $scan_budget_margin : $budget_margin}]
    foreach pin [get_pins -quiet $instance/$pattern] {
      dict set minima [get_full_name $pin] $minimum
      set cells 0
      while {1} {
        set outside [worst_outside $pin $direction min $means]
        if {$outside eq "" || $outside >= $minimum + $margin || $cells == 4} {
          break
        }
        if {$direction eq "output"} {
          set pad [insert_buffer -buffer_cell $pad_cell -net [get_full_name [get_nets -of_objects $pin]] \
            -buffer_name budget_pad -net_name budget_pad]
        } else {
          set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -buffer_name budget_pad \
            -net_name budget_pad]
        }
        [[ord::get_db_block] findInst [get_full_name $pad]] setDoNotTouch 1
        incr cells
        incr pads
      }
      if {$cells > 0} {
        incr padded
      }
    }
  }

  # MAXIMA
  foreach item [lsearch -all -inline -index 1 $budgets max] {
    lassign $item direction side pattern maximum
    foreach pin [get_pins -quiet $instance/$pattern] {
      set name [get_full_name $pin]
      set outside [worst_outside $pin $direction max $means]
      if {$outside eq "" || $outside <= $maximum} {
        continue
      }
      set minimum [expr {[dict exists $minima $name] ? [dict get $minima $name] : ""}]
      lassign [repair_maximum $pin $direction $maximum $minimum $means] held result
      if {!$held} {
        utl::error FLW 88 [format "%s is %.1f ps outside against its maximum of %s ps: %s" $name $outside $maximum $result]
      }
      utl::info FLW 94 [format "%s was %.1f ps outside against its maximum of %s ps, %.1f ps after sizing %s" $name \
        $outside $maximum [worst_outside $pin $direction max $means] [join $result ", "]]
      incr repaired
      incr resized_cells [llength $result]
    }
  }
}
utl::info FLW 99 "$pads delay cells on $padded nets hold the lanes' budget minima"
utl::info FLW 89 "$resized_cells cells resized on $repaired nets hold the lanes' budget maxima"
