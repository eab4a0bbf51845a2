source flow/lib/common.tcl
open_stage pdn
set_dont_use $env(DONT_USE)

set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]

# REGIONS
# The last stage before each pair (broadcast stage 2, load stage 2, the store and credit registers
# at the pair) is held to the spine beside that pair, so that every lane gets its micro-op, load
# data and credits over the same short distance. A register belongs to pair bit / (width / 4) of
# its vector. Clock gates whose registers all go to one region follow them.
set pair_vectors {
  u_broadcast.stage_2_common u_broadcast.stage_2_count u_broadcast.stage_2_valid u_broadcast.done_pair
  u_load_stage.stage_2_data u_load_stage.stage_2_valid u_load_stage.credit_pair
  u_store_stage.pair_data u_store_stage.pair_valid u_store_stage.credit_stage_2
}

set die [$chip getDieArea]
set core [$chip getCoreArea]
set die_middle [expr {[$die xMax] / 2}]
set spine_left 0
set spine_right [$die xMax]
set pair_spans {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne "vrf_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $die_middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  dict set pair_spans [$box yMax] [$box yMin]
}
set pair_tops [lsort -integer -decreasing [dict keys $pair_spans]]

set group_of {}
set vector_bits {}
foreach inst [$chip getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[a-z_]+\.[a-z_0-9]+)\[(\d+)\]} $name -> vector bit]} {
    continue
  }
  if {$vector in $pair_vectors} {
    dict lappend vector_bits $vector [list $inst $bit]
  }
}
# The registers that the late top-edge inputs reach are held under their pins: the store stage's
# output and skid registers under st_*, and the load input, credit and ready registers under ld_*.
# Placed freely, both sets were pulled down the spine after the buffers and stages they feed. The
# core reset synchronizer stays at the top of the spine, because its release reaches the readies
# and valids of the top edge in one cycle, and placed freely it sat at the middle of its fanout.
set edge_vectors {
  store_output {u_store_stage.output_data u_store_stage.skid_data u_store_stage.output_valid u_store_stage.skid_valid}
  load_input {u_load_stage.input_data u_load_stage.input_valid u_load_stage.credit u_load_stage.ready_q}
  reset_sync {u_core_reset_sync.stage_1 u_core_reset_sync.stage_2}
}
foreach inst [$chip getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {group vectors} $edge_vectors {
    foreach vector $vectors {
      if {[string match "$vector\\\[*" $name] || [string match "$vector\$*" $name]} {
        dict set group_of $inst $group
      }
    }
  }
}

dict for {vector bits} $vector_bits {
  set per_pair [expr {[llength $bits] / 4}]
  foreach entry $bits {
    lassign $entry inst bit
    dict set group_of $inst pair_[expr {$bit / $per_pair}]
  }
}

set gate_group {}
foreach inst [$chip getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      lappend groups [expr {[dict exists $group_of $load] ? [dict get $group_of $load] : "none"}]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "none"} {
    dict set gate_group $inst $groups
  }
}
set group_of [dict merge $group_of $gate_group]
set members {}
set areas {}
dict for {inst group} $group_of {
  dict lappend members $group $inst
  set master [$inst getMaster]
  dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0) + \
    [$master getWidth] * double([$master getHeight])}]
}

# A region is a fence that keeps every other cell out, so it is only as tall as its cells need,
# across the spine at the middle of its pair. They are filled to a quarter, since every wire to the
# two lanes leaves them, and at the placement density they were the most crowded gcells.
set region_density 0.25
set row_step [[[lindex [$chip getRows] 0] getSite] getHeight]
set halo [expr {round($row_halo * $dbu)}]
foreach pair {0 1 2 3} {
  set top [lindex $pair_tops $pair]
  dict set spans pair_$pair [list [expr {$spine_left + $halo}] [expr {$spine_right - $halo}] \
    [expr {($top + [dict get $pair_spans $top]) / 2}]]
}

# The edge regions run under their pins, beside the spine and 4 um below the top edge, which
# leaves the port buffers and the wires from the pins room to spread. They are filled to a quarter
# like the pair regions, because the multiplexers of their registers stand around them and every
# register has a wire to a pin.
set edge_top [expr {[$core yMax] - round(4 * $dbu)}]
set edge_gap [expr {round(10 * $dbu)}]
dict set spans store_output [list [expr {$spine_right + $edge_gap}] [expr {[$core xMax] - $halo}] {}]
dict set spans load_input [list [expr {[$core xMin] + $halo}] [expr {$spine_left - $edge_gap}] {}]
dict set spans reset_sync [list [expr {$spine_left + $halo}] [expr {$spine_right - $halo}] {}]

dict for {group span} $spans {
  lassign $span left right middle
  set height [expr {[dict get $areas $group] / $region_density / ($right - $left)}]
  set height [expr {int(ceil($height / $row_step)) * $row_step}]
  if {$middle eq ""} {
    set middle [expr {$edge_top - $height / 2}]
  }
  set bottom [expr {$middle - $height / 2}]
  set bottom [expr {$bottom - ($bottom - [$core yMin]) % $row_step}]
  set region [odb::dbRegion_create $chip $group]
  odb::dbBox_create $region $left $bottom $right [expr {$bottom + $height}]
  set fence [odb::dbGroup_create $region $group]
  foreach inst [dict get $members $group] {
    $fence addInst $inst
  }
  utl::info FLW 80 [format "region %s of %.2f um holds %d cells" $group [expr {$height / double($dbu)}] \
    [llength [dict get $members $group]]]
}
utl::info FLW 81 "[dict size $gate_group] clock gates follow their registers into the regions"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_stage global_place
