set block $env(BLOCK)
set build $env(BUILD_DIR)
set platform $env(PLATFORM)
source flow/$block/setup.tcl

proc load_cells {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc load_libraries {} {
  global platform macro_libs
  load_cells
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Every stage reads the constraints afresh, and a line that names nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $text line]} {
    utl::error FLW 1 "$sdc: $line"
  }
  source $::platform/setRC.tcl
}

# Corners by name (slow, typical, fast), each with its own cells and the macro's single view.
proc load_corners {corners} {
  global platform macro_libs
  load_cells
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Stages behind the clock tree set ::clock_tree_built first, so that the port budgets follow the
# tree and the clocks are propagated.
proc open_stage {name {corners {}}} {
  global build func_sdc
  if {$corners eq ""} {
    load_libraries
  } else {
    load_corners $corners
  }
  read_db $build/$name.odb
  read_constraints $func_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Options of the router's own for a command, kept apart from the flow.
proc tool_options {command} {
  if {[info exists ::env(PNR_OPTIONS_$command)]} {
    return $::env(PNR_OPTIONS_$command)
  }
  return {}
}

# Optional commands of the router for a stage, kept apart from the flow.
proc run_hook {stage} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$stage.tcl]} {
    source $::env(PNR_HOOKS)/$stage.tcl
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc report_stage {name} {
  global build
  utl::teeFileBegin $build/$name.timing.rpt
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  utl::teeFileEnd
  utl::redirectFileBegin $build/$name.paths.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  utl::redirectFileEnd
}

# Every supply pin must be on its net and each net must reach the block's pins.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 2 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros must lie inside the core and apart from each other.
proc check_macros {} {
  set chip [ord::get_db_block]
  set core [$chip getCoreArea]
  set boxes {}
  foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach macro $boxes {
    lassign $macro name left bottom right top
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
      utl::error FLW 3 "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_left other_bottom other_right other_top
      if {$other_name ne $name && $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
        utl::error FLW 4 "$name overlaps $other_name"
      }
    }
  }
}

# check_setup must find no unconstrained endpoint, unclocked register or loop.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 5 "check_setup found gaps in the constraints"
  }
}

# As read_constraints, with several corners loaded. An exception on library cells then also names
# the other corners' copies, to which no instance is linked (STA-3526). Behind the clock tree the
# port budgets run the timer inside the constraints, and a block's timing model warns there the
# first time (STA-3792). These two warnings pass.
proc read_corner_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text] {
    if {![regexp {STA-(3526|3792)} $line]} {
      utl::error FLW 6 "$sdc: $line"
    }
  }
  source $::platform/setRC.tcl
}

# As open_stage with corners, for a block whose macros have a view for each corner, given by
# corner_macro_libs in its setup.
proc open_stage_by_corner {name corners} {
  global build func_sdc platform corner_macro_libs
  load_cells
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [dict get $corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build/$name.odb
  read_corner_constraints $func_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted wires reach the timer through a SPEF. The constraints are read again after it, so that
# the port budgets count from the clock arrivals over the extracted tree.
proc load_extracted {spef sdc} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
