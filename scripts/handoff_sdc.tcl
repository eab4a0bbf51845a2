source flow/lib/common.tcl
set sdc $env(SDC)

# LEVEL AS ROUTED
# Setup is read at SS and hold at FF in one session, so that the committed constraints pick one
# reference register for both corners and the written file can name it.
load_libraries {slow fast}
read_db $build/final.odb
read_spef -corner slow $env(SPEF_SLOW)
read_spef -corner fast $env(SPEF_FAST)

# CONSTRAINTS
# A warning stops the session, as in the flow. In shift the resets are held at 1, which ties the
# lanes' spine_rst_n, and at the top the lanes' timing models warn of that (STA-3793). That one
# passes here as well, since it concerns logic inside the lanes, which their own runs time.
proc load_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text] {
    if {![regexp {STA-(3526|3792|3793)} $line]} {
      error "$sdc: $line"
    }
  }
}

# The committed files resolve their port budgets behind the clock tree, with the clocks
# propagated by the flow. A hand-off file is read as it stands and must carry both itself.
if {$env(ACTION) eq "write"} {
  set ::clock_tree_built 1
  load_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  load_sdc $sdc
}

# FIGURES
proc slacks {delay corner args} {
  set values {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack {*}$args] {
    lappend values [get_property $end slack]
  }
  return $values
}

set figures [open $env(FIGURES) w]
foreach {check delay corner} {setup max slow hold min fast} {
  set worst [slacks $delay $corner -group_path_count 1]
  if {![llength $worst]} {
    error "no $check path at $corner"
  }
  set failing [slacks $delay $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  puts $figures [format "%s %s worst %.3f" $check $corner [tcl::mathfunc::min {*}$worst]]
  puts $figures [format "%s %s total %.3f" $check $corner [tcl::mathop::+ 0 {*}$failing]]
  puts $figures [format "%s %s failing endpoints %d" $check $corner [llength $failing]]
}

# The ports' own slacks, the worst of both corners, show a budget or a reference that moved even
# off the worst path.
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [format %.3f $slack]
    } else {
      set slack untimed
    }
    puts $figures "port $port $side $slack"
  }
}
close $figures

if {$env(ACTION) eq "write"} {
  write_sdc $env(OUTPUT)
}
