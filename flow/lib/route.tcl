source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage global_route {slow fast}

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  {*}[tool_options detailed_route]

# ANTENNAS
# The technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/route.antenna.rpt

# FILL
# Every row is filled, since the layout checks want no gaps beside the taps.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# CHECKS
check_placement
check_supplies
drt::check_drc -output_file $build/route.check.rpt
run_hook route

# The database is written before extraction, which drops the router's patches.
save_stage route

# TIMING
load_extracted $build/route.spef $func_sdc
report_stage route
report_clock_skew -digits 1
