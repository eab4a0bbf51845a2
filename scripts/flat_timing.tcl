source scripts/flat_load.tcl
set report_file $env(REPORT)

# CHECKS
# Setup is judged at SS, hold at SS and FF, each where its corner is loaded.
set checks {}
foreach item {{setup ss max slack_max} {hold ss min slack_min} {hold ff min slack_min}} {
  if {[lindex $item 1] in $corners} {
    lappend checks $item
  }
}
if {![llength $checks]} {
  error "no timing checks at corners $corners"
}
set report [open $report_file w]
set violations 0
set unread 0

proc worst_path {check corner delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

proc record {label check corner path} {
  global report violations
  if {$path eq {}} {
    puts [format "%-34s %-5s %-3s %10s" $label $check $corner "no path"]
    return
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-34s %-5s %-3s %10.1f  %s -> %s" $label $check $corner $slack $start $end]
  if {$slack < 0} {
    incr violations
  }
  puts $report "#### $label $check $corner"
  close $report
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $corner \
    -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $::report_file
  set report [open $::report_file a]
}

# PORTS OF EACH INSTANCE
# A pin's slack is that of the worst path through it, so the worst pin of each port group names
# the group's worst path.
puts [format "%-34s %-5s %-3s %10s  %s" "lane port group" check corner "slack ps" "worst path"]
foreach instance $lane_instances {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $instance/] end] ""]
    dict lappend groups "$port [get_property $pin direction]" $pin
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key port direction
    if {$port eq "clk"} {
      continue
    }
    foreach item $checks {
      lassign $item check corner delay property
      set worst ""
      set worst_slack ""
      foreach pin [dict get $groups $key] {
        set slack [get_property -object_type pin $pin $property]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
          continue
        }
        if {$worst eq "" || $slack < $worst_slack} {
          set worst $pin
          set worst_slack $slack
        }
      }
      set label "$instance/$port ($direction)"
      if {$worst eq ""} {
        record $label $check $corner {}
        continue
      }
      record $label $check $corner [worst_path $check $corner $delay -through $worst]
    }
  }
}

# INSIDE EACH INSTANCE
puts [format "%-34s %-5s %-3s %10s  %s" "lane registers" check corner "slack ps" "worst path"]
set registers [all_registers -cells]
foreach instance $lane_instances {
  set inside {}
  foreach cell $registers {
    if {[string match $instance/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  if {[llength $inside] == 0} {
    puts "$instance holds no registers"
    incr unread
    continue
  }
  foreach item $checks {
    lassign $item check corner delay property
    record "$instance registers" $check $corner [worst_path $check $corner $delay -from $inside -to $inside]
  }
}

# WHOLE DESIGN
puts [format "%-34s %-5s %-3s %10s  %s" "whole design" check corner "slack ps" "worst path"]
foreach item $checks {
  lassign $item check corner delay property
  record "sempach_vrf" $check $corner [worst_path $check $corner $delay]
}
close $report

# SUMMARY
puts "paths in $report_file"
if {$violations > 0 || $unread > 0} {
  puts "FAIL flat timing, mode $mode: $violations paths with negative slack, $unread instances unread"
  exit 1
}
puts "PASS flat timing, mode $mode: no negative slack"
