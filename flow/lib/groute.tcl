source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage cts {slow fast}
set_dont_use $env(DONT_USE)

# GLOBAL ROUTE
set route_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Repairs are routed again incrementally, so the stage ends on routes of the final cells. Hold
# repair keeps the setup margin, since without it it took the lane from +15.9 to +2.8 ps.
set setup_margin 5
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin_estimated
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
run_hook global_route

# CHECKS
# Detailed routing is left to a route whose timing is nearly met. Wider limits can be given for a
# route whose misses are known to lie in the RTL or in the lane's port budgets.
set setup_limit [expr {[info exists env(SETUP_LIMIT)] ? $env(SETUP_LIMIT) : 20}]
set hold_limit [expr {[info exists env(HOLD_LIMIT)] ? $env(HOLD_LIMIT) : 5 - min(0, $hold_margin_estimated)}]
if {[worst_slack -max] < -$setup_limit || [worst_slack -min] < -$hold_limit} {
  utl::error FLW 60 "timing at global route is too far off for detailed routing"
}
check_placement
check_supplies

save_stage global_route
