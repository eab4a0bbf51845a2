read_db $env(DB)
set chip [ord::get_db_block]
set level [$chip getName]
set report $env(REPORT)

# CLASSES
set classes {
  logic        "logic"
  scan_flop    "scan flops"
  flop         "other flops"
  clock_gate   "clock gates"
  tie          "tie cells"
  tap          "tap and end cells"
  port_buffer  "port buffers"
  clock_tree   "clock tree buffers"
  setup_repair "setup repair"
  design_rules "slew, load and length repair"
  hold_repair  "hold repair"
  budget       "lane budget minima"
  glitch       "glitch buffers"
  macro        "macros and lanes"
  fill         "fill"
  decap        "decap"
}
set unplaced {macro fill decap}

# Cells that the flow inserts are told apart by the names and source that each step gives them.
# Repair and the tree builder mark theirs as TIMING, while synthesis and the flow's own clock
# buffers leave it at NONE. Remapped cells are logic that setup repair rebuilt.
set rules {
  {clock_tree   {^clkbuf_}                                    TIMING {^BUF}}
  {clock_tree   {^(clock_|macro_clock_)}                      NONE   {^BUF}}
  {port_buffer  {^(input|output)[0-9]+$}                      TIMING {^(BUF|HB)}}
  {setup_repair {^(rebuffer|split)[0-9]+$}                    TIMING {^(BUF|HB|INV|CKINV)}}
  {setup_repair {^remap[0-9]+$}                               TIMING {}}
  {design_rules {^(load_slew|max_cap|max_length|wire)[0-9]+$} TIMING {^(BUF|HB)}}
  {hold_repair  {^hold[0-9]+$}                                TIMING {^(BUF|HB)}}
  {budget       {^budget_pad[0-9]+$}                          TIMING {^BUF}}
  {glitch       {^glitch_buffer[0-9]+$}                       TIMING {^BUF}}
  {logic        {^_[0-9]+_$|[.$]}                             NONE   {}}
}

set master_classes {
  ^FILLER     fill
  ^DECAP      decap
  ^TAPCELL    tap
  ^TIE(HI|LO) tie
  ^SDF        scan_flop
  ^DFF        flop
  ^ICG        clock_gate
}

proc cell_class {inst} {
  global rules
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern class} $::master_classes {
    if {[regexp $pattern $master_name]} {
      return $class
    }
  }
  # Latches are barred from the flow, so one found here stays in no class.
  if {[$master getType] ne "CORE" || [regexp {^(DHL|DLL)} $master_name]} {
    return {}
  }
  set name [$inst getName]
  set matches {}
  foreach rule $rules {
    lassign $rule class name_pattern source master_pattern
    if {[regexp $name_pattern $name] && [$inst getSourceType] eq $source
        && [regexp $master_pattern $master_name]} {
      lappend matches $class
    }
  }
  if {[llength [lsort -unique $matches]] == 1} {
    return [lindex $matches 0]
  }
  return {}
}

# COUNT
foreach {class label} $classes {
  set count($class) 0
}
set unclassified {}
foreach inst [$chip getInsts] {
  set class [cell_class $inst]
  if {$class eq ""} {
    lappend unclassified "[$inst getName] [[$inst getMaster] getName] [$inst getSourceType]"
    continue
  }
  set class_of($inst) $class
  incr count($class)
}

set lines [list "cell count of $level, $env(DB)" ""]
set placed 0
foreach {class label} $classes {
  if {$class in $unplaced} {
    continue
  }
  lappend lines [format "%-32s %8d" $label $count($class)]
  incr placed $count($class)
}
lappend lines [format "%-32s %8d" "placed cells" $placed]
lappend lines [format "%-32s %8d" "placed cells without taps" [expr {$placed - $count(tap)}]]
lappend lines ""
foreach class $unplaced {
  lappend lines [format "%-32s %8d" [dict get $classes $class] $count($class)]
}
lappend lines [format "%-32s %8d" "instances" [llength [$chip getInsts]]]
lappend lines [format "%-32s %8d" "unclassified" [llength $unclassified]]

proc write_report {sections} {
  set file [open $::report w]
  puts $file [join $::lines \n]
  foreach {label names} $sections {
    if {[llength $names] > 0} {
      puts $file "\n$label"
      foreach name $names {
        puts $file "  $name"
      }
    }
  }
  close $file
  puts [join $::lines \n]
}

