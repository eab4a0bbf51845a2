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
    set y [expr {$core_top - $macro_height}]
    set orient [expr {$h == 0 ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orient [expr {$h == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 11 "placed $placed macros of 16"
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

set band_bottom [expr {$core_bottom + $macro_height}]
set band_top [expr {$core_top - $macro_height}]
utl::info FLW 12 [format "core %.2f x %.2f um, macro rows %.2f um wide, logic band %.2f to %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $row_width $band_bottom $band_top]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# PINS
# Pipe ports leave on the outer edge and spine ports on the inner edge, both within the band. The
# clock enters on the inner edge at the middle of the band.
set band_pins [format "%.2f-%.2f" [expr {$band_bottom + 1}] [expr {$band_top - 1}]]
set pipe_ports [lmap port [get_ports {fma_* alu_*}] {get_full_name $port}]
set spine_ports [lmap port [get_ports {spine_* scan_* test_mode}] {get_full_name $port}]
set_io_pin_constraint -pin_names $pipe_ports -region right:$band_pins
set_io_pin_constraint -pin_names $spine_ports -region left:$band_pins
place_pin -pin_name clk -layer M4 -location [list 0 [expr {($band_bottom + $band_top) / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude top:* -exclude bottom:*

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
