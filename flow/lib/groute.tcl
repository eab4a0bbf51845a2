source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage cts {slow fast}
set_dont_use $env(DONT_USE)

# TRACKS ON MACRO PINS
# The router reaches a macro's pin only along a track. Where every macro pin of a horizontal
# layer lies off the tracks by the same amount, that layer's tracks move onto the pins, and the
# block's own pins on the layer move with them.
set chip [ord::get_db_block]
set die_top [[$chip getDieArea] yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  set grid [$chip findTrackGrid $layer]
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" || $grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    continue
  }
  lassign [$grid getGridPatternY 0] origin count step
  set offsets {}
  foreach inst [$chip getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$shape getTechLayer] eq $layer} {
        set box [$iterm getBBox]
        dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
      }
    }
  }
  if {[dict size $offsets] != 1 || [dict keys $offsets] == 0} {
    continue
  }
  set offset [dict keys $offsets]
  set x_pattern [$grid getGridPatternX 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $chip $layer]
  $grid addGridPatternX {*}$x_pattern
  $grid addGridPatternY [expr {$origin + $offset}] [expr {($die_top - $origin - $offset) / $step + 1}] $step
  set moved 0
  foreach bterm [$chip getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + $offset}] [$box xMax] [expr {[$box yMax] + $offset}]
          odb::dbBox_destroy $box
          incr moved
        }
      }
    }
  }
  utl::info FLW 61 [format "%s tracks and %d port pins moved by %.3f um onto the macros' pins" [$layer getName] $moved \
    [expr {$offset / double([$chip getDbUnitsPerMicron])}]]
}

# PORT PINS CLEAR OF THE GRID
# Supply straps that run out to the die's edge can cover a port pin placed before them. Such a
# pin moves along its edge to the nearest track that keeps 0.1 um from every strap and pin.
set dbu [$chip getDbUnitsPerMicron]
set clearance [expr {round(0.1 * $dbu)}]
set supply_boxes {}
foreach net [$chip getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc clear_of {boxes x0 y0 x1 y1 gap} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap} {
      return 0
    }
  }
  return 1
}
set port_boxes {}
foreach bterm [$chip getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend port_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved 0
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {![dict exists $supply_boxes $name] || [clear_of [dict get $supply_boxes $name] $x0 $y0 $x1 $y1 $clearance]} {
        continue
      }
      lassign [[$chip findTrackGrid $layer] getGridPatternY 0] origin count step
      set others [lsearch -all -inline -not -exact [dict get $port_boxes $name] [list $x0 $y0 $x1 $y1]]
      for {set k 1} {$k < 100} {incr k} {
        foreach shift [list [expr {$k * $step}] [expr {-$k * $step}]] {
          if {[clear_of [dict get $supply_boxes $name] $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $clearance] &&
              [clear_of $others $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $step]} {
            break
          }
          set shift ""
        }
        if {$shift ne ""} {
          break
        }
      }
      if {$shift eq ""} {
        utl::error FLW 62 "no free track for [$bterm getName] beside the grid"
      }
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
      odb::dbBox_destroy $box
      dict lappend port_boxes $name [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
      incr moved
    }
  }
}
utl::info FLW 63 "$moved port pins moved off the supply straps"

# GLOBAL ROUTE
set route_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Repairs are routed again incrementally, so the stage ends on routes of the final cells.
set setup_margin 5
set hold_margin 8
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
run_hook global_route

# CHECKS
# Detailed routing is left to a route whose timing is nearly met.
set setup_limit 20
set hold_limit 5
if {[worst_slack -max] < -$setup_limit || [worst_slack -min] < -$hold_limit} {
  utl::error FLW 60 "timing at global route is too far off for detailed routing"
}
check_placement
check_supplies

save_stage global_route
