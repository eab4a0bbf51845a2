# Opens, dead ends and loops of the routed metal.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  utl::error FLW 70 "check_wiring found $wiring_faults faults"
}
