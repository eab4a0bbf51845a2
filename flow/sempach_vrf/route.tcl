source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage_by_corner global_route {slow fast}

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1 {*}[tool_options detailed_route]

# FILL
# Each threshold's rows need fill of their own kind.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

# The database and the DEF are written before extraction, which drops the router's patches, and
# before the checks, so that a failing route can still be looked at.
save_stage route
write_def $build/route.def
write_verilog $build/route.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route
utl::teeFileBegin $build/route.corners.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -endpoint_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -endpoint_count 1 -digits 1
}
report_clock_skew -digits 1

# The core reset's release must reach every lane in one cycle.
report_checks -path_delay min_max -from [get_pins u_core_reset_sync.stage_2*/CLK] -to [get_pins u_lane_*/spine_rst_n] \
  -format end -endpoint_count 8 -digits 1
utl::teeFileEnd

# CHECKS
check_placement
check_macros
check_supplies
drt::check_drc -output_file $build/route.check.rpt
run_hook route
