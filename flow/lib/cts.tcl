source flow/lib/common.tcl
open_stage placed {slow fast}
set_dont_use $env(DONT_USE)

# CLOCK TREE
source flow/$block/clock.tcl

# PORT BUDGETS
# The budgets count from the mean clock arrival, which the tree has just fixed.
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# REPAIR
# The hold margin covers the step from estimated to extracted wires at the fast corner.
set setup_margin 10
set hold_margin 8
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1
run_hook cts

# CHECKS
check_placement
check_supplies
check_constrained

save_stage cts
