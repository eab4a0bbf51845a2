name,figure,value
vrf_lane,bench_chain_cycles,32
vrf_lane,bench_cycles,379
vrf_lane,bench_read_latency_cycles,12
vrf_lane,bench_workload_end_ns,672
vrf_lane,bench_workload_start_ns,277
vrf_lane,cell_area_um2,5316.51
vrf_lane,core_area_um2,16068.3
vrf_lane,die_area_um2,16348
vrf_lane,excepted_endpoints,24
vrf_lane,exceptions,4
vrf_lane,hold_slack_ns,0.006839
vrf_lane,period_ns,1.04167
vrf_lane,power_mw,43.6426
vrf_lane,setup_slack_ns,0.01911
vrf_lane,synth_cells,23752
vrf_lane,timed_endpoints,34102
vrf_lane,wire_length_um,282915
