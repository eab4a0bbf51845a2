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

# Cells placed before the changes, with their master, place and orientation
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Cells that kept their master and place are locked, so that only new, resized and moved cells
# are legalized. A net whose pins changed or moved then loses its wire and is routed again.
proc route_changes {pins_before placed_before drc_report} {
  global signal_layers
  set chip [ord::get_db_block]
  set locked {}
  dict for {name place} $placed_before {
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
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1 {*}[tool_options detailed_route]
}

set pins_before [net_pins]
set placed_before [placed_cells]
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# GLITCHES
# Each block's ECO file applies the driver sizes against glitches where its own changes allow.
source flow/lib/glitch_repair.tcl

# TREES OF CASE-ANALYSED PORTS
# The router's timer carries no slew through the tree of a port that the constraints hold by case
# analysis (the scan enable, the test mode), while sign-off measures that tree's slews. Each
# block's ECO file repairs slew and load once with the case analysis lifted, where its own changes
# allow, and the case analysis is then set again as the constraints give it.
proc repair_case_trees {} {
  set channel [open $::func_sdc]
  set text [read $channel]
  close $channel
  set held [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $text]
  if {![llength $held]} {
    return
  }
  foreach {- value port} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach {- value port} $held {
    set_case_analysis $value [get_ports $port]
  }
  utl::info FLW 106 "slew and load repaired with the case analysis of [join [lmap {- value port} $held {set port}] {, }] lifted"
}

# BLOCK'S OWN CHANGES
# The block's ECO file sets the setup margin and the paths reported at the end, and makes its own
# changes ahead of the repair.
source flow/$block/eco.tcl

# REPAIR
# Hold repair keeps the setup margin, so it takes no setup slack that sign-off needs.
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin_extracted

# DETAILED ROUTE
route_changes $pins_before $placed_before $build/eco.drc.rpt

# SLEW, LOAD AND HOLD ON SIGN-OFF'S EXTRACTION
# A block whose ECO file can extract as sign-off does (signoff_parasitics) repairs slew, load and
# hold once more on that extraction of the routed result, with the case analysis lifted for slew
# and load as above. The legalization of the changes moves neighbours and the routes of the
# changed nets differ, and the router's own extraction, which leaves out the cuts' resistance, read
# a net that sign-off put at 347 ps of slew at 274 ps.
if {[info procs signoff_parasitics] ne ""} {
  write_def $build/eco_routed.def
  signoff_parasitics $build/eco_routed.def $build/eco_routed.spef
  read_extracted $build/eco_routed.spef
  file delete $build/eco_routed.def
  set pins_before [net_pins]
  set placed_before [placed_cells]
  global_route -start_incremental
  repair_case_trees
  repair_hold $setup_margin $hold_margin_extracted
  if {[net_pins] ne $pins_before} {
    route_changes $pins_before $placed_before $build/eco_signoff.drc.rpt
  } else {
    global_route -end_incremental
    utl::info FLW 107 "nothing to repair on sign-off's extraction of the routed result"
  }
}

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
