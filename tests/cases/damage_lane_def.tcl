#!/usr/bin/env tclsh
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set section ""
set turned ""
set moved ""
set pin_offset ""
set pin_done 0
set unchained ""
set wired ""
set result {}
foreach line $lines {
  if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END } $line]} {
    set section ""
  }

  # MACRO ORIENTATION
  if {$section eq "COMPONENTS" && $turned eq "" &&
      [regexp {^(\s*- (\S+) fakeregfile_128x64 .*\) )FN ;$} $line -> head name]} {
    set line "${head}N ;"
    set turned $name
  }

  # PIPE PIN
  if {$section eq "PINS"} {
    if {$moved eq "" && [regexp {^\s*- (fma_op_a\[0\]) } $line -> name]} {
      set moved $name
    } elseif {$moved ne "" && $pin_offset eq "" && [regexp {\+ LAYER \S+ \( (-?\d+) } $line -> left]} {
      set pin_offset [expr {-$left}]
    } elseif {$pin_offset ne "" && !$pin_done && [regexp {^(\s*\+ (PLACED|FIXED) \( )\d+ (\d+ \) )\S+ ;$} $line -> head kind tail]} {
      set line "${head}$pin_offset ${tail}N ;"
      set pin_done 1
    }
  }

  # SCAN CHAIN AND WIRE
  if {$section eq "NETS"} {
    if {$unchained eq "" && [regexp {^(.*)\( (\S+) SI \)(.*)$} $line -> before flop after]} {
      set line "$before$after"
      set unchained $flop
    } elseif {$wired eq "" && [regexp {^(\s*- (\S+) .*) \+ USE SIGNAL ;$} $line -> head name] &&
              ![string match scan* $name]} {
      set line "$head + ROUTED M7 ( 20000 60000 ) ( 30000 * ) + USE SIGNAL ;"
      set wired $name
    }
  }
  lappend result $line
}

if {$turned eq "" || !$pin_done || $unchained eq "" || $wired eq ""} {
  puts stderr "damage incomplete: macro '$turned', pin '$moved', flop '$unchained', wire '$wired'"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $result \n]
close $file
puts "turned $turned, moved $moved, took $unchained off its chain, wired $wired on M7"
