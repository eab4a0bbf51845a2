# MARGINS
# Flat timing counts the top's input delays from the mean clock arrival over the lanes' registers
# as well, which comes about 14 ps after the spine's, so the top keeps that much more setup slack.
set setup_margin 20   ;# ps, which hold repair keeps too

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

# LANE BUDGETS
# A lane promises each output only from its budget's minimum after the lane's mean clock arrival,
# and takes each input from its minimum on, while the top's timer sees the lanes' real outputs,
# which hold some 45 ps longer. A net that would break the hold of the registers behind it with a
# lane output changing at its minimum, or that reaches a lane input before its minimum, gets delay
# cells next to the lane pin. The minima are the lane's functional ones, which shift shares. The
# lane's mean arrival is its clock pin's plus the insertion that its views give.
set lane_sdc constraints/vrf_lane_func.sdc
set hold_uncertainty 8   ;# ps, as in both levels' constraints
set budget_margin 3      ;# ps, for the wires of the new cells until they are extracted
set pad_cell BUFx2_ASAP7_75t_L

# {direction pattern minimum} of each port group
proc lane_minima {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set groups [dict create]
  foreach {- name patterns} [regexp -all -inline {set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
    dict set groups $name $patterns
  }
  set minima {}
  foreach {- direction value name} [regexp -all -inline {set_(input|output)_delay \{\*\}\$outside -min (-?[0-9.]+) \$(\w+)} $text] {
    foreach pattern [dict get $groups $name] {
      lappend minima [list $direction $pattern $value]
    }
  }
  foreach {- direction value patterns} [regexp -all -inline {set_(input|output)_delay \{\*\}\$outside -min (-?[0-9.]+) \[get_ports \{([^\}]*)\}\]} $text] {
    foreach pattern $patterns {
      lappend minima [list $direction $pattern $value]
    }
  }
  if {![llength $minima]} {
    utl::error FLW 97 "no port minima in $sdc"
  }
  return $minima
}

# Early times of clk's rising edge at a pin, from report_arrival or report_required, one for each
# data edge.
proc early_times {command pin corner} {
  with_output_to_variable text [list $command -scene $corner -digits 4 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\)} $line]} {
      foreach {edge early late} [regexp -all -inline {[rf] (\S+):(\S+)} $line] {
        if {[string is double -strict $early]} {
          lappend times $early
        }
      }
    }
  }
  return $times
}

# Time outside a lane pin as the lane's budgets count it: an output's hold requirement, an input's
# earliest arrival.
proc lane_outside {pin direction corner mean} {
  if {$direction eq "output"} {
    set holds [early_times report_required $pin $corner]
    if {![llength $holds]} {
      return ""
    }
    return [expr {$mean + $::hold_uncertainty - [tcl::mathfunc::max {*}$holds]}]
  }
  set arrivals [early_times report_arrival $pin $corner]
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
}

set insertion [dict create]
foreach corner {slow fast} {
  set channel [open $env(LANE_VIEWS_DIR)/vrf_lane_$corner.insertion]
  dict set insertion $corner [string trim [read $channel]]
  close $channel
}
set minima [lane_minima $lane_sdc]
set padded 0
set pads 0
foreach lane [get_cells u_lane_*] {
  set instance [get_full_name $lane]
  set means [dict create]
  foreach corner {slow fast} {
    set early [clock_arrival $instance/clk $corner early 4]
    set late [clock_arrival $instance/clk $corner late 4]
    dict set means $corner [expr {($early + $late) / 2 + [dict get $insertion $corner]}]
  }
  foreach item $minima {
    lassign $item direction pattern minimum
    foreach pin [get_pins -quiet $instance/$pattern] {
      set cells 0
      while {1} {
        set short 0
        foreach corner {slow fast} {
          set outside [lane_outside $pin $direction $corner [dict get $means $corner]]
          if {$outside ne "" && $outside < $minimum + $budget_margin} {
            set short 1
          }
        }
        if {!$short || $cells == 4} {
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
}
utl::info FLW 99 "$pads delay cells on $padded nets hold the lanes' budget minima"
