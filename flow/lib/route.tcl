source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage global_route {slow fast}

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1 {*}[tool_options detailed_route]

# ANTENNAS
# The technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/route.antenna.rpt

# The database and the DEF are written ahead of the checks, so that a failing route can still be
# looked at. Extraction, timing and fill are left to the ECO stage, which repairs on extracted wires.
save_stage route
write_def $build/route.def
write_verilog $build/route.v
# Cells that the flow keeps as they are, which the glitch repair leaves alone (flow/glitch.mk)
set channel [open $build/route.held w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [$inst getName]
  }
}
close $channel

# CHECKS
check_placement
check_macros
check_supplies
drt::check_drc -output_file $build/route.check.rpt
run_hook route
