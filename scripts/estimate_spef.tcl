source flow/lib/common.tcl
open_stage placed

# Placement estimates stand in for extraction until the level is routed.
estimate_parasitics -placement -spef_file $env(SPEF)
utl::info FLW 70 "estimated parasitics of $block written to $env(SPEF)"
