source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage cts {slow fast}
set_dont_use $env(DONT_USE)

# BLOCK CLOCK PINS
# A block's clock pin lies on its edge, where the global router counts the few tracks into the
# pin's gcell as taken by the block's other pins, and may then reach the pin the long way round,
# over the block from its far end. A net that feeds only block clock pins, all in one row of gcells,
# and whose guides stray more than four gcells beyond the box of its pins gets straight guides: its
# driver's gcell on every layer up to the column's, a column from the driver to the pins' row, and
# that row on the pins' layer from pin to pin, after each global route, so that the repairs below
# and the detailed router see the straight net. The detailed router finds the tracks next to the
# pins. A level with block clock pins names the row's and the column's layers (block_clock_guides).

# The gcell around a point, as {x0 y0 x1 y1} in database units
proc gcell_at {x y} {
  set chip [ord::get_db_block]
  set grid [$chip getGCellGrid]
  set die [$chip getDieArea]
  set box {}
  foreach value [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] \
      end [list [$die xMax] [$die yMax]] {
    set lines [lsort -integer $lines]
    set low [lindex $lines 0]
    set high $end
    foreach line $lines {
      if {$line <= $value} {
        set low $line
      } else {
        set high $line
        break
      }
    }
    lappend box $low $high
  }
  lassign $box x0 x1 y0 y1
  list $x0 $y0 $x1 $y1
}

proc straighten_block_clock_guides {} {
  if {![info exists ::block_clock_guides]} {
    return
  }
  lassign $::block_clock_guides row_layer column_layer
  set chip [ord::get_db_block]
  set tech [ord::get_db_tech]
  set straightened 0
  foreach net [$chip getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
    if {$driver eq "" || ![llength $sinks] || $other > 0} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    set driver_cell [gcell_at $x $y]
    set sink_cells [lmap sink $sinks {
      lassign [$sink getAvgXY] - x y
      gcell_at $x $y
    }]
    set cells [concat [list $driver_cell] $sink_cells]
    set pitch [expr {[lindex $driver_cell 3] - [lindex $driver_cell 1]}]
    set limit [expr {4 * $pitch}]
    set x0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
    set stray 0
    set guides [$net getGuides]
    foreach guide $guides {
      set box [$guide getBox]
      set stray [expr {max($stray, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    }
    if {$stray <= $limit} {
      continue
    }
    set rows [lsort -unique [lmap cell $sink_cells {lindex $cell 1}]]
    if {[llength $rows] != 1} {
      utl::warn FLW 117 "[$net getName] strays from its block clock pins, which lie in more than one row of gcells; its guides are left as they are"
      continue
    }
    lassign $driver_cell cx0 cy0 cx1 cy1
    set row_y0 [lindex $rows 0]
    set row_y1 [lindex $sink_cells 0 3]
    set new {}
    set tech_layer [$tech findLayer M1]
    while {$tech_layer ne "NULL"} {
      if {[$tech_layer getType] eq "ROUTING"} {
        lappend new [list [$tech_layer getName] {*}$driver_cell]
      }
      if {[$tech_layer getName] eq $column_layer} {
        break
      }
      set tech_layer [$tech_layer getUpperLayer]
    }
    lappend new [list $column_layer $cx0 [expr {min($cy0, $row_y0)}] $cx1 [expr {max($cy1, $row_y1)}]]
    lappend new [list $row_layer $x0 $row_y0 $x1 $row_y1]
    foreach cell [concat [list [list $cx0 $row_y0 $cx1 $row_y1]] $sink_cells] {
      lappend new [list $row_layer {*}$cell] [list $column_layer {*}$cell]
    }
    set new [lsort -unique $new]
    set count [llength $guides]
    $net clearGuides
    foreach guide $new {
      lassign $guide layer bx0 by0 bx1 by1
      set layer [$tech findLayer $layer]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
    }
    utl::info FLW 118 [format "%s: %d straight guides in place of %d that strayed %.1f um beyond its pins' box" \
      [$net getName] [llength $new] $count [ord::dbu_to_microns $stray]]
    incr straightened
  }
  utl::info FLW 119 "$straightened nets to block clock pins got straight guides"
}

# GLOBAL ROUTE
set route_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/global_route.congestion.rpt -verbose
straighten_block_clock_guides
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Repairs are routed again incrementally, so the stage ends on routes of the final cells. Hold
# repair keeps the setup margin, since without it it took the lane from +15.9 to +2.8 ps.
set setup_margin 5
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin_estimated
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/global_route.congestion.rpt
straighten_block_clock_guides
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
run_hook global_route

# CHECKS
# Detailed routing is left to a route whose timing is nearly met. Wider limits can be given for a
# route whose misses are known to lie in the RTL or in the lane's port budgets.
set setup_limit [expr {[info exists env(SETUP_LIMIT)] ? $env(SETUP_LIMIT) : 20}]
set hold_limit [expr {[info exists env(HOLD_LIMIT)] ? $env(HOLD_LIMIT) : 5 - min(0, $hold_margin_estimated)}]
if {[worst_slack -max] < -$setup_limit || [worst_slack -min] < -$hold_limit} {
  utl::error FLW 60 "timing at global route is too far off for detailed routing"
}
check_placement
check_supplies

save_stage global_route
