set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set die [$chip getDieArea]

# LOGIC BAND
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$chip getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_bottom [expr {$band_bottom / double($dbu)}]
set band_top [expr {$band_top / double($dbu)}]

# STRAPS AT THE EDGES
# The stretch of edge under each supply strap of a pin layer takes no pin. The pin placer holds
# only a pin's centre to the stretch, so the stretch is widened by the clearance and a pin width.
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set straps {}
set excluded {}
foreach net [$chip getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} {
        continue
      }
      lappend straps $box
      set margin [expr {$clearance + [[$box getTechLayer] getWidth]}]
      set low [expr {([$box yMin] - $margin) / double($dbu)}]
      set high [expr {([$box yMax] + $margin) / double($dbu)}]
      if {[$box xMin] <= [$die xMin]} {
        lappend excluded -exclude [format "left:%.3f-%.3f" $low $high]
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend excluded -exclude [format "right:%.3f-%.3f" $low $high]
      }
    }
  }
}

# PLACEMENT
# Pipe ports leave on the outer edge and spine ports on the inner edge, both within the band. The
# clock enters on the inner edge at the middle of the band.
set band_pins [format "%.2f-%.2f" [expr {$band_bottom + 1}] [expr {$band_top - 1}]]
set pipe_ports [lmap port [get_ports {fma_* alu_*}] {get_full_name $port}]
set spine_ports [lmap port [get_ports {spine_* scan_* test_mode}] {get_full_name $port}]
set_io_pin_constraint -pin_names $pipe_ports -region right:$band_pins
set_io_pin_constraint -pin_names $spine_ports -region left:$band_pins
place_pin -pin_name clk -layer M4 -location [list 0 [expr {($band_bottom + $band_top) / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude top:* -exclude bottom:* {*}$excluded

# CHECK
set covered {}
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      foreach box $straps {
        if {[$box getTechLayer] eq [$pin_box getTechLayer] &&
            [$pin_box xMin] < [$box xMax] + $clearance && [$box xMin] < [$pin_box xMax] + $clearance &&
            [$pin_box yMin] < [$box yMax] + $clearance && [$box yMin] < [$pin_box yMax] + $clearance} {
          lappend covered [format "%s at y = %.3f um" [$bterm getName] [expr {[$pin_box yMin] / double($dbu)}]]
        }
      }
    }
  }
}
if {[llength $covered] > 0} {
  utl::error FLW 64 "[llength $covered] pins lie within $pin_strap_clearance um of a strap: [join $covered {, }]"
}
utl::info FLW 65 "[llength [$chip getBTerms]] pins placed clear of [llength $straps] straps"
