# GLITCH REPAIR
# The drivers that the crosstalk bound sized on the routed stage (scripts/crosstalk.py repair, run
# by the make rules in flow/glitch.mk) take their new size here, ahead of the timing repair, and
# the nets whose driver has no size that holds the margin get a buffer at the driver. Both are
# kept from later repairs, and the slew and load limits are repaired again behind them. Cells that
# the flow keeps as they are (port buffers, the trunk) keep their size, and later rounds' rows for
# them are passed over, but an input port's buffer may get a buffer behind it. A row whose cell is
# no longer the one it names stops the stage.

# A cell whose input is on a port's net
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc apply_glitch_sizes {path} {
  set chip [ord::get_db_block]
  set sized 0
  set kept 0
  set buffered 0
  set ours [dict create]
  set fixed [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "buffer"} {
      lassign $line - net cell - - driver
      if {[get_nets -quiet $net] eq ""} {
        close $channel
        utl::error FLW 103 "glitch buffers: no net $net"
      }
      # a driver that the flow holds keeps its net as it is; one that an earlier round sized, or an
      # input port's buffer, lets the buffer in
      set held [$chip findInst $driver]
      if {$held ne "NULL" && [$held isDoNotTouch] && ![dict exists $ours $driver] && ![port_buffer $held]} {
        incr kept
        continue
      }
      if {$held ne "NULL" && [$held isDoNotTouch]} {
        $held setDoNotTouch 0
      } else {
        set held NULL
      }
      set buffer [insert_buffer -net $net -buffer_cell $cell -buffer_name glitch_buffer -net_name glitch_net]
      [$chip findInst [get_full_name $buffer]] setDoNotTouch 1
      if {$held ne "NULL"} {
        $held setDoNotTouch 1
      }
      incr buffered
      continue
    }
    lassign $line name master size
    set inst [$chip findInst $name]
    if {[dict exists $fixed $name]} {
      continue
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      close $channel
      utl::error FLW 101 "glitch sizes: $name is not a $master"
    }
    if {[$inst isDoNotTouch] && ![dict exists $ours $name]} {
      dict set fixed $name 1
      incr kept
      continue
    }
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] $size
    $inst setDoNotTouch 1
    if {![dict exists $ours $name]} {
      incr sized
    }
    dict set ours $name 1
  }
  close $channel
  # A sized cell's larger input loads its own driver, which may then break a slew or load limit.
  if {$sized + $buffered > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  utl::info FLW 102 "$sized drivers sized and $buffered nets buffered against glitches, $kept drivers kept as the flow holds them ($path)"
}