if {[llength $unclassified] > 0} {
  write_report [list unclassified [lsort $unclassified]]
  set first [lindex [lsort $unclassified] 0]
  puts "FAIL cell count of $level: [llength $unclassified] instances in no class, first $first"
  exit 1
}

# CELLS WITHOUT FUNCTION
# Ties, taps, fill and the macros are left out. A load is an input pin of another cell or an
# output port.
proc net_loads {net self} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $self} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc has_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set unloaded {}
set self_looped {}
set floating {}
set spare_outputs {}
set scan_only {}
set candidates {}
foreach inst [$chip getInsts] {
  if {$class_of($inst) in {tie tap fill decap macro}} {
    continue
  }
  lappend candidates $inst
  set outputs {}
  set input_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![has_driver $net]} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend input_nets $net
      }
    }
  }
  set loads {}
  set spare {}
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $input_nets && $class_of($inst) ni {scan_flop flop clock_gate}} {
      lappend self_looped [$inst getName]
    }
    set pin_loads [net_loads $net $inst]
    if {[llength $pin_loads] == 0} {
      lappend spare "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
    lappend loads {*}$pin_loads
  }
  set load_of($inst) $loads
  if {[llength $loads] == 0} {
    lappend unloaded $inst
    continue
  }
  lappend spare_outputs {*}$spare
  if {$class_of($inst) eq "scan_flop"} {
    set functional 0
    foreach load $loads {
      if {$load eq "port" || [[$load getMTerm] getName] ne "SI"} {
        set functional 1
      }
    }
    if {!$functional} {
      lappend scan_only [$inst getName]
    }
  }
}

# A cell whose every load lies among cells without function serves none either.
foreach inst $unloaded {
  set dead($inst) 1
}
set behind {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $candidates {
    if {[info exists dead($inst)]} {
      continue
    }
    set live 0
    foreach load $load_of($inst) {
      if {$load eq "port" || ![info exists dead([$load getInst])]} {
        set live 1
        break
      }
    }
    if {!$live} {
      set dead($inst) 1
      lappend behind $inst
      set changed 1
    }
  }
}

proc named {insts} {
  lsort [lmap inst $insts {
    format "%s %s (%s)" [$inst getName] [[$inst getMaster] getName] $::class_of($inst)
  }]
}

set findings [list \
  "cells whose outputs drive nothing" [named $unloaded] \
  "cells that drive only such cells" [named $behind] \
  "cells whose output is also their input" [lsort $self_looped] \
  "unused outputs of cells still in use" [lsort $spare_outputs] \
  "input pins without a driver" [lsort $floating] \
  "scan flops read only by the scan chain" [lsort $scan_only]]
lappend lines "" "cells without function"
foreach {label names} $findings {
  lappend lines [format "%-40s %8d" $label [llength $names]]
}

# HOLD REPAIR
# Each hold buffer is told by the far ends of its chain of hold buffers. An input or output buffer
# is the port's own buffer, and a port is its pin.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set class $::class_of($inst)
  if {$class in {scan_flop flop}} {
    if {[$iterm isOutputSignal]} {
      return register
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return "scan input"
    }
    return "register input"
  }
  if {$class eq "port_buffer"} {
    return [regsub {[0-9]+$} [$inst getName] { buffer}]
  }
  return [dict get $::classes $class]
}

proc chain_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return nothing
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return "input port"
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return nothing
    }
    set inst [$driver getInst]
    if {$::class_of($inst) ne "hold_repair"} {
      return [pin_kind $driver]
    }
  }
}

proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach load $::load_of($inst) {
      if {$load eq "port"} {
        lappend ends "output port"
      } elseif {$::class_of([$load getInst]) eq "hold_repair"} {
        lappend queue [$load getInst]
      } else {
        lappend ends [pin_kind $load]
      }
    }
  }
  if {[llength $ends] == 0} {
    return nothing
  }
  join [lsort -unique $ends] " and "
}

foreach inst [$chip getInsts] {
  if {$class_of($inst) eq "hold_repair"} {
    set chain "[chain_start $inst] to [chain_ends $inst]"
    incr hold_chain($chain)
  }
}
lappend lines "" "hold buffers by the ends of their chains"
foreach chain [lsort [array names hold_chain]] {
  lappend lines [format "%-52s %8d" $chain $hold_chain($chain)]
}

# REPORT
write_report $findings
set total [llength [$chip getInsts]]
puts "PASS cell count of $level: every one of $total instances in exactly one class"
