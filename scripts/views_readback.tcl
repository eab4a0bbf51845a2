set platform $env(PLATFORM)
set view $env(VIEW)
set corner $env(CORNER)
set figures_file $env(FIGURES)
set top_sdc constraints/sempach_vrf_func.sdc

# PORT GROUPS
# The clk ports of the functional mode, as the top's constraints group them. The APB, scan and
# reset ports have crossings, multicycles or bounds of their own and are left out.
set port_groups {
  "pipe inputs" {fma_op_ready* alu_op_ready* fma_res_valid* fma_res_data* alu_res_valid* alu_res_data*}
  "pipe outputs" {fma_op_valid* fma_op_a* fma_op_b* fma_op_c* alu_op_valid* alu_op_a* alu_op_b* fma_res_ready* alu_res_ready*}
  "micro-op inputs" {uop_valid uop_data*}
  "micro-op output" {uop_ready}
  "load and store inputs" {ld_valid ld_data* st_ready}
  "load and store outputs" {ld_ready st_valid st_data*}
}

set sdc_file [open $top_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {create_clock -name clk -period ([0-9.]+)} $sdc_text -> period]} {
  error "$top_sdc gives no period for clk"
}

# DESIGN
if {$view eq "model"} {
  # The block as a macro: its abstract and its Liberty view of the corner, in a one-cell wrapper
  # with the ports of the hand-off netlist.
  set process [dict get {ss SS ff FF} $corner]
  set name [dict get {ss slow ff fast} $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $env(LEF)
  read_liberty [file dirname $env(LEF)]/sempach_vrf_$name.lib
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_2*.lib*] {
    read_liberty $lib
  }

  set netlist [open $env(TOP_NETLIST)]
  set declarations {}
  set connections {}
  set port_names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend connections ".$port\($port\)"
      lappend port_names $port
    }
    if {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file rootname $figures_file].wrapper.v
  set out [open $wrapper w]
  puts $out "module sempach_vrf_wrapper ([join $port_names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  sempach_vrf u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design sempach_vrf_wrapper

  set master [[ord::get_db] findMaster sempach_vrf]
  if {$master eq "NULL"} {
    error "$env(LEF) holds no macro sempach_vrf"
  }
  set lef_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr lef_pins
    }
  }
  set liberty_pins [llength [get_lib_pins sempach_vrf/*]]
  set ports [llength [get_ports *]]
  set outline [list abstract [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    $lef_pins $liberty_pins $ports]
  puts "read back: [lrange $outline 1 2] um, $lef_pins pins in the abstract, $liberty_pins in the Liberty view, $ports ports"
  if {$lef_pins != $liberty_pins || $liberty_pins != $ports} {
    error "the abstract, the Liberty view and the netlist disagree on the block's pins"
  }
} else {
  source scripts/flat_load.tcl
}

# CONSTRAINTS
# Ports count from the clock edge at the block's clk pin with no outside delay, so the slack gives
# the setup and hold at an input and the clock-to-output delay at an output. The Liberty view gives
# its clock tree as clock tree paths, which count only on a propagated clock. The flat design gets
# the committed derates, with which the Liberty views were written.
if {$view eq "flat"} {
  foreach line [split $sdc_text \n] {
    if {[string match set_timing_derate* $line]} {
      eval $line
    }
  }
}
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs {}
set outputs {}
dict for {group patterns} $port_groups {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 $outputs
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_propagated_clock [all_clocks]

# FIGURES
# {group port direction side figure} with setup and maximum delay at SS, hold and minimum delay at FF
set side [dict get {ss max ff min} $corner]
set out [open $figures_file w]
if {$view eq "model"} {
  puts $out $outline
}
dict for {group patterns} $port_groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts $out [list $group $name $direction $side untimed]
      continue
    }
    if {$direction eq "input"} {
      set figure [expr {$side eq "max" ? $period - $slack : -$slack}]
    } else {
      set figure [expr {$side eq "max" ? $period - $slack : $slack}]
    }
    puts $out [list $group $name $direction $side [format %.1f $figure]]
  }
}

# ESTIMATES
# The worst port of each group by the Liberty view. Its flat path shows whether the figures rest
# on a lane's timing model (under the top's Liberty view) or on the register file's typical view.
if {$view eq "flat"} {
  set worst [dict create]
  set model [open $env(MODEL_FIGURES)]
  while {[gets $model line] >= 0} {
    lassign $line group port direction model_side figure
    if {$group eq "abstract" || ![string is double -strict $figure]} {
      continue
    }
    if {![dict exists $worst $group]} {
      dict set worst $group [list $port $figure]
      continue
    }
    # An output's minimum delay is worst where it is shortest, every other figure where it is largest.
    set held [lindex [dict get $worst $group] 1]
    if {$direction eq "output" && $side eq "min" ? $figure < $held : $figure > $held} {
      dict set worst $group [list $port $figure]
    }
  }
  close $model
  dict for {group item} $worst {
    set port [lindex $item 0]
    with_output_to_variable path {report_checks -through [get_ports $port] -path_delay $side -format full}
    set rests {}
    if {[regexp {u_lane_[0-7]/} $path]} {
      lappend rests lane
    }
    if {[regexp {fakeregfile_128x64} $path]} {
      lappend rests macro
    }
    puts $out [list worst $group $port $side $rests]
  }
}
close $out
puts "figures of [llength $inputs] inputs and [llength $outputs] outputs in $figures_file"
