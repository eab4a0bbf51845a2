# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set core [$chip getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# MACROS
# The even bank is a row along the top edge and the odd bank a row along the bottom edge, flipped
# so that both rows turn their data pins to the middle band. Each row has four pairs, one per
# element column. In a pair, row h = 0 (mirrored) and h = 1 face each other across a pin channel.
set macro_cell [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_cell getWidth] / double($dbu)}]
set macro_height [expr {[$macro_cell getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set row_width [expr {4 * $pair_width}]
set row_left [expr {$core_left + $site_width * round(($core_right - $core_left - $row_width) / 2 / $site_width)}]

# Every signal pin must lie on a track of its layer, or the router finds no access to it. The
# rows are moved off the core's edges by the least amount that puts the pins on the tracks, for
# the plain orientation (top row) and the flipped one (bottom row).
set pin_layer ""
set pin_offsets {}
foreach mterm [$macro_cell getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_layer [$shape getTechLayer]
      lappend pin_offsets [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
}
if {[$pin_layer getDirection] ne "HORIZONTAL"} {
  utl::error FLW 14 "macro pins on [$pin_layer getName] run across the rows"
}
lassign [[$chip findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set residues [lsort -unique [lmap offset $pin_offsets {expr {($offset - $track_origin) % $track_step}}]]
if {[llength $residues] != 1} {
  utl::error FLW 15 "macro pins lie on more than one track phase of [$pin_layer getName]"
}
set height_dbu [$macro_cell getHeight]
set plain_residue [lindex $residues 0]
set flipped_residue [expr {($height_dbu - [lindex $pin_offsets 0] - $track_origin) % $track_step}]
set top_y [expr {[$core yMax] - $height_dbu}]
set top_y [expr {$top_y - ($top_y + $plain_residue) % $track_step}]
set bottom_y [expr {[$core yMin] + (-([$core yMin] + $flipped_residue)) % $track_step}]
utl::info FLW 16 [format "macro rows at y = %.3f and %.3f um put their pins on the %s tracks" \
  [expr {$bottom_y / double($dbu)}] [expr {$top_y / double($dbu)}] [$pin_layer getName]]

set placed 0
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $macro_pattern [string map {\\ {}} $name] -> bank h e]} {
    utl::error FLW 10 "macro $name does not name its bank, row and column"
  }
  set x [expr {$row_left + $e * $pair_width + $h * ($macro_width + $pair_channel)}]
  if {$bank == 0} {
    set y [expr {$top_y / double($dbu)}]
    set orient [expr {$h == 0 ? "MY" : "R0"}]
  } else {
    set y [expr {$bottom_y / double($dbu)}]
    set orient [expr {$h == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 11 "placed $placed macros of 16"
}

# PIN ACCESS
# A via dropped from the layer above onto a macro pin brings its landing pad within the spacing
# of the macro's own supply stripes, which start just behind the pins. The layer above is kept
# out of each pin column, so that every pin is entered along its track.
set access_layer [[$pin_layer getUpperLayer] getUpperLayer]
set access_depth [expr {round($pin_access_depth * $dbu)}]
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set right [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set top [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set box [$inst getBBox]
  if {$left == [$box xMin]} {
    set right [expr {$left + $access_depth}]
  } else {
    set left [expr {$right - $access_depth}]
  }
  odb::dbObstruction_create $chip $access_layer $left $bottom $right $top
}

# WRITE MASKS
# Masking uses the macros' write enables, so every write mask pin is tied high. One tie cell per
# macro serves its 64 mask pins on a net kept whole, where repair would give each pin a tie cell
# of its own.
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set constants {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regexp $macro_pattern [string map {\\ {}} [$inst getName]] -> bank h e
  set tie [odb::dbInst_create $chip $tie_master mask_tie_${bank}_${h}_$e]
  set mask_net [odb::dbNet_create $chip mask_high_${bank}_${h}_$e]
  [$tie findITerm H] connect $mask_net
  foreach iterm [$inst getITerms] {
    if {[string match {wmask_in*} [[$iterm getMTerm] getName]]} {
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ni $constants} {
        lappend constants $old
      }
      $iterm disconnect
      $iterm connect $mask_net
    }
  }
  $mask_net setDoNotTouch 1
}
foreach net $constants {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set band_bottom [expr {$bottom_y / double($dbu) + $macro_height}]
set band_top [expr {$top_y / double($dbu)}]
utl::info FLW 12 [format "core %.2f x %.2f um, macro rows %.2f um wide, logic band %.2f to %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $row_width $band_bottom $band_top]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo -halo_width_y 0

# UTILIZATION
set cell_area 0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
utl::info FLW 13 [format "cells and macros %.0f um2 over a core of %.0f um2: %.1f%%" $cell_area $core_area \
  [expr {100 * $cell_area / $core_area}]]
