name,figure,value
vrf_lane,bench_chain_cycles,32
vrf_lane,bench_cycles,376
vrf_lane,bench_read_latency_cycles,12
vrf_lane,bench_workload_end_ns,668
vrf_lane,bench_workload_start_ns,276
vrf_lane,cell_area_um2,5410.78
vrf_lane,core_area_um2,16068.3
vrf_lane,die_area_um2,16348
vrf_lane,excepted_endpoints,24
vrf_lane,exceptions,4
vrf_lane,hold_slack_ns,0.006141
vrf_lane,period_ns,1.04167
vrf_lane,power_mw,43.3747
vrf_lane,setup_slack_ns,0.018012
vrf_lane,synth_cells,23689
vrf_lane,timed_endpoints,34102
vrf_lane,wire_length_um,278426
