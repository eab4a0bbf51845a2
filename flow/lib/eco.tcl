source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage route {slow fast}
set_dont_use $env(DONT_USE)

# PARASITICS
load_extracted $build/route.spef
report_stage eco_before_repair
report_corners eco_before_repair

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

set chip [ord::get_db_block]
set placed_cells [dict create]
foreach inst [$chip getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# GLITCHES
# Each block's ECO file applies the driver sizes against glitches where its own changes allow.
source flow/lib/glitch_repair.tcl

# BLOCK'S OWN CHANGES
# The block's ECO file sets the setup margin and the paths reported at the end, and makes its own
# changes ahead of the repair.
source flow/$block/eco.tcl

# REPAIR
# Hold repair keeps the setup margin, so it takes no setup slack that sign-off needs.
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin_extracted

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
check_antennas -report_file $build/eco.antenna.rpt

# FILL
place_fill

# The database, DEF and netlist are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# TIMING
load_extracted $build/final.spef
report_stage final
report_corners final
utl::teeFileBegin $build/final.paths_named.rpt
foreach {from to} $end_reports {
  report_checks -path_delay min_max -from [get_pins $from] -to [get_pins $to] -format end -endpoint_count 8 -digits 1
}
utl::teeFileEnd

# CHECKS
# The route stage's hook holds the checks of the routed metal.
check_placement
check_macros
check_supplies
drt::check_drc -output_file $build/final.check.rpt
run_hook route
