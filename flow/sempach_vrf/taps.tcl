# Sign-off's extraction of a DEF, made by OpenROAD itself. The router's own extraction reads the
# clock trunk's taps up to 7 ps closer together.
proc signoff_parasitics {def spef} {
  exec env PLATFORM=$::platform MACRO_LEFS=$::macro_lefs DEF=$def SPEF=$spef $::env(OPENROAD_EXE) -no_splash -no_init \
    -exit flow/lib/signoff_extract.tcl >& [file rootname $spef].log
}

# {slow {taps} fast {taps}} for the given taps
proc tap_arrivals {{pairs {0 1 2 3}}} {
  set arrivals {}
  foreach corner {slow fast} {
    dict set arrivals $corner [lmap pair $pairs {clock_arrival clock_tap_$pair/Y $corner}]
  }
  return $arrivals
}

proc tap_spread {arrivals} {
  set spread 0
  foreach corner {slow fast} {
    set taps [dict get $arrivals $corner]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps])}]
  }
  return $spread
}
