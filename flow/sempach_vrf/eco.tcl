source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage_by_corner route {slow fast}
set_dont_use $env(DONT_USE)

# PARASITICS
# The timer sees extracted wires only through a SPEF, read here for each corner. The constraints
# are read again behind it, so that the port budgets count from the clock arrivals over the
# extracted tree. A route with shorts stops the stage at extraction.
proc load_extracted_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_corner_constraints $::func_sdc
  set_propagated_clock [all_clocks]
}

load_extracted_corners $build/route.spef
report_stage eco_before_repair

# CHANGED NETS
# Each signal net's pins, with the cell, place and orientation behind each pin.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR
# Hold repair keeps the setup margin, so it takes no setup slack that sign-off needs.
set setup_margin 2
set hold_margin 8
set_routing_layers -signal $signal_layers -clock $signal_layers
remove_fillers
set chip [ord::get_db_block]
set placed_cells [dict create]
foreach inst [$chip getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

global_route -start_incremental

# TRUNK BALANCE
# The four taps are matched by geometry, yet on extracted wires the lower branch's taps came 10 ps
# ahead of the upper ones at SS. Each branch buffer is tried at the trunk's sizes, and the size that
# gives the least spread of the taps over both corners stays.
proc tap_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 94 "no clock arrival at $pin"
  }
  return $late
}

proc tap_spread {} {
  set spread 0
  foreach corner {slow fast} {
    set arrivals [lmap pair {0 1 2 3} {tap_arrival clock_tap_$pair/Y $corner}]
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

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Cells that kept their master and place are locked, so that only new, resized and moved cells
# are legalized.
set locked {}
dict for {name place} $placed_cells {
  set inst [$chip findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed or moved loses its wire and is routed again.
set rerouted 0
dict for {name places} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
    set wire [[$chip findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 100 "[llength $locked] cells held, $rerouted nets routed again"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1 {*}[tool_options detailed_route]

# FILL
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

save_stage eco
write_def $build/final.def
write_verilog $build/final.v

# TIMING
load_extracted_corners $build/eco.spef
report_stage eco
utl::teeFileBegin $build/eco.corners.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -endpoint_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -endpoint_count 1 -digits 1
}
report_clock_skew -digits 1

# The core reset's release must reach every lane in one cycle.
report_checks -path_delay min_max -from [get_pins u_core_reset_sync.stage_2*/CLK] -to [get_pins u_lane_*/spine_rst_n] \
  -format end -endpoint_count 8 -digits 1
utl::teeFileEnd

# CHECKS
# The route stage's hook holds the checks of the routed metal.
check_placement
check_macros
check_supplies
drt::check_drc -output_file $build/eco.check.rpt
run_hook route
