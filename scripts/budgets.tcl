source scripts/flat_load.tcl
set corner [lindex $corners 0]
set report_file $env(REPORT)
set lane_sdc constraints/vrf_lane_$mode.sdc
if {[info exists env(LANE_SDC)]} {
  set lane_sdc $env(LANE_SDC)
}

# LANE BUDGETS
# The lane's constraints run in a safe interpreter that only records the port delays, the clock
# and the multicycles, so the budgets compared below are exactly those of the file.
set reader [interp create -safe]
$reader eval {
  set delays {}
  set period ""
  set uncertainty {setup 0 hold 0}
  set multicycles {}

  proc unknown {args} {}
  proc source {args} {}
  proc get_ports {patterns} { list ports $patterns }
  proc get_clocks {patterns} { list clocks $patterns }
  proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean }

  proc create_clock {args} {
    set ::period [dict get [lrange $args 0 end-1] -period]
  }

  proc set_clock_uncertainty {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach side {setup hold} {
      if {"-$side" in $args || !("-setup" in $args || "-hold" in $args)} {
        dict set ::uncertainty $side $value
      }
    }
  }

  # {direction sides delay reference patterns}
  proc port_delay {direction arguments} {
    set reference ""
    set sides {}
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { incr i }
        -reference_pin { incr i; set reference [lindex $arguments $i] }
        -max { lappend sides max }
        -min { lappend sides min }
        default {
          if {[string is double -strict $word] || ![string match -* $word]} { lappend words $word }
        }
      }
    }
    if {![llength $sides]} { set sides {max min} }
    lassign $words delay ports
    if {[lindex $ports 0] ne "ports"} { error "$direction delay $delay names no ports: $ports" }
    lappend ::delays [list $direction $sides $delay $reference [lindex $ports 1]]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  proc set_multicycle_path {args} {
    set from {}
    set count ""
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -hold { return }
        -from { incr i; set from [lindex $args $i] }
        -to - -through { incr i }
        default {
          if {![string match -* $word]} { set count $word }
        }
      }
    }
    if {[lindex $from 0] eq "ports"} { lappend ::multicycles [list $count [lindex $from 1]] }
  }
}
set sdc_file [open $lane_sdc]
$reader eval [read $sdc_file]
close $sdc_file
lassign [$reader eval {list $delays $period $uncertainty $multicycles}] lane_delays period uncertainty multicycles
interp delete $reader
if {$period eq "" || ![llength $lane_delays]} {
  error "$lane_sdc gives no clock period or no port delays"
}

# The last delay that names a port wins, as in the timer.
proc budget {port direction side} {
  set found ""
  foreach item $::lane_delays {
    lassign $item kind sides delay reference patterns
    if {$kind ne $direction || $side ni $sides} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        if {$reference ne "mean"} {
          error "the $side $direction delay of $port in $::lane_sdc is not counted from the mean clock arrival"
        }
        set found $delay
      }
    }
  }
  return $found
}

# Setup cycles that the lane's constraints give a path from an input port.
proc lane_cycles {port} {
  set cycles 1
  foreach item $::multicycles {
    lassign $item count patterns
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set cycles $count }
    }
  }
  return $cycles
}

proc group_of {port} {
  if {[regexp {^(fma|alu)_} $port]} { return pipe }
  if {[regexp {^spine_} $port]} { return spine }
  if {[regexp {^(scan_|test_mode)} $port]} { return scan }
  return other
}

# TIMER READINGS
proc property_time {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} { return "" }
  tcl::mathfunc::$function {*}$values
}

# Required times of clk at a pin, as {hold setup}: the latest hold and the earliest setup
# requirement over both edges. The pin properties give arrivals only, and arrival plus slack can
# mix a constrained path's slack with the arrival of a cut one.
proc required {pin} {
  with_output_to_variable text {report_required -digits 4 $pin}
  set hold {}
  set setup {}
  foreach line [split $text \n] {
    if {![regexp {^\(clk [\^v]\)} $line]} continue
    foreach {edge early late} [regexp -all -inline {[rf] (\S+):(\S+)} $line] {
      if {[string is double -strict $early]} { lappend hold $early }
      if {[string is double -strict $late]} { lappend setup $late }
    }
  }
  list [extreme max $hold] [extreme min $setup]
}

