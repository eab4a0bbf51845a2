set platform $env(PLATFORM)
set mode $env(MODE)
set lane_instances {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}

# Each SPEF is given for both corners (LANE_SPEF) or for one (LANE_SPEF_SS, LANE_SPEF_FF).
proc spef_for {level corner} {
  set name [string toupper $level]_SPEF
  if {[info exists ::env(${name}_[string toupper $corner])]} {
    return $::env(${name}_[string toupper $corner])
  }
  return $::env($name)
}

# LIBRARIES
set corners {ss ff}
if {[info exists env(CORNERS)]} {
  set corners $env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# NETLISTS
# The lane is read as its netlist, so the top links through it and every instance is timed flat.
read_verilog $env(LANE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design sempach_vrf

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner [spef_for top $corner]
  foreach instance $lane_instances {
    read_spef -corner $corner -path $instance [spef_for lane $corner]
  }
}

# CONSTRAINTS
set sdc constraints/sempach_vrf_$mode.sdc
if {[info exists env(SDC)]} {
  set sdc $env(SDC)
}
# Placed netlists have no clock tree yet, so their clocks stay ideal. Behind a tree the port
# budgets count from the registers' mean clock arrival, which the constraints take only when
# they are told that the tree is built.
set clock_tree [expr {$env(PARASITICS) eq "extracted"}]
set ::clock_tree_built $clock_tree
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
puts "sempach_vrf flat, mode $mode, corners $corners, $env(PARASITICS) parasitics, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
puts "constraints: $sdc"
puts "netlists: $env(TOP_NETLIST) with $env(LANE_NETLIST) in [llength $lane_instances] places"