# Setup cycles of the worst path through an input pin in the flat design, from its required time
# against the capture clock.
proc flat_cycles {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} { return 1 }
  set end [lindex $ends 0]
  set clock_pin [get_property $end endpoint_clock_pin]
  if {$clock_pin eq ""} { return 1 }
  set capture [property_time $clock_pin arrival_min_rise]
  if {$capture eq ""} { return 1 }
  set required [get_property $end required]
  expr {max(1, round(($required + [dict get $::uncertainty setup] - $capture) / $::period))}
}

# CLOCK AT EACH INSTANCE
# The mean clock arrival at an instance's registers, midway between early and late as the
# lane's constraints count it. Macros and clock gates are no sinks of the tree.
set clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
puts [format "%-9s %10s %15s %10s" instance "clk pin" "mean register" registers]
foreach instance $lane_instances {
  set times {}
  foreach pin $clock_pins {
    if {![string match $instance/* [get_full_name $pin]]} continue
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} { set gate 1 }
    }
    if {$gate} continue
    set late [property_time $pin arrival_max_rise]
    set early [property_time $pin arrival_min_rise]
    if {$late ne "" && $early ne ""} {
      lappend times [expr {($late + $early) / 2}]
    }
  }
  if {![llength $times]} {
    error "no clock arrives at the registers of $instance"
  }
  set mean($instance) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set clk_pin [get_pins $instance/clk]
  set at_pin [expr {([property_time $clk_pin arrival_max_rise] + [property_time $clk_pin arrival_min_rise]) / 2}]
  puts [format "%-9s %10.1f %15.1f %10d" $instance $at_pin $mean($instance) [llength $times]]
}

# DELAY OUTSIDE EACH PORT
# Inputs count from the mean arrival to the arrival at the lane pin. Outputs count from the lane
# pin's required time back to the lane's own requirement at the next edge (setup) or the same
# edge (hold). An input path that the flat constraints give more cycles than the lane's own is
# moved back by those periods.
set checks(ss) {max min}
set checks(ff) {min}
if {![info exists checks($corner)]} {
  error "no budget checks for corner $corner"
}

proc outside {pin direction side instance} {
  set port [string range [get_full_name $pin] [string length $instance/] end]
  set reference $::mean($instance)
  if {$direction eq "input"} {
    if {$side eq "max"} {
      set arrival [extreme max [list [property_time $pin arrival_max_rise] [property_time $pin arrival_max_fall]]]
      if {$arrival eq ""} { return "" }
      set shift [expr {[flat_cycles $pin] - [lane_cycles $port]}]
      return [list [expr {$arrival - $reference - $shift * $::period}] $shift]
    }
    set arrival [extreme min [list [property_time $pin arrival_min_rise] [property_time $pin arrival_min_fall]]]
    if {$arrival eq ""} { return "" }
    return [list [expr {$arrival - $reference}] 0]
  }
  lassign [required $pin] hold setup
  if {$side eq "max"} {
    if {$setup eq ""} { return "" }
    return [list [expr {$reference + $::period - [dict get $::uncertainty setup] - $setup}] 0]
  }
  if {$hold eq ""} { return "" }
  return [list [expr {$reference + [dict get $::uncertainty hold] - $hold}] 0]
}

proc margin {side limit value} {
  expr {$side eq "max" ? $limit - $value : $value - $limit}
}

# {margin value limit port shift} of the tightest of {port limit figure} items; empty if none is timed
proc tightest {items side} {
  set best ""
  foreach item $items {
    lassign $item port limit figure
    if {$figure eq ""} continue
    lassign $figure value shift
    set margin [margin $side $limit $value]
    if {$best eq "" || $margin < [lindex $best 0]} {
      set best [list $margin $value $limit $port $shift]
    }
  }
  return $best
}

# Worst flat slack through the ports of a group
proc worst_slack {pins side} {
  set values {}
  foreach pin $pins {
    lappend values [property_time $pin slack_$side]
  }
  extreme min $values
}

# Rows go to the log and, when SUMMARY names a file, to that file as well.
set summary ""
if {[info exists env(SUMMARY)]} {
  set summary [open $env(SUMMARY) w]
}
proc row {text} {
  puts $text
  if {$::summary ne ""} {
    puts $::summary $text
  }
}

set report [open $report_file w]
puts $report [format "%-9s %-16s %-9s %-4s %-6s %-5s %9s %7s %9s  %s" instance port direction side corner mode outside budget margin timed]
row [format "%-9s %-5s %-9s %-4s %-6s %-5s %9s %7s %9s %9s  %s" instance group direction side corner mode outside budget margin "slack" "tightest port"]
set rows 0
set over 0
set unread 0
set worst ""
set unbudgeted {}
foreach instance $lane_instances {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {[budget $port $direction max] eq "" && [budget $port $direction min] eq ""} {
      if {$instance eq [lindex $lane_instances 0]} { lappend unbudgeted $port }
      continue
    }
    dict lappend groups "[group_of $port] $direction" $pin
  }

  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    foreach side $checks($corner) {
      set items {}
      set buses [dict create]
      set driven 0
      foreach pin [dict get $groups $key] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set limit [budget $port $direction $side]
        if {$limit eq ""} continue
        if {[property_time $pin arrival_max_rise] ne "" || [property_time $pin arrival_max_fall] ne ""} {
          incr driven
        }
        set item [list $port $limit [outside $pin $direction $side $instance]]
        lappend items $item
        dict lappend buses [regsub {\[\d+\]$} $port ""] $item
      }

      # BY PORT
      dict for {bus bus_items} $buses {
        set timed [llength [lsearch -all -index 2 -not -exact $bus_items ""]]
        set best [tightest $bus_items $side]
        if {$best eq ""} {
          puts $report [format "%-9s %-16s %-9s %-4s %-6s %-5s %9s %7s %9s  %d/%d" $instance $bus $direction $side $corner $mode - - - 0 [llength $bus_items]]
        } else {
          lassign $best margin value limit
          puts $report [format "%-9s %-16s %-9s %-4s %-6s %-5s %9.1f %7s %+9.1f  %d/%d" $instance $bus $direction $side $corner $mode $value $limit $margin $timed [llength $bus_items]]
        }
      }

      # BY GROUP
      incr rows
      set label [format "%-9s %-5s %-9s %-4s %-6s %-5s" $instance $group $direction $side $corner $mode]
      set slack [worst_slack [dict get $groups $key] $side]
      set slack [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      set best [tightest $items $side]
      if {$best eq ""} {
        # An output that is driven but meets no constrained path outside is cut there.
        if {$direction eq "output" && $driven > 0} {
          row [format "%s %9s %7s %9s %9s  %s" $label cut - - $slack "no timed path outside"]
        } else {
          row [format "%s %9s %7s %9s %9s  %s" $label untimed - - $slack UNREAD]
          incr unread
        }
        continue
      }
      lassign $best margin value limit port shift
      set note [expr {$shift ? " ($shift more cycle at the top)" : ""}]
      if {$margin < 0} {
        append note "  OVER"
        incr over
      }
      row [format "%s %9.1f %7s %+9.1f %9s  %s%s" $label $value $limit $margin $slack $port $note]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin "$instance $group $direction $side"]
      }
    }
  }
}
close $report

# SUMMARY
row "ports without a budget: $unbudgeted"
puts "figures by port in $report_file"
set worst_text [expr {$worst eq "" ? "none" : [format "%+.1f ps (%s)" {*}$worst]}]
if {$over > 0 || $unread > 0 || $worst eq ""} {
  set verdict "FAIL lane budgets at $corner, mode $mode: $over of $rows rows over budget, $unread unread, worst margin $worst_text"
} else {
  set verdict "PASS lane budgets at $corner, mode $mode: $rows rows within budget, worst margin $worst_text"
}
row $verdict
if {$summary ne ""} {
  close $summary
}
if {[string match FAIL* $verdict]} {
  exit 1
}
